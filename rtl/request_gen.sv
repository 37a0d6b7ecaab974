// Request channel arbitration, tag and slot allocation, buffer reads and release picking.
module request_gen
  import issoire_pkg::*;
#(
  parameter int POSTED_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // CONTROL
  input  logic        normal,
  input  logic        flush,
  input  logic        clear,
  input  logic        issue_enable,
  input  logic [2:0]  probe_count,

  // POSTED HEAD
  input  logic        posted_head_valid,
  input  logic [5:0]  posted_head_tag,
  input  logic [2:0]  posted_head_count,
  input  logic [36:0] posted_head_addr,
  output logic        posted_issue,

  // NON-POSTED HEAD
  input  logic        nonposted_head_valid,
  input  logic        nonposted_head_read,
  input  logic [4:0]  nonposted_head_unit,
  input  logic [4:0]  nonposted_head_src_tag,
  input  logic [2:0]  nonposted_head_count,
  input  logic [36:0] nonposted_head_addr,
  output logic        nonposted_issue,

  // FABRIC CREDITS
  input  logic        posted_credit,
  input  logic        nonposted_credit,
  input  logic        probe_credit,
  output logic        use_posted_credit,
  output logic        use_nonposted_credit,
  output logic        use_probe_credit,

  // POSTED BUFFER READ PORT
  output logic        posted_read_enable,
  input  logic [79:0] posted_read_data,
  input  logic [8:0]  posted_read_gray,
  input  logic [8:0]  posted_write_gray,
  output logic        posted_read_increment,

  // NON-POSTED BUFFER READ PORT
  output logic        nonposted_read_enable,
  input  logic [79:0] nonposted_read_data,
  input  logic [8:0]  nonposted_read_count,
  input  logic [8:0]  nonposted_write_count,
  output logic        nonposted_read_increment,

  // TAG TABLE PORT
  output logic        tag_write,
  output logic        tag_read,
  output logic [5:0]  tag_addr,
  output logic [63:0] tag_write_data,
  input  logic [63:0] tag_read_data,

  // COLLECTOR
  output logic        alloc_valid,
  output logic [5:0]  alloc_tag,
  output logic        alloc_read,
  output logic [3:0]  alloc_expect,
  output logic [4:0]  alloc_slot,
  input  logic        release_valid,
  input  logic [5:0]  release_tag,

  // RESPONSE CROSSINGS
  output logic        release_push,
  output logic [21:0] release_data,
  input  logic [3:0]  release_count,
  input  logic        slot_empty,
  input  logic [4:0]  slot_data,
  output logic        slot_pop,

  // FABRIC REQUEST AND PROBE PORTS
  output logic        fab_req_valid,
  output logic        fab_req_vc,
  output logic        fab_req_ctl,
  output logic [63:0] fab_req_data,
  output logic [7:0]  fab_req_be,
  output logic        fab_req_poison,
  output logic        fab_prb_valid,
  output logic [33:0] fab_prb_addr,
  output logic [5:0]  fab_prb_tag,
  output logic [1:0]  fab_prb_kind,

  // EVENTS AND STATUS
  output logic        corrected_event,
  output logic        poison_event,
  output logic [5:0]  tags_in_use,
  output logic [5:0]  slots_in_use,
  output logic        channel_idle
);

  localparam int RELEASE_DEPTH = 8;

  // CHANNEL STATE
  logic       stream_posted;
  logic       stream_nonposted;
  logic [3:0] beats_left;
  logic       nonposted_turn;
  logic       channel_busy;
  logic       posted_available;
  logic [8:0] nonposted_available;                // registered, never above the true count
  logic       posted_beat_read;
  logic       posted_beat_poison;
  logic       data_beat;
  logic       last_beat;

  assign channel_busy = stream_posted | stream_nonposted;
  assign posted_available = (posted_write_gray != posted_read_gray);

  // The beats of a non-posted write are counted a cycle ahead, with the read pointer after this
  // cycle's read and the write pointer a cycle late, so the issue check is a short compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nonposted_available <= 9'd0;
    end else begin
      nonposted_available <= nonposted_write_count - (nonposted_read_count + 9'(stream_nonposted));
    end
  end

  // Beats of a cut-through write that never arrive are poisoned during a link reset.
  assign posted_beat_read = stream_posted & posted_available;
  assign posted_beat_poison = stream_posted & ~posted_available & flush;
  assign data_beat = posted_beat_read | posted_beat_poison | stream_nonposted;
  assign last_beat = data_beat & (beats_left == 4'd1);

  // TAG AND SLOT FREE LISTS
  logic [63:0] tag_free;
  logic [63:0] tag_free_next;
  logic [63:0] tag_alloc_onehot;
  logic [63:0] tag_release_onehot;
  logic [5:0]  free_tag;
  logic        free_tag_any;
  logic [5:0]  free_tag_next;
  logic        free_tag_any_next;
  logic [31:0] slot_free;
  logic [31:0] slot_free_next;
  logic [31:0] slot_alloc_onehot;
  logic [31:0] slot_return_onehot;
  logic [4:0]  free_slot;
  logic        free_slot_any;
  logic [4:0]  free_slot_next;
  logic        free_slot_any_next;

  // ARBITRATION
  logic can_issue;
  logic posted_ready;
  logic read_ready;
  logic write_ready;
  logic choose_nonposted;
  logic choose_posted;

  assign can_issue = normal & issue_enable & ~channel_busy;
  assign posted_ready = posted_head_valid & posted_available & posted_credit;
  assign read_ready = nonposted_head_valid & nonposted_head_read & nonposted_credit & probe_credit
                    & free_tag_any & free_slot_any;
  assign write_ready = nonposted_head_valid & ~nonposted_head_read & nonposted_credit & free_tag_any
                     & (nonposted_available > {6'd0, nonposted_head_count});
  assign choose_nonposted = can_issue & (read_ready | write_ready) & (nonposted_turn | ~posted_ready);
  assign choose_posted = can_issue & posted_ready & ~choose_nonposted;

  assign posted_issue = choose_posted;
  assign nonposted_issue = choose_nonposted;
  assign use_posted_credit = choose_posted;
  assign use_nonposted_credit = choose_nonposted;
  assign use_probe_credit = choose_nonposted & nonposted_head_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_posted <= 1'b0;
      stream_nonposted <= 1'b0;
      beats_left <= 4'd0;
      nonposted_turn <= 1'b0;
    end else begin
      if (choose_posted) begin
        stream_posted <= 1'b1;
        beats_left <= {1'b0, posted_head_count} + 4'd1;
      end else if (choose_nonposted && !nonposted_head_read) begin
        stream_nonposted <= 1'b1;
        beats_left <= {1'b0, nonposted_head_count} + 4'd1;
      end else if (data_beat) begin
        beats_left <= beats_left - 4'd1;
        if (last_beat) begin
          stream_posted <= 1'b0;
          stream_nonposted <= 1'b0;
        end
      end
      if (choose_posted) begin
        nonposted_turn <= 1'b1;
      end else if (choose_nonposted) begin
        nonposted_turn <= 1'b0;
      end
    end
  end

  // BUFFER READS
  assign posted_read_enable = posted_beat_read;
  assign posted_read_increment = posted_beat_read;
  assign nonposted_read_enable = stream_nonposted;
  assign nonposted_read_increment = stream_nonposted;

  // ALLOCATION
  // The collector takes the allocation a cycle later, well before the request reaches the fabric.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      alloc_tag <= 6'd0;
      alloc_read <= 1'b0;
      alloc_expect <= 4'd0;
      alloc_slot <= 5'd0;
    end else begin
      alloc_valid <= choose_nonposted;
      alloc_tag <= free_tag;
      alloc_read <= nonposted_head_read;
      alloc_expect <= nonposted_head_read ? {1'b0, probe_count} + 4'd1 : 4'd1;
      alloc_slot <= free_slot;
    end
  end

  for (genvar tag = 0; tag < 64; tag++) begin : g_tag_onehot
    assign tag_alloc_onehot[tag] = choose_nonposted & (free_tag == 6'(tag));
  end

  for (genvar slot = 0; slot < 32; slot++) begin : g_slot_onehot
    assign slot_alloc_onehot[slot] = choose_nonposted & nonposted_head_read & (free_slot == 5'(slot));
    assign slot_return_onehot[slot] = slot_pop & (slot_data == 5'(slot));
  end

  // Tags below POSTED_DEPTH are the posted queue entries and never enter the free list.
  always_comb begin
    tag_free_next = (tag_free & ~tag_alloc_onehot) | tag_release_onehot;
    for (int tag = 0; tag < POSTED_DEPTH; tag++) begin
      tag_free_next[tag] = 1'b0;
    end
  end

  assign slot_free_next = clear ? '1 : ((slot_free & ~slot_alloc_onehot) | slot_return_onehot);

  // The search runs on the registered lists. The head of the non-posted queue is never
  // valid in the cycle after an allocation, so the one stale result is never used.
  always_comb begin
    free_tag_any_next = 1'b0;
    free_tag_next = 6'd0;
    for (int tag = 63; tag >= 0; tag--) begin
      if (tag_free[tag]) begin
        free_tag_any_next = 1'b1;
        free_tag_next = 6'(tag);
      end
    end
  end

  always_comb begin
    free_slot_any_next = 1'b0;
    free_slot_next = 5'd0;
    for (int slot = 31; slot >= 0; slot--) begin
      if (slot_free[slot]) begin
        free_slot_any_next = 1'b1;
        free_slot_next = 5'(slot);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_free <= {{(64 - POSTED_DEPTH){1'b1}}, {POSTED_DEPTH{1'b0}}};
      slot_free <= '1;
      free_tag <= 6'(POSTED_DEPTH);
      free_tag_any <= 1'b1;
      free_slot <= 5'd0;
      free_slot_any <= 1'b1;
    end else begin
      tag_free <= tag_free_next;
      slot_free <= slot_free_next;
      free_tag <= free_tag_next;
      free_tag_any <= free_tag_any_next;
      free_slot <= free_slot_next;
      free_slot_any <= free_slot_any_next;
    end
  end

  // OCCUPANCY
  logic tag_returned;

  assign tag_returned = |tag_release_onehot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tags_in_use <= 6'd0;
      slots_in_use <= 6'd0;
    end else begin
      tags_in_use <= tags_in_use + 6'(alloc_valid) - 6'(tag_returned);
      if (clear) begin
        slots_in_use <= 6'd0;
      end else begin
        slots_in_use <= slots_in_use + 6'(alloc_valid & alloc_read) - 6'(slot_pop);
      end
    end
  end

  assign slot_pop = ~slot_empty & (normal | flush);

  // RELEASE PICKER
  logic [63:0] release_pending;
  logic [63:0] release_pending_next;
  logic [63:0] release_set_onehot;
  logic [63:0] pick_onehot;
  logic [5:0]  pick_tag;
  logic        pick_valid;
  logic [5:0]  pick_tag_next;
  logic        pick_valid_next;
  logic        picker_read;
  logic [2:0]  picks_in_flight;
  logic        lookup_valid;
  logic [5:0]  lookup_tag;
  logic        entry_valid;
  logic [5:0]  entry_tag;
  logic [63:0] entry_data;

  // The release crossing must hold every lookup already in flight, except during a link reset,
  // when releases are dropped and the link side may have stopped reading. The pick register is
  // stale in the cycle after a lookup starts, so lookups start at most every other cycle.
  assign picks_in_flight = 3'(tag_read) + 3'(lookup_valid) + 3'(entry_valid);
  assign picker_read = pick_valid & ~tag_read & ~choose_nonposted
                     & (flush | ({1'b0, release_count} + {2'd0, picks_in_flight} < 5'(RELEASE_DEPTH)));

  for (genvar tag = 0; tag < 64; tag++) begin : g_release_onehot
    assign release_set_onehot[tag] = release_valid & (release_tag == 6'(tag));
    assign pick_onehot[tag] = picker_read & (pick_tag == 6'(tag));
  end

  assign release_pending_next = (release_pending | release_set_onehot) & ~pick_onehot;

  always_comb begin
    pick_valid_next = 1'b0;
    pick_tag_next = 6'd0;
    for (int tag = 63; tag >= 0; tag--) begin
      if (release_pending[tag]) begin
        pick_valid_next = 1'b1;
        pick_tag_next = 6'(tag);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pending <= '0;
      pick_valid <= 1'b0;
      pick_tag <= 6'd0;
    end else begin
      release_pending <= release_pending_next;
      pick_valid <= pick_valid_next;
      pick_tag <= pick_tag_next;
    end
  end

  // TAG TABLE PORT
  // Allocation owns the port, and a completed tag is looked up in a cycle without allocation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write <= 1'b0;
      tag_read <= 1'b0;
      tag_addr <= 6'd0;
      tag_write_data <= '0;
    end else begin
      tag_write <= choose_nonposted;
      tag_read <= picker_read;
      tag_addr <= choose_nonposted ? free_tag : pick_tag;
      tag_write_data <= {8'd0, free_slot, nonposted_head_read, nonposted_head_count,
                         nonposted_head_src_tag, nonposted_head_unit, nonposted_head_addr};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_tag <= 6'd0;
      entry_valid <= 1'b0;
      entry_tag <= 6'd0;
      entry_data <= '0;
    end else begin
      lookup_valid <= tag_read;
      lookup_tag <= tag_addr;
      entry_valid <= lookup_valid;
      entry_tag <= lookup_tag;
      entry_data <= tag_read_data;
    end
  end

  for (genvar tag = 0; tag < 64; tag++) begin : g_tag_return
    assign tag_release_onehot[tag] = entry_valid & (entry_tag == 6'(tag));
  end

  // Responses of requests that complete during a link reset are dropped.
  assign release_push = entry_valid & normal;
  assign release_data = {entry_data[55:51], entry_data[2:0], entry_data[49:47], entry_data[46:42],
                         entry_data[41:37], entry_data[50]};

  // REQUEST PIPELINE
  logic        s1_valid;
  logic        s1_vc;
  logic        s1_ctl;
  logic        s1_from_nonposted;
  logic        s1_missing;
  logic [63:0] s1_command;
  logic        s1_probe;
  logic [33:0] s1_probe_addr;
  logic [5:0]  s1_probe_tag;
  logic        s2_valid;
  logic        s2_vc;
  logic        s2_ctl;
  logic        s2_from_nonposted;
  logic        s2_missing;
  logic [63:0] s2_command;
  logic        s2_probe;
  logic [33:0] s2_probe_addr;
  logic [5:0]  s2_probe_tag;
  logic [79:0] posted_word;
  logic [79:0] nonposted_word;
  logic [63:0] command;
  logic [36:0] read_addr;

  assign read_addr = {nonposted_head_addr[36:3], 3'd0};

  always_comb begin
    if (choose_posted) begin
      command = {posted_head_addr, 15'd0, posted_head_count, posted_head_tag, KIND_POSTED_WRITE};
    end else if (nonposted_head_read) begin
      command = {read_addr, 15'd0, 3'd7, free_tag, KIND_READ};
    end else begin
      command = {nonposted_head_addr, 15'd0, nonposted_head_count, free_tag, KIND_NONPOSTED_WRITE};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_vc <= 1'b0;
      s1_ctl <= 1'b0;
      s1_from_nonposted <= 1'b0;
      s1_missing <= 1'b0;
      s1_command <= '0;
      s1_probe <= 1'b0;
      s1_probe_addr <= '0;
      s1_probe_tag <= 6'd0;
    end else begin
      s1_valid <= choose_posted | choose_nonposted | data_beat;
      s1_vc <= choose_nonposted | stream_nonposted;
      s1_ctl <= choose_posted | choose_nonposted;
      s1_from_nonposted <= stream_nonposted;
      s1_missing <= posted_beat_poison;
      s1_command <= command;
      s1_probe <= choose_nonposted & nonposted_head_read;
      s1_probe_addr <= nonposted_head_addr[36:3];
      s1_probe_tag <= free_tag;
    end
  end

  // Macro read data goes straight into a register. The syndrome takes the next stage and the
  // correction the one after.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_vc <= 1'b0;
      s2_ctl <= 1'b0;
      s2_from_nonposted <= 1'b0;
      s2_missing <= 1'b0;
      s2_command <= '0;
      s2_probe <= 1'b0;
      s2_probe_addr <= '0;
      s2_probe_tag <= 6'd0;
      posted_word <= '0;
      nonposted_word <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_vc <= s1_vc;
      s2_ctl <= s1_ctl;
      s2_from_nonposted <= s1_from_nonposted;
      s2_missing <= s1_missing;
      s2_command <= s1_command;
      s2_probe <= s1_probe;
      s2_probe_addr <= s1_probe_addr;
      s2_probe_tag <= s1_probe_tag;
      posted_word <= posted_read_data;
      nonposted_word <= nonposted_read_data;
    end
  end

  // SYNDROME STAGE
  logic [79:0] s2_word;
  logic [7:0]  s2_syndrome;
  logic        s3_valid;
  logic        s3_vc;
  logic        s3_ctl;
  logic        s3_missing;
  logic [63:0] s3_command;
  logic        s3_probe;
  logic [33:0] s3_probe_addr;
  logic [5:0]  s3_probe_tag;
  logic [71:0] s3_payload;
  logic [7:0]  s3_syndrome;

  assign s2_word = s2_from_nonposted ? nonposted_word : posted_word;

  for (genvar row = 0; row < CODE_BITS; row++) begin : g_syndrome
    localparam logic [PAYLOAD_BITS-1:0] ROW_MASK = hsiao_row(row);

    assign s2_syndrome[row] = (^(s2_word[PAYLOAD_BITS-1:0] & ROW_MASK)) ^ s2_word[PAYLOAD_BITS + row];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_vc <= 1'b0;
      s3_ctl <= 1'b0;
      s3_missing <= 1'b0;
      s3_command <= '0;
      s3_probe <= 1'b0;
      s3_probe_addr <= '0;
      s3_probe_tag <= 6'd0;
      s3_payload <= '0;
      s3_syndrome <= 8'd0;
    end else begin
      s3_valid <= s2_valid;
      s3_vc <= s2_vc;
      s3_ctl <= s2_ctl;
      s3_missing <= s2_missing;
      s3_command <= s2_command;
      s3_probe <= s2_probe;
      s3_probe_addr <= s2_probe_addr;
      s3_probe_tag <= s2_probe_tag;
      s3_payload <= s2_word[PAYLOAD_BITS-1:0];
      s3_syndrome <= s2_syndrome;
    end
  end

  // CORRECTION AND OUTPUT REGISTERS
  logic [PAYLOAD_BITS-1:0] flip;
  logic [CODE_BITS-1:0]    check_flip;
  logic [71:0]             payload;
  logic                    corrected;
  logic                    uncorrectable;
  logic                    s3_data_beat;
  logic                    s3_stored_beat;

  for (genvar index = 0; index < PAYLOAD_BITS; index++) begin : g_flip
    localparam logic [CODE_BITS-1:0] COLUMN = hsiao_column(index);

    assign flip[index] = (s3_syndrome == COLUMN);
  end

  for (genvar row = 0; row < CODE_BITS; row++) begin : g_check_flip
    assign check_flip[row] = (s3_syndrome == CODE_BITS'(1 << row));
  end

  assign payload = s3_payload ^ flip;
  assign corrected = (|flip) | (|check_flip);
  assign uncorrectable = (|s3_syndrome) & ~corrected;

  assign s3_data_beat = s3_valid & ~s3_ctl;
  assign s3_stored_beat = s3_data_beat & ~s3_missing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fab_req_valid <= 1'b0;
      fab_req_vc <= 1'b0;
      fab_req_ctl <= 1'b0;
      fab_req_data <= '0;
      fab_req_be <= 8'd0;
      fab_req_poison <= 1'b0;
      fab_prb_valid <= 1'b0;
      fab_prb_addr <= '0;
      fab_prb_tag <= 6'd0;
      fab_prb_kind <= 2'd0;
      corrected_event <= 1'b0;
      poison_event <= 1'b0;
    end else begin
      fab_req_valid <= s3_valid;
      fab_req_vc <= s3_vc;
      fab_req_ctl <= s3_valid & s3_ctl;
      fab_req_data <= s3_ctl ? s3_command : (s3_stored_beat ? payload[63:0] : 64'd0);
      fab_req_be <= s3_stored_beat ? payload[71:64] : 8'd0;
      fab_req_poison <= s3_data_beat & (s3_missing | uncorrectable);
      fab_prb_valid <= s3_probe;
      fab_prb_addr <= s3_probe_addr;
      fab_prb_tag <= s3_probe_tag;
      fab_prb_kind <= 2'd0;
      corrected_event <= s3_stored_beat & corrected;
      poison_event <= s3_data_beat & (s3_missing | uncorrectable);
    end
  end

  assign channel_idle = ~channel_busy & ~s1_valid & ~s2_valid & ~s3_valid;

endmodule

// Response counting per tag, dirty-data merge and read release.
module probe_collector
  import issoire_pkg::*;
#(
  parameter int POSTED_DEPTH = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // FABRIC RESPONSE PORT
  input  logic                    fab_rsp_valid,
  input  logic                    fab_rsp_ctl,
  input  logic [1:0]              fab_rsp_kind,
  input  logic [5:0]              fab_rsp_tag,
  input  logic [2:0]              fab_rsp_beat,
  input  logic [63:0]             fab_rsp_data,

  // TAG ALLOCATION
  input  logic                    alloc_valid,
  input  logic [5:0]              alloc_tag,
  input  logic                    alloc_read,
  input  logic [3:0]              alloc_expect,
  input  logic [4:0]              alloc_slot,

  // COMPLETIONS
  input  logic [POSTED_DEPTH-1:0] posted_busy,
  output logic                    posted_done,
  output logic [5:0]              posted_done_tag,
  output logic                    release_valid,
  output logic [5:0]              release_tag,
  output logic                    unexpected,

  // RESPONSE BUFFER WRITE PORT
  output logic                    buffer_write,
  output logic [7:0]              buffer_addr,
  output logic [79:0]             buffer_data,

  // ERROR INJECTION
  input  logic                    inject_armed,
  input  logic [7:0]              inject_mask,
  input  logic [2:0]              inject_beat,
  output logic                    inject_used
);

  localparam int STATE_BITS = 16;                 // busy, memory done, probe count, expect, read, slot

  // C0 INPUT REGISTER
  logic        c0_valid;
  logic        c0_ctl;
  logic [1:0]  c0_kind;
  logic [5:0]  c0_tag;
  logic [2:0]  c0_beat;
  logic [63:0] c0_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c0_valid <= 1'b0;
      c0_ctl <= 1'b0;
      c0_kind <= 2'd0;
      c0_tag <= 6'd0;
      c0_beat <= 3'd0;
      c0_data <= '0;
    end else begin
      c0_valid <= fab_rsp_valid;
      c0_ctl <= fab_rsp_ctl;
      c0_kind <= fab_rsp_kind;
      c0_tag <= fab_rsp_tag;
      c0_beat <= fab_rsp_beat;
      c0_data <= fab_rsp_data;
    end
  end

  // PER-TAG STATE
  logic [STATE_BITS-1:0] tag_state [64];
  logic                  posted_done_held;
  logic [5:0]            posted_done_tag_held;
  logic [STATE_BITS-1:0] c2_state_next;
  logic                  c2_accept;
  logic [5:0]            c1_tag;

  for (genvar tag = 0; tag < 64; tag++) begin : g_tag
    if (tag < POSTED_DEPTH) begin : g_posted
      // A posted write completes on its one write-done. The entry clears a cycle after the
      // registered completion, so that completion masks its busy bit meanwhile.
      logic busy;

      assign busy = posted_busy[tag] & ~(posted_done_held & (posted_done_tag_held == 6'(tag)));
      assign tag_state[tag] = {busy, 1'b0, 4'd0, 4'd1, 1'b0, 5'd0};
    end else begin : g_nonposted
      logic       busy;
      logic       memory_done;
      logic [3:0] count;
      logic [3:0] expect_count;
      logic       read;
      logic [4:0] slot;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          busy <= 1'b0;
          memory_done <= 1'b0;
          count <= 4'd0;
          expect_count <= 4'd0;
          read <= 1'b0;
          slot <= 5'd0;
        end else if (alloc_valid && alloc_tag == 6'(tag)) begin
          busy <= 1'b1;
          memory_done <= 1'b0;
          count <= 4'd0;
          expect_count <= alloc_expect;
          read <= alloc_read;
          slot <= alloc_slot;
        end else if (c2_accept && c1_tag == 6'(tag)) begin
          busy <= c2_state_next[15];
          memory_done <= c2_state_next[14];
          count <= c2_state_next[13:10];
        end
      end

      assign tag_state[tag] = {busy, memory_done, count, expect_count, read, slot};
    end
  end

  // C1 LOOKUP WITH BYPASS FROM C2
  logic                  c1_valid;
  logic                  c1_ctl;
  logic [1:0]            c1_kind;
  logic [2:0]            c1_beat;
  logic [63:0]           c1_data;
  logic [7:0]            c1_code;
  logic [STATE_BITS-1:0] c1_state;
  logic [STATE_BITS-1:0] lookup_state;
  logic [7:0]            c0_code;

  secded_enc u_encode (
    .payload ({8'hFF, c0_data}),
    .code    (c0_code)
  );

  always_comb begin
    if (c1_valid && c1_tag == c0_tag) begin
      lookup_state = c2_state_next;
    end else begin
      lookup_state = tag_state[c0_tag];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c1_ctl <= 1'b0;
      c1_kind <= 2'd0;
      c1_tag <= 6'd0;
      c1_beat <= 3'd0;
      c1_data <= '0;
      c1_code <= 8'd0;
      c1_state <= '0;
    end else begin
      c1_valid <= c0_valid;
      c1_ctl <= c0_ctl;
      c1_kind <= c0_kind;
      c1_tag <= c0_tag;
      c1_beat <= c0_beat;
      c1_data <= c0_data;
      c1_code <= c0_code;
      c1_state <= lookup_state;
    end
  end

  // C2 COUNT, COMPARE AND MERGE
  logic       c1_busy;
  logic       c1_memory_done;
  logic [3:0] c1_count;
  logic [3:0] c1_expect;
  logic       c1_read;
  logic [4:0] c1_slot;
  logic       is_data;
  logic       is_memory;
  logic       is_probe;
  logic       probe_room;
  logic       memory_done_next;
  logic [3:0] count_next;
  logic       legal;
  logic       counts;
  logic [3:0] count_increment;
  logic       last_probe;
  logic       last_other;
  logic       complete;
  logic       dirty_hit;
  logic       data_write;
  logic       inject_now;
  logic [7:0] dirty_mask [32];

  assign c1_busy = c1_state[15];
  assign c1_memory_done = c1_state[14];
  assign c1_count = c1_state[13:10];
  assign c1_expect = c1_state[9:6];
  assign c1_read = c1_state[5];
  assign c1_slot = c1_state[4:0];

  assign is_data = (c1_kind == RSP_MEMORY_DATA) | (c1_kind == RSP_PROBE_DIRTY);
  assign is_memory = c1_kind == RSP_MEMORY_DATA;
  assign is_probe = (c1_kind == RSP_PROBE_CLEAN) | (c1_kind == RSP_PROBE_DIRTY);
  assign count_increment = c1_count + 4'd1;

  // A read takes one memory response and expect - 1 probe responses. Anything beyond them
  // is unexpected, so it can neither complete the read early nor write its slot.
  assign probe_room = count_increment < c1_expect;
  assign legal = c1_busy & (c1_read ? ((is_memory & ~c1_memory_done) | (is_probe & probe_room)) : (c1_kind == RSP_WRITE_DONE));
  assign c2_accept = c1_valid & legal;
  assign counts = c2_accept & c1_ctl;
  assign memory_done_next = c1_memory_done | (counts & is_memory);
  assign count_next = (counts & is_probe) ? count_increment : c1_count;
  // A counting response of a read completes it when one more response reaches the expected
  // count. Both outcomes are compared from the C1 register, in parallel with the accept.
  assign last_probe = (c1_count + 4'd2 == c1_expect);
  assign last_other = (count_increment == c1_expect);
  assign complete = counts & (c1_read ? (memory_done_next & (is_probe ? last_probe : last_other)) : 1'b1);

  assign c2_state_next[15] = c1_busy & ~complete;
  assign c2_state_next[14] = memory_done_next;
  assign c2_state_next[13:10] = count_next;
  assign c2_state_next[9:0] = c1_state[9:0];

  // Dirty data wins beat by beat, so a memory beat never overwrites a dirty one.
  assign dirty_hit = dirty_mask[c1_slot][c1_beat];
  assign data_write = c2_accept & c1_read & is_data & ~((c1_kind == RSP_MEMORY_DATA) & dirty_hit);

  for (genvar slot = 0; slot < 32; slot++) begin : g_dirty
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dirty_mask[slot] <= 8'd0;
      end else if (alloc_valid && alloc_read && alloc_slot == 5'(slot)) begin
        dirty_mask[slot] <= 8'd0;
      end else if (c2_accept && c1_read && c1_kind == RSP_PROBE_DIRTY && c1_slot == 5'(slot)) begin
        dirty_mask[slot][c1_beat] <= 1'b1;
      end
    end
  end

  // RELEASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      posted_done_held <= 1'b0;
      posted_done_tag_held <= 6'd0;
      release_valid <= 1'b0;
      release_tag <= 6'd0;
      unexpected <= 1'b0;
    end else begin
      posted_done_held <= complete & (c1_tag < 6'(POSTED_DEPTH));
      posted_done_tag_held <= c1_tag;
      release_valid <= complete & (c1_tag >= 6'(POSTED_DEPTH));
      release_tag <= c1_tag;
      unexpected <= c1_valid & ~legal;
    end
  end

  assign posted_done = posted_done_held;
  assign posted_done_tag = posted_done_tag_held;

  // RESPONSE BUFFER WRITE
  assign inject_now = inject_armed & data_write & (c1_beat == inject_beat);
  assign inject_used = inject_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= 1'b0;
      buffer_addr <= 8'd0;
      buffer_data <= '0;
    end else begin
      buffer_write <= data_write;
      buffer_addr <= {c1_slot, c1_beat};
      buffer_data <= {c1_code ^ (inject_now ? inject_mask : 8'h00), 8'hFF, c1_data};
    end
  end

endmodule

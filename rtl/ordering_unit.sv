// Posted and non-posted command queues with stream ordering.
module ordering_unit
  import issoire_pkg::*;
#(
  parameter int POSTED_DEPTH = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // LINK RESET CONTROL
  input  logic                    normal,
  input  logic                    flush,
  input  logic                    clear,
  input  logic                    strict_order,

  // COMMAND CROSSINGS
  input  logic                    posted_fifo_empty,
  input  logic [44:0]             posted_fifo_data,
  output logic                    posted_fifo_pop,
  input  logic                    nonposted_fifo_empty,
  input  logic [57:0]             nonposted_fifo_data,
  output logic                    nonposted_fifo_pop,

  // POSTED HEAD
  output logic                    posted_head_valid,
  output logic [5:0]              posted_head_tag,
  output logic [2:0]              posted_head_count,
  output logic [36:0]             posted_head_addr,
  input  logic                    posted_issue,

  // NON-POSTED HEAD
  output logic                    nonposted_head_valid,
  output logic                    nonposted_head_read,
  output logic [4:0]              nonposted_head_unit,
  output logic [4:0]              nonposted_head_src_tag,
  output logic [2:0]              nonposted_head_count,
  output logic [36:0]             nonposted_head_addr,
  input  logic                    nonposted_issue,

  // WRITE-DONE
  input  logic                    posted_done,
  input  logic [5:0]              posted_done_tag,
  output logic [POSTED_DEPTH-1:0] posted_busy,
  output logic [4:0]              posted_in_use,
  output logic                    posted_empty
);

  localparam int IW = $clog2(POSTED_DEPTH);
  localparam int NP_DEPTH = 8;

  // POSTED ENTRY STATE
  logic [POSTED_DEPTH-1:0] posted_valid;
  logic [POSTED_DEPTH-1:0] posted_issued;
  logic [POSTED_DEPTH-1:0] posted_valid_keep;
  logic [POSTED_DEPTH-1:0] posted_valid_next;
  logic [POSTED_DEPTH-1:0] enqueue_onehot;
  logic [POSTED_DEPTH-1:0] done_onehot;
  logic [POSTED_DEPTH-1:0] issue_onehot;
  logic [POSTED_DEPTH-1:0] discard_mask;
  logic [IW-1:0]           free_index;
  logic                    free_any;
  logic [IW-1:0]           free_index_next;
  logic                    free_any_next;
  logic                    posted_enqueue;
  logic [IW-1:0]           head_index;
  logic [44:0]             posted_payload [POSTED_DEPTH];
  logic [4:0]              posted_unit [POSTED_DEPTH];

  assign posted_enqueue = normal & ~posted_fifo_empty & free_any;
  assign posted_fifo_pop = posted_enqueue;

  for (genvar entry = 0; entry < POSTED_DEPTH; entry++) begin : g_posted
    logic        entry_clk;
    logic [44:0] payload;

    assign enqueue_onehot[entry] = posted_enqueue & (free_index == IW'(entry));
    assign done_onehot[entry] = posted_done & (posted_done_tag == 6'(entry));
    assign issue_onehot[entry] = posted_issue & (head_index == IW'(entry));

    clk_gate u_payload_gate (
      .clk     (clk),
      .enable  (enqueue_onehot[entry]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      payload <= posted_fifo_data;
    end

    assign posted_payload[entry] = payload;
    assign posted_unit[entry] = payload[44:40];
  end

  // Unsent entries go at a link reset, sent ones wait for their write-done.
  assign discard_mask = flush ? ~posted_issued : '0;
  assign posted_valid_keep = posted_valid & ~done_onehot;
  assign posted_valid_next = (posted_valid_keep | enqueue_onehot) & ~discard_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      posted_valid <= '0;
      posted_issued <= '0;
    end else begin
      posted_valid <= posted_valid_next;
      posted_issued <= (posted_issued | issue_onehot) & ~done_onehot;
    end
  end

  assign posted_busy = posted_issued;

  // FREE ENTRY SEARCH
  always_comb begin
    free_any_next = 1'b0;
    free_index_next = '0;
    for (int entry = POSTED_DEPTH - 1; entry >= 0; entry--) begin
      if (!posted_valid_next[entry]) begin
        free_any_next = 1'b1;
        free_index_next = IW'(entry);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_any <= 1'b0;
      free_index <= '0;
    end else begin
      free_any <= free_any_next;
      free_index <= free_index_next;
    end
  end

  // OCCUPANCY
  logic [4:0] valid_count;

  always_comb begin
    valid_count = 5'd0;
    for (int entry = 0; entry < POSTED_DEPTH; entry++) begin
      valid_count = valid_count + 5'(posted_valid[entry]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      posted_in_use <= 5'd0;
    end else begin
      posted_in_use <= valid_count;
    end
  end

  assign posted_empty = ~|posted_valid;

  // ISSUE ORDER
  logic [IW-1:0] order_index [POSTED_DEPTH];
  logic [IW-1:0] order_write;
  logic [IW-1:0] order_read;
  logic [IW:0]   order_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else if (flush) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      if (posted_enqueue) begin
        order_write <= (order_write == IW'(POSTED_DEPTH - 1)) ? '0 : order_write + 1'b1;
      end
      if (posted_issue) begin
        order_read <= (order_read == IW'(POSTED_DEPTH - 1)) ? '0 : order_read + 1'b1;
      end
      order_count <= order_count + (IW + 1)'(posted_enqueue) - (IW + 1)'(posted_issue);
    end
  end

  for (genvar position = 0; position < POSTED_DEPTH; position++) begin : g_order
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        order_index[position] <= '0;
      end else if (posted_enqueue && order_write == IW'(position)) begin
        order_index[position] <= free_index;
      end
    end
  end

  // HEAD INDEX
  // A registered copy of the order entry at the read position, so that the head payload is one
  // mux away from a register. An issue loads the next entry, or the index enqueued this cycle.
  logic [IW-1:0] order_read_following;
  logic          head_forward;

  assign order_read_following = (order_read == IW'(POSTED_DEPTH - 1)) ? '0 : order_read + 1'b1;
  assign head_forward = posted_enqueue & (order_count == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_index <= '0;
    end else if (flush) begin
      head_index <= '0;
    end else if (posted_issue) begin
      if (posted_enqueue && order_write == order_read_following) begin
        head_index <= free_index;
      end else begin
        head_index <= order_index[order_read_following];
      end
    end else if (head_forward) begin
      head_index <= free_index;
    end
  end

  // POSTED HEAD REGISTER
  // The head reloads one cycle after an issue, which a posted packet of at least two beats hides.
  // A command that enters an empty queue goes straight to the head, to save a cycle of latency.
  logic [39:0] head_payload;

  assign head_payload = head_forward ? posted_fifo_data[39:0] : posted_payload[head_index][39:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      posted_head_valid <= 1'b0;
      posted_head_tag <= 6'd0;
      posted_head_count <= 3'd0;
      posted_head_addr <= '0;
    end else begin
      posted_head_valid <= normal & ((order_count != '0) | head_forward) & ~posted_issue;
      posted_head_tag <= 6'(head_forward ? free_index : head_index);
      posted_head_count <= head_payload[39:37];
      posted_head_addr <= head_payload[36:0];
    end
  end

  // ARRIVAL ORDER BETWEEN THE CROSSINGS
  // A non-posted command carries the number of posted commands accepted before it,
  // and waits in its crossing until the posted queue has taken them.
  logic [5:0] posted_enqueue_count;
  logic [5:0] stamp_distance;
  logic       stamp_reached;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      posted_enqueue_count <= 6'd0;
    end else if (clear) begin
      posted_enqueue_count <= 6'd0;
    end else if (posted_enqueue) begin
      posted_enqueue_count <= posted_enqueue_count + 6'd1;
    end
  end

  // POP REGISTER
  // The crossing's read word is registered before any use, so the stamp check and the
  // dependency vector start from a flop.
  logic        np_pop_valid;
  logic [57:0] np_pop_data;
  logic        np_enqueue;

  assign nonposted_fifo_pop = normal & ~nonposted_fifo_empty & (~np_pop_valid | np_enqueue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      np_pop_valid <= 1'b0;
    end else if (flush) begin
      np_pop_valid <= 1'b0;
    end else if (nonposted_fifo_pop) begin
      np_pop_valid <= 1'b1;
    end else if (np_enqueue) begin
      np_pop_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      np_pop_data <= '0;
    end else if (nonposted_fifo_pop) begin
      np_pop_data <= nonposted_fifo_data;
    end
  end

  assign stamp_distance = posted_enqueue_count - np_pop_data[57:52];
  assign stamp_reached = ~stamp_distance[5];

  // NON-POSTED QUEUE
  logic [2:0]              np_write;
  logic [2:0]              np_read;
  logic [3:0]              np_count;
  logic [50:0]             np_payload [NP_DEPTH];
  logic [POSTED_DEPTH-1:0] np_depend [NP_DEPTH];
  logic [POSTED_DEPTH-1:0] depend_new;

  assign np_enqueue = normal & np_pop_valid & (np_count != 4'(NP_DEPTH)) & stamp_reached;

  // Older writes of the same stream, from the valid bits of the next cycle. Under
  // strict order a request is queued as one without PassPW.
  logic pass_posted;

  assign pass_posted = np_pop_data[51] & ~strict_order;

  for (genvar entry = 0; entry < POSTED_DEPTH; entry++) begin : g_depend
    assign depend_new[entry] = ~pass_posted & posted_valid_keep[entry]
                             & (posted_unit[entry] == np_pop_data[44:40]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      np_write <= 3'd0;
      np_read <= 3'd0;
      np_count <= 4'd0;
    end else if (flush) begin
      np_write <= 3'd0;
      np_read <= 3'd0;
      np_count <= 4'd0;
    end else begin
      np_write <= np_write + 3'(np_enqueue);
      np_read <= np_read + 3'(nonposted_issue);
      np_count <= np_count + 4'(np_enqueue) - 4'(nonposted_issue);
    end
  end

  for (genvar entry = 0; entry < NP_DEPTH; entry++) begin : g_nonposted
    logic        entry_clk;
    logic        entry_write;
    logic [50:0] payload;

    assign entry_write = np_enqueue & (np_write == 3'(entry));

    clk_gate u_payload_gate (
      .clk     (clk),
      .enable  (entry_write),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      payload <= np_pop_data[50:0];
    end

    assign np_payload[entry] = payload;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        np_depend[entry] <= '0;
      end else if (entry_write) begin
        np_depend[entry] <= depend_new;
      end else begin
        np_depend[entry] <= np_depend[entry] & ~done_onehot;
      end
    end
  end

  // NON-POSTED HEAD REGISTER
  logic [50:0] np_head_payload;
  logic        np_head_ready;

  assign np_head_payload = np_payload[np_read];
  assign np_head_ready = ~|(np_depend[np_read] & ~done_onehot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nonposted_head_valid <= 1'b0;
      nonposted_head_read <= 1'b0;
      nonposted_head_unit <= 5'd0;
      nonposted_head_src_tag <= 5'd0;
      nonposted_head_count <= 3'd0;
      nonposted_head_addr <= '0;
    end else begin
      nonposted_head_valid <= normal & (np_count != 4'd0) & ~nonposted_issue & np_head_ready;
      nonposted_head_read <= np_head_payload[50];
      nonposted_head_unit <= np_head_payload[44:40];
      nonposted_head_src_tag <= np_head_payload[49:45];
      nonposted_head_count <= np_head_payload[39:37];
      nonposted_head_addr <= np_head_payload[36:0];
    end
  end

endmodule

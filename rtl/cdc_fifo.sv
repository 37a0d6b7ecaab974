// Asynchronous FIFO in flops with Gray-coded pointers.
module cdc_fifo
  import issoire_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             scan_en,

  // WRITE SIDE
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  output logic [$clog2(DEPTH):0] write_count,
  output logic             write_peer_zero,

  // READ SIDE
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty,
  output logic             read_peer_zero
);

  localparam int AW = $clog2(DEPTH);

  logic [AW:0] write_bin;
  logic [AW:0] write_gray;
  logic [AW:0] write_gray_synced;
  logic [AW:0] read_bin;
  logic [AW:0] read_gray;
  logic [AW:0] read_gray_synced;
  logic [AW:0] read_bin_synced;
  logic [AW:0] write_bin_next;
  logic [AW:0] read_bin_next;
  logic        do_push;
  logic        do_pop;

  // STORAGE
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic             entry_write;
    logic [WIDTH-1:0] word;

    assign entry_write = do_push & (write_bin[AW-1:0] == AW'(entry));

    clk_gate u_entry_gate (
      .clk     (write_clk),
      .enable  (entry_write),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign storage[entry] = word;
  end

  // WRITE POINTER
  assign do_push = push & ~full;
  assign write_bin_next = write_bin + (AW + 1)'(do_push);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_bin <= '0;
      write_gray <= '0;
    end else begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(AW + 1)) u_read_ptr_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  assign read_bin_synced = read_gray_to_bin(read_gray_synced);
  assign full = (write_gray == {~read_gray_synced[AW:AW-1], read_gray_synced[AW-2:0]});
  assign write_count = write_bin - read_bin_synced;
  assign write_peer_zero = (read_gray_synced == '0);

  // READ POINTER
  assign do_pop = pop & ~empty;
  assign read_bin_next = read_bin + (AW + 1)'(do_pop);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_bin <= '0;
      read_gray <= '0;
    end else begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(AW + 1)) u_write_ptr_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign empty = (read_gray == write_gray_synced);
  assign read_peer_zero = (write_gray_synced == '0);
  assign pop_data = storage[read_bin[AW-1:0]];

  function automatic logic [AW:0] read_gray_to_bin(input logic [AW:0] gray);
    logic [15:0] wide;
    wide = gray_to_bin(16'(gray));
    return wide[AW:0];
  endfunction

endmodule

// Counter whose value crosses to another clock as a Gray code.
module pointer_sync
  import issoire_pkg::*;
#(
  parameter int WIDTH = 9
) (
  // SOURCE SIDE
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_clear,
  input  logic             increment,
  output logic [WIDTH-1:0] source_count,
  output logic [WIDTH-1:0] source_gray,

  // DESTINATION SIDE
  input  logic             dest_clk,
  input  logic             dest_rst_n,
  output logic [WIDTH-1:0] dest_gray,
  output logic [WIDTH-1:0] dest_count
);

  logic [WIDTH-1:0] count_next;
  logic [15:0]      dest_wide;

  // SOURCE COUNTER
  assign count_next = source_count + WIDTH'(increment);

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      source_count <= '0;
      source_gray <= '0;
    end else if (source_clear) begin
      source_count <= '0;
      source_gray <= '0;
    end else begin
      source_count <= count_next;
      source_gray <= count_next ^ (count_next >> 1);
    end
  end

  // DESTINATION COPY
  sync_2ff #(.WIDTH(WIDTH)) u_sync (
    .clk   (dest_clk),
    .rst_n (dest_rst_n),
    .d     (source_gray),
    .q     (dest_gray)
  );

  assign dest_wide = gray_to_bin(16'(dest_gray));

  always_ff @(posedge dest_clk or negedge dest_rst_n) begin
    if (!dest_rst_n) begin
      dest_count <= '0;
    end else begin
      dest_count <= dest_wide[WIDTH-1:0];
    end
  end

endmodule

// Shared constants and helper functions of the bridge.
package issoire_pkg;

  // BUFFER WORD
  localparam int PAYLOAD_BITS = 72;               // data and byte enables
  localparam int CODE_BITS = 8;
  localparam int WORD_BITS = 80;

  // LINK COMMAND KINDS
  localparam logic [2:0] KIND_POSTED_WRITE = 3'd1;
  localparam logic [2:0] KIND_NONPOSTED_WRITE = 3'd2;
  localparam logic [2:0] KIND_READ = 3'd3;
  localparam logic [2:0] KIND_READ_RESPONSE = 3'd4;
  localparam logic [2:0] KIND_TARGET_DONE = 3'd5;

  // FABRIC RESPONSE KINDS
  localparam logic [1:0] RSP_MEMORY_DATA = 2'd0;
  localparam logic [1:0] RSP_PROBE_CLEAN = 2'd1;
  localparam logic [1:0] RSP_PROBE_DIRTY = 2'd2;
  localparam logic [1:0] RSP_WRITE_DONE = 2'd3;

  // Hsiao column of payload bit index: the 56 weight-3 codes in ascending
  // order, then the lowest 16 weight-5 codes.
  function automatic int bit_weight(input logic [7:0] value);
    int weight;
    weight = 0;
    for (int i = 0; i < 8; i++) begin
      weight = weight + int'(value[i]);
    end
    return weight;
  endfunction

  function automatic logic [7:0] hsiao_column(input int index);
    int found3;
    int found5;
    logic [7:0] column;
    found3 = 0;
    found5 = 0;
    column = 8'h00;
    for (int value = 0; value < 256; value++) begin
      if (bit_weight(value[7:0]) == 3) begin
        if (found3 == index) begin
          column = value[7:0];
        end
        found3++;
      end
    end
    for (int value = 0; value < 256; value++) begin
      if (bit_weight(value[7:0]) == 5) begin
        if (found5 + 56 == index) begin
          column = value[7:0];
        end
        found5++;
      end
    end
    return column;
  endfunction

  // Payload bits that enter check bit row
  function automatic logic [71:0] hsiao_row(input int row);
    logic [71:0] mask;
    logic [7:0] column;
    for (int index = 0; index < 72; index++) begin
      column = hsiao_column(index);
      mask[index] = column[row];
    end
    return mask;
  endfunction

  // Gray code to binary, for pointers up to 16 bits
  function automatic logic [15:0] gray_to_bin(input logic [15:0] gray);
    logic [15:0] bin;
    bin[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      bin[i] = bin[i + 1] ^ gray[i];
    end
    return bin;
  endfunction

endpackage

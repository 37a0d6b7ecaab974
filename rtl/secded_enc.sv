// Hsiao (80,72) SEC-DED check bits over data and byte enables.
module secded_enc
  import issoire_pkg::*;
(
  input  logic [PAYLOAD_BITS-1:0] payload,
  output logic [CODE_BITS-1:0]    code
);

  logic [PAYLOAD_BITS-1:0] row_terms [CODE_BITS];

  for (genvar index = 0; index < PAYLOAD_BITS; index++) begin : g_column
    localparam logic [CODE_BITS-1:0] COLUMN = hsiao_column(index);

    for (genvar row = 0; row < CODE_BITS; row++) begin : g_row
      assign row_terms[row][index] = payload[index] & COLUMN[row];
    end
  end

  for (genvar row = 0; row < CODE_BITS; row++) begin : g_code
    assign code[row] = ^row_terms[row];
  end

endmodule

// Hsiao (80,72) SEC-DED check and single-bit correction.
module secded_dec
  import issoire_pkg::*;
(
  input  logic [WORD_BITS-1:0]    word,
  output logic [PAYLOAD_BITS-1:0] payload,
  output logic                    corrected,
  output logic                    uncorrectable
);

  logic [PAYLOAD_BITS-1:0] row_terms [CODE_BITS];
  logic [CODE_BITS-1:0]    syndrome;
  logic [PAYLOAD_BITS-1:0] flip;
  logic [CODE_BITS-1:0]    check_flip;

  // SYNDROME
  for (genvar index = 0; index < PAYLOAD_BITS; index++) begin : g_column
    localparam logic [CODE_BITS-1:0] COLUMN = hsiao_column(index);

    for (genvar row = 0; row < CODE_BITS; row++) begin : g_row
      assign row_terms[row][index] = word[index] & COLUMN[row];
    end

    assign flip[index] = (syndrome == COLUMN);
  end

  for (genvar row = 0; row < CODE_BITS; row++) begin : g_syndrome
    assign syndrome[row] = (^row_terms[row]) ^ word[PAYLOAD_BITS + row];
    assign check_flip[row] = (syndrome == CODE_BITS'(1 << row));
  end

  // CORRECTION
  assign payload = word[PAYLOAD_BITS-1:0] ^ flip;
  assign corrected = (|flip) | (|check_flip);
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule

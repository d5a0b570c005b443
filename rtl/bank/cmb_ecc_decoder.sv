// SEC-DED syndrome and correction of one lane
module cmb_ecc_decoder
  import cmb_bank_pkg::*;
#(
  parameter int MESSAGE_BITS = 64
) (
  input  logic [MESSAGE_BITS-1:0] message,
  input  logic [CHECK_BITS-1:0] check,
  output logic [CHECK_BITS-1:0] syndrome,
  output logic [MESSAGE_BITS-1:0] error_position,
  output logic [MESSAGE_BITS-1:0] corrected,
  output logic single_error,
  output logic uncorrectable
);

  logic [CHECK_BITS-1:0] expected;
  logic check_bit_error;

  cmb_ecc_encoder #(
    .MESSAGE_BITS(MESSAGE_BITS)
  ) u_encoder (
    .message(message),
    .check(expected)
  );

  assign syndrome = expected ^ check;

  // Locate a single message bit in error
  for (genvar position = 0; position < MESSAGE_BITS; position++) begin : g_position
    localparam logic [CHECK_BITS-1:0] COLUMN = ECC_COLUMNS[position*CHECK_BITS +: CHECK_BITS];
    assign error_position[position] = syndrome == COLUMN;
  end

  assign corrected = message ^ error_position;

  // A syndrome of weight one points at a check bit
  assign check_bit_error = (syndrome != '0) && ((syndrome & (syndrome - 1'b1)) == '0);
  assign single_error = (|error_position) | check_bit_error;
  assign uncorrectable = (syndrome != '0) && !single_error;

endmodule

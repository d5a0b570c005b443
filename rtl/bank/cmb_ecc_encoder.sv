// SEC-DED check bits of one lane
module cmb_ecc_encoder
  import cmb_bank_pkg::*;
#(
  parameter int MESSAGE_BITS = 64
) (
  input  logic [MESSAGE_BITS-1:0] message,
  output logic [CHECK_BITS-1:0] check
);

  for (genvar row = 0; row < CHECK_BITS; row++) begin : g_row
    localparam logic [65:0] ROW = ecc_row(row);
    assign check[row] = ^(message & ROW[MESSAGE_BITS-1:0]);
  end

endmodule

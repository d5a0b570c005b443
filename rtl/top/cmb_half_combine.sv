// Return buses of one spine half combined for one port
module cmb_half_combine
  import cmb_top_pkg::*;
#(
  parameter int BANKS_PER_HALF = 4
)
(
  input  logic [BANKS_PER_HALF-1:0] selected,
  input  response_t bank_response [BANKS_PER_HALF],
  output response_t combined
);

  // AND-OR the selected bank onto the half's bus
  always_comb begin
    combined = '0;
    for (int b = 0; b < BANKS_PER_HALF; b++) begin
      combined = combined | (bank_response[b] & {$bits(response_t){selected[b]}});
    end
  end

endmodule

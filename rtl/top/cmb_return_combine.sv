// Return buses combined for one port
module cmb_return_combine
  import cmb_pkg::*;
  import cmb_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [BANKS-1:0] bank_grant,
  input  response_t bank_response [BANKS],
  input  logic local_valid,
  input  logic [9:0] local_tag,
  input  logic [1:0] local_status,
  output logic push_valid,
  output response_t push_response
);

  localparam int HALF = BANKS / 2;

  logic [BANKS-1:0] selected;
  response_t north;
  response_t south;

  // The grant reaches the bank one edge before its return register loads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected <= '0;
    end else begin
      selected <= bank_grant;
    end
  end

  // Combine each half in a module of its own, so that the half's OR tree is
  // kept and placed beside its banks and only one bus per port crosses the
  // spine centre.
  cmb_half_combine #(.BANKS_PER_HALF(HALF)) u_north (
    .selected(selected[HALF-1:0]),
    .bank_response(bank_response[0:HALF-1]),
    .combined(north)
  );

  cmb_half_combine #(.BANKS_PER_HALF(HALF)) u_south (
    .selected(selected[BANKS-1:HALF]),
    .bank_response(bank_response[HALF:BANKS-1]),
    .combined(south)
  );

  assign push_valid = selected != '0 || local_valid;
  assign push_response = north | south | {128'b0, local_tag, local_status};

endmodule

// Weighted round-robin arbiter
module cmb_arbiter
  import cmb_bank_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [ARBITER_SOURCES-1:0] eligible,
  input  logic [ARBITER_SOURCES-1:0] double_slot,
  input  logic [3:0] weight0,
  input  logic [3:0] weight1,
  input  logic [3:0] weight2,
  output logic [ARBITER_SOURCES-1:0] grant
);

  logic [1:0] pointer;
  logic [3:0] credit;
  logic [3:0] setting0;
  logic [3:0] setting1;
  logic [3:0] setting2;
  logic [3:0] weight [ARBITER_SOURCES];
  logic [1:0] granted;
  logic [1:0] following;
  logic [3:0] available;
  logic [3:0] spent;

  // Register the weights, reading a zero weight as one. They come from the
  // top's register file across the die and change only by a register write,
  // which reaches the bank several cycles before any request that must see it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setting0 <= 4'd1;
      setting1 <= 4'd1;
      setting2 <= 4'd1;
    end else begin
      setting0 <= (weight0 == '0) ? 4'd1 : weight0;
      setting1 <= (weight1 == '0) ? 4'd1 : weight1;
      setting2 <= (weight2 == '0) ? 4'd1 : weight2;
    end
  end

  // weights by source, the clear source taking one grant a turn
  assign weight[0] = setting0;
  assign weight[1] = setting1;
  assign weight[2] = setting2;
  assign weight[SOURCE_CLEAR] = 4'd1;

  // Grant the first eligible source from the pointer on
  always_comb begin
    grant = '0;
    for (int offset = ARBITER_SOURCES - 1; offset >= 0; offset--) begin
      logic [1:0] source;
      source = pointer + 2'(offset);
      if (eligible[source]) begin
        grant = '0;
        grant[source] = 1'b1;
      end
    end
  end

  always_comb begin
    granted = '0;
    for (int source = 0; source < ARBITER_SOURCES; source++) begin
      granted |= grant[source] ? 2'(source) : 2'd0;
    end
  end

  // Charge the grant to the source's turn. A read-modify-write costs two
  // slots, and a source that cannot pay another grant passes the turn on.
  assign following = granted + 1'b1;
  assign available = (granted == pointer) ? credit : weight[granted];
  assign spent = (|(grant & double_slot)) ? 4'd2 : 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      credit <= 4'd1;
    end else if (|grant) begin
      if (available > spent) begin
        pointer <= granted;
        credit <= available - spent;
      end else begin
        pointer <= following;
        credit <= weight[following];
      end
    end
  end

endmodule

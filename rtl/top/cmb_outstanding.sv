// Outstanding request count of one host
module cmb_outstanding
  import cmb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic accepted,
  input  logic dropped,
  input  logic popped,
  input  logic [BANKS-1:0] retired,
  output logic [15:0] count
);

  logic accepted_seen;
  logic dropped_seen;
  logic popped_seen;
  logic [BANKS-1:0] retired_seen;
  logic [3:0] retire_total;
  logic accepted_counted;
  logic [3:0] retired_counted;

  // sample the events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_seen <= 1'b0;
      dropped_seen <= 1'b0;
      popped_seen <= 1'b0;
      retired_seen <= '0;
    end else begin
      accepted_seen <= accepted;
      dropped_seen <= dropped;
      popped_seen <= popped;
      retired_seen <= retired;
    end
  end

  // add up the retirements, then update the count a cycle later
  always_comb begin
    retire_total = 4'(dropped_seen) + 4'(popped_seen);
    for (int b = 0; b < BANKS; b++) begin
      retire_total = retire_total + 4'(retired_seen[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_counted <= 1'b0;
      retired_counted <= '0;
      count <= '0;
    end else begin
      accepted_counted <= accepted_seen;
      retired_counted <= retire_total;
      count <= count + 16'(accepted_counted) - 16'(retired_counted);
    end
  end

endmodule

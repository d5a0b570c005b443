// Reset synchronizer, three stages
module cmb_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_early_n,
  output logic rst_n
);

  logic first;

  // Synchronize assertion as well as release. The first stage feeds only the
  // second, so a metastable first stage never reaches the ready registers or
  // the logic reset.
  always_ff @(posedge clk) begin
    first <= rst_async_n;
    rst_early_n <= first;
    rst_n <= rst_early_n;
  end

endmodule

// Pending shared host writes by epoch
module cmb_epoch_counters (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] accepted,
  input  logic [1:0] accepted_epoch,
  input  logic retire,
  input  logic retire_source,
  input  logic retire_counted,
  input  logic retire_epoch,
  output logic [3:0] epoch_zero,
  output logic [1:0] epoch_retired
);

  logic [3:0] count [4];

  // Count writes from queue acceptance to SRAM write or drop
  for (genvar func = 0; func < 2; func++) begin : g_func
    for (genvar epoch = 0; epoch < 2; epoch++) begin : g_epoch
      localparam int INDEX = 2 * func + epoch;
      logic increment;
      logic decrement;

      assign increment = accepted[func] && (accepted_epoch[func] == 1'(epoch));
      assign decrement = retire && retire_counted && (retire_source == 1'(func)) && (retire_epoch == 1'(epoch));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count[INDEX] <= '0;
          epoch_zero[INDEX] <= 1'b1;
        end else begin
          count[INDEX] <= count[INDEX] + 4'(increment) - 4'(decrement);
          epoch_zero[INDEX] <= count[INDEX] == '0;
        end
      end
    end
  end

  // Report every host write as it retires, shared or private
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_retired <= '0;
    end else begin
      epoch_retired[0] <= retire && !retire_source;
      epoch_retired[1] <= retire && retire_source;
    end
  end

endmodule

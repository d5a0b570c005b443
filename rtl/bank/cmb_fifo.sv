// FIFO with clock-gated entries
module cmb_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head
);

  // Size the pointers to the depth, so no pointer bit stays constant
  localparam int POINTER_BITS = (DEPTH <= 2) ? 1 : (DEPTH <= 4) ? 2 : 3;
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [POINTER_BITS-1:0] write_index;
  logic [POINTER_BITS-1:0] read_index;
  logic [WIDTH-1:0] stored [DEPTH];

  // Clock only the entry being written
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;

    cmb_clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_index == POINTER_BITS'(index))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign stored[index] = value;
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == LAST) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == LAST) ? '0 : read_index + 1'b1;
      end
    end
  end

  // Select the oldest entry
  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head |= (read_index == POINTER_BITS'(index)) ? stored[index] : '0;
    end
  end

endmodule

// Responses made at the top
module cmb_local_responses
  import cmb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic push_valid,
  output logic push_ready,
  input  logic [9:0] push_tag,
  input  logic [9:0] flush_tag,
  input  logic local_grant,
  input  logic flush_grant,
  output logic return_valid,
  output logic [9:0] return_tag,
  output logic [1:0] return_status
);

  localparam int DEPTH = 4;

  logic [9:0] entry [DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [2:0] count_next;
  logic [2:0] count_held;

  // Judge the space as if a push took place this cycle, so that ready does
  // not wait for the window lookup behind push_valid.
  assign count_next = count + 3'(push_valid) - 3'(local_grant);
  assign count_held = count - 3'(local_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      push_ready <= 1'b0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (local_grant) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
      push_ready <= count_held < 3'(DEPTH - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      entry[write_pointer] <= push_tag;
    end
  end

  // Load the return register on a grant and clear it otherwise, so that
  // the port can combine it with the bank returns by OR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_tag <= '0;
      return_status <= '0;
    end else if (flush_grant) begin
      return_valid <= 1'b1;
      return_tag <= flush_tag;
      return_status <= STATUS_OKAY;
    end else if (local_grant) begin
      return_valid <= 1'b1;
      return_tag <= entry[read_pointer];
      return_status <= STATUS_DENIED;
    end else begin
      return_valid <= 1'b0;
      return_tag <= '0;
      return_status <= '0;
    end
  end

endmodule

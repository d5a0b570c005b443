// Port output buffer, five entries
module cmb_output_buffer
  import cmb_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push_valid,
  input  response_t push_response,
  input  logic discard,
  output logic rsp_valid,
  input  logic rsp_ready,
  output response_t rsp_response,
  output logic popped
);

  localparam int QUEUE_DEPTH = 4;

  logic head_valid;
  logic discarding;
  logic pop;
  logic queue_empty;
  logic head_free;
  logic head_idle;
  logic [2:0] count_if_free;
  logic [2:0] count_if_held;
  logic head_may_load;
  logic entry_may_load;
  logic head_clk;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] queue_count;
  logic [QUEUE_DEPTH-1:0] entry_clk;
  response_t entry [QUEUE_DEPTH];

  // The head register drives the port, and four queue entries sit behind
  // it. The allocator's credits keep all five from overflowing.
  assign pop = head_valid && (rsp_ready || discarding);
  assign rsp_valid = head_valid && !discarding;
  assign queue_empty = queue_count == '0;
  assign head_free = rsp_ready || head_idle;

  // Clock the head and the entries by enables that rsp_ready does not reach,
  // because it arrives late from the port and a clock gate's enable is due
  // well before the registers behind it are clocked. The head then holds its
  // value by its data input, and a push that goes straight to the head may
  // also write the free entry at the write pointer, which stays unused.
  assign head_may_load = !queue_empty || push_valid;
  assign entry_may_load = push_valid && (head_valid || !queue_empty);

  // Work out the next state for both outcomes of rsp_ready ahead of it, so
  // that the late port input only selects between them.
  assign head_idle = !head_valid || discarding;
  assign count_if_free = queue_count + 3'(push_valid && !queue_empty) - 3'(!queue_empty);
  assign count_if_held = queue_count + 3'(push_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      popped <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= !queue_empty || push_valid;
        write_pointer <= write_pointer + 2'(push_valid && !queue_empty);
        read_pointer <= read_pointer + 2'(!queue_empty);
        queue_count <= count_if_free;
      end else begin
        write_pointer <= write_pointer + 2'(push_valid);
        queue_count <= count_if_held;
      end
      popped <= pop;
    end
  end

  // Copy the discard control beside the port, where it gates rsp_valid on
  // the way out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarding <= 1'b0;
    end else begin
      discarding <= discard;
    end
  end

  // load the head register
  cmb_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_may_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_free) begin
      rsp_response.data <= queue_empty ? push_response.data : entry[read_pointer].data;
    end
  end

  // Reset the status and tag, so that no control output of the port is
  // unknown before its first response.
  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      rsp_response.tag <= '0;
      rsp_response.status <= '0;
    end else if (head_free) begin
      rsp_response.tag <= queue_empty ? push_response.tag : entry[read_pointer].tag;
      rsp_response.status <= queue_empty ? push_response.status : entry[read_pointer].status;
    end
  end

  // write the queue entries, each behind its own clock gate
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_entry
    cmb_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_may_load && write_pointer == i[1:0]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    response_t value;

    always_ff @(posedge entry_clk[i]) begin
      value <= push_response;
    end

    assign entry[i] = value;
  end

endmodule

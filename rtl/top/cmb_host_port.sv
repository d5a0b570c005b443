// Host request port
module cmb_host_port
  import cmb_pkg::*;
  import cmb_top_pkg::*;
#(
  parameter logic FUNCTION = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_early_n,
  input  logic scan_en,
  input  logic allow,
  input  logic req_valid,
  output logic req_ready,
  input  logic [1:0] req_op,
  input  logic [31:0] req_addr,
  input  logic [127:0] req_wdata,
  input  logic [15:0] req_be,
  input  logic [9:0] req_tag,
  output logic [27:0] lookup_word,
  output logic lookup_write,
  input  logic lookup_match,
  input  logic [11:0] lookup_offset,
  input  logic lookup_private,
  input  logic epoch,
  input  logic flush_busy,
  output logic flush_start,
  output logic [9:0] flush_tag,
  output logic local_valid,
  input  logic local_ready,
  output logic [9:0] local_tag,
  output logic accepted,
  output logic dropped,
  output logic deny_valid,
  output logic deny_write,
  output logic [31:0] deny_address,
  output logic north_valid,
  input  logic north_ready,
  output logic south_valid,
  input  logic south_ready,
  output bank_request_t stage_request
);

  logic open;
  logic port_ready;
  host_request_t incoming;
  host_request_t head;
  logic head_valid;
  logic head_ready;
  logic is_read;
  logic is_write;
  logic is_flush;
  logic is_reserved;
  logic be_zero;
  logic to_stream;
  logic to_local;
  logic drop;
  logic deny;
  logic advance;
  bank_request_t translated;
  logic stage_valid;
  logic stage_pop;
  logic stage_ready;
  logic stage_clk;

  // Take ready down from the second reset stage, a cycle before the logic
  // behind the port resets.
  assign open = allow && rst_early_n;
  assign req_ready = port_ready && open;
  assign accepted = req_valid && req_ready;

  // register the request
  assign incoming = '{
    op: req_op,
    address: req_addr,
    wdata: req_wdata,
    be: req_be,
    tag: req_tag
  };

  cmb_skid_buffer #(
    .WIDTH($bits(host_request_t)),
    .LATE_INPUT(1'b1)
  ) u_port_register (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(req_valid && open),
    .in_ready(port_ready),
    .in_data(incoming),
    .out_valid(head_valid),
    .out_ready(head_ready),
    .out_data(head)
  );

  // decode and look up the windows
  assign is_read = head.op == OP_READ;
  assign is_write = head.op == OP_WRITE;
  assign is_flush = head.op == OP_FLUSH;
  assign is_reserved = head.op == OP_RESERVED;
  assign be_zero = head.be == '0;
  assign lookup_word = head.address[31:4];
  assign lookup_write = is_write;

  assign to_stream = is_flush || (is_read && lookup_match) || (is_write && !be_zero && lookup_match);
  assign to_local = is_reserved || (is_read && !lookup_match);
  assign drop = is_write && (be_zero || !lookup_match);
  assign deny = (is_read || (is_write && !be_zero)) && !lookup_match;

  // Hold a flush while the previous one is still open.
  assign head_ready = stage_ready && local_ready && !(is_flush && flush_busy);
  assign advance = head_valid && head_ready;

  assign flush_start = advance && is_flush;
  assign flush_tag = head.tag;
  assign local_valid = advance && to_local;
  assign local_tag = head.tag;
  assign dropped = advance && drop;

  // report denials
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deny_valid <= 1'b0;
    end else begin
      deny_valid <= advance && deny;
    end
  end

  always_ff @(posedge clk) begin
    deny_write <= is_write;
    deny_address <= head.address;
  end

  // translate
  assign translated = '{
    marker: is_flush,
    write: is_write,
    bank: lookup_offset[2:0],
    word: lookup_offset[11:3],
    wdata: head.wdata,
    be: head.be,
    tag: head.tag,
    func: FUNCTION,
    private_mark: is_write && lookup_private,
    epoch: epoch
  };

  // register the translation beside the port
  assign stage_pop = stage_valid
                     && (stage_request.marker ? north_ready && south_ready
                                              : (stage_request.bank[2] ? south_ready : north_ready));
  assign stage_ready = !stage_valid || stage_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (stage_ready) begin
      stage_valid <= advance && to_stream;
    end
  end

  cmb_clock_gate u_stage_gate (
    .clk(clk),
    .enable(advance && to_stream),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_request <= translated;
  end

  // A flush marker enters both halves at the same edge.
  assign north_valid = stage_valid && (stage_request.marker ? south_ready : !stage_request.bank[2]);
  assign south_valid = stage_valid && (stage_request.marker ? north_ready : stage_request.bank[2]);

endmodule

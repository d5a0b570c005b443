// Fetch request port
module cmb_fetch_port
  import cmb_pkg::*;
  import cmb_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_early_n,
  input  logic scan_en,
  input  logic allow,
  input  logic req_valid,
  output logic req_ready,
  input  logic [1:0] req_op,
  input  logic [15:0] req_addr,
  input  logic [127:0] req_wdata,
  input  logic [15:0] req_be,
  input  logic [9:0] req_tag,
  input  logic req_func,
  input  logic req_private,
  output logic local_valid,
  input  logic local_ready,
  output logic [9:0] local_tag,
  output logic north_valid,
  input  logic north_ready,
  output logic south_valid,
  input  logic south_ready,
  output bank_request_t stage_request
);

  logic open;
  logic port_ready;
  fetch_request_t incoming;
  fetch_request_t head;
  logic head_valid;
  logic head_ready;
  logic is_read;
  logic is_write;
  logic to_stream;
  logic south;

  // Take ready down from the second reset stage.
  assign open = allow && rst_early_n;
  assign req_ready = port_ready && open;

  // register the request
  assign incoming = '{
    op: req_op,
    offset: req_addr[15:4],
    wdata: req_wdata,
    be: req_be,
    tag: req_tag,
    func: req_func,
    private_mark: req_private
  };

  cmb_skid_buffer #(
    .WIDTH($bits(fetch_request_t)),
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

  // decode the operation
  assign is_read = head.op == OP_READ;
  assign is_write = head.op == OP_WRITE;
  assign to_stream = is_read || (is_write && head.be != '0);
  assign south = head.offset[2];

  // Send flushes and reserved operations to the local responses, drop
  // writes without byte enables, and steer the rest to a half.
  assign head_ready = to_stream ? (south ? south_ready : north_ready) : local_ready;
  assign local_valid = head_valid && !is_read && !is_write && local_ready;
  assign local_tag = head.tag;
  assign north_valid = head_valid && to_stream && !south;
  assign south_valid = head_valid && to_stream && south;

  assign stage_request = '{
    marker: 1'b0,
    write: is_write,
    bank: head.offset[2:0],
    word: head.offset[11:3],
    wdata: head.wdata,
    be: head.be,
    tag: head.tag,
    func: head.func,
    private_mark: is_write && head.private_mark,
    epoch: 1'b0
  };

endmodule

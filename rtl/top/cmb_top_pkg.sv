// Top-level record types
package cmb_top_pkg;

  // host request as held in the port register
  typedef struct packed {
    logic [1:0] op;
    logic [31:0] address;
    logic [127:0] wdata;
    logic [15:0] be;
    logic [9:0] tag;
  } host_request_t;

  // fetch request as held in the port register
  typedef struct packed {
    logic [1:0] op;
    logic [11:0] offset;
    logic [127:0] wdata;
    logic [15:0] be;
    logic [9:0] tag;
    logic func;
    logic private_mark;
  } fetch_request_t;

  // translated request on its way to a bank
  typedef struct packed {
    logic marker;
    logic write;
    logic [2:0] bank;
    logic [8:0] word;
    logic [127:0] wdata;
    logic [15:0] be;
    logic [9:0] tag;
    logic func;
    logic private_mark;
    logic epoch;
  } bank_request_t;

  // response as returned by a bank and held in an output buffer
  typedef struct packed {
    logic [127:0] data;
    logic [9:0] tag;
    logic [1:0] status;
  } response_t;

endpackage

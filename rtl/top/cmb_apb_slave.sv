// APB slave
module cmb_apb_slave (
  input  logic apb_pclk,
  input  logic apb_rst_n,
  input  logic core_open,
  output logic core_closed,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic request,
  output logic [9:0] word,
  output logic write,
  output logic [31:0] wdata,
  input  logic core_ack,
  input  logic [31:0] core_rdata
);

  logic ack_synced;
  logic core_alive;
  logic waiting;
  logic access;
  logic [1:0] settle;

  // Accept only word-aligned addresses of existing registers.
  function automatic logic mapped(input logic [11:0] offset);
    logic [9:0] index;
    index = offset[11:2];
    return offset[1:0] == 2'b00
           && (index <= 10'h004
               || (index >= 10'h008 && index <= 10'h00d)
               || index == 10'h010
               || (index >= 10'h014 && index <= 10'h016)
               || (index >= 10'h040 && index <= 10'h05f)
               || (index >= 10'h080 && index <= 10'h09f));
  endfunction

  // synchronize the acknowledge and core reset
  cmb_sync u_ack_sync (
    .clk(apb_pclk),
    .rst_n(apb_rst_n),
    .d(core_ack),
    .q(ack_synced)
  );

  cmb_sync u_alive_sync (
    .clk(apb_pclk),
    .rst_n(apb_rst_n),
    .d(core_open),
    .q(core_alive)
  );

  // Tell the core when this side sees it closed, so that it opens only
  // after a reset that this side has seen.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      core_closed <= 1'b1;
    end else begin
      core_closed <= !core_alive;
    end
  end

  // Hold transfers after an APB reset until the core state has passed
  // through its synchronizer, which restarts from "in reset".
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign access = apb_psel && apb_penable && !apb_pready && settle[1];

  // Answer at once for an unmapped address or a core in reset. Otherwise
  // raise the request with the transfer held in registers, and wait for
  // the previous acknowledge to fall first.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      waiting <= 1'b0;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (!waiting) begin
        if (access && (!mapped(apb_paddr) || !core_alive)) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end else if (access && !ack_synced) begin
          request <= 1'b1;
          waiting <= 1'b1;
        end
      end else if (ack_synced) begin
        apb_pready <= 1'b1;
        apb_prdata <= write ? '0 : core_rdata;
        request <= 1'b0;
        waiting <= 1'b0;
      end else if (!core_alive) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
        request <= 1'b0;
        waiting <= 1'b0;
      end
    end
  end

  // hold the transfer for the core domain
  always_ff @(posedge apb_pclk) begin
    if (!waiting) begin
      word <= apb_paddr[11:2];
      write <= apb_pwrite;
      wdata <= apb_pwdata;
    end
  end

endmodule

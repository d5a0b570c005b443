// Address windows of one host function
module cmb_window_table (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic write_strobe,
  input  logic [2:0] write_window,
  input  logic [1:0] write_field,
  input  logic [31:0] write_data,
  input  logic [2:0] read_window,
  input  logic [1:0] read_field,
  output logic [31:0] read_data,
  input  logic [27:0] lookup_word,
  input  logic lookup_write,
  output logic lookup_match,
  output logic [11:0] lookup_offset,
  output logic lookup_private
);

  localparam int WINDOWS = 8;
  localparam logic [1:0] FIELD_BASE = 2'd0;
  localparam logic [1:0] FIELD_LIMIT = 2'd1;
  localparam logic [1:0] FIELD_TARGET = 2'd2;
  localparam logic [1:0] FIELD_CONTROL = 2'd3;

  logic [27:0] base [WINDOWS];
  logic [27:0] limit [WINDOWS];
  logic [11:0] delta [WINDOWS];
  logic [3:0] control [WINDOWS];
  logic [WINDOWS-1:0] hit;
  logic [WINDOWS-1:0] first_hit;
  logic [11:0] offset [WINDOWS];

  // The table stores TARGET - BASE instead of TARGET, so that translation
  // is a single add after the match. TARGET reads back as the sum.
  for (genvar w = 0; w < WINDOWS; w++) begin : gen_window
    logic selected;
    logic write_base;
    logic write_limit;
    logic write_target;
    logic write_control;
    logic base_clk;
    logic limit_clk;
    logic delta_clk;
    logic control_clk;
    logic [27:0] base_value;
    logic [27:0] limit_value;
    logic [11:0] delta_value;
    logic [3:0] control_value;

    assign selected = write_strobe && write_window == w[2:0];
    assign write_base = selected && write_field == FIELD_BASE;
    assign write_limit = selected && write_field == FIELD_LIMIT;
    assign write_target = selected && write_field == FIELD_TARGET;
    assign write_control = selected && write_field == FIELD_CONTROL;

    // gate each field on its own write
    cmb_clock_gate u_base_gate (
      .clk(clk),
      .enable(write_base || !rst_n),
      .test_enable(scan_en),
      .gated_clk(base_clk)
    );

    cmb_clock_gate u_limit_gate (
      .clk(clk),
      .enable(write_limit || !rst_n),
      .test_enable(scan_en),
      .gated_clk(limit_clk)
    );

    cmb_clock_gate u_delta_gate (
      .clk(clk),
      .enable(write_base || write_target || !rst_n),
      .test_enable(scan_en),
      .gated_clk(delta_clk)
    );

    cmb_clock_gate u_control_gate (
      .clk(clk),
      .enable(write_control || !rst_n),
      .test_enable(scan_en),
      .gated_clk(control_clk)
    );

    always_ff @(posedge base_clk) begin
      if (!rst_n) begin
        base_value <= '0;
      end else begin
        base_value <= write_data[31:4];
      end
    end

    always_ff @(posedge limit_clk) begin
      if (!rst_n) begin
        limit_value <= '0;
      end else begin
        limit_value <= write_data[31:4];
      end
    end

    // keep TARGET when BASE moves
    always_ff @(posedge delta_clk) begin
      if (!rst_n) begin
        delta_value <= '0;
      end else if (write_target) begin
        delta_value <= write_data[15:4] - base_value[11:0];
      end else begin
        delta_value <= delta_value + base_value[11:0] - write_data[15:4];
      end
    end

    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        control_value <= '0;
      end else begin
        control_value <= write_data[3:0];
      end
    end

    assign base[w] = base_value;
    assign limit[w] = limit_value;
    assign delta[w] = delta_value;
    assign control[w] = control_value;

    // match and translate
    assign hit[w] = control[w][0]
                    && lookup_word >= base[w]
                    && lookup_word <= limit[w]
                    && (lookup_write ? control[w][2] : control[w][1]);
    assign offset[w] = lookup_word[11:0] + delta[w];
  end

  // pick the lowest-numbered hit
  assign first_hit = hit & (~hit + 1'b1);
  assign lookup_match = |hit;

  always_comb begin
    lookup_offset = '0;
    lookup_private = 1'b0;
    for (int w = 0; w < WINDOWS; w++) begin
      lookup_offset = lookup_offset | (offset[w] & {12{first_hit[w]}});
      lookup_private = lookup_private | (control[w][3] && first_hit[w]);
    end
  end

  // select the read data
  always_comb begin
    case (read_field)
      FIELD_BASE: read_data = {base[read_window], 4'b0};
      FIELD_LIMIT: read_data = {limit[read_window], 4'b0};
      FIELD_TARGET: read_data = {16'b0, delta[read_window] + base[read_window][11:0], 4'b0};
      default: read_data = {28'b0, control[read_window]};
    endcase
  end

endmodule

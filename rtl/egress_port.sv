module egress_port #(
  parameter int PORT_INDEX = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,
  input  logic                scan_en,
  input  logic [7:0][7:0]     bus_destination,
  input  logic [7:0][63:0]    bus_data,
  input  logic [7:0][6:0]     bus_sideband,
  output logic                out_valid,
  output logic [63:0]         out_data,
  output logic                out_sop,
  output logic                out_eoc,
  output logic                out_last,
  output logic [2:0]          out_src,
  output logic                out_par,
  input  logic                out_credit,
  output logic                credit_return,
  output logic                idle
);

  localparam int PORTS = 8;

  // word select
  logic [PORTS-1:0] hit;
  logic             word_valid;
  logic [63:0]      word_data;
  logic [6:0]       word_sideband;

  for (genvar b = 0; b < PORTS; b++) begin : g_bus
    assign hit[b] = bus_destination[b][PORT_INDEX];
  end

  always_comb begin
    word_data = '0;
    word_sideband = '0;
    for (int b = 0; b < PORTS; b++) begin
      word_data = word_data | (bus_data[b] & {64{hit[b]}});
      word_sideband = word_sideband | (bus_sideband[b] & {7{hit[b]}});
    end
  end

  assign word_valid = (hit != '0);

  // output register
  // the data gate closes with the port registers' clear, since the rest of the
  // core enters reset between edges and its valid would reach the gate's enable
  // at any time in the cycle
  logic data_clk;
  logic data_enable;

  assign data_enable = word_valid & port_rst_n;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // the data holds its last word while no word arrives
  always_ff @(posedge data_clk) begin
    out_data <= word_data;
  end

  // the port registers clear synchronously, one edge before the rest of the core
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid <= 1'b0;
      out_sop <= 1'b0;
      out_eoc <= 1'b0;
      out_last <= 1'b0;
      out_src <= '0;
      out_par <= 1'b0;
    end else begin
      out_valid <= word_valid;
      out_sop <= word_sideband[0];
      out_eoc <= word_sideband[1];
      out_last <= word_sideband[2];
      out_src <= word_sideband[5:3];
      out_par <= word_sideband[6];
    end
  end

  // credit return
  // no reset, since the scheduler is still in reset at every edge that could
  // read a value taken during the reset
  always_ff @(posedge clk) begin
    credit_return <= out_credit;
  end

  assign idle = ~out_valid;

  // checks
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert ((hit & (hit - PORTS'(1))) == '0);
    end
  end

endmodule

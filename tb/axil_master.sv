module axil_master (
  input  logic        lite_clk,
  input  logic        lite_rst_n,
  input  logic        core_rst_n,
  input  logic        lite_quiet,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  import shadbush_tb_pkg::*;

  int writes_open;
  int reads_open;
  bit bvalid_held;
  bit rvalid_held;
  logic [1:0] held_bresp;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;
  int ready_delay_maximum;
  int active;

  // lite_clk edges, and the one at which the last response transferred
  longint lite_edges;
  longint response_edge;
  longint release_edge;
  bit core_reset_seen;

  // clk edge of the last address handshakes
  longint write_handshake_edge;
  longint read_handshake_edge;
  event write_taken;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
    writes_open = 0;
    reads_open = 0;
    bvalid_held = 1'b0;
    rvalid_held = 1'b0;
    held_bresp = '0;
    held_rdata = '0;
    held_rresp = '0;
    ready_delay_maximum = 2;
    active = 0;
    lite_edges = 0;
    response_edge = 0;
    release_edge = 0;
    core_reset_seen = 1'b0;
    write_handshake_edge = 0;
    read_handshake_edge = 0;
  end

  always @(negedge core_rst_n)
    core_reset_seen = 1'b1;

  // protocol rules of the slave
  always @(posedge lite_clk) begin
    lite_edges++;
    if (lite_quiet && (awready || wready || arready || bvalid || rvalid || bresp != 0 || rresp != 0 || rdata != 0))
      bench_fail("AXI4-Lite: an output not idle during lite reset");
    if (!lite_rst_n) begin
      writes_open = 0;
      reads_open = 0;
      bvalid_held = 1'b0;
      rvalid_held = 1'b0;
      release_edge = lite_edges + 1;
    end else begin
      if (awready != wready)
        bench_fail($sformatf("AXI4-Lite: awready %0b and wready %0b differ", awready, wready));
      if (awready && !(awvalid && wvalid))
        bench_fail("AXI4-Lite: write taken without both awvalid and wvalid");
      if (arready && !arvalid)
        bench_fail("AXI4-Lite: arready without arvalid");
      if (bvalid_held && !(bvalid && bresp == held_bresp))
        bench_fail("AXI4-Lite: write response changed before bready");
      if (rvalid_held && !(rvalid && rdata == held_rdata && rresp == held_rresp))
        bench_fail("AXI4-Lite: read response changed before rready");
      if (awvalid && awready)
        writes_open++;
      if (arvalid && arready)
        reads_open++;
      if (bvalid && writes_open == 0)
        bench_fail("AXI4-Lite: write response without a write");
      if (rvalid && reads_open == 0)
        bench_fail("AXI4-Lite: read response without a read");
      if (writes_open + reads_open > 1)
        bench_fail("AXI4-Lite: a second transaction taken before the first was answered");
      if (bvalid && bready) begin
        writes_open--;
        response_edge = lite_edges;
      end
      if (rvalid && rready) begin
        reads_open--;
        response_edge = lite_edges;
      end
      bvalid_held = bvalid && !bready;
      held_bresp = bresp;
      rvalid_held = rvalid && !rready;
      held_rdata = rdata;
      held_rresp = rresp;
    end
  end

  // outputs change a little after the edge that decided them, as a flop's would
  task automatic step();
    @(posedge lite_clk);
    #(0.1);
  endtask

  // the handshake two edges after the request is first seen by an idle slave, the response one
  // edge later (two for a memory test start); not judged across a core reset, and a lite reset
  // holds off the first handshake to the fourth edge that samples it released
  task automatic check_timing(string name, longint request, bit idle, longint handshake, longint response, int response_delay);
    if (core_reset_seen || !idle)
      return;
    if (handshake != request + 2)
      bench_fail($sformatf("AXI4-Lite %s: request seen at lite edge %0d, taken at %0d", name, request, handshake));
    if (response != handshake + response_delay)
      bench_fail($sformatf("AXI4-Lite %s: taken at lite edge %0d, response at %0d", name, handshake, response));
  endtask

  // a write; aborted reports a lite reset that ended it. With drop_on_reset the valids fall
  // together with lite_rst_n, as a master entering its own reset drops them, and otherwise at
  // the first edge that samples it low.
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit aborted, input int data_delay = 0,
                       input bit drop_on_reset = 0);
    int ready_delay = random_range(0, ready_delay_maximum);
    bit taken = 0;
    bit idle = 0;
    longint request = -1;
    longint handshake = 0;
    longint response_seen = -1;
    aborted = 0;
    response = 2'bxx;
    active++;
    step();
    core_reset_seen = !core_rst_n;
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    wvalid = (data_delay == 0);
    while (!taken) begin
      if (drop_on_reset)
        @(posedge lite_clk or negedge lite_rst_n);
      else
        @(posedge lite_clk);
      if (!lite_rst_n) begin
        aborted = 1;
        break;
      end
      if (request < 0 && awvalid && wvalid) begin
        request = lite_edges;
        idle = (active == 1) && (request > response_edge) && (request >= release_edge + 2);
      end
      taken = awvalid && wvalid && awready;
      if (taken) begin
        handshake = lite_edges;
        write_handshake_edge = edge_count;
        -> write_taken;
      end
      #(0.1);
      if (data_delay > 0)
        data_delay--;
      if (data_delay == 0)
        wvalid = 1'b1;
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    while (!aborted) begin
      if (ready_delay == 0)
        bready = 1'b1;
      else
        ready_delay--;
      @(posedge lite_clk);
      if (!lite_rst_n) begin
        aborted = 1;
        break;
      end
      if (bvalid && response_seen < 0)
        response_seen = lite_edges;
      if (bvalid && bready) begin
        response = bresp;
        #(0.1);
        break;
      end
      #(0.1);
    end
    bready = 1'b0;
    if (!aborted)
      check_timing($sformatf("write of %03h", address), request, idle, handshake, response_seen,
                   (address[11:2] == BIST_CONTROL[11:2] && strobe[0] && data[0]) ? 2 : 1);
    active--;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit aborted, input bit drop_on_reset = 0);
    int ready_delay = random_range(0, ready_delay_maximum);
    bit taken = 0;
    bit idle = 0;
    longint request = -1;
    longint handshake = 0;
    longint response_seen = -1;
    aborted = 0;
    response = 2'bxx;
    data = 'x;
    active++;
    step();
    core_reset_seen = !core_rst_n;
    araddr = address;
    arvalid = 1'b1;
    while (!taken) begin
      if (drop_on_reset)
        @(posedge lite_clk or negedge lite_rst_n);
      else
        @(posedge lite_clk);
      if (!lite_rst_n) begin
        aborted = 1;
        break;
      end
      if (request < 0) begin
        request = lite_edges;
        idle = (active == 1) && (request > response_edge) && (request >= release_edge + 2);
      end
      taken = arready;
      if (taken) begin
        handshake = lite_edges;
        read_handshake_edge = edge_count;
      end
      #(0.1);
    end
    arvalid = 1'b0;
    while (!aborted) begin
      if (ready_delay == 0)
        rready = 1'b1;
      else
        ready_delay--;
      @(posedge lite_clk);
      if (!lite_rst_n) begin
        aborted = 1;
        break;
      end
      if (rvalid && response_seen < 0)
        response_seen = lite_edges;
      if (rvalid && rready) begin
        data = rdata;
        response = rresp;
        #(0.1);
        break;
      end
      #(0.1);
    end
    rready = 1'b0;
    if (!aborted)
      check_timing($sformatf("read of %03h", address), request, idle, handshake, response_seen, 1);
    active--;
  endtask

endmodule

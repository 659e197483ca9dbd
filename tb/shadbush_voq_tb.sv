`timescale 1ns / 1ps

module shadbush_voq_tb;

  import shadbush_tb_pkg::*;

  localparam int LATENCY_BOUND = 11;

  real period_ns;
  string test_name;
  int unsigned seed;
  longint watchdog_limit;
  int cells_per_input;

  logic clk;
  logic lite_clk;
  logic rst_n;
  logic lite_rst_n;
  logic test_mode;

  logic [PORTS-1:0] in_tvalid;
  logic [PORTS-1:0] in_tready;
  logic [31:0]      in_tdata [PORTS];
  logic [3:0]       in_tkeep [PORTS];
  logic [PORTS-1:0] in_tlast;
  logic [2:0]       in_tdest [PORTS];

  logic [PORTS-1:0] out_valid;
  logic [63:0]      out_data [PORTS];
  logic [PORTS-1:0] out_sop;
  logic [PORTS-1:0] out_eoc;
  logic [PORTS-1:0] out_last;
  logic [2:0]       out_src [PORTS];
  logic [PORTS-1:0] out_par;
  logic [PORTS-1:0] out_credit;

  logic [11:0] axil_awaddr;
  logic        axil_awvalid;
  logic        axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [11:0] axil_araddr;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready;

  logic [15:0] scan_out;

  // neighbours held out of a core reset, or reset alone
  logic [PORTS-1:0] neighbour_running;
  logic [PORTS-1:0] neighbour_reset;
  logic [PORTS-1:0] neighbour_rst_n;

  // reset tracking: quiet means the sampled outputs must show the domain in reset
  int core_low_edges;
  int core_high_edges;
  int core_low_run;
  int lite_low_edges;
  int lite_high_edges;
  int lite_low_run;
  longint core_fall_edge;
  longint core_rise_edge;
  logic core_quiet;
  logic lite_quiet;

  shadbush_voq dut (
    .clk          (clk),
    .lite_clk     (lite_clk),
    .rst_n        (rst_n),
    .lite_rst_n   (lite_rst_n),
    .in0_tvalid (in_tvalid[0]),
    .in0_tready (in_tready[0]),
    .in0_tdata  (in_tdata[0]),
    .in0_tkeep  (in_tkeep[0]),
    .in0_tlast  (in_tlast[0]),
    .in0_tdest  (in_tdest[0]),
    .in1_tvalid (in_tvalid[1]),
    .in1_tready (in_tready[1]),
    .in1_tdata  (in_tdata[1]),
    .in1_tkeep  (in_tkeep[1]),
    .in1_tlast  (in_tlast[1]),
    .in1_tdest  (in_tdest[1]),
    .in2_tvalid (in_tvalid[2]),
    .in2_tready (in_tready[2]),
    .in2_tdata  (in_tdata[2]),
    .in2_tkeep  (in_tkeep[2]),
    .in2_tlast  (in_tlast[2]),
    .in2_tdest  (in_tdest[2]),
    .in3_tvalid (in_tvalid[3]),
    .in3_tready (in_tready[3]),
    .in3_tdata  (in_tdata[3]),
    .in3_tkeep  (in_tkeep[3]),
    .in3_tlast  (in_tlast[3]),
    .in3_tdest  (in_tdest[3]),
    .in4_tvalid (in_tvalid[4]),
    .in4_tready (in_tready[4]),
    .in4_tdata  (in_tdata[4]),
    .in4_tkeep  (in_tkeep[4]),
    .in4_tlast  (in_tlast[4]),
    .in4_tdest  (in_tdest[4]),
    .in5_tvalid (in_tvalid[5]),
    .in5_tready (in_tready[5]),
    .in5_tdata  (in_tdata[5]),
    .in5_tkeep  (in_tkeep[5]),
    .in5_tlast  (in_tlast[5]),
    .in5_tdest  (in_tdest[5]),
    .in6_tvalid (in_tvalid[6]),
    .in6_tready (in_tready[6]),
    .in6_tdata  (in_tdata[6]),
    .in6_tkeep  (in_tkeep[6]),
    .in6_tlast  (in_tlast[6]),
    .in6_tdest  (in_tdest[6]),
    .in7_tvalid (in_tvalid[7]),
    .in7_tready (in_tready[7]),
    .in7_tdata  (in_tdata[7]),
    .in7_tkeep  (in_tkeep[7]),
    .in7_tlast  (in_tlast[7]),
    .in7_tdest  (in_tdest[7]),
    .out0_valid  (out_valid[0]),
    .out0_data   (out_data[0]),
    .out0_sop    (out_sop[0]),
    .out0_eoc    (out_eoc[0]),
    .out0_last   (out_last[0]),
    .out0_src    (out_src[0]),
    .out0_par    (out_par[0]),
    .out0_credit (out_credit[0]),
    .out1_valid  (out_valid[1]),
    .out1_data   (out_data[1]),
    .out1_sop    (out_sop[1]),
    .out1_eoc    (out_eoc[1]),
    .out1_last   (out_last[1]),
    .out1_src    (out_src[1]),
    .out1_par    (out_par[1]),
    .out1_credit (out_credit[1]),
    .out2_valid  (out_valid[2]),
    .out2_data   (out_data[2]),
    .out2_sop    (out_sop[2]),
    .out2_eoc    (out_eoc[2]),
    .out2_last   (out_last[2]),
    .out2_src    (out_src[2]),
    .out2_par    (out_par[2]),
    .out2_credit (out_credit[2]),
    .out3_valid  (out_valid[3]),
    .out3_data   (out_data[3]),
    .out3_sop    (out_sop[3]),
    .out3_eoc    (out_eoc[3]),
    .out3_last   (out_last[3]),
    .out3_src    (out_src[3]),
    .out3_par    (out_par[3]),
    .out3_credit (out_credit[3]),
    .out4_valid  (out_valid[4]),
    .out4_data   (out_data[4]),
    .out4_sop    (out_sop[4]),
    .out4_eoc    (out_eoc[4]),
    .out4_last   (out_last[4]),
    .out4_src    (out_src[4]),
    .out4_par    (out_par[4]),
    .out4_credit (out_credit[4]),
    .out5_valid  (out_valid[5]),
    .out5_data   (out_data[5]),
    .out5_sop    (out_sop[5]),
    .out5_eoc    (out_eoc[5]),
    .out5_last   (out_last[5]),
    .out5_src    (out_src[5]),
    .out5_par    (out_par[5]),
    .out5_credit (out_credit[5]),
    .out6_valid  (out_valid[6]),
    .out6_data   (out_data[6]),
    .out6_sop    (out_sop[6]),
    .out6_eoc    (out_eoc[6]),
    .out6_last   (out_last[6]),
    .out6_src    (out_src[6]),
    .out6_par    (out_par[6]),
    .out6_credit (out_credit[6]),
    .out7_valid  (out_valid[7]),
    .out7_data   (out_data[7]),
    .out7_sop    (out_sop[7]),
    .out7_eoc    (out_eoc[7]),
    .out7_last   (out_last[7]),
    .out7_src    (out_src[7]),
    .out7_par    (out_par[7]),
    .out7_credit (out_credit[7]),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .test_mode    (test_mode),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  for (genvar i = 0; i < PORTS; i++) begin : g_master
    stream_master #(
      .INDEX (i)
    ) u_master (
      .clk        (clk),
      .rst_n      (rst_n),
      .core_quiet (core_quiet),
      .tvalid     (in_tvalid[i]),
      .tready     (in_tready[i]),
      .tdata      (in_tdata[i]),
      .tkeep      (in_tkeep[i]),
      .tlast      (in_tlast[i]),
      .tdest      (in_tdest[i])
    );
  end

  for (genvar j = 0; j < PORTS; j++) begin : g_neighbour
    assign neighbour_rst_n[j] = (rst_n | neighbour_running[j]) & !neighbour_reset[j];

    egress_model #(
      .INDEX (j)
    ) u_neighbour (
      .clk        (clk),
      .rst_n      (neighbour_rst_n[j]),
      .core_quiet (core_quiet),
      .test_mode  (test_mode),
      .valid      (out_valid[j]),
      .data       (out_data[j]),
      .sop        (out_sop[j]),
      .eoc        (out_eoc[j]),
      .last       (out_last[j]),
      .src        (out_src[j]),
      .par        (out_par[j]),
      .credit     (out_credit[j])
    );
  end

  axil_master u_axil (
    .lite_clk   (lite_clk),
    .lite_rst_n (lite_rst_n),
    .core_rst_n (rst_n),
    .lite_quiet (lite_quiet),
    .awaddr     (axil_awaddr),
    .awvalid    (axil_awvalid),
    .awready    (axil_awready),
    .wdata      (axil_wdata),
    .wstrb      (axil_wstrb),
    .wvalid     (axil_wvalid),
    .wready     (axil_wready),
    .bresp      (axil_bresp),
    .bvalid     (axil_bvalid),
    .bready     (axil_bready),
    .araddr     (axil_araddr),
    .arvalid    (axil_arvalid),
    .arready    (axil_arready),
    .rdata      (axil_rdata),
    .rresp      (axil_rresp),
    .rvalid     (axil_rvalid),
    .rready     (axil_rready)
  );

  // lite_clk rises with every other rising edge of clk
  initial begin
    period_ns = 7.142;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    lite_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      lite_clk = !lite_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // reset tracking
  initial begin
    core_low_edges = 0;
    core_high_edges = 0;
    core_low_run = 0;
    lite_low_edges = 0;
    lite_high_edges = 0;
    lite_low_run = 0;
    core_fall_edge = -100;
    core_rise_edge = -100;
  end

  // edges A and B of the last core reset
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (!rst_n && core_low_edges == 0)
      core_fall_edge <= edge_count;
    if (rst_n && core_high_edges == 0)
      core_rise_edge <= edge_count;
    if (!rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_low_run <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_low_edges <= 0;
      if (core_high_edges < 1_000_000)
        core_high_edges <= core_high_edges + 1;
    end
  end

  always @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      lite_low_edges <= lite_low_edges + 1;
      lite_low_run <= lite_low_edges + 1;
      lite_high_edges <= 0;
    end else begin
      lite_low_edges <= 0;
      if (lite_high_edges < 1_000_000)
        lite_high_edges <= lite_high_edges + 1;
    end
  end

  // the core's port registers clear at edges A + 2 to B + 1, so the pins show the reset at
  // A + 3 to B + 2. In test mode they take rst_n at an edge, so they show it at A + 1 to B.
  assign core_quiet = test_mode ? ((!rst_n && core_low_edges >= 1) || (rst_n && core_high_edges == 0))
                              : ((!rst_n && core_low_edges >= 3) || (rst_n && core_high_edges <= 2 && core_low_run + core_high_edges >= 3));

  // two synchronizer stages, then the first edge out of reset still sees it; in test mode the
  // pins reset the domain directly, and the first edge that samples the pin high still sees it
  assign lite_quiet = test_mode ? (!lite_rst_n || lite_high_edges == 0)
                              : ((!lite_rst_n && lite_low_edges >= 2) || (lite_rst_n && lite_high_edges <= 2 && lite_low_run >= 3));

  always @(posedge clk) begin
    if (core_quiet && (in_tready != '0 || out_valid != '0))
      bench_fail($sformatf("core in reset with tready %08b and output valid %08b", in_tready, out_valid));
    if (edge_count > watchdog_limit) begin
      $display("BENCH FAIL watchdog: test %s still running at edge %0d, %0d cells outstanding", test_name, edge_count, outstanding_cells());
      $finish;
    end
  end

  // beats held back from a stream that must never be held
  bit count_holds = 1'b0;
  int held_beats [PORTS];

  always @(posedge clk)
    if (count_holds)
      for (int i = 0; i < PORTS; i++)
        if (in_tvalid[i] && !in_tready[i])
          held_beats[i]++;

  // cells at the output pins, expected or not
  int cells_at_pins [PORTS];

  always @(posedge clk)
    for (int j = 0; j < PORTS; j++)
      if (out_valid[j] && out_sop[j])
        cells_at_pins[j]++;

  // throughput meter
  always @(posedge clk)
    if (edge_count >= window_start && edge_count < window_end)
      for (int j = 0; j < PORTS; j++)
        if (out_valid[j] && out_sop[j])
          window_sops++;

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  // register access
  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [1:0] expected_response = OKAY, input logic [3:0] strobe = 4'hF,
                                input int data_delay = 0);
    logic [1:0] response;
    bit aborted;
    u_axil.write(address, data, strobe, response, aborted, data_delay);
    if (aborted)
      bench_fail($sformatf("write of %08h to %03h ended by a lite reset", data, address));
    else if (response !== expected_response)
      bench_fail($sformatf("write of %08h to %03h answered %02b, expected %02b", data, address, response, expected_response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expected_response = OKAY);
    logic [1:0] response;
    bit aborted;
    u_axil.read(address, data, response, aborted);
    if (aborted)
      bench_fail($sformatf("read of %03h ended by a lite reset", address));
    else if (response !== expected_response)
      bench_fail($sformatf("read of %03h answered %02b, expected %02b", address, response, expected_response));
    else if (response != OKAY && data !== 32'h0)
      bench_fail($sformatf("read of %03h answered %02b with data %08h", address, response, data));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected_value);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected_value)
      bench_fail($sformatf("register %03h reads %08h, expected %08h", address, data, expected_value));
  endtask

  // a core-side access that transfers at this edge meets the last core reset, at edges A + 3 to B + 2
  function automatic bit core_refuses(longint transfer_edge);
    if (transfer_edge < core_fall_edge + 3)
      return 1'b0;
    return core_rise_edge < core_fall_edge || transfer_edge <= core_rise_edge + 2;
  endfunction

  function automatic string reset_edge_name(longint at_edge);
    if (core_rise_edge > core_fall_edge && at_edge >= core_rise_edge)
      return $sformatf("B + %0d", at_edge - core_rise_edge);
    return (at_edge >= core_fall_edge) ? $sformatf("A + %0d", at_edge - core_fall_edge) : $sformatf("A - %0d", core_fall_edge - at_edge);
  endfunction

  // enables change only while no first beat can transfer, so that the bench knows each packet's fate
  task automatic hold_starts();
    longint start = edge_count;
    bit presented;
    foreach (start_hold[i])
      start_hold[i] = 1'b1;
    wait_edges(2);
    do begin
      presented = 1'b0;
      foreach (first_beat_presented[i])
        presented |= first_beat_presented[i];
      if (presented)
        @(posedge clk);
      if (edge_count - start > 4000) begin
        bench_fail("a first beat was not taken within 4000 cycles");
        break;
      end
    end while (presented);
  endtask

  task automatic release_starts();
    foreach (start_hold[i])
      start_hold[i] = 1'b0;
  endtask

  // a first beat sees a write of PORT_ENABLE from the edge after the write's transfer edge, and
  // one of OUTPUT_DISABLE an edge later. With hold set, first beats wait until both apply.
  task automatic write_admission(input logic [11:0] address, input logic [7:0] mask, input bit hold = 1);
    if (hold)
      hold_starts();
    fork
      write_register(address, {24'd0, mask});
      begin
        @(u_axil.write_taken);
        if (address == PORT_ENABLE)
          record_admission(0, u_axil.write_handshake_edge + 1, 0, mask);
        else
          record_admission(1, u_axil.write_handshake_edge + 2, 0, mask);
        #(0.5);
        if (hold)
          release_starts();
      end
    join
  endtask

  task automatic set_enables(input logic [7:0] mask);
    write_admission(PORT_ENABLE, mask);
  endtask

  task automatic set_output_disable(input logic [7:0] mask, input bit hold = 1);
    write_admission(OUTPUT_DISABLE, mask, hold);
  endtask

  task automatic send(input int source, input stream_packet packet);
    send_queue[source].push_back(packet);
  endtask

  task automatic wait_for_drain(input int limit = 20000, input int settle = 40);
    longint start = edge_count;
    while (!(stimulus_done() && outstanding_cells() == 0)) begin
      @(posedge clk);
      if (edge_count - start > limit) begin
        for (int i = 0; i < PORTS; i++)
          for (int j = 0; j < PORTS; j++)
            if (expected[i][j].size() != 0)
              $display("  queue input %0d to output %0d: %0d cells outstanding, neighbour %0d holds %0d", i, j,
                       expected[i][j].size(), j, neighbour_occupancy[j]);
        bench_fail($sformatf("traffic did not drain within %0d cycles", limit));
        return;
      end
    end
    // the last cells' credits return and the buffers settle
    wait_edges(settle);
  endtask

  // undecided cells still queued once the others have left belong to dropped packets
  task automatic drain_undecided();
    wait_for_drain();
    wait_edges(400);
    settle_undecided();
  endtask

  task automatic wait_for_stimulus(input int limit = 20000);
    longint start = edge_count;
    while (!stimulus_done()) begin
      @(posedge clk);
      if (edge_count - start > limit) begin
        bench_fail($sformatf("stimulus not taken within %0d cycles", limit));
        return;
      end
    end
  endtask

  // neighbour defaults
  task automatic set_neighbours(input credit_mode_t mode, input int cells = 8);
    for (int j = 0; j < PORTS; j++) begin
      credit_mode[j] = mode;
      buffer_cells[j] = cells;
      delay_minimum[j] = 1;
      delay_maximum[j] = 30;
      drain_period[j] = 16;
      advertise_after_reset[j] = 1'b1;
      credit_release[j] = 0;
      surplus_credits[j] = 0;
      credit_spacing[j] = 0;
      early_credit[j] = 1'b0;
    end
  endtask

  // resets: offset places the edge within the lite_clk cycle
  task automatic core_reset(input int cycles, input real offset, input bit align = 1);
    if (align)
      @(posedge lite_clk);
    #(offset);
    rst_n = 1'b0;
    #(cycles * period_ns);
    rst_n = 1'b1;
    forget_core_state();
  endtask

  task automatic clear_admission();
    record_admission(0, edge_count, 0, 8'h00);
    record_admission(1, edge_count, 0, 8'h00);
  endtask

  // a first beat at the clk edge after lite edge A + 1 may see the registers cleared, and every
  // later one does
  task automatic clear_admission_after_lite_edge();
    @(posedge lite_clk);
    record_admission(0, edge_count + 4, 1, 8'h00);
    record_admission(1, edge_count + 4, 1, 8'h00);
  endtask

  // with in_traffic set, first beats run on and the registers clear at the edges that the
  // interface gives, and otherwise the caller holds first beats back
  task automatic lite_reset(input int lite_cycles, input real offset, input bit align = 1, input bit in_traffic = 0);
    if (align)
      @(posedge lite_clk);
    #(offset);
    lite_rst_n = 1'b0;
    if (in_traffic)
      fork
        clear_admission_after_lite_edge();
      join_none
    else
      clear_admission();
    #(lite_cycles * 2.0 * period_ns);
    lite_rst_n = 1'b1;
  endtask

  // both at their minimum length, the lite reset falling lite_delay ns after rst_n (before it when negative)
  task automatic both_resets(input int core_cycles, input int lite_cycles, input real offset, input bit align = 1,
                             input real lite_delay = 0.0);
    if (align)
      @(posedge lite_clk);
    #(offset);
    fork
      begin
        if (lite_delay < 0.0)
          #(-lite_delay);
        rst_n = 1'b0;
        #(core_cycles * period_ns);
        rst_n = 1'b1;
        forget_core_state();
      end
      begin
        if (lite_delay > 0.0)
          #(lite_delay);
        lite_rst_n = 1'b0;
        clear_admission();
        #(lite_cycles * 2.0 * period_ns);
        lite_rst_n = 1'b1;
      end
    join
  endtask

  task automatic read_configuration();
    logic [31:0] data;
    read_register(CONFIG, data);
    cells_per_input = int'(data[7:0]);
    if (data[19:16] != REVISION)
      bench_fail($sformatf("CONFIG reads %08h, revision %0d, expected %0d", data, data[19:16], REVISION));
    if (data[31:20] != 12'd0 || data[15:8] != 8'd8)
      bench_fail($sformatf("CONFIG reads %08h", data));
    if (cells_per_input < 40 || cells_per_input > 64)
      bench_fail($sformatf("CONFIG reports %0d cells per input", cells_per_input));
  endtask

  // every queued cell left and every slot is back on its free list
  task automatic check_occupancy();
    logic [31:0] data;
    for (int i = 0; i < PORTS; i++) begin
      read_register(OCCUPANCY + 12'(4 * i), data);
      if (data != (32'(cells_per_input) << 16))
        bench_fail($sformatf("input %0d: OCCUPANCY %08h, %0d queued and %0d free of %0d", i, data, data[6:0], data[22:16], cells_per_input));
    end
  endtask

  task automatic check_drops();
    logic [31:0] data;
    for (int i = 0; i < PORTS; i++) begin
      read_register(DROP_COUNT + 12'(4 * i), data);
      if (data != 32'(dropped_packets[i]))
        bench_fail($sformatf("input %0d: DROP_COUNT %0d, expected %0d", i, data[15:0], dropped_packets[i]));
    end
  endtask

  task automatic check_quiescent();
    logic [31:0] data;
    check_occupancy();
    check_drops();
    for (int j = 0; j < PORTS; j++)
      if (neighbour_occupancy[j] == 0 && neighbour_pending[j] == 0) begin
        read_register(CREDIT + 12'(4 * j), data);
        if (data != 32'(buffer_cells[j] > CREDIT_MAXIMUM ? CREDIT_MAXIMUM : buffer_cells[j]))
          bench_fail($sformatf("output %0d: CREDIT %0d, neighbour has %0d buffers free", j, data[3:0], buffer_cells[j]));
      end
    read_register(CREDIT_ERROR, data);
    if (data != 32'h0)
      bench_fail($sformatf("CREDIT_ERROR %08h at the end of the run", data));
  endtask

  // start of every run: both resets from time zero, well beyond their minimum
  task automatic start_run(input bit enable_all = 1);
    wait_edges(12);
    #(0.3 * period_ns);
    lite_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_edges(24);
    read_configuration();
    if (enable_all)
      set_enables(8'hFF);
  endtask

  // peak workload
  task automatic run_workload();
    localparam int PACKETS = 280;
    localparam int WINDOW = 3600;
    real percent;
    watchdog_limit = 9000;
    start_run();
    starvation_bound = full_rate_bound();
    foreach (held_beats[i])
      held_beats[i] = 0;
    count_holds = 1'b1;
    for (int k = 0; k < PACKETS; k++)
      for (int i = 0; i < PORTS; i++)
        send(i, make_packet((i + k) % PORTS, CELL_BYTES));
    window_start = edge_count + 300;
    window_end = window_start + WINDOW;
    while (edge_count < window_end)
      @(posedge clk);
    percent = 100.0 * real'(window_sops) * CELL_BYTES / (real'(PORTS) * 4.0 * WINDOW);
    $display("FIGURE throughput_pct %0.1f", percent);
    if (percent < 95.0)
      bench_fail($sformatf("throughput %0.1f%% of offered load, below 95%%", percent));
    wait_for_stimulus();
    count_holds = 1'b0;

    // a full-rate stream of 60-byte cells with free slots and no hold is never held
    for (int i = 0; i < PORTS; i++)
      if (held_beats[i] != 0)
        bench_fail($sformatf("input %0d: TREADY held %0d beats of a full-rate stream of 60-byte cells", i, held_beats[i]));
    wait_for_drain();
  endtask

  // uncontended latency
  task automatic run_latency();
    watchdog_limit = 9000;
    start_run();
    latency_limit = LATENCY_BOUND;
    for (int length = 1; length <= CELL_BYTES; length++) begin
      send(length % PORTS, make_packet((3 * length + 1) % PORTS, length, length % 2));
      wait_for_drain(400, 12);
    end
    latency_limit = 0;
    $display("FIGURE uncontended_latency_cycles %0d", worst_latency);
  endtask

  // random traffic under credit backpressure
  task automatic run_random();
    stream_packet packet;
    int choice;
    watchdog_limit = 60000;
    for (int j = 0; j < PORTS; j++) begin
      choice = random_range(0, 2);
      credit_mode[j] = (choice == 2) ? CREDIT_SLOW : credit_mode_t'(choice);
      buffer_cells[j] = random_range(2, 15);
      delay_minimum[j] = random_range(0, 10);
      delay_maximum[j] = random_range(10, 40);
      drain_period[j] = random_range(9, 24);
      credit_spacing[j] = random_range(0, 2);
    end
    credit_mode[7] = CREDIT_STALLED;
    start_run();
    for (int i = 0; i < PORTS; i++)
      for (int pattern = 0; pattern < 16; pattern++) begin
        packet = make_packet(random_range(0, 7), (pattern % 2 == 0) ? 4 : random_range(1, 300), 1, 1, 2);
        packet.keep[packet.keep.size() - 1] = 4'(pattern);
        send(i, packet);
      end
    for (int k = 0; k < 100; k++)
      for (int i = 0; i < PORTS; i++)
        send(i, make_random_packet(300));
    wait_edges(1500);
    credit_mode[7] = CREDIT_PROMPT;
    credit_mode[2] = CREDIT_STALLED;
    wait_edges(400);
    credit_mode[2] = CREDIT_DELAYED;
    wait_for_drain(60000);
  endtask

  // the first value that comes back after another took its place, or -1
  function automatic int returning_value(int history [$], int first);
    bit finished [PORTS];
    int current = -1;
    foreach (finished[i])
      finished[i] = 1'b0;
    for (int k = first; k < history.size(); k++) begin
      if (history[k] != current) begin
        if (current >= 0)
          finished[current] = 1'b1;
        current = history[k];
        if (finished[current])
          return current;
      end
    end
    return -1;
  endfunction

  // each input's cells leave an output in one run when all were queued before the first grant
  task automatic check_runs(int output_index, int first);
    int source = returning_value(source_history[output_index], first);
    if (source >= 0)
      bench_fail($sformatf("output %0d: input %0d lost its match before its queue was empty", output_index, source));
  endtask

  // neighbours of one buffer drain a cell every 30 cycles, so every pair waits for credit after each cell
  task automatic pair_round(int round);
    int first [PORTS];
    foreach (first[j])
      first[j] = source_history[j].size();
    for (int i = 0; i < PORTS; i++) begin
      for (int k = 0; k < 3; k++)
        send(i, make_packet((i - round + PORTS) % PORTS, 4));
      for (int k = 0; k < 2; k++)
        send(i, make_packet((i - round + PORTS - 1) % PORTS, 4));
    end
    wait_for_drain(6000, 12);
    for (int j = 0; j < PORTS; j++)
      check_runs(j, first[j]);
  endtask

  // every input holds all its slots for an output without credit, and the next cell of the same
  // packet must wait for a free slot at its first beat
  task automatic slot_limit_case();
    longint start;
    bit filling;
    for (int i = 0; i < PORTS; i++) begin
      beats_taken[i] = 0;
      send(i, make_packet((i + 3) % PORTS, (cells_per_input + 1) * CELL_BYTES + 20));
    end
    start = edge_count;
    do begin
      @(posedge clk);
      filling = 1'b0;
      for (int i = 0; i < PORTS; i++)
        filling |= beats_taken[i] < CELL_BEATS * cells_per_input;
    end while (filling && edge_count - start < 2 * CELL_BEATS * cells_per_input);
    wait_edges(60);
    for (int i = 0; i < PORTS; i++) begin
      if (beats_taken[i] != CELL_BEATS * cells_per_input)
        bench_fail($sformatf("input %0d: %0d beats taken with its %0d slots full, expected %0d", i, beats_taken[i],
                             cells_per_input, CELL_BEATS * cells_per_input));
      expect_register(OCCUPANCY + 12'(4 * i), 32'(cells_per_input));
    end
    for (int j = 0; j < PORTS; j++)
      surplus_credits[j] = buffer_cells[j];
    wait_for_drain();
  endtask

  // four inputs each queue three cells for output j and two for j + 1 while neither has credit.
  // j gets three credits a few cycles ahead of j + 1, so every input sends its three cells to j
  // before it turns to j + 1. Sixteen rounds pair every input with every output as j.
  task automatic turn_round(int round);
    int shift = round % PORTS;
    int parity = round / PORTS;
    int first [PORTS];
    int history [$];
    bit same;
    foreach (first[i])
      first[i] = output_history[i].size();
    for (int i = parity; i < PORTS; i += 2) begin
      for (int k = 0; k < 3; k++)
        send(i, make_packet((i + shift) % PORTS, 4));
      for (int k = 0; k < 2; k++)
        send(i, make_packet((i + shift + 1) % PORTS, 4));
    end
    wait_for_stimulus();
    wait_edges(20);
    for (int i = parity; i < PORTS; i += 2)
      surplus_credits[(i + shift) % PORTS] = 3;
    wait_edges(4);
    for (int i = parity; i < PORTS; i += 2)
      surplus_credits[(i + shift + 1) % PORTS] = 2;
    wait_for_drain(2000, 12);
    for (int i = parity; i < PORTS; i += 2) begin
      history.delete();
      for (int k = first[i]; k < output_history[i].size(); k++)
        history.push_back(output_history[i][k]);
      same = (history.size() == 5);
      for (int k = 0; k < 5 && same; k++)
        same = (history[k] == (i + shift + k / 3) % PORTS);
      if (!same)
        bench_fail($sformatf("input %0d: cells left for outputs %p, expected three for %0d and then two for %0d", i, history,
                             (i + shift) % PORTS, (i + shift + 1) % PORTS));
    end
  endtask

  // credit starvation and errors
  task automatic run_credit();
    int history [$];
    longint start;
    watchdog_limit = 30000;
    set_neighbours(CREDIT_PROMPT, 15);
    foreach (advertise_after_reset[j])
      advertise_after_reset[j] = 1'b0;
    start_run();
    slot_limit_case();

    // the stalled neighbours keep every cell, so each round starts with no credit
    set_neighbours(CREDIT_STALLED, 64);
    foreach (advertise_after_reset[j])
      advertise_after_reset[j] = 1'b0;
    core_reset(4, 0.37);
    wait_edges(20);
    for (int round = 0; round < 2 * PORTS; round++)
      turn_round(round);

    set_neighbours(CREDIT_SLOW, 1);
    foreach (drain_period[j])
      drain_period[j] = 30;
    core_reset(4, 0.37);
    wait_edges(20);
    for (int round = 0; round < PORTS; round++)
      pair_round(round);

    // fresh neighbours after a core reset
    set_neighbours(CREDIT_PROMPT, 8);
    advertise_after_reset[2] = 1'b0;
    credit_mode[2] = CREDIT_STALLED;
    buffer_cells[2] = 4;
    buffer_cells[5] = 15;
    buffer_cells[6] = 15;
    core_reset(4, 0.37 + random_range(0, 7) * period_ns / 4.0);
    wait_edges(40);
    foreach (source_history[j])
      source_history[j].delete();

    // the pair keeps its match while its output has no credit
    for (int k = 0; k < 8; k++)
      send(0, make_packet(2, CELL_BYTES));
    wait_for_stimulus();
    wait_edges(30);
    for (int k = 0; k < 3; k++)
      send(1, make_packet(2, CELL_BYTES));
    wait_for_stimulus();
    wait_edges(30);
    expect_register(OCCUPANCY + 12'd0, (32'(cells_per_input - 8) << 16) | 8);
    expect_register(OCCUPANCY + 12'd4, (32'(cells_per_input - 3) << 16) | 3);
    expect_register(CREDIT + 12'd8, 0);
    surplus_credits[2] = 4;
    start = edge_count;
    while (neighbour_occupancy[2] < 4 && edge_count - start < 500)
      @(posedge clk);
    wait_edges(200);
    if (source_history[2].size() != 4)
      bench_fail($sformatf("output 2: %0d cells delivered on 4 credits", source_history[2].size()));
    expect_register(CREDIT + 12'd8, 0);
    for (int k = 0; k < 7; k++) begin
      credit_release[2] = 1;
      wait_edges(40);
    end
    credit_mode[2] = CREDIT_PROMPT;
    wait_for_drain();
    history = source_history[2];
    if (history.size() != 11)
      bench_fail($sformatf("output 2: %0d cells delivered, expected 11", history.size()));
    else
      for (int k = 0; k < 11; k++)
        if (history[k] != (k < 8 ? 0 : 1)) begin
          bench_fail($sformatf("output 2: cell %0d came from input %0d while input 0 was matched", k, history[k]));
          break;
        end

    // returns beyond 15 are ignored and set the sticky flag, cleared by writing one
    expect_register(CREDIT + 12'd20, 15);
    surplus_credits[5] = 2;
    wait_edges(20);
    expect_register(CREDIT_ERROR, 32'h20);
    expect_register(CREDIT + 12'd20, 15);
    surplus_credits[6] = 1;
    wait_edges(20);
    expect_register(CREDIT_ERROR, 32'h60);
    write_register(CREDIT_ERROR, 32'h0000_0000);
    expect_register(CREDIT_ERROR, 32'h60);
    write_register(CREDIT_ERROR, 32'h0000_0020, OKAY, 4'b0000);
    expect_register(CREDIT_ERROR, 32'h60);
    write_register(CREDIT_ERROR, 32'h0000_0020);
    expect_register(CREDIT_ERROR, 32'h40);
    write_register(CREDIT_ERROR, 32'h0000_00FF);
    expect_register(CREDIT_ERROR, 32'h00);
    for (int k = 0; k < 4; k++)
      send(3, make_packet(5, CELL_BYTES));
    for (int k = 0; k < 20; k++)
      send(4, make_packet(6, 20));
    wait_for_drain();

    // the stalled neighbour keeps its cells through a core reset and must never be overrun
    credit_mode[3] = CREDIT_STALLED;
    for (int k = 0; k < 8; k++)
      send(4, make_packet(3, CELL_BYTES));
    start = edge_count;
    while (neighbour_occupancy[3] < 8 && edge_count - start < 2000)
      @(posedge clk);
    for (int k = 0; k < 3; k++)
      send(4, make_packet(3, CELL_BYTES));
    wait_for_stimulus();
    wait_edges(30);

    // output 1's neighbour also stays out of the reset, which cuts the cell that it is receiving
    credit_mode[1] = CREDIT_STALLED;
    for (int k = 0; k < 6; k++)
      send(5, make_packet(1, CELL_BYTES));
    start = edge_count;
    while (!(out_valid[1] && !out_sop[1]) && edge_count - start < 500)
      @(posedge clk);
    neighbour_running[3] = 1'b1;
    neighbour_running[1] = 1'b1;
    advertise_after_reset[2] = 1'b1;
    send_queue[5].delete();
    core_reset(4, 0.37, 0);
    wait_edges(30);
    neighbour_running[3] = 1'b0;
    neighbour_running[1] = 1'b0;
    if (cut_cells[1] != 1)
      bench_fail($sformatf("output 1: %0d cells cut short by the core reset, expected 1", cut_cells[1]));
    expect_register(CREDIT + 12'd12, 0);
    expect_register(CREDIT + 12'd8, 4);
    expect_register(CREDIT + 12'd4, 0);

    // output 1's neighbour is then reset alone and advertises its buffers again
    credit_mode[1] = CREDIT_PROMPT;
    neighbour_reset[1] = 1'b1;
    wait_edges(3);
    #(0.37);
    neighbour_reset[1] = 1'b0;
    wait_edges(30);
    expect_register(CREDIT + 12'd4, 8);
    for (int k = 0; k < 4; k++)
      send(5, make_packet(1, CELL_BYTES));
    start = delivered_cells_at[3];
    for (int k = 0; k < 10; k++)
      send((k % 2 == 0) ? 4 : 6, make_packet(3, CELL_BYTES));
    wait_for_stimulus();
    wait_edges(200);
    if (delivered_cells_at[3] != start)
      bench_fail("output 3: cells delivered to a full neighbour after the core reset");
    credit_release[3] = 8;
    wait_edges(400);
    if (delivered_cells_at[3] != start + 8)
      bench_fail($sformatf("output 3: %0d cells delivered on 8 returned credits", delivered_cells_at[3] - start));
    credit_mode[3] = CREDIT_PROMPT;
    wait_for_drain();
  endtask

  // the specification's bound at full rate, in CELLS_PER_INPUT
  function automatic longint full_rate_bound();
    return 792 * longint'(cells_per_input) + 49648;
  endfunction

  function automatic longint slow_output_bound(int period);
    return 8 + 7 * longint'(period) * (cells_per_input + 63) + longint'(period) * (cells_per_input - 1);
  endfunction

  // a full-rate output's cell while its input streams to a slow output that nobody else wants
  function automatic longint slow_stream_bound(int period);
    return 264 + longint'(period + 56) * (cells_per_input + 63) + 8 * longint'(cells_per_input - 1);
  endfunction

  task automatic report_wait(string name);
    $display("%s: worst wait %0d cycles (input %0d to output %0d), bound %0d", name, worst_wait,
             worst_wait_source, worst_wait_output, starvation_bound);
  endtask

  // input 0 keeps output 3 busy with 64-byte and 4-byte packets while the other inputs wait for it
  task automatic run_hotspot();
    stream_packet packet;
    longint start;
    watchdog_limit = 12000;
    set_neighbours(CREDIT_PROMPT, 4);
    advertise_after_reset[3] = 1'b0;
    start_run();
    starvation_bound = full_rate_bound();
    start = edge_count + 10;
    for (int k = 0; k < 300; k++) begin
      packet = make_packet(3, 64);
      packet.earliest = start;
      send(0, packet);
      send(0, make_packet(3, 4));
    end
    for (int i = 1; i < PORTS; i++)
      for (longint offset = 100 * i; offset < 5000; offset += 700) begin
        packet = make_packet(3, CELL_BYTES);
        packet.earliest = start + offset;
        send(i, packet);
      end
    wait_floor = start + 800;
    wait_excluded_source = 0;
    while (edge_count < start + 800)
      @(posedge clk);
    surplus_credits[3] = buffer_cells[3];
    wait_for_drain();
    report_wait("hotspot");
  endtask

  // output 3 drains a cell every 16 cycles while inputs 0 and 1 each offer one every 15, then
  // input 0 alone streams to it with one cell for output 5 in the middle
  task automatic run_slow_egress();
    stream_packet packet;
    longint start;
    watchdog_limit = 30000;
    set_neighbours(CREDIT_PROMPT, 4);
    credit_mode[3] = CREDIT_SLOW;
    drain_period[3] = 16;
    start_run();
    starvation_bound = slow_output_bound(16);
    start = edge_count + 10;
    for (int k = 0; k < 150; k++)
      for (int i = 0; i < 2; i++) begin
        packet = make_packet(3, CELL_BYTES);
        packet.earliest = start + 4 * i;
        send(i, packet);
      end
    wait_for_drain(10000);
    report_wait("slow_egress");

    stage = " (slow_stream)";
    for (int k = 0; k < 460; k++) begin
      if (k == 400)
        send(0, make_packet(5, CELL_BYTES));
      send(0, make_packet(3, CELL_BYTES));
    end
    wait_for_drain(20000);
    $display("slow_stream: the cell for output 5 waited %0d cycles, bound %0d", worst_wait_at[5], slow_stream_bound(16));
    if (worst_wait_at[5] > slow_stream_bound(16))
      bench_fail($sformatf("the cell for output 5 waited %0d cycles behind a slow stream, bound %0d", worst_wait_at[5], slow_stream_bound(16)));
  endtask

  // input 1 feeds output 0 every 9 cycles; input 0 has one cell for output 0, then feeds output 1
  task automatic streams_case(int offset, int packets);
    stream_packet packet;
    longint start = edge_count + 40;
    for (int k = 0; k < packets; k++) begin
      packet = make_packet(0, 4);
      packet.earliest = start + 9 * k;
      send(1, packet);
    end
    packet = make_packet(0, 4);
    packet.earliest = start + offset;
    send(0, packet);
    for (int k = 0; k < packets; k++) begin
      packet = make_packet(1, 4);
      packet.earliest = start + offset + 1 + 9 * k;
      send(0, packet);
    end
    wait_for_drain();
  endtask

  task automatic run_streams();
    watchdog_limit = 20000;
    set_neighbours(CREDIT_PROMPT, 15);
    start_run();
    starvation_bound = full_rate_bound();
    streams_case(3, 333);
    report_wait("streams, offset 3");
    for (int offset = 0; offset < 9; offset++)
      if (offset != 3)
        streams_case(offset, 100);
    report_wait("streams, offsets 0 to 8");
  endtask

  // one-beat bursts during reads
  task automatic run_burst();
    stream_packet packet;
    longint start;
    watchdog_limit = 16000;
    foreach (advertise_after_reset[j])
      advertise_after_reset[j] = 1'b0;
    start_run();
    for (int i = 0; i < PORTS; i++)
      for (int k = 0; k < 5; k++)
        send(i, make_packet((i + 1) % PORTS, CELL_BYTES));
    wait_for_stimulus();
    wait_edges(20);
    for (int j = 0; j < PORTS; j++)
      surplus_credits[j] = buffer_cells[j];

    // while the queued cells are read back to back, a cell of three beats and a one-beat cell
    // close in consecutive cycles every 19 cycles, so that two links to a queue that is not empty
    // meet a slot release at every phase of the read, and the release waits for both
    start = edge_count + 2;
    for (int i = 0; i < PORTS; i++)
      for (int k = 0; k < PORTS; k++) begin
        packet = make_packet((i + 1) % PORTS, 12);
        packet.earliest = start + 19 * k;
        send(i, packet);
        send(i, make_packet((i + 1) % PORTS, random_range(0, 4)));
      end
    wait_for_drain();
    for (int i = 0; i < PORTS; i++)
      for (int k = 0; k < 24; k++)
        send(i, make_packet(random_range(0, 7), random_range(0, 4), random_range(0, 1)));
    wait_for_drain();
    for (int i = 0; i < PORTS; i++)
      for (int k = 0; k < 30; k++)
        case (random_range(0, 3))
          0: send(i, make_packet(random_range(0, 7), CELL_BYTES));
          1: send(i, make_packet(random_range(0, 7), 2 * CELL_BYTES));
          2: send(i, make_packet(random_range(0, 7), random_range(61, 119), random_range(0, 1)));
          default: send(i, make_packet(random_range(0, 7), random_range(0, 4), 0));
        endcase
    wait_for_drain();
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < PORTS; i++)
        for (int k = 0; k < 5; k++) begin
          send(i, make_packet((i + round + 1) % PORTS, CELL_BYTES));
          for (int m = 0; m < 6; m++)
            send(i, make_packet(random_range(0, 7), random_range(0, 4), random_range(0, 1)));
        end
      wait_for_drain();
    end
  endtask

  // enables changed mid-packet, inputs 6 and 7 disabled throughout
  task automatic run_enables();
    int total;
    watchdog_limit = 40000;
    start_run(0);
    starvation_bound = full_rate_bound();
    set_enables(8'h3F);
    for (int i = 0; i < PORTS; i++)
      for (int k = 0; k < 24; k++) begin
        if (k % 8 == 7)
          send(i, make_packet(random_range(0, 7), random_range(0, 4), 0, 1));
        else if (k % 8 == 3)
          send(i, make_null_ended_packet(random_range(0, 7), random_range(1, 2), 1));
        else
          send(i, make_packet(random_range(0, 7), random_range(20, 300), random_range(0, 1), 1, 3));
      end
    for (int change = 0; change < 16; change++) begin
      wait_edges(random_range(40, 250));
      set_enables(8'(random_word()) & 8'h3F);
    end
    set_enables(8'h3F);
    wait_for_drain(30000);
    total = 0;
    for (int i = 0; i < PORTS; i++)
      total += dropped_packets[i];
    $display("%0d packets kept, %0d dropped", kept_packets, total);
    if (dropped_packets[6] != 24 || dropped_packets[7] != 24)
      bench_fail("inputs 6 and 7 were disabled for every packet");
  endtask

  // register file
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] other;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_aborted;
    bit read_aborted;
    longint handshake;
    int counted;
    logic [11:0] unmapped [8] = '{12'h018, 12'h01C, 12'h080, 12'h0FC, 12'h100, 12'h114, 12'h800, 12'hFFC};
    watchdog_limit = 20000;
    advertise_after_reset[0] = 1'b0;
    buffer_cells[0] = 3;
    start_run(0);

    // reset values
    expect_register(PORT_ENABLE, 0);
    expect_register(CREDIT_ERROR, 0);
    expect_register(BIST_CONTROL, 0);
    expect_register(BIST_STATUS, 0);
    for (int i = 0; i < PORTS; i++) begin
      expect_register(DROP_COUNT + 12'(4 * i), 0);
      expect_register(OCCUPANCY + 12'(4 * i), 32'(cells_per_input) << 16);
      expect_register(CREDIT + 12'(4 * i), (i == 0) ? 0 : 8);
    end
    surplus_credits[0] = 3;
    wait_edges(20);
    expect_register(CREDIT, 3);

    // byte strobes, and data that follows its address
    write_register(PORT_ENABLE, 32'h0000_00A5);
    expect_register(PORT_ENABLE, 32'hA5);
    write_register(PORT_ENABLE, 32'h0000_00FF, OKAY, 4'b0000);
    expect_register(PORT_ENABLE, 32'hA5);
    write_register(PORT_ENABLE, 32'hFFFF_FFFF, OKAY, 4'b1110);
    expect_register(PORT_ENABLE, 32'hA5);
    write_register(PORT_ENABLE, 32'hFFFF_FF3C, OKAY, 4'b0001);
    expect_register(PORT_ENABLE, 32'h3C);
    write_register(PORT_ENABLE, 32'h0000_0081, OKAY, 4'hF, 3);
    expect_register(PORT_ENABLE, 32'h81);
    write_register(PORT_ENABLE, 32'hFFFF_FF5A);
    expect_register(PORT_ENABLE, 32'h5A);

    // address bits 1:0 are ignored
    write_register(PORT_ENABLE + 12'd3, 32'h0000_0042);
    expect_register(PORT_ENABLE + 12'd1, 32'h42);
    expect_register(CONFIG + 12'd2, {12'd0, REVISION, 8'd8, 8'(cells_per_input)});
    expect_register(OCCUPANCY + 12'd7, 32'(cells_per_input) << 16);
    read_register(12'h01A, data, DECERR);
    write_register(PORT_ENABLE, 32'h0000_0000);

    // read-only registers take writes without effect
    write_register(CONFIG, 32'hFFFF_FFFF);
    read_configuration();
    write_register(BIST_STATUS, 32'hFFFF_FFFF);
    expect_register(BIST_STATUS, 0);
    write_register(DROP_COUNT + 12'd4, 32'hFFFF_FFFF);
    expect_register(DROP_COUNT + 12'd4, 0);
    write_register(OCCUPANCY + 12'd8, 32'h0000_0000);
    expect_register(OCCUPANCY + 12'd8, 32'(cells_per_input) << 16);
    write_register(CREDIT + 12'd12, 32'h0000_0000);
    expect_register(CREDIT + 12'd12, 8);
    write_register(BIST_CONTROL, 32'hFFFF_FFFE);
    expect_register(BIST_STATUS, 0);

    // unmapped addresses
    foreach (unmapped[k]) begin
      read_register(unmapped[k], data, DECERR);
      write_register(unmapped[k], 32'hFFFF_FFFF, DECERR);
    end
    expect_register(PORT_ENABLE, 0);
    expect_register(CREDIT_ERROR, 0);

    // a write and a read of one address offered in the same cycle: the write goes first
    fork
      u_axil.write(PORT_ENABLE, 32'h0000_005A, 4'hF, write_response, write_aborted);
      u_axil.read(PORT_ENABLE, data, read_response, read_aborted);
    join
    if (write_response !== OKAY || read_response !== OKAY || data[7:0] !== 8'h5A)
      bench_fail($sformatf("same-cycle write and read of PORT_ENABLE: responses %02b %02b, data %08h", write_response, read_response, data));
    fork
      u_axil.write(PORT_ENABLE, 32'h0000_0000, 4'hF, write_response, write_aborted);
      u_axil.read(CONFIG, data, read_response, read_aborted);
    join
    if (write_response !== OKAY || read_response !== OKAY || int'(data[7:0]) != cells_per_input)
      bench_fail($sformatf("same-cycle write of PORT_ENABLE and read of CONFIG: responses %02b %02b, data %08h", write_response, read_response, data));
    expect_register(PORT_ENABLE, 0);

    // a read waiting while a write still lacks its data is served first
    fork
      u_axil.write(PORT_ENABLE, 32'h0000_0024, 4'hF, write_response, write_aborted, 4);
      u_axil.read(PORT_ENABLE, data, read_response, read_aborted);
    join
    if (write_response !== OKAY || read_response !== OKAY || data !== 32'h0)
      bench_fail($sformatf("read of PORT_ENABLE beside a write without data: responses %02b %02b, data %08h", write_response, read_response, data));
    expect_register(PORT_ENABLE, 32'h24);
    write_register(PORT_ENABLE, 32'h0000_0000);

    // a DROP_COUNT read that transfers at edge T counts the first beats up to edge T - 2
    for (int k = 0; k < 240; k++)
      send(2, make_packet(1, random_range(0, 4), 0));
    while (!stimulus_done()) begin
      read_register(DROP_COUNT + 12'd8, data);
      handshake = u_axil.read_handshake_edge;
      counted = 0;
      foreach (drop_edges[2][k])
        if (drop_edges[2][k] <= handshake - 2)
          counted++;
      if (int'(data[15:0]) != counted)
        bench_fail($sformatf("DROP_COUNT read %0d at edge %0d while it counts, expected %0d", data[15:0], handshake, counted));
    end
    wait_edges(10);
    expect_register(DROP_COUNT + 12'd8, 240);

    // core-side registers answer SLVERR while the core is in reset
    set_enables(8'h0F);
    advertise_after_reset[0] = 1'b1;
    @(posedge clk);
    #(0.37);
    rst_n = 1'b0;
    wait_edges(6);
    read_register(CREDIT_ERROR, data, SLVERR);
    read_register(BIST_CONTROL, data, SLVERR);
    read_register(BIST_STATUS, data, SLVERR);
    read_register(DROP_COUNT + 12'd8, data, SLVERR);
    read_register(OCCUPANCY + 12'd4, data, SLVERR);
    read_register(CREDIT + 12'd28, data, SLVERR);
    write_register(CREDIT_ERROR, 32'hFF, SLVERR);
    write_register(BIST_CONTROL, 32'h1, SLVERR);
    write_register(DROP_COUNT, 32'h0, SLVERR);
    read_register(CONFIG, data);
    if (int'(data[7:0]) != cells_per_input)
      bench_fail($sformatf("CONFIG reads %08h during a core reset", data));
    expect_register(PORT_ENABLE, 32'h0F);
    write_register(PORT_ENABLE, 32'h33);
    expect_register(PORT_ENABLE, 32'h33);
    read_register(12'h018, data, DECERR);
    rst_n = 1'b1;
    forget_core_state();
    record_admission(0, edge_count, 0, 8'h33);
    wait_edges(10);
    expect_register(PORT_ENABLE, 32'h33);
    expect_register(DROP_COUNT + 12'd8, 0);
    expect_register(BIST_STATUS, 0);
    wait_edges(20);
    for (int i = 0; i < PORTS; i++)
      send(i, make_random_packet(120));
    wait_for_drain();
  endtask

  // the march is busy for 2,577 cycles from the edge that accepts it
  task automatic poll_bist(input longint start, output logic [31:0] status, output longint last_busy);
    localparam int BUSY_CYCLES = 2577;
    longint checks [3] = '{start + 1000, start + BUSY_CYCLES - 16, start + BUSY_CYCLES + 6};
    last_busy = start;
    foreach (checks[k]) begin
      while (edge_count < checks[k])
        @(posedge clk);
      read_register(BIST_STATUS, status);
      if (status[0])
        last_busy = u_axil.read_handshake_edge;
      if (status[0] != (u_axil.read_handshake_edge < start + BUSY_CYCLES))
        bench_fail($sformatf("BIST_STATUS %08h read %0d cycles after the start", status, u_axil.read_handshake_edge - start));
    end
    while (status[0] && edge_count < start + 30000) begin
      wait_edges(100);
      read_register(BIST_STATUS, status);
    end
  endtask

  function automatic int transfers_between(longint first, longint last);
    int count = 0;
    foreach (transfer_edges[k])
      if (transfer_edges[k] >= first && transfer_edges[k] <= last)
        count++;
    return count;
  endfunction

  // memory test
  task automatic run_bist();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] credits_before [PORTS];
    stream_packet packet;
    longint start;
    longint last_busy;
    logic [1:0] response;
    bit aborted;
    watchdog_limit = 40000;
    advertise_after_reset[6] = 1'b0;
    advertise_after_reset[7] = 1'b0;
    start_run(0);

    // a cell queued for an output without credit
    set_enables(8'h08);
    send(3, make_packet(6, 40));
    wait_for_stimulus();
    wait_edges(30);
    set_enables(8'h00);
    expect_register(OCCUPANCY + 12'd12, (32'(cells_per_input - 1) << 16) | 1);
    write_register(BIST_CONTROL, 32'h1, SLVERR);
    expect_register(BIST_STATUS, 0);
    surplus_credits[6] = buffer_cells[6];
    wait_for_drain();

    // an enabled input, and a dropped packet still arriving, refuse it too
    set_enables(8'h20);
    write_register(BIST_CONTROL, 32'h1, SLVERR);
    set_enables(8'h00);
    packet = make_packet(2, 80);
    foreach (packet.gap[k])
      packet.gap[k] = 6;
    send(2, packet);
    while (!packet_open[2])
      @(posedge clk);
    write_register(BIST_CONTROL, 32'h1, SLVERR);
    if (!packet_open[2])
      bench_fail("the dropped packet ended before the BIST start was refused");
    wait_for_stimulus();
    wait_edges(10);
    expect_register(BIST_STATUS, 0);
    write_register(BIST_CONTROL, 32'h0);
    expect_register(BIST_STATUS, 0);
    surplus_credits[7] = 5;
    wait_edges(20);
    for (int j = 0; j < PORTS; j++)
      read_register(CREDIT + 12'(4 * j), credits_before[j]);

    // the march, with one-beat packets dropped at input 4 up to its start and offered at every input during it.
    // A BIST read enable left high outside the read operations only reads each written word
    // through to its capture register, which no compare and no later cell uses, so no port
    // sequence can tell it apart from the march as built.
    for (int k = 0; k < 3000; k++)
      send(4, make_packet(k % PORTS, random_range(0, 4), 0));
    wait_edges(20);
    transfer_edges.delete();
    recording_transfers = 1'b1;
    u_axil.write(BIST_CONTROL, 32'h1, 4'hF, response, aborted);
    if (response !== OKAY) begin
      bench_fail($sformatf("BIST start answered %02b while disabled input 4 took a one-beat packet at every edge", response));
      send_queue[4].delete();
      wait_for_stimulus();
      wait_edges(10);
      transfer_edges.delete();
      write_register(BIST_CONTROL, 32'h1);
    end
    start = u_axil.write_handshake_edge + 1;
    for (int i = 0; i < PORTS; i++)
      if (i != 4)
        send(i, make_packet(i, 4));
    read_register(BIST_STATUS, status);
    if (status != 32'h1)
      bench_fail($sformatf("BIST_STATUS %08h right after an accepted start", status));
    write_register(BIST_CONTROL, 32'h1, SLVERR);
    surplus_credits[7] = 3;
    poll_bist(start, status, last_busy);
    recording_transfers = 1'b0;
    if (status != 32'h6)
      bench_fail($sformatf("BIST_STATUS %08h after the march", status));
    if (transfers_between(start + 2, start + 2578) != 0)
      bench_fail($sformatf("%0d beats transferred while BIST was busy", transfers_between(start + 2, start + 2578)));

    // every input has a first beat waiting, and each transfers at L + 2580
    if (transfers_between(start + 2579, start + 2579) != PORTS)
      bench_fail($sformatf("%0d beats transferred at the first edge after BIST, expected one at every input",
                           transfers_between(start + 2579, start + 2579)));
    wait_for_stimulus();
    wait_edges(10);
    credits_before[7] = 8;
    for (int j = 0; j < PORTS; j++)
      expect_register(CREDIT + 12'(4 * j), credits_before[j]);
    check_occupancy();

    // traffic afterwards, on the credits kept through BIST
    set_enables(8'hFF);
    for (int k = 0; k < 12; k++)
      for (int i = 0; i < PORTS; i++)
        send(i, make_random_packet(200));
    wait_for_drain();

    // a lite reset during the march leaves it running to the end
    set_enables(8'h00);
    write_register(BIST_CONTROL, 32'h1);
    start = u_axil.write_handshake_edge + 1;
    wait_edges(300);
    hold_starts();
    lite_reset(4, 0.37 + random_range(0, 7) * period_ns / 4.0);
    wait_edges(8);
    release_starts();
    expect_register(PORT_ENABLE, 0);
    poll_bist(start, status, last_busy);
    if (status != 32'h6)
      bench_fail($sformatf("BIST_STATUS %08h after a march with a lite reset", status));
    set_enables(8'hFF);
    for (int k = 0; k < 6; k++)
      for (int i = 0; i < PORTS; i++)
        send(i, make_random_packet(200));
    wait_for_drain();
  endtask

  // kind 0 is rst_n alone, 1 is lite_rst_n alone, 2 is both together, 3 rst_n first, 4 lite_rst_n
  // first, each at its minimum length
  task automatic apply_reset(input int kind, input real offset, input bit align = 1);
    case (kind)
      0: core_reset(4, offset, align);
      1: lite_reset(4, offset, align);
      2: both_resets(4, 4, offset, align);
      3: both_resets(4, 4, offset, align, 1.5 * period_ns);
      default: both_resets(4, 4, offset, align, -2.5 * period_ns);
    endcase
  endtask

  task automatic stop_bist();
    logic [31:0] status;
    wait_edges(30);
    read_register(BIST_STATUS, status);
    if (status[0])
      core_reset(4, 0.37);
    wait_edges(10);
    expect_register(BIST_STATUS, 0);
  endtask

  task automatic check_traffic();
    set_enables(8'hFF);
    for (int i = 0; i < PORTS; i++)
      send(i, make_random_packet(60));
    wait_for_drain(4000, 12);
    check_occupancy();
  endtask

  // lite_clk edges at which a pin was high, bit k standing for edge base + k
  function automatic string pin_edges(logic [15:0] pins, string base);
    string text = "";
    for (int k = 0; k < 16; k++)
      if (pins[k])
        text = {text, (text == "") ? "" : ", ", (k == 0) ? base : $sformatf("%s + %0d", base, k)};
    return (text == "") ? "none" : text;
  endfunction

  task automatic watch_lite_pins(output logic [15:0] ready, output logic [15:0] bvalid, output logic [15:0] rvalid);
    for (int k = 0; k < 16; k++) begin
      @(posedge lite_clk);
      ready[k] = axil_awready || axil_wready || axil_arready;
      bvalid[k] = axil_bvalid;
      rvalid[k] = axil_rvalid;
    end
  endtask

  // one access, whose ready the slave raises at a lite_clk edge. With reset set, lite_rst_n
  // falls before the next lite_clk edge (edge A) and the master drops its valids with it, so
  // nothing transfers there. Otherwise the access transfers at that edge (edge T). A packet
  // given here is sent on input 0 with its first beat at the clk edge after A or T.
  task automatic offer_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input bit reset, input stream_packet packet, output longint transfer_edge,
                              output logic [31:0] read_data);
    logic [1:0] response;
    bit aborted;
    logic [15:0] ready;
    logic [15:0] bvalid;
    logic [15:0] rvalid;
    logic [15:0] expected_bvalid;
    logic [15:0] expected_rvalid;
    string base;
    string name;
    real offset = 0.37 + random_range(0, 7) * period_ns / 4.0;
    if (write)
      name = $sformatf("write of %03h", address);
    else
      name = $sformatf("read of %03h", address);
    if (reset) begin
      base = "A";
      name = {name, " abandoned by lite_rst_n"};
    end else begin
      base = "T";
    end
    read_data = 'x;
    fork
      if (write)
        u_axil.write(address, data, 4'hF, response, aborted, 0, 1);
      else
        u_axil.read(address, read_data, response, aborted, 1);
      begin
        do begin
          @(posedge lite_clk);
          #(0.1);
        end while (!(axil_awready || axil_arready));
        transfer_edge = edge_count + 1;
        if (packet != null) begin
          packet.earliest = transfer_edge;
          send(0, packet);
        end
        if (write && !reset && address == PORT_ENABLE)
          record_admission(0, transfer_edge + 1, 0, data[7:0]);
        fork
          if (reset)
            lite_reset(5, offset, 0, 1);
          watch_lite_pins(ready, bvalid, rvalid);
        join
      end
    join

    // the response rises at T and falls at T + 1, as bready is already high
    expected_bvalid = (write && !reset) ? 16'h0002 : 16'h0000;
    expected_rvalid = (!write && !reset) ? 16'h0002 : 16'h0000;
    if (ready != 16'h0001)
      bench_fail($sformatf("%s: ready high at lite edges %s, expected %s", name, pin_edges(ready, base), base));
    if (bvalid != expected_bvalid)
      bench_fail($sformatf("%s: BVALID high at lite edges %s, expected %s", name, pin_edges(bvalid, base), pin_edges(expected_bvalid, base)));
    if (rvalid != expected_rvalid)
      bench_fail($sformatf("%s: RVALID high at lite edges %s, expected %s", name, pin_edges(rvalid, base), pin_edges(expected_rvalid, base)));
    if (reset && !aborted)
      bench_fail($sformatf("%s: the master saw it transfer", name));
    else if (!reset && aborted)
      bench_fail($sformatf("%s: the master saw it abandoned", name));
    else if (!reset && response !== OKAY)
      bench_fail($sformatf("%s answered %02b", name, response));
  endtask

  // accesses whose valids fall with lite_rst_n in their ready cycle, at an idle block with every
  // input disabled, next to the same accesses with the valids held
  task automatic abandoned_accesses();
    logic [31:0] data;
    logic [31:0] drops;
    longint transfer_edge;
    int cells_before;
    int ready_delay;
    set_enables(8'h00);
    wait_for_drain();

    // valids held: PORT_ENABLE takes the write at T, and the first beat after T is kept
    stage = " (write of PORT_ENABLE with its valids held)";
    ready_delay = u_axil.ready_delay_maximum;
    u_axil.ready_delay_maximum = 0;
    cells_before = cells_at_pins[0];
    read_register(DROP_COUNT, drops);
    transfer_edges.delete();
    recording_transfers = 1'b1;
    offer_access(1, PORT_ENABLE, 32'h1, 0, make_packet(0, random_range(1, 4)), transfer_edge, data);
    wait_for_drain(400, 12);
    recording_transfers = 1'b0;
    if (transfer_edges.size() != 1 || transfer_edges[0] != transfer_edge + 1)
      bench_fail($sformatf("input 0: first beat transferred at edges %s, expected %0d", edge_list(transfer_edges), transfer_edge + 1));
    if (cells_at_pins[0] - cells_before != 1)
      bench_fail($sformatf("output 0: %0d cells delivered from a one-beat packet kept at the edge after T, expected 1", cells_at_pins[0] - cells_before));
    expect_register(PORT_ENABLE, 32'h1);
    expect_register(DROP_COUNT, drops);
    stage = " (read with its valid held)";
    offer_access(0, PORT_ENABLE, 32'h0, 0, null, transfer_edge, data);
    if (data !== 32'h1)
      bench_fail($sformatf("read of PORT_ENABLE with its valid held returned %08h, expected 00000001", data));
    u_axil.ready_delay_maximum = ready_delay;
    set_enables(8'h00);

    // a memory test would be busy from A + 1 to A + 2578
    stage = " (write of BIST_CONTROL abandoned by lite_rst_n)";
    wait_for_drain();
    expect_register(BIST_STATUS, 0);
    offer_access(1, BIST_CONTROL, 32'h1, 1, null, transfer_edge, data);
    read_register(BIST_STATUS, data);
    if (data !== 32'h0)
      bench_fail($sformatf("BIST_STATUS %08h after the lite reset, expected 00000000 with no memory test started", data));
    while (edge_count < transfer_edge + 2590)
      @(posedge clk);
    read_register(BIST_STATUS, data);
    if (data !== 32'h0)
      bench_fail($sformatf("BIST_STATUS %08h %0d cycles after edge A, expected 00000000 with no memory test run",
                           data, u_axil.read_handshake_edge - transfer_edge));

    // the first beat after A meets PORT_ENABLE clear and is dropped
    stage = " (write of PORT_ENABLE abandoned by lite_rst_n)";
    cells_before = cells_at_pins[0];
    read_register(DROP_COUNT, drops);
    transfer_edges.delete();
    recording_transfers = 1'b1;
    offer_access(1, PORT_ENABLE, 32'h1, 1, make_packet(0, random_range(1, 4)), transfer_edge, data);
    wait_edges(40);
    recording_transfers = 1'b0;
    if (transfer_edges.size() != 1 || transfer_edges[0] != transfer_edge + 1)
      bench_fail($sformatf("input 0: first beat transferred at edges %s, expected %0d", edge_list(transfer_edges), transfer_edge + 1));
    if (cells_at_pins[0] != cells_before)
      bench_fail($sformatf("output 0: %0d cells delivered from a one-beat packet at disabled input 0, expected none", cells_at_pins[0] - cells_before));
    read_register(PORT_ENABLE, data);
    if (data !== 32'h0)
      bench_fail($sformatf("PORT_ENABLE %08h after the lite reset, expected 00000000", data));
    read_register(DROP_COUNT, data);
    if (data !== drops + 1)
      bench_fail($sformatf("input 0: DROP_COUNT %0d after a one-beat packet at a disabled input, expected %0d", data, drops + 1));

    stage = " (read of CONFIG abandoned by lite_rst_n)";
    offer_access(0, CONFIG, 32'h0, 1, null, transfer_edge, data);
    read_configuration();
    stage = "";
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    int count;
    longint start;
    longint delivered_before [PORTS];
    longint handshake;
    longint start_fall_offsets [$];
    longint start_rise_offsets [$];
    longint read_fall_offsets [$];
    longint read_rise_offsets [$];
    bit refused;
    bit disabled;
    real phase;
    watchdog_limit = 150000;
    start_run();

    // each reset alone and both together, in mid-traffic, at eight phases of the lite_clk cycle
    for (int trial = 0; trial < 40; trial++) begin
      phase = 0.37 + (trial / 5) * period_ns / 4.0;
      stage = $sformatf(" (mid-traffic reset %0d, kind %0d, %0.2f ns into the lite_clk cycle)", trial, trial % 5, phase);
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < PORTS; i++)
          send(i, make_random_packet(200));
      wait_edges(random_range(20, 300));
      if (trial % 5 != 0)
        hold_starts();
      apply_reset(trial % 5, phase);
      wait_edges(8);
      release_starts();
      set_enables(8'hFF);
      wait_for_drain(20000, 12);
      check_occupancy();
    end

    // a reset in each cycle of a BIST request
    for (int kind = 0; kind < 3; kind++)
      for (int k = 0; k < 10; k++) begin
        stage = $sformatf(" (reset kind %0d, %0d cycles into a BIST request)", kind, k);
        set_enables(8'h00);
        @(posedge lite_clk);
        fork
          u_axil.write(BIST_CONTROL, 32'h1, 4'hF, response, aborted);
          begin
            wait_edges(k);
            apply_reset(kind, 0.37, 0);
          end
        join
        // a core reset alone refuses the start when the transfer, the core's decision or the
        // answer meets it
        handshake = u_axil.write_handshake_edge;
        refused = core_refuses(handshake) || core_refuses(handshake + 1) || core_refuses(handshake + 2);
        if (aborted && kind == 0) begin
          bench_fail("a core reset ended a BIST_CONTROL write");
        end else if (kind == 0) begin
          start_fall_offsets.push_back(handshake - core_fall_edge);
          start_rise_offsets.push_back(handshake - core_rise_edge);
          if (response !== (refused ? SLVERR : OKAY))
            bench_fail($sformatf("BIST start at edge %s answered %02b, expected %02b", reset_edge_name(handshake), response,
                                 refused ? SLVERR : OKAY));
        end else if (!aborted && response !== OKAY && response !== SLVERR) begin
          bench_fail($sformatf("BIST_CONTROL write answered %02b with a reset %0d cycles in", response, k));
        end
        stop_bist();
        check_traffic();
      end

    // a reset in each cycle of a read of a core-side counter
    for (int kind = 0; kind < 3; kind++)
      for (int k = 0; k < 8; k++) begin
        stage = $sformatf(" (reset kind %0d, %0d cycles into a DROP_COUNT read)", kind, k);
        set_enables(8'hFE);
        for (int n = 0; n < 5 + k; n++)
          send(0, make_packet(1, 1));
        wait_for_stimulus();
        wait_edges(10);
        count = dropped_packets[0];
        @(posedge lite_clk);
        fork
          u_axil.read(DROP_COUNT, data, response, aborted);
          begin
            wait_edges(k);
            apply_reset(kind, 0.37, 0);
          end
        join
        // a core reset alone gives SLVERR and data 0 inside its window, the count before it and
        // zero after it
        handshake = u_axil.read_handshake_edge;
        refused = core_refuses(handshake);
        if (aborted && kind == 0) begin
          bench_fail("a core reset ended a DROP_COUNT read");
        end else if (kind == 0) begin
          read_fall_offsets.push_back(handshake - core_fall_edge);
          read_rise_offsets.push_back(handshake - core_rise_edge);
          if (refused ? (response !== SLVERR || data !== 32'h0)
                      : (response !== OKAY || data !== ((handshake < core_fall_edge + 3) ? 32'(count) : 32'h0)))
            bench_fail($sformatf("DROP_COUNT read at edge %s answered %02b with %08h, holding %0d", reset_edge_name(handshake),
                                 response, data, count));
        end else if (!aborted && !((response === OKAY && (int'(data) == count || data == 0)) || (response === SLVERR && data == 0))) begin
          bench_fail($sformatf("DROP_COUNT read answered %02b with %08h, holding %0d, reset %0d cycles in", response, data, count, k));
        end
        check_traffic();
      end

    // the starts and reads met both ends of the window
    for (int offset = 0; offset <= 3; offset++) begin
      if (!(offset inside {start_fall_offsets}))
        bench_fail($sformatf("no BIST start transferred at edge A + %0d of a core reset", offset));
      if (offset >= 2 && !(offset inside {start_rise_offsets}))
        bench_fail($sformatf("no BIST start transferred at edge B + %0d of a core reset", offset));
      if (offset >= 2 && !(offset inside {read_fall_offsets}))
        bench_fail($sformatf("no DROP_COUNT read transferred at edge A + %0d of a core reset", offset));
      if (offset >= 2 && !(offset inside {read_rise_offsets}))
        bench_fail($sformatf("no DROP_COUNT read transferred at edge B + %0d of a core reset", offset));
    end

    // a beat and an access waiting in the first cycle after each reset ends
    for (int kind = 0; kind < 3; kind++) begin
      stage = $sformatf(" (reset kind %0d, access in its first cycle after)", kind);
      set_enables(8'hFF);

      // a core reset keeps OUTPUT_DISABLE, and the first beats after it drop for outputs 0 to 3
      if (kind == 0)
        set_output_disable(8'h0F);
      hold_starts();
      for (int i = 0; i < PORTS; i++) begin
        present_in_reset[i] = 1'b1;
        send(i, make_packet((i + 3) % PORTS, random_range(1, 120)));
      end
      transfer_edges.delete();
      recording_transfers = 1'b1;
      fork
        apply_reset(kind, 0.37 + random_range(0, 7) * period_ns / 4.0);
        begin
          if (kind == 1) begin
            @(negedge lite_rst_n);
            wait_edges(8);
            release_starts();
          end

          // a read offered from edge A transfers at the first lite_clk edge after B + 2
          if (kind == 0) begin
            @(negedge rst_n);
            @(posedge clk);
          end else begin
            @(posedge lite_rst_n);
          end
          u_axil.read((kind == 0) ? OCCUPANCY : CONFIG, data, response, aborted);
          handshake = u_axil.read_handshake_edge;
          if (aborted)
            bench_fail("an access in the first cycle after a reset ended by it");
          else if (kind == 0 && handshake != core_rise_edge + 3 && handshake != core_rise_edge + 4)
            bench_fail($sformatf("OCCUPANCY read offered from edge A transferred at edge %s", reset_edge_name(handshake)));
          else if (kind == 0 && !(response === OKAY && int'(data[22:16]) >= cells_per_input - 2 && int'(data[22:16]) + int'(data[6:0]) <= cells_per_input))
            bench_fail($sformatf("OCCUPANCY read at edge %s, the first after rst_n, answered %02b with %08h",
                                 reset_edge_name(handshake), response, data));
          else if (kind != 0 && (response !== OKAY || int'(data[7:0]) != cells_per_input))
            bench_fail($sformatf("CONFIG read in the first cycle after lite_rst_n answered %02b with %08h", response, data));
        end
      join

      // every input's first beat waits through the core reset and transfers at B + 3
      while (edge_count <= core_rise_edge + 4)
        @(posedge clk);
      recording_transfers = 1'b0;
      if (kind != 1 && (transfers_between(0, core_rise_edge + 2) != 0 || transfers_between(core_rise_edge + 3, core_rise_edge + 3) != PORTS))
        bench_fail($sformatf("%0d beats transferred up to edge B + 2 and %0d at B + 3, expected none and %0d",
                             transfers_between(0, core_rise_edge + 2), transfers_between(core_rise_edge + 3, core_rise_edge + 3), PORTS));
      release_starts();
      foreach (present_in_reset[i])
        present_in_reset[i] = 1'b0;
      if (kind != 0)
        expect_register(PORT_ENABLE, 0);
      wait_for_stimulus();
      if (kind == 0) begin
        for (int i = 0; i < PORTS; i++) begin
          disabled = (i + 3) % PORTS < 4;
          if (dropped_packets[i] != int'(disabled) || (disabled && drop_edges[i][0] != core_rise_edge + 3))
            bench_fail($sformatf("input %0d: %0d packets dropped after the core reset, expected %0d at edge B + 3", i,
                                 dropped_packets[i], disabled));
        end
        wait_edges(4);
        check_drops();
        set_output_disable(8'h00);
      end
      check_traffic();
    end

    // test mode: both resets reach their domains straight from the pins, so a pulse of one cycle
    // resets a domain, here in each cycle of a BIST request and then in mid-traffic
    wait_edges(4);
    #(0.37);
    test_mode = 1'b1;
    for (int k = 0; k < 12; k++) begin
      stage = $sformatf(" (test mode, rst_n pulse %0d cycles into a BIST request)", k);
      set_enables(8'h00);
      fork
        u_axil.write(BIST_CONTROL, 32'h1, 4'hF, response, aborted);
        begin
          wait_edges(k);
          core_reset(1, 0.37, 0);
        end
      join
      if (aborted || (response !== OKAY && response !== SLVERR))
        bench_fail($sformatf("BIST_CONTROL write answered %02b with a reset pulse %0d cycles in", response, k));
      stop_bist();
      check_traffic();
    end
    stage = " (test mode, both resets in mid-traffic)";
    for (int k = 0; k < 2; k++)
      for (int i = 0; i < PORTS; i++)
        send(i, make_random_packet(200));
    wait_edges(random_range(60, 160));
    hold_starts();
    both_resets(1, 1, 0.37 + random_range(0, 7) * period_ns / 4.0);
    wait_edges(8);
    release_starts();
    set_enables(8'hFF);
    wait_for_drain(20000, 12);
    check_occupancy();
    wait_edges(4);
    #(0.37);
    test_mode = 1'b0;

    // every neighbour pulses at B + 1, which is lost, and advertises its 15 buffers from B + 2
    stage = " (credits after rst_n)";
    for (int j = 0; j < PORTS; j++) begin
      credit_mode[j] = CREDIT_STALLED;
      buffer_cells[j] = 15;
      credit_spacing[j] = 0;
      early_credit[j] = 1'b1;
      delivered_before[j] = delivered_cells_at[j];
    end
    core_reset(4, 0.37 + random_range(0, 7) * period_ns / 4.0);
    wait_edges(10);
    for (int j = 0; j < PORTS; j++)
      for (int k = 0; k < 17; k++)
        send((j + 1) % PORTS, make_packet(j, 20));
    start = edge_count;
    while (edge_count - start < 3000) begin
      count = 0;
      for (int j = 0; j < PORTS; j++)
        count += neighbour_occupancy[j];
      if (count == 15 * PORTS)
        break;
      @(posedge clk);
    end
    wait_edges(100);
    for (int j = 0; j < PORTS; j++) begin
      if (delivered_cells_at[j] - delivered_before[j] != 15)
        bench_fail($sformatf("output %0d: %0d cells delivered on 15 advertised credits", j, delivered_cells_at[j] - delivered_before[j]));
      expect_register(CREDIT + 12'(4 * j), 0);
    end
    expect_register(CREDIT_ERROR, 0);
    for (int j = 0; j < PORTS; j++)
      credit_mode[j] = CREDIT_PROMPT;
    wait_for_drain();

    abandoned_accesses();
  endtask

  // the edges, counted from the first, at which the beats of a row of short packets transfer at an
  // idle input with free slots. A first beat waits for nine tokens and three edges after a kept
  // start, and cannot follow a one-beat packet dropped for its output at the next edge.
  function automatic void predict_transfers(input bit kept [$], input int beats [$], output longint offsets [$]);
    int level = 18;
    longint last_kept = -100;
    longint blocked = -100;
    longint offset = 0;
    offsets.delete();
    foreach (kept[k]) begin
      while (level < 9 || offset - last_kept < 3 || offset == blocked) begin
        level = (level + 1 > 18) ? 18 : level + 1;
        offset++;
      end
      for (int beat = 0; beat < beats[k]; beat++) begin
        offsets.push_back(offset);
        level = ((level + 1 > 18) ? 18 : level + 1) - ((kept[k] && beat == 0) ? 9 : 0);
        offset++;
      end
      if (kept[k])
        last_kept = offset - beats[k];
      else if (beats[k] == 1)
        blocked = offset;
    end
  endfunction

  function automatic string edge_list(longint edges [$]);
    string text = "";
    foreach (edges[k])
      text = {text, (k == 0) ? "" : " ", $sformatf("%0d", edges[k])};
    return text;
  endfunction

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [1:0] response;
  } register_step_t;

  // a write, or a read that must return data
  task automatic run_steps(input register_step_t steps [$]);
    logic [31:0] data;
    foreach (steps[k])
      if (steps[k].write) begin
        write_register(steps[k].address, steps[k].data, steps[k].response, steps[k].strobe);
      end else begin
        read_register(steps[k].address, data, steps[k].response);
        if (data !== steps[k].data)
          bench_fail($sformatf("register %03h reads %08h, expected %08h", steps[k].address, data, steps[k].data));
      end
  endtask

  function automatic register_step_t register_access(bit write, logic [11:0] address, logic [31:0] data,
                                                     logic [1:0] response = OKAY, logic [3:0] strobe = 4'hF);
    register_step_t entry;
    entry.write = write;
    entry.address = address;
    entry.data = data;
    entry.strobe = strobe;
    entry.response = response;
    return entry;
  endfunction

  task automatic send_to_every_output();
    for (int i = 0; i < PORTS; i++)
      for (int j = 0; j < PORTS; j++)
        send(i, make_packet((i + j) % PORTS, random_range(0, 130), random_range(0, 1), 1, 2));
  endtask

  // the run so far ends as a run does, and both resets then start afresh. Assert them just before
  // a lite_clk rising edge, as at time zero, so that start_run releases them in the same phase.
  task automatic restart_run(input int unsigned part_seed);
    stage = "";
    wait_for_drain();
    check_quiescent();
    @(negedge lite_clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    forget_core_state();
    clear_admission();
    set_neighbours(CREDIT_PROMPT, 8);
    seed_random(part_seed);
    $display("restart at edge %0d, seed %0d", edge_count, part_seed);
  endtask

  // output disable
  task automatic run_output_disable();
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_aborted;
    bit read_aborted;
    register_step_t steps [$];
    logic [11:0] unmapped [3] = '{12'h018, 12'h01C, 12'h114};
    int formerly_disabled [4] = '{0, 3, 4, 7};
    bit kept [$];
    int beats [$];
    longint offsets [$];
    stream_packet packet;
    longint handshake;
    longint start;
    int counted;
    int beats_before;
    logic [7:0] mask;
    watchdog_limit = edge_count + 20000;
    // output 5's neighbour advertises nothing, so its cells stay queued until credits are given
    advertise_after_reset[5] = 1'b0;
    credit_mode[5] = CREDIT_STALLED;
    start_run(0);

    // CONFIG with the revision field
    read_register(CONFIG, data);
    if (data[19:16] != REVISION)
      bench_fail($sformatf("CONFIG revision field reads %0d, expected %0d", data[19:16], REVISION));
    if (data != {12'd0, REVISION, 8'd8, 8'(cells_per_input)})
      bench_fail($sformatf("CONFIG reads %08h, expected %08h", data, {12'd0, REVISION, 8'd8, 8'(cells_per_input)}));

    // reset value, each bit, byte strobes and address bits 1:0
    stage = " (OUTPUT_DISABLE register)";
    steps.push_back(register_access(0, OUTPUT_DISABLE, 32'h0));
    steps.push_back(register_access(1, OUTPUT_DISABLE, 32'hFFFF_FFFF));
    steps.push_back(register_access(0, OUTPUT_DISABLE, 32'hFF));
    for (int j = 0; j < PORTS; j++) begin
      steps.push_back(register_access(1, OUTPUT_DISABLE, 32'(1 << j)));
      steps.push_back(register_access(0, OUTPUT_DISABLE + 12'(j % 4), 32'(1 << j)));
    end
    steps.push_back(register_access(1, OUTPUT_DISABLE, 32'h0000_00FF, OKAY, 4'b1110));
    steps.push_back(register_access(0, OUTPUT_DISABLE, 32'h80));
    steps.push_back(register_access(1, OUTPUT_DISABLE, 32'hFFFF_FF3C, OKAY, 4'b0001));
    steps.push_back(register_access(0, OUTPUT_DISABLE, 32'h3C));
    steps.push_back(register_access(1, OUTPUT_DISABLE, 32'h0000_00C3, OKAY, 4'b0000));
    steps.push_back(register_access(0, OUTPUT_DISABLE, 32'h3C));
    steps.push_back(register_access(1, OUTPUT_DISABLE + 12'd3, 32'h0000_00A5));
    steps.push_back(register_access(0, OUTPUT_DISABLE + 12'd2, 32'hA5));

    // PORT_ENABLE apart, and the addresses above it and at 0x114 unmapped
    steps.push_back(register_access(1, PORT_ENABLE, 32'h0000_005A));
    steps.push_back(register_access(0, PORT_ENABLE, 32'h5A));
    steps.push_back(register_access(0, OUTPUT_DISABLE, 32'hA5));
    steps.push_back(register_access(1, PORT_ENABLE, 32'h0000_0000));
    foreach (unmapped[k]) begin
      steps.push_back(register_access(0, unmapped[k], 32'h0, DECERR));
      steps.push_back(register_access(1, unmapped[k], 32'hFFFF_FFFF, DECERR));
      steps.push_back(register_access(0, OUTPUT_DISABLE, 32'hA5));
    end
    steps.push_back(register_access(0, PORT_ENABLE, 32'h0));
    run_steps(steps);

    // a write and a read of OUTPUT_DISABLE offered in the same cycle: the write goes first
    fork
      u_axil.write(OUTPUT_DISABLE, 32'h0000_0024, 4'hF, write_response, write_aborted);
      u_axil.read(OUTPUT_DISABLE, data, read_response, read_aborted);
    join
    if (write_response !== OKAY || read_response !== OKAY || data !== 32'h24)
      bench_fail($sformatf("same-cycle write and read of OUTPUT_DISABLE: responses %02b %02b, data %08h", write_response, read_response, data));
    record_admission(1, edge_count, 0, 8'h24);

    // OUTPUT_DISABLE answers OKAY and keeps its value while the core is in reset
    stage = " (core reset)";
    set_enables(8'hFF);
    @(posedge clk);
    #(0.37);
    rst_n = 1'b0;
    wait_edges(6);
    steps.delete();
    steps.push_back(register_access(0, DROP_COUNT, 32'h0, SLVERR));
    steps.push_back(register_access(0, OUTPUT_DISABLE, 32'h24));
    steps.push_back(register_access(1, OUTPUT_DISABLE, 32'h0000_0062));
    steps.push_back(register_access(0, OUTPUT_DISABLE + 12'd1, 32'h62));
    steps.push_back(register_access(0, 12'h01C, 32'h0, DECERR));
    steps.push_back(register_access(0, OCCUPANCY, 32'h0, SLVERR));
    run_steps(steps);
    rst_n = 1'b1;
    forget_core_state();
    record_admission(1, edge_count, 0, 8'h62);
    wait_edges(10);
    steps.delete();
    steps.push_back(register_access(0, OUTPUT_DISABLE, 32'h62));
    steps.push_back(register_access(0, PORT_ENABLE, 32'hFF));
    run_steps(steps);

    // every input sends to every output, with outputs 1, 5 and 6 disabled and then inputs 4 to 7 too
    stage = " (packets to disabled outputs)";
    wait_edges(20);
    send_to_every_output();
    wait_for_drain();
    check_occupancy();
    set_enables(8'h0F);
    send_to_every_output();
    wait_for_drain();
    for (int i = 0; i < PORTS; i++)
      expect_register(DROP_COUNT + 12'(4 * i), (i < 4) ? 6 : 11);
    check_occupancy();

    // short packets at input 3, kept for output 0 and dropped for output 6
    stage = " (TREADY at dropped first beats)";
    wait_edges(30);
    kept = '{1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 0, 0, 1, 1, 0, 0};
    beats = '{1, 1, 1, 1, 1, 1, 2, 2, 2, 1, 3, 1, 1, 2, 1, 2, 2, 1, 1, 1, 4, 1, 1, 1, 2, 1};
    foreach (kept[k])
      send(3, make_packet(kept[k] ? 0 : 6, 4 * beats[k] - random_range(0, 3), 0));
    transfer_edges.delete();
    recording_transfers = 1'b1;
    wait_for_stimulus();
    recording_transfers = 1'b0;
    predict_transfers(kept, beats, offsets);
    start = transfer_edges[0];
    foreach (transfer_edges[k])
      transfer_edges[k] -= start;
    if (transfer_edges != offsets)
      bench_fail($sformatf("input 3: beats transferred at %s edges after the first, expected %s", edge_list(transfer_edges), edge_list(offsets)));
    wait_for_drain();

    // a DROP_COUNT read that transfers at edge T counts the first beats up to edge T - 2, both for
    // input 2 sending to disabled outputs and for disabled input 5
    stage = " (DROP_COUNT while it counts)";
    for (int k = 0; k < 100; k++) begin
      packet = make_packet((k % 2 == 0) ? 1 : 6, random_range(0, 8), 0);
      packet.gap[0] = random_range(0, 3);
      send(2, packet);
      packet = make_packet(6, random_range(0, 8), 0);
      packet.gap[0] = random_range(0, 3);
      send(5, packet);
    end
    while (!stimulus_done())
      for (int i = 2; i <= 5; i += 3) begin
        read_register(DROP_COUNT + 12'(4 * i), data);
        handshake = u_axil.read_handshake_edge;
        counted = 0;
        foreach (drop_edges[i][k])
          if (drop_edges[i][k] <= handshake - 2)
            counted++;
        if (int'(data[15:0]) != counted)
          bench_fail($sformatf("input %0d: DROP_COUNT read %0d at edge %0d while it counts, expected %0d", i, data[15:0], handshake, counted));
      end
    wait_for_drain();
    check_drops();

    // output 5 has no credit: input 2 fills every slot and input 4 queues three cells for it
    stage = " (stalled output 5)";
    set_enables(8'hFF);
    set_output_disable(8'h00);
    for (int k = 0; k < cells_per_input; k++)
      send(2, make_packet(5, random_range(0, 4), 0));
    for (int k = 0; k < 3; k++)
      send(4, make_packet(5, CELL_BYTES));
    wait_for_stimulus(2000);
    wait_edges(30);
    expect_register(OCCUPANCY + 12'd8, 32'(cells_per_input));
    expect_register(OCCUPANCY + 12'd16, (32'(cells_per_input - 3) << 16) | 3);

    // input 6's packet to output 5 starts before the bit is set, and all four of its cells must leave
    packet = make_packet(5, 4 * CELL_BYTES);
    foreach (packet.gap[k])
      packet.gap[k] = 2;
    send(6, packet);
    while (!packet_open[6])
      @(posedge clk);
    set_output_disable(8'h20);
    if (!packet_open[6])
      bench_fail("input 6: the packet ended before OUTPUT_DISABLE was written");

    // no first beat transfers at input 2, which has no free slot, whether it is kept or dropped.
    // Input 4 drops four long packets at one beat per edge and keeps its free count.
    beats_before = beats_taken[2];
    send(2, make_packet(5, 8));
    send(2, make_packet(0, 8));
    send(2, make_packet(5, 100));
    foreach (held_beats[i])
      held_beats[i] = 0;
    count_holds = 1'b1;
    for (int k = 0; k < 4; k++)
      send(4, make_packet(5, 200, 1, 1));
    while (send_queue[4].size() != 0 || master_busy[4])
      expect_register(OCCUPANCY + 12'd16, (32'(cells_per_input - 3) << 16) | 3);
    count_holds = 1'b0;
    if (held_beats[4] != 0)
      bench_fail($sformatf("input 4: TREADY held %0d beats of packets dropped for their output", held_beats[4]));
    while (master_busy[6])
      @(posedge clk);
    wait_edges(20);
    if (beats_taken[2] != beats_before)
      bench_fail($sformatf("input 2: %0d beats transferred with no free slot", beats_taken[2] - beats_before));
    expect_register(OCCUPANCY + 12'd8, 32'(cells_per_input));

    // credits return: every cell queued before the bit was set leaves on output 5
    start = delivered_cells_at[5];
    surplus_credits[5] = buffer_cells[5];
    credit_mode[5] = CREDIT_PROMPT;
    wait_for_drain();
    if (delivered_cells_at[5] - start != cells_per_input + 7)
      bench_fail($sformatf("output 5: %0d cells delivered, expected %0d", delivered_cells_at[5] - start, cells_per_input + 7));
    check_drops();
    check_occupancy();

    // inputs stream one-beat packets to disabled outputs, or to enabled ones every nine edges,
    // while OUTPUT_DISABLE flips, so that first beats meet every edge near the write
    stage = " (OUTPUT_DISABLE written while first beats stream)";
    set_output_disable(8'hAA);
    for (int round = 0; round < 4; round++) begin
      mask = sampled_value(disable_history, edge_count);
      for (int i = 0; i < PORTS; i++)
        for (int k = 0; k < (mask[(i + 1) % PORTS] ? 24 : 4); k++)
          send(i, make_packet((i + 1) % PORTS, random_range(0, 4), 0));
      write_admission(OUTPUT_DISABLE, ~mask, 0);
      wait_for_stimulus();
      wait_edges(20);
    end
    wait_for_drain();
    check_drops();

    // random traffic while both registers change
    stage = " (admission registers written during random traffic)";
    for (int i = 0; i < PORTS; i++)
      for (int k = 0; k < 10; k++)
        send(i, make_random_packet(200));
    for (int change = 0; change < 12; change++) begin
      wait_edges(random_range(10, 80));
      write_admission((change % 4 == 3) ? PORT_ENABLE : OUTPUT_DISABLE, 8'(random_word()), 0);
    end
    write_admission(PORT_ENABLE, 8'hFF, 0);
    write_admission(OUTPUT_DISABLE, 8'h00, 0);
    wait_for_drain();
    check_drops();
    check_occupancy();

    // a lite reset in mid-traffic clears OUTPUT_DISABLE, and the outputs that it had disabled
    // then take packets again
    stage = " (lite reset)";
    set_output_disable(8'h99);
    for (int i = 0; i < PORTS; i++)
      for (int k = 0; k < 4; k++)
        send(i, make_packet(random_range(0, 7), random_range(0, 12), 0));
    wait_edges(random_range(4, 12));
    lite_reset(4, 0.37 + random_range(0, 7) * period_ns / 4.0, 1, 1);
    drain_undecided();
    steps.delete();
    steps.push_back(register_access(0, OUTPUT_DISABLE, 32'h0));
    steps.push_back(register_access(0, PORT_ENABLE, 32'h0));
    run_steps(steps);
    set_enables(8'hFF);
    start = delivered_cells;
    for (int i = 0; i < PORTS; i++)
      for (int k = 0; k < 2; k++)
        send(i, make_packet(formerly_disabled[(i + k) % 4], CELL_BYTES));
    wait_for_drain();
    if (delivered_cells - start != 2 * PORTS)
      bench_fail($sformatf("%0d cells delivered after the lite reset, expected %0d", delivered_cells - start, 2 * PORTS));
    check_drops();

    // every input's first beat held back to the clk edge after lite edge A + 1, where it may be
    // kept or dropped
    stage = " (first beats one edge after a lite reset clears)";
    hold_starts();
    for (int i = 0; i < PORTS; i++)
      for (int k = 0; k < 2; k++)
        send(i, make_packet((i + k + 2) % PORTS, random_range(0, 12), 0));
    counted = undecided_kept + undecided_dropped;
    fork
      lite_reset(4, 0.37 + random_range(0, 7) * period_ns / 4.0, 1, 1);
      begin
        @(negedge lite_rst_n);
        @(posedge lite_clk);
        @(posedge clk);
        #(0.5);
        release_starts();
      end
    join
    wait_for_stimulus();
    wait_edges(8);
    expect_register(PORT_ENABLE, 0);
    set_enables(8'hFF);
    drain_undecided();
    if (undecided_kept + undecided_dropped - counted != PORTS)
      bench_fail($sformatf("%0d first beats met the edge after lite edge A + 1, expected one at every input",
                           undecided_kept + undecided_dropped - counted));
    check_drops();
    $display("%0d first beats at an edge with either outcome: %0d kept, %0d dropped",
             undecided_kept + undecided_dropped, undecided_kept, undecided_dropped);
  endtask

  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    watchdog_limit = 100_000;
    cells_per_input = 64;
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    test_mode = 1'b0;
    neighbour_running = '0;
    neighbour_reset = '0;
    for (int i = 0; i < PORTS; i++) begin
      start_hold[i] = 1'b0;
      first_beat_presented[i] = 1'b0;
      present_in_reset[i] = 1'b0;
      packet_open[i] = 1'b0;
      master_busy[i] = 1'b0;
      dropped_packets[i] = 0;
      delivered_cells_at[i] = 0;
      worst_wait_at[i] = 0;
      neighbour_occupancy[i] = 0;
      neighbour_pending[i] = 0;
      cut_cells[i] = 0;
      cells_at_pins[i] = 0;
    end
    set_neighbours(CREDIT_PROMPT, 8);


    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "random": run_random();
      "credit": run_credit();
      "hotspot": run_hotspot();
      "slow_egress": run_slow_egress();
      "streams": run_streams();
      "burst": run_burst();
      "enables": run_enables();
      // the output disable checks draw on seed 9 whatever the run's seed, so their stream stays fixed
      "registers": begin
        run_registers();
        restart_run(9);
        run_output_disable();
      end
      "bist": run_bist();
      "resets": run_resets();
      "output_disable": run_output_disable();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase

    stage = "";
    wait_for_drain();
    check_quiescent();
    $display("%0d cells delivered in %0d cycles, worst latency %0d cycles", delivered_cells, edge_count, worst_latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

module shadbush_voq #(
  parameter int CELLS_PER_INPUT = 40
) (
  input  logic        clk,
  input  logic        lite_clk,
  input  logic        rst_n,
  input  logic        lite_rst_n,

  input  logic        in0_tvalid,
  output logic        in0_tready,
  input  logic [31:0] in0_tdata,
  input  logic [3:0]  in0_tkeep,
  input  logic        in0_tlast,
  input  logic [2:0]  in0_tdest,
  input  logic        in1_tvalid,
  output logic        in1_tready,
  input  logic [31:0] in1_tdata,
  input  logic [3:0]  in1_tkeep,
  input  logic        in1_tlast,
  input  logic [2:0]  in1_tdest,
  input  logic        in2_tvalid,
  output logic        in2_tready,
  input  logic [31:0] in2_tdata,
  input  logic [3:0]  in2_tkeep,
  input  logic        in2_tlast,
  input  logic [2:0]  in2_tdest,
  input  logic        in3_tvalid,
  output logic        in3_tready,
  input  logic [31:0] in3_tdata,
  input  logic [3:0]  in3_tkeep,
  input  logic        in3_tlast,
  input  logic [2:0]  in3_tdest,
  input  logic        in4_tvalid,
  output logic        in4_tready,
  input  logic [31:0] in4_tdata,
  input  logic [3:0]  in4_tkeep,
  input  logic        in4_tlast,
  input  logic [2:0]  in4_tdest,
  input  logic        in5_tvalid,
  output logic        in5_tready,
  input  logic [31:0] in5_tdata,
  input  logic [3:0]  in5_tkeep,
  input  logic        in5_tlast,
  input  logic [2:0]  in5_tdest,
  input  logic        in6_tvalid,
  output logic        in6_tready,
  input  logic [31:0] in6_tdata,
  input  logic [3:0]  in6_tkeep,
  input  logic        in6_tlast,
  input  logic [2:0]  in6_tdest,
  input  logic        in7_tvalid,
  output logic        in7_tready,
  input  logic [31:0] in7_tdata,
  input  logic [3:0]  in7_tkeep,
  input  logic        in7_tlast,
  input  logic [2:0]  in7_tdest,

  output logic        out0_valid,
  output logic [63:0] out0_data,
  output logic        out0_sop,
  output logic        out0_eoc,
  output logic        out0_last,
  output logic [2:0]  out0_src,
  output logic        out0_par,
  input  logic        out0_credit,
  output logic        out1_valid,
  output logic [63:0] out1_data,
  output logic        out1_sop,
  output logic        out1_eoc,
  output logic        out1_last,
  output logic [2:0]  out1_src,
  output logic        out1_par,
  input  logic        out1_credit,
  output logic        out2_valid,
  output logic [63:0] out2_data,
  output logic        out2_sop,
  output logic        out2_eoc,
  output logic        out2_last,
  output logic [2:0]  out2_src,
  output logic        out2_par,
  input  logic        out2_credit,
  output logic        out3_valid,
  output logic [63:0] out3_data,
  output logic        out3_sop,
  output logic        out3_eoc,
  output logic        out3_last,
  output logic [2:0]  out3_src,
  output logic        out3_par,
  input  logic        out3_credit,
  output logic        out4_valid,
  output logic [63:0] out4_data,
  output logic        out4_sop,
  output logic        out4_eoc,
  output logic        out4_last,
  output logic [2:0]  out4_src,
  output logic        out4_par,
  input  logic        out4_credit,
  output logic        out5_valid,
  output logic [63:0] out5_data,
  output logic        out5_sop,
  output logic        out5_eoc,
  output logic        out5_last,
  output logic [2:0]  out5_src,
  output logic        out5_par,
  input  logic        out5_credit,
  output logic        out6_valid,
  output logic [63:0] out6_data,
  output logic        out6_sop,
  output logic        out6_eoc,
  output logic        out6_last,
  output logic [2:0]  out6_src,
  output logic        out6_par,
  input  logic        out6_credit,
  output logic        out7_valid,
  output logic [63:0] out7_data,
  output logic        out7_sop,
  output logic        out7_eoc,
  output logic        out7_last,
  output logic [2:0]  out7_src,
  output logic        out7_par,
  input  logic        out7_credit,

  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int PORTS = 8;

  // port bundles
  logic [PORTS-1:0]      in_tvalid;
  logic [PORTS-1:0]      in_tready;
  logic [PORTS-1:0][31:0] in_tdata;
  logic [PORTS-1:0][3:0] in_tkeep;
  logic [PORTS-1:0]      in_tlast;
  logic [PORTS-1:0][2:0] in_tdest;

  logic [PORTS-1:0]       out_valid;
  logic [PORTS-1:0][63:0] out_data;
  logic [PORTS-1:0]       out_sop;
  logic [PORTS-1:0]       out_eoc;
  logic [PORTS-1:0]       out_last;
  logic [PORTS-1:0][2:0]  out_src;
  logic [PORTS-1:0]       out_par;
  logic [PORTS-1:0]       out_credit;

  assign in_tvalid = {in7_tvalid, in6_tvalid, in5_tvalid, in4_tvalid, in3_tvalid, in2_tvalid, in1_tvalid, in0_tvalid};
  assign in_tdata = {in7_tdata, in6_tdata, in5_tdata, in4_tdata, in3_tdata, in2_tdata, in1_tdata, in0_tdata};
  assign in_tkeep = {in7_tkeep, in6_tkeep, in5_tkeep, in4_tkeep, in3_tkeep, in2_tkeep, in1_tkeep, in0_tkeep};
  assign in_tlast = {in7_tlast, in6_tlast, in5_tlast, in4_tlast, in3_tlast, in2_tlast, in1_tlast, in0_tlast};
  assign in_tdest = {in7_tdest, in6_tdest, in5_tdest, in4_tdest, in3_tdest, in2_tdest, in1_tdest, in0_tdest};
  assign {in7_tready, in6_tready, in5_tready, in4_tready, in3_tready, in2_tready, in1_tready, in0_tready} = in_tready;

  assign {out7_valid, out6_valid, out5_valid, out4_valid, out3_valid, out2_valid, out1_valid, out0_valid} = out_valid;
  assign {out7_data, out6_data, out5_data, out4_data, out3_data, out2_data, out1_data, out0_data} = out_data;
  assign {out7_sop, out6_sop, out5_sop, out4_sop, out3_sop, out2_sop, out1_sop, out0_sop} = out_sop;
  assign {out7_eoc, out6_eoc, out5_eoc, out4_eoc, out3_eoc, out2_eoc, out1_eoc, out0_eoc} = out_eoc;
  assign {out7_last, out6_last, out5_last, out4_last, out3_last, out2_last, out1_last, out0_last} = out_last;
  assign {out7_src, out6_src, out5_src, out4_src, out3_src, out2_src, out1_src, out0_src} = out_src;
  assign {out7_par, out6_par, out5_par, out4_par, out3_par, out2_par, out1_par, out0_par} = out_par;
  assign out_credit = {out7_credit, out6_credit, out5_credit, out4_credit, out3_credit, out2_credit, out1_credit, out0_credit};

  // scan chains are stitched in the flow
  assign scan_out = '0;

  // resets
  // the core's port registers clear synchronously from core_port_rst_n, and the
  // rest of the core clears from core_rst_n one edge later
  logic core_rst_n;
  logic core_port_rst_n;
  logic lite_rst_sync_n;
  logic lite_port_rst_n;

  reset_sync #(
    .HOLD_STAGE (1'b1)
  ) u_core_reset (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_rst_n),
    .port_rst_n (core_port_rst_n)
  );

  // the lite domain's output registers keep the asynchronous clear, whose timing
  // to the pins is checked on the layout; lite_port_rst_n is not used
  reset_sync #(
    .HOLD_STAGE (1'b0)
  ) u_lite_reset (
    .clk        (lite_clk),
    .rst_in_n   (lite_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (lite_rst_sync_n),
    .port_rst_n (lite_port_rst_n)
  );

  // register file
  logic [PORTS-1:0]       port_enable;
  logic [PORTS-1:0]       output_disable;
  logic [PORTS-1:0]       output_disable_core;
  logic [PORTS-1:0]       credit_error;
  logic                   credit_error_clear_valid;
  logic [PORTS-1:0]       credit_error_clear;
  logic                   bist_request;
  logic                   bist_answer_valid;
  logic                   bist_answer_accepted;
  logic                   bist_busy;
  logic                   bist_done;
  logic                   bist_pass;
  logic [2*PORTS-1:0]     bist_fail;
  logic [PORTS-1:0][15:0] drop_count;
  logic [PORTS-1:0][6:0]  queued_cells;
  logic [PORTS-1:0][6:0]  free_cells;
  logic [PORTS-1:0][3:0]  credit_count;

  csr #(
    .CELLS_PER_INPUT (CELLS_PER_INPUT)
  ) u_csr (
    .lite_clk                 (lite_clk),
    .rst_n                    (lite_rst_sync_n),
    .core_rst_n               (core_rst_n),
    .axil_awaddr              (axil_awaddr),
    .axil_awvalid             (axil_awvalid),
    .axil_awready             (axil_awready),
    .axil_wdata               (axil_wdata),
    .axil_wstrb               (axil_wstrb),
    .axil_wvalid              (axil_wvalid),
    .axil_wready              (axil_wready),
    .axil_bresp               (axil_bresp),
    .axil_bvalid              (axil_bvalid),
    .axil_bready              (axil_bready),
    .axil_araddr              (axil_araddr),
    .axil_arvalid             (axil_arvalid),
    .axil_arready             (axil_arready),
    .axil_rdata               (axil_rdata),
    .axil_rresp               (axil_rresp),
    .axil_rvalid              (axil_rvalid),
    .axil_rready              (axil_rready),
    .port_enable              (port_enable),
    .output_disable           (output_disable),
    .credit_error             (credit_error),
    .credit_error_clear_valid (credit_error_clear_valid),
    .credit_error_clear       (credit_error_clear),
    .bist_request             (bist_request),
    .bist_answer_valid        (bist_answer_valid),
    .bist_answer_accepted     (bist_answer_accepted),
    .bist_busy                (bist_busy),
    .bist_done                (bist_done),
    .bist_pass                (bist_pass),
    .bist_fail                (bist_fail),
    .drop_count               (drop_count),
    .queued_cells             (queued_cells),
    .free_cells               (free_cells),
    .credit_count             (credit_count)
  );

  // output disable in the core clock domain
  // the inputs take OUTPUT_DISABLE one clk edge after it is written, since a
  // path from the register file to the far input in one edge does not fit the
  // period; a first beat at the edge after the write still sees the old value.
  // The copy has no reset and follows the register file through a core reset,
  // so the first beat after one sees the register's value
  always_ff @(posedge clk) begin
    output_disable_core <= output_disable;
  end

  // memory test sequencer
  logic             bist_active;
  logic             bist_reinit;
  logic             block_idle;
  logic             bist_command_enable;
  logic             bist_command_memory_enable;
  logic             bist_command_write;
  logic             bist_command_read;
  logic [7:0]       bist_command_address;
  logic             bist_command_data;
  logic             bist_command_compare;
  logic [PORTS-1:0][1:0] engine_fail;

  mbist_ctrl u_mbist_ctrl (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .bist_request          (bist_request),
    .bist_answer_valid     (bist_answer_valid),
    .bist_answer_accepted  (bist_answer_accepted),
    .block_idle            (block_idle),
    .bist_active           (bist_active),
    .bist_reinit           (bist_reinit),
    .command_enable        (bist_command_enable),
    .command_memory_enable (bist_command_memory_enable),
    .command_write         (bist_command_write),
    .command_read          (bist_command_read),
    .command_address       (bist_command_address),
    .command_data          (bist_command_data),
    .command_compare       (bist_command_compare),
    .engine_fail           (engine_fail),
    .bist_busy             (bist_busy),
    .bist_done             (bist_done),
    .bist_pass             (bist_pass),
    .bist_fail             (bist_fail)
  );

  // scheduler
  logic [PORTS-1:0][PORTS-1:0] queue_nonempty;
  logic [PORTS-1:0]            credit_return;
  logic [PORTS-1:0]            grant_valid;
  logic [PORTS-1:0][2:0]       grant_output;
  logic [PORTS-1:0]            ingress_hold;
  logic                        scheduler_idle;

  scheduler u_scheduler (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .bist_reinit              (bist_reinit),
    .queue_nonempty           (queue_nonempty),
    .credit_return            (credit_return),
    .grant_valid              (grant_valid),
    .grant_output             (grant_output),
    .ingress_hold             (ingress_hold),
    .credit_count             (credit_count),
    .credit_error             (credit_error),
    .credit_error_clear_valid (credit_error_clear_valid),
    .credit_error_clear       (credit_error_clear),
    .idle                     (scheduler_idle)
  );

  // crossbar buses
  logic [PORTS-1:0][PORTS-1:0] bus_destination;
  logic [PORTS-1:0][63:0]      bus_data;
  logic [PORTS-1:0][6:0]       bus_sideband;

  logic [PORTS-1:0] ingress_idle;
  logic [PORTS-1:0] buffer_idle;
  logic [PORTS-1:0] queue_idle;
  logic [PORTS-1:0] read_idle;
  logic [PORTS-1:0] egress_idle;

  // input slots
  for (genvar i = 0; i < PORTS; i++) begin : g_input
    logic       free_available;
    logic [5:0] free_slot;
    logic       alloc;
    logic       data_write_valid;
    logic [5:0] data_write_slot;
    logic [2:0] data_write_word;
    logic [63:0] data_write_data;
    logic       header_write_valid;
    logic [5:0] header_write_slot;
    logic [63:0] header_write_data;
    logic [2:0] write_pending;
    logic       link_valid;
    logic [5:0] link_slot;
    logic [2:0] link_queue;
    logic       dequeue_valid;
    logic [2:0] dequeue_queue;
    logic [5:0] dequeue_slot;
    logic       release_valid;
    logic [5:0] release_slot;
    logic       read_valid;
    logic [5:0] read_slot;
    logic [2:0] read_word;
    logic [63:0] bank0_data;
    logic [63:0] bank1_data;
    logic       mem_bist_enable;
    logic       mem_bist_memory_enable;
    logic       mem_bist_write;
    logic       mem_bist_read;
    logic [7:0] mem_bist_address;
    logic       mem_bist_data;

    ingress_port #(
      .CELLS_PER_INPUT (CELLS_PER_INPUT),
      .PORT_INDEX      (i)
    ) u_ingress (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .port_rst_n         (core_port_rst_n),
      .scan_en            (scan_en),
      .tvalid             (in_tvalid[i]),
      .tready             (in_tready[i]),
      .tdata              (in_tdata[i]),
      .tkeep              (in_tkeep[i]),
      .tlast              (in_tlast[i]),
      .tdest              (in_tdest[i]),
      .port_enable        (port_enable[i]),
      .output_disable     (output_disable_core),
      .bist_active        (bist_active),
      .bist_reinit        (bist_reinit),
      .hold               (ingress_hold[i]),
      .drop_count         (drop_count[i]),
      .idle               (ingress_idle[i]),
      .free_available     (free_available),
      .free_slot          (free_slot),
      .alloc              (alloc),
      .data_write_valid   (data_write_valid),
      .data_write_slot    (data_write_slot),
      .data_write_word    (data_write_word),
      .data_write_data    (data_write_data),
      .header_write_valid (header_write_valid),
      .header_write_slot  (header_write_slot),
      .header_write_data  (header_write_data),
      .write_pending      (write_pending),
      .link_valid         (link_valid),
      .link_slot          (link_slot),
      .link_queue         (link_queue)
    );

    queue_manager #(
      .CELLS_PER_INPUT (CELLS_PER_INPUT)
    ) u_queues (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .bist_reinit    (bist_reinit),
      .free_available (free_available),
      .free_slot      (free_slot),
      .alloc          (alloc),
      .release_valid  (release_valid),
      .release_slot   (release_slot),
      .link_valid     (link_valid),
      .link_slot      (link_slot),
      .link_queue     (link_queue),
      .dequeue_valid  (dequeue_valid),
      .dequeue_queue  (dequeue_queue),
      .dequeue_slot   (dequeue_slot),
      .queue_nonempty (queue_nonempty[i]),
      .queued_cells   (queued_cells[i]),
      .free_cells     (free_cells[i]),
      .idle           (queue_idle[i])
    );

    cell_buffer u_buffer (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .bist_active        (bist_active),
      .data_write_valid   (data_write_valid),
      .data_write_slot    (data_write_slot),
      .data_write_word    (data_write_word),
      .data_write_data    (data_write_data),
      .header_write_valid (header_write_valid),
      .header_write_slot  (header_write_slot),
      .header_write_data  (header_write_data),
      .write_pending      (write_pending),
      .read_valid         (read_valid),
      .read_slot          (read_slot),
      .read_word          (read_word),
      .bank0_data         (bank0_data),
      .bank1_data         (bank1_data),
      .bist_enable        (mem_bist_enable),
      .bist_memory_enable (mem_bist_memory_enable),
      .bist_write         (mem_bist_write),
      .bist_read          (mem_bist_read),
      .bist_address       (mem_bist_address),
      .bist_data          (mem_bist_data),
      .idle               (buffer_idle[i])
    );

    read_port #(
      .PORT_INDEX (i)
    ) u_read (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .bist_reinit     (bist_reinit),
      .grant_valid     (grant_valid[i]),
      .grant_output    (grant_output[i]),
      .dequeue_valid   (dequeue_valid),
      .dequeue_queue   (dequeue_queue),
      .dequeue_slot    (dequeue_slot),
      .release_valid   (release_valid),
      .release_slot    (release_slot),
      .read_valid      (read_valid),
      .read_slot       (read_slot),
      .read_word       (read_word),
      .bank0_data      (bank0_data),
      .bank1_data      (bank1_data),
      .bus_destination (bus_destination[i]),
      .bus_data        (bus_data[i]),
      .bus_sideband    (bus_sideband[i]),
      .idle            (read_idle[i])
    );

    mbist_engine u_mbist (
      .clk                   (clk),
      .rst_n                 (core_rst_n),
      .command_enable        (bist_command_enable),
      .command_memory_enable (bist_command_memory_enable),
      .command_write         (bist_command_write),
      .command_read          (bist_command_read),
      .command_address       (bist_command_address),
      .command_data          (bist_command_data),
      .command_compare       (bist_command_compare),
      .bist_enable           (mem_bist_enable),
      .bist_memory_enable    (mem_bist_memory_enable),
      .bist_write            (mem_bist_write),
      .bist_read             (mem_bist_read),
      .bist_address          (mem_bist_address),
      .bist_data             (mem_bist_data),
      .bank0_data            (bank0_data),
      .bank1_data            (bank1_data),
      .fail                  (engine_fail[i])
    );
  end

  // output slots
  for (genvar j = 0; j < PORTS; j++) begin : g_output
    egress_port #(
      .PORT_INDEX (j)
    ) u_egress (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .port_rst_n      (core_port_rst_n),
      .scan_en         (scan_en),
      .bus_destination (bus_destination),
      .bus_data        (bus_data),
      .bus_sideband    (bus_sideband),
      .out_valid       (out_valid[j]),
      .out_data        (out_data[j]),
      .out_sop         (out_sop[j]),
      .out_eoc         (out_eoc[j]),
      .out_last        (out_last[j]),
      .out_src         (out_src[j]),
      .out_par         (out_par[j]),
      .out_credit      (out_credit[j]),
      .credit_return   (credit_return[j]),
      .idle            (egress_idle[j])
    );
  end

  // block idle
  // a read port is busy only while its pair is matched or its output still holds
  // a word, so the read ports' flags, which would cross the block from every slot
  // to the sequencer, are left out and only checked
  logic read_uncovered;

  assign block_idle = (&ingress_idle) & (&buffer_idle) & (&queue_idle) & (&egress_idle) & scheduler_idle;
  assign read_uncovered = block_idle & ~(&read_idle);

  always @(posedge clk) begin
    read_ports_covered: assert (read_uncovered !== 1'b1);
  end

endmodule

module stream_master #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_quiet,
  output logic        tvalid,
  input  logic        tready,
  output logic [31:0] tdata,
  output logic [3:0]  tkeep,
  output logic        tlast,
  output logic [2:0]  tdest
);

  import shadbush_tb_pkg::*;

  stream_packet packet;
  stream_cell cells [$];
  int beat;
  int gap;
  bit have_packet;
  bit transferred;
  bit waiting_in_reset;
  int token_level;
  bit cell_start;
  bit would_start;
  longint last_start_edge;
  admission_t fate;

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tkeep = '0;
    tlast = 1'b0;
    tdest = '0;
    beat = 0;
    gap = 0;
    have_packet = 1'b0;
    transferred = 1'b0;
    waiting_in_reset = 1'b0;
    token_level = 18;
    cell_start = 1'b0;
    would_start = 1'b0;
    last_start_edge = -100;
  end

  function automatic void present_beat();
    tvalid <= 1'b1;
    tdata <= packet.data[beat];
    tkeep <= packet.keep[beat];
    tlast <= (beat == packet.data.size() - 1);
    tdest <= (beat == 0) ? 3'(packet.destination) : packet.later_destination[beat];
  endfunction

  function automatic void take_packet();
    if (!have_packet && send_queue[INDEX].size() != 0) begin
      packet = send_queue[INDEX].pop_front();
      have_packet = 1'b1;
      master_busy[INDEX] = 1'b1;
      beat = 0;
      gap = packet.gap[0];
    end
  endfunction

  // the beat that has just transferred
  function automatic void accept_beat();
    if (recording_transfers)
      transfer_edges.push_back(edge_count);
    beats_taken[INDEX]++;
    if (beat == 0) begin
      fate = admission(INDEX, packet.destination);
      packet.dropped = (fate == PACKET_DROPPED);
      packet.undecided = (fate == PACKET_EITHER);
      packet_open[INDEX] = 1'b1;
      if (packet.dropped) begin
        count_drop(INDEX);
        drop_edges[INDEX].push_back(edge_count);
      end else begin
        if (!packet.undecided)
          kept_packets++;
        build_cells(packet, INDEX, cells);
        foreach (cells[index]) begin
          cells[index].undecided = packet.undecided;
          expected[INDEX][packet.destination].push_back(cells[index]);
        end
        if (packet.undecided)
          undecided_count += cells.size();
      end
    end
    // a beat that starts a cell needs nine tokens and three edges since the last kept start,
    // also as the first beat of a dropped packet, which takes no token. An undecided packet counts
    // as dropped here, so the level can only be too high, which never fails a correct design.
    cell_start = !packet.dropped && !packet.undecided && (beat % CELL_BEATS == 0);
    would_start = cell_start || beat == 0;
    if (would_start && token_level < 9)
      bench_fail($sformatf("input %0d: a cell started with %0d tokens", INDEX, token_level));
    if (would_start && edge_count - last_start_edge < 3)
      bench_fail($sformatf("input %0d: a cell started %0d edges after the last", INDEX, edge_count - last_start_edge));
    if (cell_start)
      last_start_edge = edge_count;
    if (!packet.dropped && (beat % CELL_BEATS == CELL_BEATS - 1 || beat == packet.data.size() - 1))
      cells[beat / CELL_BEATS].last_beat_edge = edge_count;
    beat++;
    if (beat == packet.data.size()) begin
      have_packet = 1'b0;
      master_busy[INDEX] = 1'b0;
      packet_open[INDEX] = 1'b0;
    end else begin
      gap = packet.gap[beat];
    end
  endfunction

  always @(posedge clk) begin
    transferred = tvalid && tready;
    cell_start = 1'b0;

    if (!rst_n) begin
      // the upstream link layer is reset with the core and abandons its packet
      if (transferred && core_quiet)
        bench_fail($sformatf("input %0d: beat transferred while the core is in reset", INDEX));
      if (!waiting_in_reset) begin
        // a packet held at its first beat can wait through the reset
        if (!(present_in_reset[INDEX] && have_packet && beat == 0)) begin
          have_packet = 1'b0;
          master_busy[INDEX] = 1'b0;
        end
        packet_open[INDEX] = 1'b0;
        first_beat_presented[INDEX] = 1'b0;
        tvalid <= 1'b0;
        if (present_in_reset[INDEX] && core_quiet) begin
          take_packet();
          if (have_packet) begin
            gap = 0;
            present_beat();
            first_beat_presented[INDEX] = 1'b1;
            waiting_in_reset = 1'b1;
          end
        end
      end
    end else begin
      waiting_in_reset = 1'b0;
      if (transferred && core_quiet)
        bench_fail($sformatf("input %0d: beat transferred while the core is in reset", INDEX));
      if (transferred)
        accept_beat();

      // a presented beat stays on the bus until it transfers
      if (!tvalid || transferred) begin
        take_packet();
        if (!have_packet) begin
          tvalid <= 1'b0;
          first_beat_presented[INDEX] = 1'b0;
        end else if (gap > 0) begin
          gap--;
          tvalid <= 1'b0;
          first_beat_presented[INDEX] = 1'b0;
        end else if (beat == 0 && (start_hold[INDEX] || edge_count < packet.earliest)) begin
          tvalid <= 1'b0;
          first_beat_presented[INDEX] = 1'b0;
        end else begin
          present_beat();
          first_beat_presented[INDEX] = (beat == 0);
        end
      end
    end

    if (core_quiet) begin
      token_level = 18;
      last_start_edge = -100;
    end else
      token_level = ((token_level + 1 > 18) ? 18 : token_level + 1) - (cell_start ? 9 : 0);
  end

endmodule

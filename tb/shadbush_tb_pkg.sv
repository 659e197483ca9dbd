package shadbush_tb_pkg;

  localparam int PORTS = 8;
  localparam int CELL_BYTES = 60;
  localparam int CELL_BEATS = 15;
  localparam int CREDIT_MAXIMUM = 15;
  localparam int DROP_COUNT_MAXIMUM = 16'hFFFF;
  localparam logic [3:0] REVISION = 4'd1;

  // register map
  localparam logic [11:0] CONFIG = 12'h000;
  localparam logic [11:0] PORT_ENABLE = 12'h004;
  localparam logic [11:0] CREDIT_ERROR = 12'h008;
  localparam logic [11:0] BIST_CONTROL = 12'h00C;
  localparam logic [11:0] BIST_STATUS = 12'h010;
  localparam logic [11:0] OUTPUT_DISABLE = 12'h014;
  localparam logic [11:0] DROP_COUNT = 12'h020;
  localparam logic [11:0] OCCUPANCY = 12'h040;
  localparam logic [11:0] CREDIT = 12'h060;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  typedef enum int {
    CREDIT_PROMPT,
    CREDIT_DELAYED,
    CREDIT_STALLED,
    CREDIT_SLOW
  } credit_mode_t;

  typedef enum int {
    PACKET_KEPT,
    PACKET_DROPPED,
    PACKET_EITHER
  } admission_t;

  // a value of PORT_ENABLE or OUTPUT_DISABLE as the inputs sample it from first_edge on; with
  // either_before set, a first beat at the edge before may already see it
  typedef struct {
    longint first_edge;
    bit either_before;
    logic [7:0] value;
  } admission_entry_t;

  class stream_packet;
    int destination;
    logic [31:0] data [$];
    logic [3:0] keep [$];
    logic [2:0] later_destination [$];
    int gap [$];
    int identity;
    bit dropped;
    bit undecided;
    longint earliest;
  endclass

  class stream_cell;
    int source;
    int destination;
    int length;
    bit last;
    logic [63:0] words [8];
    int packet_identity;
    int cell_index;
    bit undecided;
    longint last_beat_edge;
  endclass

  // clock edges seen by the bench, counted at every rising edge of clk
  longint edge_count = 0;

  // stimulus and expectations
  stream_packet send_queue [PORTS][$];
  stream_cell expected [PORTS][PORTS][$];
  bit start_hold [PORTS];
  bit first_beat_presented [PORTS];
  bit present_in_reset [PORTS];
  bit packet_open [PORTS];
  bit master_busy [PORTS];
  admission_entry_t enable_history [$];
  admission_entry_t disable_history [$];
  int dropped_packets [PORTS];
  bit recording_transfers = 0;
  longint transfer_edges [$];
  longint kept_packets = 0;
  int next_identity = 0;
  int undecided_kept = 0;
  int undecided_dropped = 0;
  int undecided_count = 0;

  // egress neighbours
  credit_mode_t credit_mode [PORTS];
  int buffer_cells [PORTS];
  int delay_minimum [PORTS];
  int delay_maximum [PORTS];
  int drain_period [PORTS];
  bit advertise_after_reset [PORTS];
  int credit_release [PORTS];
  int surplus_credits [PORTS];
  int credit_spacing [PORTS];
  bit early_credit [PORTS];
  int neighbour_occupancy [PORTS];
  int neighbour_pending [PORTS];
  int cut_cells [PORTS];

  // measurements
  longint delivered_cells = 0;
  longint delivered_cells_at [PORTS];
  longint worst_latency = 0;
  longint worst_wait = 0;
  longint worst_wait_at [PORTS];
  int worst_wait_source = 0;
  int worst_wait_output = 0;
  longint wait_floor = 0;
  int wait_excluded_source = -1;
  longint starvation_bound = 0;
  int latency_limit = 0;
  longint window_start = -1;
  longint window_end = -1;
  longint window_sops = 0;
  int source_history [PORTS][$];
  int output_history [PORTS][$];
  int beats_taken [PORTS];
  longint drop_edges [PORTS][$];

  int errors = 0;
  string stage = "";
  bit [31:0] random_state = 32'h1234_5678;

  function automatic void bench_fail(string message);
    errors++;
    $display("BENCH FAIL at edge %0d%s: %s", edge_count, stage, message);
    if (errors >= 8) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  // xorshift32, so that a run repeats exactly whatever the simulator seeds
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic void seed_random(int unsigned seed);
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 32'h1234_5678;
    repeat (4)
      void'(random_word());
  endfunction

  // bytes that a final beat carries: the ones from lane 0 up to the first zero
  function automatic int keep_count(logic [3:0] keep);
    int count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (!keep[lane])
        break;
      count++;
    end
    return count;
  endfunction

  // a final TKEEP with the given byte count, picked among every pattern that gives it
  function automatic logic [3:0] keep_pattern(int count, bit contiguous);
    logic [3:0] pattern;
    if (count >= 4)
      return 4'b1111;
    pattern = 4'(random_word());
    for (int lane = 0; lane < count; lane++)
      pattern[lane] = 1'b1;
    pattern[count] = 1'b0;
    if (contiguous)
      pattern = 4'((1 << count) - 1);
    return pattern;
  endfunction

  // a packet of the given payload length; a zero length gives a single null beat
  function automatic stream_packet make_packet(int destination, int length, bit contiguous = 1, bit noise = 0, int gap_maximum = 0);
    stream_packet packet = new;
    int beats;
    int final_count;
    beats = (length == 0) ? 1 : (length + 3) / 4;
    final_count = length - 4 * (beats - 1);
    packet.destination = destination;
    packet.earliest = 0;
    packet.identity = next_identity;
    next_identity++;
    for (int beat = 0; beat < beats; beat++) begin
      packet.data.push_back(random_word());
      if (beat == beats - 1)
        packet.keep.push_back(keep_pattern(final_count, contiguous));
      else if (noise)
        packet.keep.push_back(4'(random_word()));
      else
        packet.keep.push_back(4'b1111);
      packet.later_destination.push_back(noise ? 3'(random_word()) : 3'(destination));
      packet.gap.push_back((gap_maximum > 0 && random_range(0, 3) == 0) ? random_range(1, gap_maximum) : 0);
    end
    return packet;
  endfunction

  // a packet that ends with a null TLAST beat after its full cells
  function automatic stream_packet make_null_ended_packet(int destination, int full_cells, bit noise = 0);
    stream_packet packet = make_packet(destination, full_cells * CELL_BYTES + 4, 1, noise, 0);
    packet.keep[packet.keep.size() - 1] = keep_pattern(0, 0);
    return packet;
  endfunction

  function automatic stream_packet make_random_packet(int maximum_length);
    int kind = random_range(0, 9);
    int destination = random_range(0, PORTS - 1);
    bit contiguous = random_range(0, 1);
    int gaps = random_range(0, 1) ? 4 : 0;
    if (maximum_length <= CELL_BYTES && kind >= 3 && kind <= 5)
      kind = 0;
    case (kind)
      0, 1, 2: return make_packet(destination, random_range(1, CELL_BYTES), contiguous, 1, gaps);
      3, 4: return make_packet(destination, random_range(CELL_BYTES + 1, maximum_length), contiguous, 1, gaps);
      5: return make_null_ended_packet(destination, random_range(1, maximum_length / CELL_BYTES), 1);
      6: return make_packet(destination, random_range(0, 4), 0, 1, gaps);
      default: return make_packet(destination, random_range(1, maximum_length), contiguous, 1, gaps);
    endcase
  endfunction

  function automatic int packet_cells(stream_packet packet);
    return (packet.data.size() + CELL_BEATS - 1) / CELL_BEATS;
  endfunction

  // the cells that the switch must deliver for a kept packet
  function automatic void build_cells(stream_packet packet, int source, ref stream_cell cells [$]);
    int beats = packet.data.size();
    int cell_count = packet_cells(packet);
    cells.delete();
    for (int index = 0; index < cell_count; index++) begin
      stream_cell entry = new;
      logic [7:0] bytes [CELL_BYTES];
      int first = index * CELL_BEATS;
      int count = (beats - first < CELL_BEATS) ? beats - first : CELL_BEATS;
      bit final_cell = (index == cell_count - 1);
      int length = 4 * (count - 1) + (final_cell ? keep_count(packet.keep[beats - 1]) : 4);
      for (int position = 0; position < CELL_BYTES; position++)
        bytes[position] = 8'h00;
      for (int position = 0; position < length; position++)
        bytes[position] = packet.data[first + position / 4][8 * (position % 4) +: 8];
      entry.source = source;
      entry.destination = packet.destination;
      entry.length = length;
      entry.last = final_cell;
      entry.packet_identity = packet.identity;
      entry.cell_index = index;
      entry.last_beat_edge = -1;
      entry.words[0] = {bytes[3], bytes[2], bytes[1], bytes[0], 19'd0, 3'(packet.destination), 3'(source), final_cell, 6'(length)};
      for (int word = 1; word < 8; word++)
        for (int lane = 0; lane < 8; lane++)
          entry.words[word][8 * lane +: 8] = bytes[8 * word - 4 + lane];
      cells.push_back(entry);
    end
  endfunction

  function automatic void record_admission(bit output_side, longint first_edge, bit either_before, logic [7:0] value);
    admission_entry_t entry;
    entry.first_edge = first_edge;
    entry.either_before = either_before;
    entry.value = value;
    if (output_side)
      disable_history.push_back(entry);
    else
      enable_history.push_back(entry);
  endfunction

  function automatic logic [7:0] sampled_value(const ref admission_entry_t history [$], input longint at_edge);
    logic [7:0] value = 8'h00;
    foreach (history[k])
      if (history[k].first_edge <= at_edge)
        value = history[k].value;
    return value;
  endfunction

  function automatic bit allows_either(const ref admission_entry_t history [$], input longint at_edge);
    foreach (history[k])
      if (history[k].either_before && history[k].first_edge == at_edge + 1)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit kept_at(int source, int destination, longint at_edge);
    logic [7:0] enables = sampled_value(enable_history, at_edge);
    logic [7:0] disables = sampled_value(disable_history, at_edge);
    return enables[source] && !disables[destination];
  endfunction

  // the fate of a packet whose first beat transfers at this edge
  function automatic admission_t admission(int source, int destination);
    bit kept = kept_at(source, destination, edge_count);
    bit either = allows_either(enable_history, edge_count) || allows_either(disable_history, edge_count);
    if (either && kept_at(source, destination, edge_count + 1) != kept)
      return PACKET_EITHER;
    return kept ? PACKET_KEPT : PACKET_DROPPED;
  endfunction

  function automatic void count_drop(int source);
    if (dropped_packets[source] < DROP_COUNT_MAXIMUM)
      dropped_packets[source]++;
  endfunction

  // cells that must leave; those of an undecided packet may never come
  function automatic int outstanding_cells();
    int count = 0;
    for (int source = 0; source < PORTS; source++)
      for (int output_index = 0; output_index < PORTS; output_index++)
        count += expected[source][output_index].size();
    return count - undecided_count;
  endfunction

  // an undecided packet at the head of a queue is dropped when the cell that arrived is not its first
  function automatic void settle_head(int source, int output_index, logic [63:0] words [8]);
    stream_cell entry;
    bit same;
    while (expected[source][output_index].size() != 0 && expected[source][output_index][0].undecided) begin
      entry = expected[source][output_index][0];
      same = 1'b1;
      for (int word = 0; word < 8; word++)
        same &= (words[word] === entry.words[word]);
      if (same) begin
        foreach (expected[source][output_index][k])
          if (expected[source][output_index][k].packet_identity == entry.packet_identity) begin
            expected[source][output_index][k].undecided = 1'b0;
            undecided_count--;
          end
        kept_packets++;
        undecided_kept++;
        return;
      end
      while (expected[source][output_index].size() != 0 && expected[source][output_index][0].packet_identity == entry.packet_identity) begin
        void'(expected[source][output_index].pop_front());
        undecided_count--;
      end
      count_drop(source);
      undecided_dropped++;
    end
  endfunction

  // once traffic has drained, an undecided packet that has not left was dropped
  function automatic void settle_undecided();
    int identity;
    for (int source = 0; source < PORTS; source++)
      for (int output_index = 0; output_index < PORTS; output_index++)
        while (expected[source][output_index].size() != 0) begin
          if (!expected[source][output_index][0].undecided) begin
            bench_fail($sformatf("input %0d: a cell for output %0d is still expected behind undecided ones", source, output_index));
            break;
          end
          identity = expected[source][output_index][0].packet_identity;
          while (expected[source][output_index].size() != 0 && expected[source][output_index][0].packet_identity == identity) begin
            void'(expected[source][output_index].pop_front());
            undecided_count--;
          end
          count_drop(source);
          undecided_dropped++;
        end
  endfunction

  function automatic bit stimulus_done();
    for (int source = 0; source < PORTS; source++)
      if (send_queue[source].size() != 0 || master_busy[source])
        return 0;
    return 1;
  endfunction

  // a core reset loses every queued cell and clears the drop counters
  function automatic void forget_core_state();
    undecided_count = 0;
    for (int source = 0; source < PORTS; source++) begin
      dropped_packets[source] = 0;
      drop_edges[source].delete();
      for (int output_index = 0; output_index < PORTS; output_index++)
        expected[source][output_index].delete();
    end
  endfunction

  // compare a delivered cell with the next one expected on its queue
  function automatic void check_cell(int output_index, logic [63:0] words [8], int source, bit last, longint sop_edge);
    stream_cell entry;
    longint latency;
    longint wait_start;
    longint cell_wait;
    settle_head(source, output_index, words);
    if (expected[source][output_index].size() == 0) begin
      bench_fail($sformatf("output %0d: unexpected cell from input %0d, header %08h", output_index, source, words[0][31:0]));
      return;
    end
    entry = expected[source][output_index].pop_front();
    for (int word = 0; word < 8; word++)
      if (words[word] !== entry.words[word]) begin
        bench_fail($sformatf("output %0d: cell %0d of packet %0d from input %0d, length %0d, word %0d is %016h, expected %016h",
                             output_index, entry.cell_index, entry.packet_identity, source, entry.length, word, words[word], entry.words[word]));
        break;
      end
    if (last !== entry.last)
      bench_fail($sformatf("output %0d: last sideband %0b, expected %0b", output_index, last, entry.last));
    if (entry.last_beat_edge < 0) begin
      bench_fail($sformatf("output %0d: cell from input %0d left before its last beat arrived", output_index, source));
      return;
    end

    latency = sop_edge - entry.last_beat_edge - 1;
    if (latency > worst_latency)
      worst_latency = latency;
    if (latency_limit > 0 && latency > latency_limit)
      bench_fail($sformatf("output %0d: uncontended cell from input %0d, length %0d, took %0d cycles", output_index, source, entry.length, latency));

    // waits are counted as the latency is, from the floor at the earliest
    wait_start = (entry.last_beat_edge > wait_floor) ? entry.last_beat_edge : wait_floor;
    cell_wait = sop_edge - wait_start - 1;
    if (cell_wait > worst_wait_at[output_index])
      worst_wait_at[output_index] = cell_wait;
    if (source != wait_excluded_source && cell_wait > worst_wait) begin
      worst_wait = cell_wait;
      worst_wait_source = source;
      worst_wait_output = output_index;
    end
    if (starvation_bound > 0 && cell_wait > starvation_bound)
      bench_fail($sformatf("output %0d: cell from input %0d waited %0d cycles, beyond the starvation bound of %0d", output_index, source, cell_wait, starvation_bound));

    delivered_cells++;
    delivered_cells_at[output_index]++;
    source_history[output_index].push_back(source);
    output_history[source].push_back(output_index);
  endfunction

endpackage

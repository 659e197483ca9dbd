module egress_model #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_quiet,
  input  logic        test_mode,
  input  logic        valid,
  input  logic [63:0] data,
  input  logic        sop,
  input  logic        eoc,
  input  logic        last,
  input  logic [2:0]  src,
  input  logic        par,
  output logic        credit
);

  import shadbush_tb_pkg::*;

  logic [63:0] words [8];
  int word;
  int cell_source;
  bit cell_last;
  longint sop_edge;
  longint ready_edges [$];
  longint last_drain_edge;
  longint ready_edge;
  int reset_edges;
  int low_run;
  int occupancy;
  int pending;
  logic [63:0] last_data;
  bit data_known;
  bit reset_seen;
  int pin_word;

  initial begin
    credit = 1'b0;
    word = 0;
    cell_source = 0;
    cell_last = 1'b0;
    sop_edge = 0;
    last_drain_edge = 0;
    ready_edge = 0;
    reset_edges = 0;
    low_run = 0;
    occupancy = 0;
    pending = 0;
    last_data = '0;
    data_known = 1'b0;
    reset_seen = 1'b0;
    pin_word = 0;
    foreach (words[index])
      words[index] = '0;
  end

  function automatic void drain();
    void'(ready_edges.pop_front());
    occupancy--;
    pending++;
    last_drain_edge = edge_count;
  endfunction

  always @(posedge clk) begin
    // between cells the sideband is zero and the data keeps the last word sent, through a core
    // reset too, except in test mode
    if (core_quiet && test_mode)
      data_known = 1'b0;
    if (reset_seen && !valid) begin
      if (sop || eoc || last || src != 3'd0 || par)
        bench_fail($sformatf("output %0d: sideband %0b%0b%0b%03b%0b while valid is low", INDEX, sop, eoc, last, src, par));
      if (data_known && data !== last_data) begin
        bench_fail($sformatf("output %0d: data changed from %016h to %016h while valid is low", INDEX, last_data, data));
        last_data = data;
      end
    end
    if (valid) begin
      last_data = data;
      data_known = 1'b1;
    end

    if (core_quiet)
      reset_seen = 1'b1;

    // at the pins, whatever the neighbour's own reset, only a core reset cuts a cell
    if (valid && reset_seen) begin
      pin_word = (pin_word + 1) % 8;
    end else if (pin_word != 0) begin
      if (!core_quiet)
        bench_fail($sformatf("output %0d: valid fell after word %0d of a cell", INDEX, pin_word - 1));
      pin_word = 0;
    end

    if (!rst_n) begin
      word = 0;
      occupancy = 0;
      pending = 0;
      reset_edges = 0;
      low_run = 0;
      ready_edges.delete();
      credit <= 1'b0;
    end else begin

      // cell words
      if (valid) begin
        if (par !== ^data)
          bench_fail($sformatf("output %0d: parity %0b wrong for word %0d, data %016h", INDEX, par, word, data));
        if (word == 0) begin
          if (!sop || eoc)
            bench_fail($sformatf("output %0d: first word with sop %0b, eoc %0b", INDEX, sop, eoc));
          if (occupancy >= buffer_cells[INDEX])
            bench_fail($sformatf("output %0d: cell arrived with all %0d neighbour buffers full", INDEX, buffer_cells[INDEX]));
          occupancy++;
          sop_edge = edge_count;
          cell_source = int'(src);
          cell_last = last;
        end else begin
          if (sop || eoc != (word == 7))
            bench_fail($sformatf("output %0d: word %0d with sop %0b, eoc %0b", INDEX, word, sop, eoc));
          // words 1 to 7 take src from a register that the read port loads from word 0, whose
          // source field is always the input's own number, so that register bit stuck at the
          // number's own value (bit 1 at input 3, for example) changes no port in any sequence
          if (int'(src) != cell_source || last != cell_last)
            bench_fail($sformatf("output %0d: word %0d changed src or last within the cell", INDEX, word));
        end
        words[word] = data;
        word++;
        if (word == 8) begin
          word = 0;
          check_cell(INDEX, words, cell_source, cell_last, sop_edge);
          ready_edge = edge_count;
          if (credit_mode[INDEX] == CREDIT_DELAYED)
            ready_edge = edge_count + random_range(delay_minimum[INDEX], delay_maximum[INDEX]);
          if (ready_edges.size() != 0 && ready_edges[ready_edges.size() - 1] > ready_edge)
            ready_edge = ready_edges[ready_edges.size() - 1];
          ready_edges.push_back(ready_edge);
        end
      end else if (word != 0) begin
        // a core reset cuts the cell short, and the neighbour drops what it has of it
        cut_cells[INDEX]++;
        occupancy--;
        word = 0;
      end

      // draining the buffer
      if (ready_edges.size() != 0) begin
        case (credit_mode[INDEX])
          CREDIT_PROMPT,
          CREDIT_DELAYED:
            if (ready_edges[0] <= edge_count)
              drain();
          CREDIT_SLOW:
            if (edge_count - last_drain_edge >= drain_period[INDEX])
              drain();
          CREDIT_STALLED:
            if (credit_release[INDEX] > 0) begin
              credit_release[INDEX]--;
              drain();
            end
          default: ;
        endcase
      end

      // credits, the first one sampled at the fourth edge after reset. An early neighbour also
      // pulses at B + 1, which the block must ignore, and at B + 2, which counts as one of its
      // buffers.
      if (reset_edges < 1_000_000)
        reset_edges++;
      if (reset_edges == 3 && advertise_after_reset[INDEX])
        pending += buffer_cells[INDEX] - (early_credit[INDEX] ? 1 : 0);
      pending += surplus_credits[INDEX];
      surplus_credits[INDEX] = 0;
      if (reset_edges == 1 && early_credit[INDEX]) begin
        credit <= 1'b1;
        low_run = 0;
      end else if (reset_edges == 2 && early_credit[INDEX] && advertise_after_reset[INDEX]) begin
        credit <= 1'b1;
        low_run = 0;
      end else if (reset_edges >= 3 && pending > 0 && low_run >= credit_spacing[INDEX]) begin
        credit <= 1'b1;
        pending--;
        low_run = 0;
      end else begin
        credit <= 1'b0;
        low_run++;
      end
    end
    neighbour_occupancy[INDEX] = occupancy;
    neighbour_pending[INDEX] = pending;
  end

endmodule

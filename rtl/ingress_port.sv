module ingress_port #(
  parameter int CELLS_PER_INPUT = 64,
  parameter int PORT_INDEX = 0,
  parameter int WRITE_LIMIT = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        tvalid,
  output logic        tready,
  input  logic [31:0] tdata,
  input  logic [3:0]  tkeep,
  input  logic        tlast,
  input  logic [2:0]  tdest,
  input  logic        port_enable,
  input  logic [7:0]  output_disable,
  input  logic        bist_active,
  input  logic        bist_reinit,
  input  logic        hold,
  output logic [15:0] drop_count,
  output logic        idle,
  input  logic        free_available,
  input  logic [5:0]  free_slot,
  output logic        alloc,
  output logic        data_write_valid,
  output logic [5:0]  data_write_slot,
  output logic [2:0]  data_write_word,
  output logic [63:0] data_write_data,
  output logic        header_write_valid,
  output logic [5:0]  header_write_slot,
  output logic [63:0] header_write_data,
  input  logic [2:0]  write_pending,
  output logic        link_valid,
  output logic [5:0]  link_slot,
  output logic [2:0]  link_queue
);

  localparam logic [4:0] TOKEN_DEPTH = 5'd18;
  localparam logic [4:0] TOKEN_COST = 5'd9;

  // input register
  logic        beat_valid;
  logic [31:0] beat_data;
  logic [3:0]  beat_keep;
  logic        beat_last;
  logic [2:0]  beat_dest;
  logic        beat_enable;

  // a first beat is kept when its port is enabled and its output is not disabled, both
  // sampled at the edge at which the beat transfers; the core's copy of the output
  // disable bits is one clk edge behind the register file
  logic        port_accepts;

  assign port_accepts = port_enable & ~output_disable[tdest];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_keep <= '0;
      beat_last <= 1'b0;
      beat_dest <= '0;
      beat_enable <= 1'b0;
    end else begin
      beat_valid <= tvalid & tready;
      beat_keep <= tkeep;
      beat_last <= tlast;
      beat_dest <= tdest;
      beat_enable <= port_accepts;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= tdata;
  end

  // packet and cell position of the beat in the input register
  logic [3:0] position;
  logic       in_packet;
  logic       dropping;

  logic       beat_drop;
  logic       beat_kept;
  logic       beat_close;
  logic       beat_start;

  assign beat_drop = in_packet ? dropping : ~beat_enable;
  assign beat_kept = beat_valid & ~beat_drop;
  assign beat_close = beat_last | (~beat_drop & (position == 4'd14));
  assign beat_start = beat_kept & (position == 4'd0);

  // final beat byte count, lanes used from lane 0 up to the first clear tkeep bit
  logic [2:0] keep_count;
  logic [2:0] beat_bytes;
  logic [5:0] cell_length;

  always_comb begin
    if (!beat_keep[0]) begin
      keep_count = 3'd0;
    end else if (!beat_keep[1]) begin
      keep_count = 3'd1;
    end else if (!beat_keep[2]) begin
      keep_count = 3'd2;
    end else if (!beat_keep[3]) begin
      keep_count = 3'd3;
    end else begin
      keep_count = 3'd4;
    end
  end

  assign beat_bytes = beat_last ? keep_count : 3'd4;
  assign cell_length = {position, 2'b00} + 6'(beat_bytes);

  // position of the beat now presented at the pins
  logic [3:0] next_position;
  logic       next_in_packet;
  logic       next_dropping;

  always_comb begin
    next_position = position;
    next_in_packet = in_packet;
    next_dropping = dropping;
    if (beat_valid) begin
      if (beat_close) begin
        next_position = 4'd0;
      end else if (beat_drop) begin
        next_position = 4'd1;
      end else begin
        next_position = position + 4'd1;
      end
      next_in_packet = ~beat_last;
      next_dropping = beat_drop;
    end

    // a packet being dropped stays in drop mode across the reinitialization
    if (bist_reinit && !(next_in_packet && next_dropping)) begin
      next_position = 4'd0;
      next_in_packet = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      in_packet <= 1'b0;
      dropping <= 1'b0;
    end else begin
      position <= next_position;
      in_packet <= next_in_packet;
      dropping <= next_dropping;
    end
  end

  // dropped packets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (beat_valid && !in_packet && !beat_enable && drop_count != 16'hffff) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // token bucket
  // token_level is the level before the charge for a cell start in the input register
  logic [4:0] token_level;
  logic [4:0] level_now;

  assign level_now = beat_start ? token_level - TOKEN_COST : token_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_level <= TOKEN_DEPTH;
    end else if (bist_reinit) begin
      token_level <= TOKEN_DEPTH;
    end else if (level_now == TOKEN_DEPTH) begin
      token_level <= TOKEN_DEPTH;
    end else begin
      token_level <= level_now + 5'd1;
    end
  end

  // slot allocation
  logic [5:0] slot;

  assign alloc = beat_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (beat_start) begin
      slot <= free_slot;
    end
  end

  // packing registers
  logic        first_load;
  logic        low_load;
  logic        high_load;
  logic        first_clk;
  logic        low_clk;
  logic        high_clk;
  logic [31:0] first_data;
  logic [31:0] low_data;
  logic [31:0] high_data;

  assign first_load = beat_start;
  assign low_load = beat_kept & position[0];
  assign high_load = beat_kept & ~position[0] & (position != 4'd0);

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_load),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_load),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= beat_data;
  end

  always_ff @(posedge low_clk) begin
    low_data <= beat_data;
  end

  always_ff @(posedge high_clk) begin
    high_data <= beat_data;
  end

  // header fields
  logic [2:0] packet_dest;
  logic [5:0] header_length;
  logic       header_last;
  logic [2:0] header_dest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_dest <= '0;
    end else if (beat_valid && !in_packet) begin
      packet_dest <= beat_dest;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_length <= '0;
      header_last <= 1'b0;
      header_dest <= '0;
    end else if (beat_kept && beat_close) begin
      header_length <= cell_length;
      header_last <= beat_last;
      header_dest <= in_packet ? packet_dest : beat_dest;
    end
  end

  // word pushes
  logic word_done;
  logic cell_done;

  assign word_done = high_load | (low_load & beat_close);
  assign cell_done = beat_kept & beat_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_write_valid <= 1'b0;
      data_write_word <= '0;
      header_write_valid <= 1'b0;
    end else if (bist_reinit) begin
      data_write_valid <= 1'b0;
      data_write_word <= '0;
      header_write_valid <= 1'b0;
    end else begin
      data_write_valid <= word_done;
      if (word_done) begin
        data_write_word <= 3'((position + 4'd1) >> 1);
      end
      header_write_valid <= cell_done;
    end
  end

  assign data_write_slot = slot;
  assign data_write_data = {high_data, low_data};
  assign header_write_slot = slot;
  assign header_write_data = {first_data, 19'd0, header_dest, 3'(PORT_INDEX), header_last, header_length};

  // the buffer holds both words at the edge that links the cell
  assign link_valid = header_write_valid;
  assign link_slot = slot;
  assign link_queue = header_dest;

  // ready
  // tready is a register, so it is set for the beat that follows the one now at the
  // pins. Only tvalid and tlast of that beat enter the decision, through the final
  // select, and the rest comes from registers. A first beat counts as kept here
  // when its port is enabled, whether or not its output is disabled, since tdest
  // would add a path from the pins that the period does not leave room for.
  logic       transfer;
  logic       ends_cell;
  logic       presented_kept;
  logic       presented_start;
  logic [1:0] continue_words;
  logic [1:0] close_words;
  logic [3:0] words_waiting;
  logic       first_allowed;
  logic       ready_idle;
  logic       ready_continue;
  logic       ready_close;
  logic       ready_next;

  assign transfer = tvalid & tready;
  assign presented_kept = next_in_packet ? ~next_dropping : port_enable;
  assign presented_start = presented_kept & (next_position == 4'd0);
  assign ends_cell = tlast | (next_in_packet & ~next_dropping & (next_position == 4'd14));

  // The count is taken a cycle before the beat it governs and still includes the
  // words that the buffer writes in this cycle, so the limit is three, not two.
  assign words_waiting = 4'(write_pending) + 4'(data_write_valid) + 4'(header_write_valid) + 4'(word_done) + 4'(cell_done);
  assign continue_words = {1'b0, presented_kept & ~next_position[0] & (next_position != 4'd0)};
  assign close_words = ~presented_kept ? 2'd0 : (next_position == 4'd0) ? 2'd1 : 2'd2;

  // The slot count is known only through free_available, which does not yet show
  // the pop of a cell started in the input register or at this edge. A cell start
  // waits for that pop to show, so tokens never need checking across two starts.
  assign first_allowed = (level_now >= TOKEN_COST - 5'd1) & free_available & ~beat_start & ~hold;

  assign ready_idle = (words_waiting <= 4'(WRITE_LIMIT)) & (first_allowed | (next_position != 4'd0));
  assign ready_continue = (words_waiting + 4'(continue_words) <= 4'(WRITE_LIMIT));
  assign ready_close = (words_waiting + 4'(close_words) <= 4'(WRITE_LIMIT)) & first_allowed & ~presented_start;

  always_comb begin
    if (!transfer) begin
      ready_next = ready_idle;
    end else if (!ends_cell) begin
      ready_next = ready_continue;
    end else begin
      ready_next = ready_close;
    end
  end

  // a port register: cleared synchronously, one edge before the rest of the core
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      tready <= 1'b0;
    end else begin
      tready <= ready_next & ~bist_active & ~bist_reinit;
    end
  end

  // a dropped packet's final beat in the input register already leaves the port at a boundary
  assign idle = ~port_enable & ~next_in_packet & ~beat_kept & ~data_write_valid & ~header_write_valid;

  // checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!alloc || (free_available && 32'(free_slot) < CELLS_PER_INPUT))
        else $error("cell start on input %0d without a free slot", PORT_INDEX);
      assert (!(transfer && presented_start) || level_now >= TOKEN_COST)
        else $error("cell start on input %0d without a token", PORT_INDEX);
    end
  end

endmodule

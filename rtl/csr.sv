module csr #(
  parameter int CELLS_PER_INPUT = 64
) (
  input  logic            lite_clk,
  input  logic            rst_n,
  // the core reset is read as data, to refuse core-side accesses while it is low
  /* verilator lint_off SYNCASYNCNET */
  input  logic            core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [11:0]     axil_awaddr,
  input  logic            axil_awvalid,
  output logic            axil_awready,
  input  logic [31:0]     axil_wdata,
  input  logic [3:0]      axil_wstrb,
  input  logic            axil_wvalid,
  output logic            axil_wready,
  output logic [1:0]      axil_bresp,
  output logic            axil_bvalid,
  input  logic            axil_bready,
  input  logic [11:0]     axil_araddr,
  input  logic            axil_arvalid,
  output logic            axil_arready,
  output logic [31:0]     axil_rdata,
  output logic [1:0]      axil_rresp,
  output logic            axil_rvalid,
  input  logic            axil_rready,
  output logic [7:0]      port_enable,
  output logic [7:0]      output_disable,
  input  logic [7:0]      credit_error,
  output logic            credit_error_clear_valid,
  output logic [7:0]      credit_error_clear,
  output logic            bist_request,
  input  logic            bist_answer_valid,
  input  logic            bist_answer_accepted,
  input  logic            bist_busy,
  input  logic            bist_done,
  input  logic            bist_pass,
  input  logic [15:0]     bist_fail,
  input  logic [7:0][15:0] drop_count,
  input  logic [7:0][6:0] queued_cells,
  input  logic [7:0][6:0] free_cells,
  input  logic [7:0][3:0] credit_count
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [2:0] CONFIG       = 3'd0;
  localparam logic [2:0] PORT_ENABLE  = 3'd1;
  localparam logic [2:0] CREDIT_ERROR = 3'd2;
  localparam logic [2:0] BIST_CONTROL = 3'd3;
  localparam logic [2:0] BIST_STATUS  = 3'd4;
  localparam logic [2:0] OUTPUT_DISABLE = 3'd5;

  // the revision of the register map: 1 from the output disable change on
  localparam logic [3:0] REVISION = 4'd1;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    BIST_WAIT,
    WRITE_RESPONSE,
    READ_ACCEPT,
    READ_RESPONSE
  } state_t;

  state_t state;

  // input registers
  logic        write_address_valid;
  logic        write_data_valid;
  logic        read_address_valid;
  logic [11:2] write_address;
  logic [7:0]  write_data;
  logic        write_strobe;
  logic [11:2] read_address;

  always_ff @(posedge lite_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_valid <= 1'b0;
      write_data_valid <= 1'b0;
      read_address_valid <= 1'b0;
    end else begin
      write_address_valid <= axil_awvalid;
      write_data_valid <= axil_wvalid;
      read_address_valid <= axil_arvalid;
    end
  end

  // only the low byte of a write is decoded
  logic unused_inputs;

  assign unused_inputs = ^{axil_awaddr[1:0], axil_wdata[31:8], axil_wstrb[3:1], axil_araddr[1:0]};

  always_ff @(posedge lite_clk) begin
    write_address <= axil_awaddr[11:2];
    write_data <= axil_wdata[7:0];
    write_strobe <= axil_wstrb[0];
    read_address <= axil_araddr[11:2];
  end

  // write decode
  logic       write_base;
  logic [2:0] write_index;
  logic       write_mapped;
  logic       write_core_side;
  logic [1:0] write_response;
  logic       write_low_byte;

  assign write_base = write_address[11:5] == '0;
  assign write_index = write_address[4:2];
  assign write_mapped = (write_address[11:7] == '0) & (~write_base | (write_index <= OUTPUT_DISABLE));
  // OUTPUT_DISABLE is a lite-side register like PORT_ENABLE
  assign write_core_side = (write_address[11:2] > 10'(PORT_ENABLE)) & (write_address[11:2] != 10'(OUTPUT_DISABLE));

  always_comb begin
    if (!write_mapped) begin
      write_response = DECERR;
    end else if (write_core_side && !core_rst_n) begin
      write_response = SLVERR;
    end else begin
      write_response = OKAY;
    end
  end

  assign write_low_byte = (write_response == OKAY) & write_base & write_strobe;

  // read decode
  logic        read_mapped;
  logic        read_core_side;
  logic [31:0] read_value;
  logic [2:0]  read_index;

  assign read_index = read_address[4:2];

  always_comb begin
    read_mapped = 1'b1;
    read_value = '0;
    case (read_address[11:5])
      7'd0: begin
        case (read_index)
          CONFIG: begin
            read_value[7:0] = 8'(CELLS_PER_INPUT);
            read_value[15:8] = 8'd8;
            read_value[19:16] = REVISION;
          end
          PORT_ENABLE: begin
            read_value[7:0] = port_enable;
          end
          CREDIT_ERROR: begin
            read_value[7:0] = credit_error;
          end
          BIST_CONTROL: begin
            read_value = '0;
          end
          BIST_STATUS: begin
            read_value[0] = bist_busy;
            read_value[1] = bist_done;
            read_value[2] = bist_pass;
            read_value[31:16] = bist_fail;
          end
          OUTPUT_DISABLE: begin
            read_value[7:0] = output_disable;
          end
          default: begin
            read_mapped = 1'b0;
          end
        endcase
      end
      7'd1: begin
        read_value[15:0] = drop_count[read_index];
      end
      7'd2: begin
        read_value[6:0] = queued_cells[read_index];
        read_value[22:16] = free_cells[read_index];
      end
      7'd3: begin
        read_value[3:0] = credit_count[read_index];
      end
      default: begin
        read_mapped = 1'b0;
      end
    endcase
    read_core_side = (read_address[11:2] > 10'(PORT_ENABLE)) & (read_address[11:2] != 10'(OUTPUT_DISABLE));
  end

  // transaction sequence
  always_ff @(posedge lite_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_bresp <= OKAY;
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
      axil_rresp <= OKAY;
      axil_rdata <= '0;
      port_enable <= '0;
      output_disable <= '0;
      credit_error_clear_valid <= 1'b0;
      credit_error_clear <= '0;
      bist_request <= 1'b0;
    end else begin
      credit_error_clear_valid <= 1'b0;
      case (state)
        // the valids come from the pin registers one cycle late, and the sample taken at
        // an accepting edge is never used because no access is accepted in the next cycle
        IDLE: begin
          if (write_address_valid && write_data_valid) begin
            state <= WRITE_ACCEPT;
            axil_awready <= 1'b1;
            axil_wready <= 1'b1;
          end else if (read_address_valid) begin
            state <= READ_ACCEPT;
            axil_arready <= 1'b1;
          end
        end

        // the write transfers at this edge only if both valids are still high at the
        // pins: a master that enters its reset drops them, and the access is abandoned
        WRITE_ACCEPT: begin
          axil_awready <= 1'b0;
          axil_wready <= 1'b0;
          if (!(axil_awvalid && axil_wvalid)) begin
            state <= IDLE;
          end else begin
            state <= WRITE_RESPONSE;
            axil_bvalid <= 1'b1;
            axil_bresp <= write_response;
            if (write_low_byte && write_index == PORT_ENABLE) begin
              port_enable <= write_data[7:0];
            end
            if (write_low_byte && write_index == OUTPUT_DISABLE) begin
              output_disable <= write_data[7:0];
            end
            if (write_low_byte && write_index == CREDIT_ERROR) begin
              credit_error_clear_valid <= 1'b1;
              credit_error_clear <= write_data[7:0];
            end
            if (write_low_byte && write_index == BIST_CONTROL && write_data[0]) begin
              state <= BIST_WAIT;
              axil_bvalid <= 1'b0;
              bist_request <= 1'b1;
            end
          end
        end

        // a core reset during the wait aborts the start
        BIST_WAIT: begin
          if (!core_rst_n) begin
            state <= WRITE_RESPONSE;
            bist_request <= 1'b0;
            axil_bvalid <= 1'b1;
            axil_bresp <= SLVERR;
          end else if (bist_answer_valid) begin
            state <= WRITE_RESPONSE;
            bist_request <= 1'b0;
            axil_bvalid <= 1'b1;
            axil_bresp <= bist_answer_accepted ? OKAY : SLVERR;
          end
        end

        WRITE_RESPONSE: begin
          if (axil_bready) begin
            state <= IDLE;
            axil_bvalid <= 1'b0;
          end
        end

        READ_ACCEPT: begin
          axil_arready <= 1'b0;
          if (!axil_arvalid) begin
            state <= IDLE;
          end else begin
            state <= READ_RESPONSE;
            axil_rvalid <= 1'b1;
            if (!read_mapped) begin
              axil_rresp <= DECERR;
              axil_rdata <= '0;
            end else if (read_core_side && !core_rst_n) begin
              axil_rresp <= SLVERR;
              axil_rdata <= '0;
            end else begin
              axil_rresp <= OKAY;
              axil_rdata <= read_value;
            end
          end
        end

        READ_RESPONSE: begin
          if (axil_rready) begin
            state <= IDLE;
            axil_rvalid <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule

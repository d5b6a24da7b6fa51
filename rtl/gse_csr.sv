module gse_csr #(
  parameter int ENGINES = 6
) (
  input  logic               csr_clk,
  input  logic               csr_reset_n,
  input  logic               early_reset_n,
  input  logic               core_clk,
  input  logic               csr_phase,
  input  logic               axil_awvalid,
  output logic               axil_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]        axil_awaddr,
  input  logic               axil_wvalid,
  output logic               axil_wready,
  input  logic [31:0]        axil_wdata,
  input  logic [3:0]         axil_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic               axil_bvalid,
  input  logic               axil_bready,
  output logic [1:0]         axil_bresp,
  input  logic               axil_arvalid,
  output logic               axil_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]        axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic               axil_rvalid,
  input  logic               axil_rready,
  output logic [31:0]        axil_rdata,
  output logic [1:0]         axil_rresp,
  output logic [ENGINES-1:0] engine_enable,
  output logic [7:0]         expansion_limit,
  input  logic [ENGINES-1:0] engine_idle,
  output logic [2:0]         read_position,
  output logic [2:0]         read_counter,
  input  logic [31:0]        counter_read
);

  localparam logic [1:0] RespOkay = 2'b00;
  localparam logic [1:0] RespSlaveError = 2'b10;
  localparam logic [7:0] LimitReset = 8'h20;

  typedef enum logic [2:0] {
    ReadIdle,
    ReadAddress,
    ReadAccept,
    ReadData,
    ReadResponse
  } read_state_t;

  logic              write_accept;
  logic              write_fire;
  logic              write_control;
  logic              write_limit;
  logic              write_known;
  logic [ENGINES-1:0] enable_q;
  logic [7:0]        limit_q;
  read_state_t       read_state;
  logic [1:0]        read_wait;
  logic              arready_q;
  logic              rvalid_q;
  logic              bvalid_q;
  logic [9:0]        read_word;
  logic              read_fire;
  logic              read_is_counter;
  logic              read_known;
  logic [31:0]       read_direct;
  logic [ENGINES-1:0] capture_shift;
  logic              capture;
  logic [31:0]       counter_hold;

  function automatic logic is_counter(input logic [9:0] word);
    return (word[9:6] == 4'h1) && (word[5:3] < 3'(ENGINES)) && (word[2:0] < 3'd5);
  endfunction

  function automatic logic is_known(input logic [9:0] word);
    return (word == 10'h000) || (word == 10'h001) || (word == 10'h002) || is_counter(word);
  endfunction

  // port handshakes, low while the csr domain is in reset
  assign axil_awready = write_accept && csr_reset_n;
  assign axil_wready = write_accept && csr_reset_n;
  assign axil_bvalid = bvalid_q && csr_reset_n;
  assign axil_arready = arready_q && csr_reset_n;
  assign axil_rvalid = rvalid_q && csr_reset_n;

  // write channel
  assign write_fire = axil_awvalid && axil_awready && axil_wvalid && axil_wready;
  assign write_known = is_known(axil_awaddr[11:2]);
  assign write_control = write_fire && (axil_awaddr[11:2] == 10'h000) && axil_wstrb[0];
  assign write_limit = write_fire && (axil_awaddr[11:2] == 10'h001) && axil_wstrb[0];

  always_ff @(posedge csr_clk) begin
    if (!csr_reset_n) begin
      write_accept <= 1'b0;
      bvalid_q <= 1'b0;
      axil_bresp <= RespOkay;
    end else begin
      if (write_fire) begin
        write_accept <= 1'b0;
        bvalid_q <= 1'b1;
        axil_bresp <= write_known ? RespOkay : RespSlaveError;
      end else if (!write_accept && !bvalid_q && axil_awvalid && axil_wvalid) begin
        write_accept <= 1'b1;
      end

      if (axil_bvalid && axil_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  // control registers
  always_ff @(posedge csr_clk) begin
    if (!csr_reset_n) begin
      enable_q <= '1;
      limit_q <= LimitReset;
    end else begin
      if (write_control) begin
        enable_q <= axil_wdata[ENGINES-1:0];
      end
      if (write_limit) begin
        limit_q <= axil_wdata[7:0];
      end
    end
  end

  // The core domain gets the reset values while the pin, synchronized on
  // core_clk, is low. The registers take them only once csr_clk runs, which
  // at power-up is after the core reset ends, so query_ready and the engines
  // would otherwise follow registers that no reset has set yet.
  assign engine_enable = early_reset_n ? enable_q : '1;
  assign expansion_limit = early_reset_n ? limit_q : LimitReset;

  // read channel
  assign read_fire = axil_arvalid && axil_arready;
  assign read_is_counter = is_counter(read_word);
  assign read_known = is_known(read_word);
  assign read_position = read_word[5:3];
  assign read_counter = read_word[2:0];

  always_comb begin
    case (read_word)
      10'h000: read_direct = 32'(enable_q);
      10'h001: read_direct = 32'(limit_q);
      10'h002: read_direct = 32'(engine_idle);
      default: read_direct = '0;
    endcase
  end

  // A counter read waits until its address has passed the six position
  // registers, so the counter is sampled at the accepting edge; its value
  // then takes up to seven core cycles to come back.
  always_ff @(posedge csr_clk) begin
    if (!csr_reset_n) begin
      read_state <= ReadIdle;
      read_wait <= '0;
      read_word <= '0;
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      axil_rdata <= '0;
      axil_rresp <= RespOkay;
    end else begin
      case (read_state)
        ReadIdle: begin
          if (axil_arvalid) begin
            read_word <= axil_araddr[11:2];
            if (is_counter(axil_araddr[11:2])) begin
              read_state <= ReadAddress;
              read_wait <= 2'd2;
            end else begin
              read_state <= ReadAccept;
              arready_q <= 1'b1;
            end
          end
        end
        ReadAddress: begin
          if (read_wait == '0) begin
            read_state <= ReadAccept;
            arready_q <= 1'b1;
          end else begin
            read_wait <= read_wait - 2'd1;
          end
        end
        ReadAccept: begin
          if (read_fire) begin
            arready_q <= 1'b0;
            axil_rresp <= read_known ? RespOkay : RespSlaveError;
            if (read_is_counter) begin
              read_state <= ReadData;
              read_wait <= 2'd3;
            end else begin
              read_state <= ReadResponse;
              rvalid_q <= 1'b1;
              axil_rdata <= read_direct;
            end
          end
        end
        ReadData: begin
          if (read_wait == '0) begin
            read_state <= ReadResponse;
            rvalid_q <= 1'b1;
            axil_rdata <= counter_hold;
          end else begin
            read_wait <= read_wait - 2'd1;
          end
        end
        default: begin
          if (axil_rvalid && axil_rready) begin
            read_state <= ReadIdle;
            rvalid_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // Counter capture on core_clk. It runs on through a core reset, which stops
  // csr_clk, so that a read accepted before the reset returns the value at
  // its accepting edge; the csr reset abandons it.
  always_ff @(posedge core_clk) begin
    if (!csr_reset_n) begin
      capture_shift <= '0;
    end else begin
      capture_shift <= {capture_shift[ENGINES-2:0], arready_q && csr_phase};
    end
  end

  always_comb begin
    capture = 1'b0;
    for (int p = 0; p < ENGINES; p++) begin
      if ((read_position == 3'(p)) && capture_shift[p]) begin
        capture = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture) begin
      counter_hold <= counter_read;
    end
  end

endmodule

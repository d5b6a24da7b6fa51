module gse_axil_master (
  input  logic        core_clk,
  input  logic        csr_phase,

  output logic        axil_awvalid,
  input  logic        axil_awready,
  output logic [11:0] axil_awaddr,
  output logic        axil_wvalid,
  input  logic        axil_wready,
  output logic [31:0] axil_wdata,
  output logic [3:0]  axil_wstrb,
  input  logic        axil_bvalid,
  output logic        axil_bready,
  input  logic [1:0]  axil_bresp,
  output logic        axil_arvalid,
  input  logic        axil_arready,
  output logic [11:0] axil_araddr,
  input  logic        axil_rvalid,
  output logic        axil_rready,
  input  logic [31:0] axil_rdata,
  input  logic [1:0]  axil_rresp,

  // an abandoned access returns with done low
  input  bit          abandon,
  input  bit          response_hold_low,
  input  bit          response_ready_high
);

  typedef enum int {IDLE, ADDRESS, RESPONSE} phase_t;

  // csr_clk rising edges seen since time zero
  longint csr_edges;

  // bready and rready, forced high where a test holds them from power-up
  logic bready_q;
  logic rready_q;

  assign axil_bready = bready_q || response_ready_high;
  assign axil_rready = rready_q || response_ready_high;

  // write channel
  bit write_request;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  phase_t write_phase;
  bit address_sent;
  bit data_sent;
  int write_finished;
  bit write_done;
  logic [1:0] write_response;
  longint write_start_edge;
  longint write_accept_edge;

  // read channel
  bit read_request;
  logic [11:0] read_address;
  phase_t read_phase;
  int read_finished;
  bit read_done;
  logic [31:0] read_data;
  logic [1:0] read_response;
  longint read_start_edge;
  longint read_accept_edge;

  // The master acts only at core_clk edges that end a cycle with csr_phase
  // high, which are the csr_clk rising edges.
  always @(posedge core_clk) begin
    if (csr_phase)
      csr_edges <= csr_edges + 1;

    if (abandon) begin
      axil_awvalid <= 1'b0;
      axil_wvalid <= 1'b0;
      axil_arvalid <= 1'b0;
      if (write_phase != IDLE) begin
        write_done <= 1'b0;
        write_finished <= write_finished + 1;
        write_phase <= IDLE;
      end
      if (read_phase != IDLE) begin
        read_done <= 1'b0;
        read_finished <= read_finished + 1;
        read_phase <= IDLE;
      end
    end else if (csr_phase) begin
      bready_q <= !response_hold_low;
      rready_q <= !response_hold_low;

      case (write_phase)
        IDLE:
          if (write_request) begin
            write_request <= 1'b0;
            axil_awvalid <= 1'b1;
            axil_awaddr <= write_address;
            axil_wvalid <= 1'b1;
            axil_wdata <= write_data;
            axil_wstrb <= write_strobe;
            address_sent <= 1'b0;
            data_sent <= 1'b0;
            write_start_edge <= csr_edges;
            write_phase <= ADDRESS;
          end
        ADDRESS: begin
          if (axil_awvalid && axil_awready) begin
            axil_awvalid <= 1'b0;
            address_sent <= 1'b1;
          end
          if (axil_wvalid && axil_wready) begin
            axil_wvalid <= 1'b0;
            data_sent <= 1'b1;
          end
          if ((address_sent || axil_awready) && (data_sent || axil_wready)) begin
            write_accept_edge <= csr_edges;
            write_phase <= RESPONSE;
          end
        end
        RESPONSE:
          if (axil_bvalid && axil_bready) begin
            write_response <= axil_bresp;
            write_done <= 1'b1;
            write_finished <= write_finished + 1;
            write_phase <= IDLE;
          end
        default:
          write_phase <= IDLE;
      endcase

      case (read_phase)
        IDLE:
          if (read_request) begin
            read_request <= 1'b0;
            axil_arvalid <= 1'b1;
            axil_araddr <= read_address;
            read_start_edge <= csr_edges;
            read_phase <= ADDRESS;
          end
        ADDRESS:
          if (axil_arready) begin
            axil_arvalid <= 1'b0;
            read_accept_edge <= csr_edges;
            read_phase <= RESPONSE;
          end
        RESPONSE:
          if (axil_rvalid && axil_rready) begin
            read_data <= axil_rdata;
            read_response <= axil_rresp;
            read_done <= 1'b1;
            read_finished <= read_finished + 1;
            read_phase <= IDLE;
          end
        default:
          read_phase <= IDLE;
      endcase
    end
  end

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit done);
    int finished;
    finished = write_finished;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_request = 1'b1;
    wait (write_finished != finished);
    response = write_response;
    done = write_done;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit done);
    int finished;
    finished = read_finished;
    read_address = address;
    read_request = 1'b1;
    wait (read_finished != finished);
    data = read_data;
    response = read_response;
    done = read_done;
  endtask

  // Wait for the next csr_clk rising edge and return in the cycle after it,
  // so that anything driven next is seen at the edge that follows.
  task automatic csr_edge();
    longint seen;
    seen = csr_edges;
    wait (csr_edges != seen || abandon);
    @(negedge core_clk);
  endtask

  initial begin
    csr_edges = 0;
    write_request = 1'b0;
    read_request = 1'b0;
    write_phase = IDLE;
    read_phase = IDLE;
    write_finished = 0;
    read_finished = 0;
    write_done = 1'b0;
    read_done = 1'b0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    bready_q = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    rready_q = 1'b0;
  end

endmodule

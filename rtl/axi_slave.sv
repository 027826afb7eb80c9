// AXI4-Lite slave

module axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n_first,
  input  logic        core_rst_n_sync,

  // AXI4-Lite
  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // request to the core domain
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        resp_done,
  input  logic        resp_error,
  input  logic [31:0] resp_rdata,
  input  logic        core_idle
);

  typedef enum logic [1:0] {
    IDLE,
    ADDRESS,
    PENDING,
    RESPONSE
  } state_t;

  state_t      state;
  logic        write_ready;
  logic        read_ready;
  logic        response_error;
  logic [15:2] request_addr;
  logic        can_accept;
  logic        response_taken;
  logic        core_in_reset;
  logic        core_running;

  // Sample the core synchronizer's first stage at each axi_clk edge. The
  // core domain takes the same flop's value at that edge, so the ready
  // outputs are low in every cycle that starts with the core domain in
  // reset. A second sampler of the pin could take a fall one edge later than
  // the synchronizer and leave the readies high in such a cycle.
  always_ff @(posedge clk) begin
    core_in_reset <= !core_rst_n_first;
  end

  assign core_running = !core_in_reset;

  // A new request waits until the core domain is out of reset and has
  // dropped the previous one, which also covers the end of an AXI reset.
  assign can_accept = core_rst_n_sync && core_running && core_idle;
  assign response_taken = (s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready);

  // transaction state and AXI outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      response_error <= 1'b0;
      s_axi_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (can_accept && s_axi_awvalid && s_axi_wvalid) begin
            write_ready <= 1'b1;
            state <= ADDRESS;
          end else if (can_accept && s_axi_arvalid) begin
            read_ready <= 1'b1;
            state <= ADDRESS;
          end
        end

        // A transfer that the gated readies refused is offered again once
        // the core domain is out of reset. One accepted at the end of a cycle
        // in which the core reset acted at the middle core_clk edge is
        // answered at once with SLVERR.
        ADDRESS: begin
          write_ready <= 1'b0;
          read_ready <= 1'b0;
          if (!core_running) begin
            state <= IDLE;
          end else if (!core_rst_n_sync) begin
            s_axi_bvalid <= req_write;
            s_axi_rvalid <= !req_write;
            response_error <= 1'b1;
            s_axi_rdata <= '0;
            state <= RESPONSE;
          end else begin
            state <= PENDING;
          end
        end

        PENDING: begin
          if (!core_rst_n_sync) begin
            s_axi_bvalid <= req_write;
            s_axi_rvalid <= !req_write;
            response_error <= 1'b1;
            s_axi_rdata <= '0;
            state <= RESPONSE;
          end else if (resp_done) begin
            s_axi_bvalid <= req_write;
            s_axi_rvalid <= !req_write;
            response_error <= resp_error;
            if (!req_write) begin
              s_axi_rdata <= resp_rdata;
            end
            state <= RESPONSE;
          end
        end

        RESPONSE: begin
          if (response_taken) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign s_axi_awready = write_ready && core_running;
  assign s_axi_wready = write_ready && core_running;
  assign s_axi_arready = read_ready && core_running;
  assign s_axi_bresp = {response_error, 1'b0};
  assign s_axi_rresp = {response_error, 1'b0};

  // Drive the request with synchronous resets only, because the core domain
  // samples these flops directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
    end else begin
      if (state == IDLE && can_accept && s_axi_awvalid && s_axi_wvalid) begin
        req_write <= 1'b1;
      end else if (state == IDLE && can_accept && s_axi_arvalid) begin
        req_write <= 1'b0;
      end

      if (state == ADDRESS && core_running && core_rst_n_sync) begin
        req_valid <= 1'b1;
      end else if (state == PENDING && (resp_done || !core_rst_n_sync)) begin
        req_valid <= 1'b0;
      end
    end
  end

  // capture request fields at the address handshake
  always_ff @(posedge clk) begin
    if (state == ADDRESS) begin
      request_addr <= req_write ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end
  end

  assign req_addr = {request_addr, 2'b00};

endmodule

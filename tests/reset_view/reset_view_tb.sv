// Reset view testbench

`timescale 1ns/1ps

module reset_view_tb;

  localparam realtime CORE_PERIOD = 8.533;
  localparam realtime TRACE_PERIOD = 10.0;
  localparam realtime SETTLE = 0.001;
  localparam logic [15:0] ADDRESS = 16'h0030;
  localparam int STARTUP_CYCLES = 4;
  localparam int WARM_CYCLES = 12;
  localparam int LOW_CYCLES = 10;
  localparam int TAIL_CYCLES = 24;
  localparam int ANSWER_CYCLES = 40;
  localparam int REPORT_LIMIT = 4;

  // clocks and resets
  logic         core_clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         trace_clk = 1'b0;
  logic         core_rst_n;
  logic         axi_rst_n;
  logic         trace_rst_n;

  // ports
  logic [79:0]  rx_symbol;
  logic [79:0]  tx_symbol;
  logic [15:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [15:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [127:0] cap_in_data;
  logic         cap_in_valid;
  logic [127:0] cap_out_data;
  logic         cap_out_valid;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  // case state
  string        case_name;
  bit           watching;
  bit           reset_cycle;
  bit           cycle_saw_reset;
  int           core_edge;
  int           axi_cycle;
  int           cycle_edge;
  string        cycle_domain;
  int           fall_edge;
  int           rise_edge;
  int           acted_edge;
  int           ended_edge;
  bit           sweep_core;
  logic         swept_sync;
  int           ready_errors;
  int           answer_errors;
  int           hold_errors;
  int           transfers;
  int           okay_after_release;
  int           slverr_count;
  int           dropped;
  bit           released;
  bit           stopping;
  event         hold_start;
  bit           hold_core_pin;
  int           hold_subset;

  // one outstanding transfer
  bit           outstanding;
  int           handshake_cycle;
  int           handshake_edge;
  bit           reset_before_response;

  // totals
  int           cases;
  int           failed_cases;
  int           slverr_total;
  int           phases = 16;
  int           transfer_period;

  trg dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .trace_clk     (trace_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .trace_rst_n   (trace_rst_n),
    .rx_symbol     (rx_symbol),
    .tx_symbol     (tx_symbol),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .cap_in_data   (cap_in_data),
    .cap_in_valid  (cap_in_valid),
    .cap_out_data  (cap_out_data),
    .cap_out_valid (cap_out_valid),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Drive axi_clk from the same process as core_clk, so that both edges land
  // in one step and no flop of either domain sees the other's new value.
  always begin
    #(CORE_PERIOD / 2);
    core_clk = 1'b1;
    axi_clk = ~axi_clk;
    #(CORE_PERIOD / 2);
    core_clk = 1'b0;
  end

  always #(TRACE_PERIOD / 2) trace_clk = ~trace_clk;

  function automatic void hold_error(input string register, input string text);
    hold_errors++;
    $display("reset_view: ERROR %s: %s %s", case_name, register, text);
  endfunction

  `include "reset_samplers.svh"

  // The synchronized resets are read just after each core_clk edge, once
  // the edge's own updates have landed, so a reset that acts at this edge
  // counts for the axi_clk cycle that starts there.
  always @(posedge axi_clk)
    reset_cycle = 1'b0;

  always @(posedge core_clk) begin
    #(SETTLE);
    core_edge++;
    if (axi_clk) begin
      axi_cycle++;
      cycle_edge = core_edge;
      cycle_saw_reset = 1'b0;
      reset_cycle = watching && (dut.core_rst_n_sync !== 1'b1 || dut.axi_rst_n_sync !== 1'b1);
      cycle_domain = "AXI";
      if (dut.core_rst_n_sync !== 1'b1)
        cycle_domain = "core";
      if (reset_cycle)
        check_ready("at the start");

      // An AXI reset drops the transfer in progress without a response.
      if (outstanding && dut.axi_rst_n_sync === 1'b0) begin
        dropped++;
        outstanding = 1'b0;
      end
    end
    if (dut.core_rst_n_sync === 1'b0) begin
      cycle_saw_reset = 1'b1;
      if (outstanding && !s_axi_bvalid && !s_axi_rvalid)
        reset_before_response = 1'b1;
    end

    // edges at which the swept reset acts and ends
    swept_sync = sweep_core ? dut.core_rst_n_sync : dut.axi_rst_n_sync;
    if (watching && fall_edge >= 0 && acted_edge < 0 && swept_sync === 1'b0)
      acted_edge = core_edge;
    if (watching && rise_edge >= 0 && ended_edge < 0 && swept_sync === 1'b1)
      ended_edge = core_edge;
  end

  always @(s_axi_awready or s_axi_wready or s_axi_arready)
    if (reset_cycle)
      check_ready("in the middle");

  function automatic void check_ready(input string moment);
    if (s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0)
      return;
    ready_errors++;
    if (ready_errors <= REPORT_LIMIT)
      $display("reset_view: ERROR %s: ready high (awready %b wready %b arready %b) %s of the axi_clk cycle from core_clk edge %s (cycle %0d), which starts with the %s domain in reset",
               case_name, s_axi_awready, s_axi_wready, s_axi_arready, moment, edge_name(cycle_edge),
               axi_cycle, cycle_domain);
  endfunction

  function automatic string edge_name(input int edge_number);
    if (fall_edge < 0)
      return $sformatf("%0d", edge_number);
    if (edge_number >= fall_edge)
      return $sformatf("F+%0d", edge_number - fall_edge);
    return $sformatf("F-%0d", fall_edge - edge_number);
  endfunction

  // handshakes and responses, from the ports before the edge
  always @(posedge axi_clk) begin
    bit handshake;
    bit response;
    logic [1:0] code;
    handshake = (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) ||
                (s_axi_arvalid && s_axi_arready);
    response = (s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready);
    code = s_axi_bvalid ? s_axi_bresp : s_axi_rresp;
    if (watching && response) begin
      if (!outstanding) begin
        answer_errors++;
        $display("reset_view: ERROR %s: response at axi_clk cycle %0d without a transfer", case_name, axi_cycle);
      end else if (code != 2'b00) begin
        slverr_count++;
        $display("reset_view: %s: response %b taken at core_clk edge %s for the transfer accepted at edge %s",
                 case_name, code, edge_name(core_edge + 1), edge_name(handshake_edge));
        if (!reset_before_response) begin
          answer_errors++;
          $display("reset_view: ERROR %s: no core reset acted between that transfer and its response", case_name);
        end
      end else if (released) begin
        okay_after_release++;
      end
      outstanding = 1'b0;
    end
    if (watching && handshake) begin
      if (outstanding) begin
        answer_errors++;
        $display("reset_view: ERROR %s: second transfer accepted at axi_clk cycle %0d before the first was answered",
                 case_name, axi_cycle);
      end
      if (fall_edge < 0 && transfers > 0 && core_edge + 1 - handshake_edge > transfer_period)
        transfer_period = core_edge + 1 - handshake_edge;
      transfers++;
      outstanding = 1'b1;
      if (stopping)
        offer(1'b0, 1'b0);
      handshake_cycle = axi_cycle;
      handshake_edge = core_edge + 1;
      reset_before_response = cycle_saw_reset;
    end
    if (watching && outstanding && axi_cycle - handshake_cycle > ANSWER_CYCLES) begin
      answer_errors++;
      $display("reset_view: ERROR %s: transfer accepted at core_clk edge %s has no response after %0d cycles",
               case_name, edge_name(handshake_edge), ANSWER_CYCLES);
      outstanding = 1'b0;
    end
  end

  // host traffic
  task automatic offer(input bit write, input bit on);
    s_axi_awaddr <= ADDRESS;
    s_axi_wdata <= 32'h0000_0000;
    s_axi_wstrb <= 4'hF;
    s_axi_araddr <= ADDRESS;
    s_axi_awvalid <= on && write;
    s_axi_wvalid <= on && write;
    s_axi_arvalid <= on && !write;
  endtask

  // hold the chosen samplers one edge late
  task automatic hold_samplers(input bit core_pin, input int subset);
    hold_core_pin = core_pin;
    hold_subset = subset;
    -> hold_start;
  endtask

  // Start each hold from a static process, because Icarus frees the
  // variables of a returning task under a fork that still reads them.
  for (genvar index = 0; index < 8; index++) begin : holds
    always @(hold_start)
      if (hold_subset[index]) begin
        if (hold_core_pin)
          hold_core_rst_n(index);
        else
          hold_axi_rst_n(index);
      end
  end

  // Icarus pads a string chosen by ?: to the longer one, so pick by if.
  function string pin_name(input bit core_pin);
    if (core_pin)
      return "core_rst_n";
    return "axi_rst_n";
  endfunction

  function string traffic_name(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function string subset_name(input bit core_pin, input int subset, input int count);
    string text;
    string name;
    text = "";
    for (int index = 0; index < count; index++)
      if (subset[index]) begin
        if (core_pin)
          name = core_rst_n_sampler_name(index);
        else
          name = axi_rst_n_sampler_name(index);
        if (text.len() > 0)
          text = {text, " "};
        text = {text, name};
      end
    if (text.len() == 0)
      text = "none";
    return text;
  endfunction

  task run_case(input bit core_pin, input bit write, input int phase, input int subset);
    string acted;
    string result;

    case_name = $sformatf("%s %s phase %0d late {%s}", pin_name(core_pin), traffic_name(write), phase,
                          subset_name(core_pin, subset, core_pin ? core_rst_n_samplers() : axi_rst_n_samplers()));
    ready_errors = 0;
    answer_errors = 0;
    hold_errors = 0;
    transfers = 0;
    okay_after_release = 0;
    slverr_count = 0;
    dropped = 0;
    released = 1'b0;
    sweep_core = core_pin;
    fall_edge = -1;
    rise_edge = -1;
    acted_edge = -1;
    ended_edge = -1;

    // start-up reset of all three domains
    @(posedge axi_clk);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    trace_rst_n = 1'b0;
    offer(write, 1'b0);
    outstanding = 1'b0;
    repeat (STARTUP_CYCLES) @(posedge axi_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    trace_rst_n = 1'b1;
    repeat (STARTUP_CYCLES) @(posedge axi_clk);
    watching = 1'b1;

    // traffic in every cycle
    offer(write, 1'b1);
    repeat (WARM_CYCLES) @(posedge axi_clk);

    // assert the pin half a core_clk cycle before edge F = phase + 1
    repeat (phase) @(posedge core_clk);
    @(negedge core_clk);
    fall_edge = core_edge + 1;
    if (core_pin)
      core_rst_n = 1'b0;
    else
      axi_rst_n = 1'b0;
    hold_samplers(core_pin, subset);

    // release it, with the same samplers late
    repeat (LOW_CYCLES) @(negedge core_clk);
    rise_edge = core_edge + 1;
    if (core_pin)
      core_rst_n = 1'b1;
    else
      axi_rst_n = 1'b1;
    released = 1'b1;
    hold_samplers(core_pin, subset);
    repeat (TAIL_CYCLES) @(posedge axi_clk);

    // end the traffic at the next handshake and wait for its response
    stopping = 1'b1;
    for (int cycle = 0; cycle < ANSWER_CYCLES && (outstanding || s_axi_awvalid || s_axi_arvalid); cycle++)
      @(posedge axi_clk);
    stopping = 1'b0;

    // judge the case
    if (outstanding) begin
      answer_errors++;
      $display("reset_view: ERROR %s: transfer accepted at core_clk edge %s unanswered at the end",
               case_name, edge_name(handshake_edge));
    end else if (s_axi_awvalid || s_axi_arvalid) begin
      answer_errors++;
      $display("reset_view: ERROR %s: last offer not accepted within %0d cycles", case_name, ANSWER_CYCLES);
    end
    if (okay_after_release == 0) begin
      answer_errors++;
      $display("reset_view: ERROR %s: no transfer answered OKAY after the release", case_name);
    end
    if (acted_edge < 0 || ended_edge < 0) begin
      answer_errors++;
      $display("reset_view: ERROR %s: the reset did not act and end", case_name);
    end
    cases++;
    slverr_total += slverr_count;
    result = "ok";
    if (ready_errors + answer_errors + hold_errors > 0) begin
      result = "FAIL";
      failed_cases++;
    end
    acted = $sformatf("acted at F+%0d and ended at R+%0d, ", acted_edge - fall_edge, ended_edge - rise_edge);
    $display("reset_view: %s: %s%0d transfers, %0d SLVERR, %0d dropped, %0d ready errors, %0d other errors: %s",
             case_name, acted, transfers, slverr_count, dropped, ready_errors, answer_errors + hold_errors, result);
    watching = 1'b0;
  endtask

  // capture bus traffic
  always @(posedge trace_clk) begin
    cap_in_valid <= ~cap_in_valid;
    cap_in_data <= {4{$urandom}};
  end

  initial begin
    // hold every input at a known value
    if ($value$plusargs("phases=%d", phases))
      $display("reset_view: %0d phases", phases);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    trace_rst_n = 1'b0;
    rx_symbol = {8{10'h17C}};
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    cap_in_data = '0;
    cap_in_valid = 1'b0;
    scan_in = '0;

    // samplers found in the RTL
    $display("reset_view: core_rst_n samplers %0d, axi_rst_n samplers %0d",
             core_rst_n_samplers(), axi_rst_n_samplers());
    if (core_rst_n_samplers() < 1 || axi_rst_n_samplers() < 1 ||
        core_rst_n_samplers() > 8 || axi_rst_n_samplers() > 8) begin
      $display("reset_view: ERROR sampler counts out of range");
      $display("reset_view: FAIL");
      $fatal(0, "no sweep run");
    end

    // core reset sweep, then AXI reset sweep
    for (int pin = 1; pin >= 0; pin--)
      for (int write = 1; write >= 0; write--) begin
        $display("reset_view: %s sweep with %s traffic", pin_name(pin), traffic_name(write));
        for (int phase = 0; phase < phases; phase++)
          for (int subset = 0; subset < (1 << (pin ? core_rst_n_samplers() : axi_rst_n_samplers())); subset++)
            run_case(pin, write, phase, subset);
      end

    $display("reset_view: %0d cases, %0d failed, %0d SLVERR responses", cases, failed_cases, slverr_total);
    $display("reset_view: transfers every %0d core_clk edges before the reset, %0d phases",
             transfer_period, phases);

    // The phases must reach every step of the transfer sequence.
    if (transfer_period == 0 || transfer_period > phases) begin
      $display("reset_view: ERROR the phases do not cover one transfer");
      failed_cases++;
    end
    if (failed_cases == 0 && cases > 0) begin
      $display("reset_view: PASS");
      $finish;
    end
    $display("reset_view: FAIL");
    $fatal(0, "%0d cases failed", failed_cases);
  end

endmodule

// trg top level

module trg
  import trg_pkg::*;
(
  // clocks and resets
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         trace_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         trace_rst_n,

  // receive and transmit lanes
  input  logic [79:0]  rx_symbol,
  output logic [79:0]  tx_symbol,

  // AXI4-Lite slave
  input  logic [15:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // capture bus
  input  logic [127:0] cap_in_data,
  input  logic         cap_in_valid,
  output logic [127:0] cap_out_data,
  output logic         cap_out_valid,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // synchronized resets
  logic core_rst_n_sync;
  logic core_rst_n_first;
  logic axi_rst_n_sync;
  logic trace_rst_n_sync;

  // lane streams
  logic [NUM_LANES-1:0]                       byte_valid;
  logic [NUM_LANES*8-1:0]                     byte_data;
  logic [NUM_LANES*INDEX_BITS-1:0]            byte_index;
  logic [NUM_HITS-1:0]                        hits;
  logic [NUM_EVENTS-1:0]                      events;
  logic [NUM_LANES*32-1:0]                    symbol_count;
  logic [NUM_LANES*16-1:0]                    good_count;
  logic [NUM_LANES*16-1:0]                    bad_count;
  logic [NUM_LANES*16-1:0]                    error_count;

  // configuration
  logic [NUM_COMPARATORS*32-1:0]              profile_value;
  logic [NUM_COMPARATORS*32-1:0]              profile_mask;
  logic [NUM_COMPARATORS*OFFSET_BITS-1:0]     profile_offset;
  logic [NUM_COMPARATORS-1:0]                 profile_enable;
  logic [NUM_LEVELS*2*NUM_SOURCES-1:0]        cond_mask;
  logic [2*NUM_LEVELS-1:0]                    cond_enable;
  logic [2*NUM_LEVELS-1:0]                    cond_all;
  logic [2*NUM_LEVELS-1:0]                    cond_trigger;
  logic [2*NUM_LEVELS*LEVEL_BITS-1:0]         cond_target;
  logic [NUM_LEVELS*NUM_LANES-1:0]            level_lanes;
  logic [NUM_LEVELS*SLOT_BITS-1:0]            level_slot;
  logic [NUM_LANES*NUM_SLOTS*LENGTH_BITS-1:0] slot_length;
  logic [NUM_COUNTERS*SOURCE_BITS-1:0]        counter_source;
  logic [NUM_COUNTERS*COUNT_BITS-1:0]         counter_limit;
  logic [NUM_COUNTERS-1:0]                    counter_enable;
  logic [NUM_COUNTERS-1:0]                    counter_clear;
  logic [NUM_TIMERS*LEVEL_BITS-1:0]           timer_level;
  logic [NUM_TIMERS*TIMER_BITS-1:0]           timer_limit;
  logic [NUM_TIMERS-1:0]                      timer_enable;
  logic                                       arm_write;
  logic                                       arm_value;
  logic [LEVEL_BITS-1:0]                      start_level;
  logic [NUM_LANES-1:0]                       lane_clear;

  // sequencer status and triggers
  logic [LEVEL_BITS-1:0]                      level;
  logic                                       armed;
  logic [COUNT_BITS-1:0]                      trigger_count;
  logic [NUM_COUNTERS*COUNT_BITS-1:0]         counter_value;
  logic [NUM_COUNTERS-1:0]                    counter_flag;
  logic [NUM_TIMERS*TIMER_BITS-1:0]           timer_value;
  logic [NUM_TIMERS-1:0]                      timer_running;
  logic [NUM_TIMERS-1:0]                      timer_flag;
  logic [NUM_LANES-1:0]                       trig_start;
  logic [SLOT_BITS-1:0]                       trig_slot;
  logic [NUM_LANES*LENGTH_BITS-1:0]           trig_length;

  // reply lanes
  logic [NUM_LANES-1:0]                       reply_busy;
  logic [NUM_LANES-1:0]                       reply_overrun;
  logic [NUM_LANES-1:0]                       bank_req;
  logic                                       bank_write;
  logic [8:0]                                 bank_addr;
  logic [31:0]                                bank_wdata;
  logic [3:0]                                 bank_wstrb;
  logic [NUM_LANES-1:0]                       bank_ack;
  logic [NUM_LANES*32-1:0]                    bank_rdata;

  // host handshake
  logic                                       req_valid;
  logic                                       req_write;
  logic [15:0]                                req_addr;
  logic [31:0]                                req_wdata;
  logic [3:0]                                 req_wstrb;
  logic                                       resp_done;
  logic                                       resp_error;
  logic [31:0]                                resp_rdata;
  logic                                       core_idle;

  // reset synchronizers
  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_in    (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_first (core_rst_n_first),
    .rst_n_out   (core_rst_n_sync)
  );

  reset_sync u_axi_reset (
    .clk         (axi_clk),
    .rst_n_in    (axi_rst_n),
    .test_mode   (test_mode),
    .rst_n_first (),
    .rst_n_out   (axi_rst_n_sync)
  );

  reset_sync u_trace_reset (
    .clk         (trace_clk),
    .rst_n_in    (trace_rst_n),
    .test_mode   (test_mode),
    .rst_n_first (),
    .rst_n_out   (trace_rst_n_sync)
  );

  // lanes
  for (genvar k = 0; k < NUM_LANES; k++) begin : gen_lane
    lane_rx u_lane_rx (
      .clk            (core_clk),
      .rst_n          (core_rst_n_sync),
      .lane_clear     (lane_clear[k]),
      .symbol         (rx_symbol[10*k +: 10]),
      .byte_valid     (byte_valid[k]),
      .byte_data      (byte_data[8*k +: 8]),
      .byte_index     (byte_index[INDEX_BITS*k +: INDEX_BITS]),
      .event_sof      (events[4*k]),
      .event_eof_good (events[4*k+1]),
      .event_eof_bad  (events[4*k+2]),
      .event_error    (events[4*k+3]),
      .symbol_count   (symbol_count[32*k +: 32]),
      .good_count     (good_count[16*k +: 16]),
      .bad_count      (bad_count[16*k +: 16]),
      .error_count    (error_count[16*k +: 16])
    );

    field_matcher u_field_matcher (
      .clk            (core_clk),
      .rst_n          (core_rst_n_sync),
      .byte_valid     (byte_valid[k]),
      .byte_data      (byte_data[8*k +: 8]),
      .byte_index     (byte_index[INDEX_BITS*k +: INDEX_BITS]),
      .profile_value  (profile_value),
      .profile_mask   (profile_mask),
      .profile_offset (profile_offset),
      .profile_enable (profile_enable),
      .hits           (hits[NUM_COMPARATORS*k +: NUM_COMPARATORS])
    );

    reply_lane u_reply_lane (
      .clk         (core_clk),
      .rst_n       (core_rst_n_sync),
      .scan_en     (scan_en),
      .trig_start  (trig_start[k]),
      .trig_slot   (trig_slot),
      .trig_length (trig_length[LENGTH_BITS*k +: LENGTH_BITS]),
      .host_req    (bank_req[k]),
      .host_write  (bank_write),
      .host_addr   (bank_addr),
      .host_wdata  (bank_wdata),
      .host_wstrb  (bank_wstrb),
      .host_ack    (bank_ack[k]),
      .host_rdata  (bank_rdata[32*k +: 32]),
      .busy        (reply_busy[k]),
      .overrun     (reply_overrun[k]),
      .tx_symbol   (tx_symbol[10*k +: 10])
    );
  end

  // trigger sequencer
  trigger_sequencer u_sequencer (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .hits           (hits),
    .events         (events),
    .cond_mask      (cond_mask),
    .cond_enable    (cond_enable),
    .cond_all       (cond_all),
    .cond_trigger   (cond_trigger),
    .cond_target    (cond_target),
    .level_lanes    (level_lanes),
    .level_slot     (level_slot),
    .slot_length    (slot_length),
    .counter_source (counter_source),
    .counter_limit  (counter_limit),
    .counter_enable (counter_enable),
    .counter_clear  (counter_clear),
    .timer_level    (timer_level),
    .timer_limit    (timer_limit),
    .timer_enable   (timer_enable),
    .arm_write      (arm_write),
    .arm_value      (arm_value),
    .start_level    (start_level),
    .level          (level),
    .armed          (armed),
    .trigger_count  (trigger_count),
    .counter_value  (counter_value),
    .counter_flag   (counter_flag),
    .timer_value    (timer_value),
    .timer_running  (timer_running),
    .timer_flag     (timer_flag),
    .trig_start     (trig_start),
    .trig_slot      (trig_slot),
    .trig_length    (trig_length)
  );

  // host registers
  register_file u_register_file (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .axi_rst_n_sync (axi_rst_n_sync),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .resp_done      (resp_done),
    .resp_error     (resp_error),
    .resp_rdata     (resp_rdata),
    .core_idle      (core_idle),
    .profile_value  (profile_value),
    .profile_mask   (profile_mask),
    .profile_offset (profile_offset),
    .profile_enable (profile_enable),
    .cond_mask      (cond_mask),
    .cond_enable    (cond_enable),
    .cond_all       (cond_all),
    .cond_trigger   (cond_trigger),
    .cond_target    (cond_target),
    .level_lanes    (level_lanes),
    .level_slot     (level_slot),
    .slot_length    (slot_length),
    .counter_source (counter_source),
    .counter_limit  (counter_limit),
    .counter_enable (counter_enable),
    .counter_clear  (counter_clear),
    .timer_level    (timer_level),
    .timer_limit    (timer_limit),
    .timer_enable   (timer_enable),
    .arm_write      (arm_write),
    .arm_value      (arm_value),
    .start_level    (start_level),
    .lane_clear     (lane_clear),
    .level          (level),
    .armed          (armed),
    .trigger_count  (trigger_count),
    .counter_value  (counter_value),
    .counter_flag   (counter_flag),
    .timer_value    (timer_value),
    .timer_running  (timer_running),
    .timer_flag     (timer_flag),
    .symbol_count   (symbol_count),
    .good_count     (good_count),
    .bad_count      (bad_count),
    .error_count    (error_count),
    .reply_busy     (reply_busy),
    .reply_overrun  (reply_overrun),
    .bank_req       (bank_req),
    .bank_write     (bank_write),
    .bank_addr      (bank_addr),
    .bank_wdata     (bank_wdata),
    .bank_wstrb     (bank_wstrb),
    .bank_ack       (bank_ack),
    .bank_rdata     (bank_rdata)
  );

  // AXI4-Lite slave
  axi_slave u_axi_slave (
    .clk              (axi_clk),
    .rst_n            (axi_rst_n_sync),
    .core_rst_n_first (core_rst_n_first),
    .core_rst_n_sync  (core_rst_n_sync),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .req_wstrb        (req_wstrb),
    .resp_done        (resp_done),
    .resp_error       (resp_error),
    .resp_rdata       (resp_rdata),
    .core_idle        (core_idle)
  );

  // capture bus
  capture_pipe u_capture (
    .clk       (trace_clk),
    .rst_n     (trace_rst_n_sync),
    .in_data   (cap_in_data),
    .in_valid  (cap_in_valid),
    .out_data  (cap_out_data),
    .out_valid (cap_out_valid)
  );

  // The flow stitches the chains after placement.
  assign scan_out = '0;

endmodule

// Host register file

module register_file
  import trg_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       axi_rst_n_sync,
  input  logic                                       scan_en,

  // request from the AXI domain
  input  logic                                       req_valid,
  input  logic                                       req_write,
  input  logic [15:0]                                req_addr,
  input  logic [31:0]                                req_wdata,
  input  logic [3:0]                                 req_wstrb,
  output logic                                       resp_done,
  output logic                                       resp_error,
  output logic [31:0]                                resp_rdata,
  output logic                                       core_idle,

  // profiles
  output logic [NUM_COMPARATORS*32-1:0]              profile_value,
  output logic [NUM_COMPARATORS*32-1:0]              profile_mask,
  output logic [NUM_COMPARATORS*OFFSET_BITS-1:0]     profile_offset,
  output logic [NUM_COMPARATORS-1:0]                 profile_enable,

  // conditions and levels
  output logic [NUM_LEVELS*2*NUM_SOURCES-1:0]        cond_mask,
  output logic [2*NUM_LEVELS-1:0]                    cond_enable,
  output logic [2*NUM_LEVELS-1:0]                    cond_all,
  output logic [2*NUM_LEVELS-1:0]                    cond_trigger,
  output logic [2*NUM_LEVELS*LEVEL_BITS-1:0]         cond_target,
  output logic [NUM_LEVELS*NUM_LANES-1:0]            level_lanes,
  output logic [NUM_LEVELS*SLOT_BITS-1:0]            level_slot,
  output logic [NUM_LANES*NUM_SLOTS*LENGTH_BITS-1:0] slot_length,

  // counters and timers
  output logic [NUM_COUNTERS*SOURCE_BITS-1:0]        counter_source,
  output logic [NUM_COUNTERS*COUNT_BITS-1:0]         counter_limit,
  output logic [NUM_COUNTERS-1:0]                    counter_enable,
  output logic [NUM_COUNTERS-1:0]                    counter_clear,
  output logic [NUM_TIMERS*LEVEL_BITS-1:0]           timer_level,
  output logic [NUM_TIMERS*TIMER_BITS-1:0]           timer_limit,
  output logic [NUM_TIMERS-1:0]                      timer_enable,

  // arm control and lane counter clear
  output logic                                       arm_write,
  output logic                                       arm_value,
  output logic [LEVEL_BITS-1:0]                      start_level,
  output logic [NUM_LANES-1:0]                       lane_clear,

  // status
  input  logic [LEVEL_BITS-1:0]                      level,
  input  logic                                       armed,
  input  logic [COUNT_BITS-1:0]                      trigger_count,
  input  logic [NUM_COUNTERS*COUNT_BITS-1:0]         counter_value,
  input  logic [NUM_COUNTERS-1:0]                    counter_flag,
  input  logic [NUM_TIMERS*TIMER_BITS-1:0]           timer_value,
  input  logic [NUM_TIMERS-1:0]                      timer_running,
  input  logic [NUM_TIMERS-1:0]                      timer_flag,
  input  logic [NUM_LANES*32-1:0]                    symbol_count,
  input  logic [NUM_LANES*16-1:0]                    good_count,
  input  logic [NUM_LANES*16-1:0]                    bad_count,
  input  logic [NUM_LANES*16-1:0]                    error_count,
  input  logic [NUM_LANES-1:0]                       reply_busy,
  input  logic [NUM_LANES-1:0]                       reply_overrun,

  // reply bank port
  output logic [NUM_LANES-1:0]                       bank_req,
  output logic                                       bank_write,
  output logic [8:0]                                 bank_addr,
  output logic [31:0]                                bank_wdata,
  output logic [3:0]                                 bank_wstrb,
  input  logic [NUM_LANES-1:0]                       bank_ack,
  input  logic [NUM_LANES*32-1:0]                    bank_rdata
);

  localparam int NUM_CONDITIONS = 2 * NUM_LEVELS;
  localparam int NUM_SLOT_WORDS = NUM_LANES * NUM_SLOTS;
  localparam int USED_MASK_WORDS = (NUM_SOURCES + 31) / 32;

  // register addresses
  localparam int ID_ADDRESS = 'h000;
  localparam int CONFIG_ADDRESS = 'h004;
  localparam int SEQ_CTRL_ADDRESS = 'h010;
  localparam int SEQ_STATUS_ADDRESS = 'h014;
  localparam int TRIGGER_COUNT_ADDRESS = 'h018;
  localparam int LANE_CLEAR_ADDRESS = 'h020;
  localparam int REPLY_STATUS_ADDRESS = 'h030;
  localparam int PROFILE_BASE = 'h200;
  localparam int COUNTER_BASE = 'h300;
  localparam int TIMER_BASE = 'h340;
  localparam int CONDITION_BASE = 'h400;
  localparam int SLOT_LENGTH_BASE = 'h600;
  localparam int LANE_STATUS_BASE = 'h800;

  localparam logic [31:0] ID_VALUE = 32'h5452_4701;
  localparam logic [31:0] CONFIG_VALUE = {12'd0, 4'(NUM_LEVELS), 4'd0, 4'(NUM_LANES), 4'd0, 4'(NUM_COMPARATORS)};

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    READ,
    BANK,
    RESPOND
  } state_t;

  function automatic logic [9:0] word_of(input int address);
    return 10'(address >> 2);
  endfunction

  // transaction state
  state_t                                   state;
  logic                                     request_low_seen;
  logic                                     staged_write;
  logic [15:2]                              staged_addr;
  logic [11:2]                              decode_addr;
  logic [3:0]                               register_write_q;
  logic                                     request_start;
  logic [31:0]                              staged_wdata;
  logic [3:0]                               staged_wstrb;

  // address decode
  logic                                     register_space;
  logic                                     bank_space;
  logic                                     error_space;
  logic [2:0]                               bank_lane;
  logic                                     register_read;
  logic                                     access_active;
  logic [3:0]                               write_byte;
  logic                                     bank_done;
  logic [31:0]                              register_read_data;
  logic [31:0]                              bank_read_data;

  // read data of each region, and its capture register
  logic                                     read_clk;
  logic [31:0]                              misc_read_data;
  logic [31:0]                              profile_read_data;
  logic [31:0]                              counter_read_data;
  logic [31:0]                              timer_read_data;
  logic [31:0]                              condition_read_data;
  logic [LENGTH_BITS-1:0]                   slot_read_data;
  logic [31:0]                              lane_read_data;
  logic [31:0]                              misc_read_q;
  logic [31:0]                              profile_read_q;
  logic [31:0]                              counter_read_q;
  logic [31:0]                              timer_read_q;
  logic [31:0]                              condition_read_q;
  logic [LENGTH_BITS-1:0]                   slot_read_q;
  logic [31:0]                              lane_read_q;

  // address fields within a region
  logic [3:0]                               misc_word;
  logic [1:0]                               entry_word;
  logic [3:0]                               profile_index;
  logic [1:0]                               counter_index;
  logic                                     timer_index;
  logic [3:0]                               condition_index;
  logic [2:0]                               condition_word;
  logic [2:0]                               level_index;
  logic [3:0]                               level_word;
  logic [5:0]                               slot_index;
  logic [2:0]                               lane_index;

  // register regions
  logic                                     misc_region;
  logic                                     profile_region;
  logic                                     counter_region;
  logic                                     timer_region;
  logic                                     condition_region;
  logic                                     slot_region;
  logic                                     lane_region;

  // overrun bits
  logic [NUM_LANES-1:0]                     overrun_q;

  // sequencer control clock
  logic                                     seq_ctrl_clk;

  // selects of the request address
  logic                                     id_select_next;
  logic                                     config_select_next;
  logic                                     seq_ctrl_select_next;
  logic                                     seq_status_select_next;
  logic                                     trigger_count_select_next;
  logic                                     lane_clear_select_next;
  logic                                     reply_status_select_next;
  logic [NUM_COMPARATORS-1:0]               profile_value_select_next;
  logic [NUM_COMPARATORS-1:0]               profile_mask_select_next;
  logic [NUM_COMPARATORS-1:0]               profile_ctrl_select_next;
  logic [NUM_COUNTERS-1:0]                  counter_ctrl_select_next;
  logic [NUM_COUNTERS-1:0]                  counter_limit_select_next;
  logic [NUM_COUNTERS-1:0]                  counter_value_select_next;
  logic [NUM_TIMERS-1:0]                    timer_ctrl_select_next;
  logic [NUM_TIMERS-1:0]                    timer_limit_select_next;
  logic [NUM_TIMERS-1:0]                    timer_value_select_next;
  logic [NUM_CONDITIONS*USED_MASK_WORDS-1:0] cond_mask_select_next;
  logic [NUM_CONDITIONS-1:0]                cond_ctrl_select_next;
  logic [NUM_LEVELS-1:0]                    level_reply_select_next;
  logic [NUM_SLOT_WORDS-1:0]                slot_length_select_next;
  logic [NUM_LANES-1:0]                     lane_symbols_select_next;
  logic [NUM_LANES-1:0]                     lane_good_select_next;
  logic [NUM_LANES-1:0]                     lane_bad_select_next;
  logic [NUM_LANES-1:0]                     lane_errors_select_next;

  // register selects
  logic                                     id_select;
  logic                                     config_select;
  logic                                     seq_ctrl_select;
  logic                                     seq_status_select;
  logic                                     trigger_count_select;
  logic                                     lane_clear_select;
  logic                                     reply_status_select;
  logic [NUM_COMPARATORS-1:0]               profile_value_select;
  logic [NUM_COMPARATORS-1:0]               profile_mask_select;
  logic [NUM_COMPARATORS-1:0]               profile_ctrl_select;
  logic [NUM_COUNTERS-1:0]                  counter_ctrl_select;
  logic [NUM_COUNTERS-1:0]                  counter_limit_select;
  logic [NUM_COUNTERS-1:0]                  counter_value_select;
  logic [NUM_TIMERS-1:0]                    timer_ctrl_select;
  logic [NUM_TIMERS-1:0]                    timer_limit_select;
  logic [NUM_TIMERS-1:0]                    timer_value_select;
  logic [NUM_CONDITIONS*USED_MASK_WORDS-1:0] cond_mask_select;
  logic [NUM_CONDITIONS-1:0]                cond_ctrl_select;
  logic [NUM_LEVELS-1:0]                    level_reply_select;
  logic [NUM_SLOT_WORDS-1:0]                slot_length_select;
  logic [NUM_LANES-1:0]                     lane_symbols_select;
  logic [NUM_LANES-1:0]                     lane_good_select;
  logic [NUM_LANES-1:0]                     lane_bad_select;
  logic [NUM_LANES-1:0]                     lane_errors_select;

  // decode the staged address
  assign register_space = staged_addr[15:12] == 4'h0;
  assign bank_space = staged_addr[15:14] == 2'b01;
  assign error_space = !register_space && !bank_space;
  assign bank_lane = staged_addr[13:11];
  assign register_read = register_space && !staged_write;
  assign request_start = state == IDLE && req_valid && axi_rst_n_sync && request_low_seen;

  // Block the access when the AXI domain is in reset, so a transaction that
  // the AXI side has dropped changes nothing.
  assign access_active = state == ACCESS && axi_rst_n_sync;

  assign write_byte = {4{access_active}} & register_write_q;
  assign bank_done = |(bank_ack & bank_req);

  // decode register regions
  assign misc_region = decode_addr[11:6] == 6'(ID_ADDRESS >> 6);
  assign profile_region = decode_addr[11:8] == 4'(PROFILE_BASE >> 8);
  assign counter_region = decode_addr[11:6] == 6'(COUNTER_BASE >> 6);
  assign timer_region = decode_addr[11:5] == 7'(TIMER_BASE >> 5);
  assign condition_region = decode_addr[11:9] == 3'(CONDITION_BASE >> 9);
  assign slot_region = decode_addr[11:8] == 4'(SLOT_LENGTH_BASE >> 8);
  assign lane_region = decode_addr[11:7] == 5'(LANE_STATUS_BASE >> 7);

  // index and word fields of the address
  assign misc_word = decode_addr[5:2];
  assign entry_word = decode_addr[3:2];
  assign profile_index = decode_addr[7:4];
  assign counter_index = decode_addr[5:4];
  assign timer_index = decode_addr[4];
  assign condition_index = decode_addr[8:5];
  assign condition_word = decode_addr[4:2];
  assign level_index = decode_addr[8:6];
  assign level_word = decode_addr[5:2];
  assign slot_index = decode_addr[7:2];
  assign lane_index = decode_addr[6:4];

  // select registers by region, index and word
  always_comb begin
    id_select_next = misc_region && misc_word == 4'(word_of(ID_ADDRESS));
    config_select_next = misc_region && misc_word == 4'(word_of(CONFIG_ADDRESS));
    seq_ctrl_select_next = misc_region && misc_word == 4'(word_of(SEQ_CTRL_ADDRESS));
    seq_status_select_next = misc_region && misc_word == 4'(word_of(SEQ_STATUS_ADDRESS));
    trigger_count_select_next = misc_region && misc_word == 4'(word_of(TRIGGER_COUNT_ADDRESS));
    lane_clear_select_next = misc_region && misc_word == 4'(word_of(LANE_CLEAR_ADDRESS));
    reply_status_select_next = misc_region && misc_word == 4'(word_of(REPLY_STATUS_ADDRESS));

    for (int i = 0; i < NUM_COMPARATORS; i++) begin
      profile_value_select_next[i] = profile_region && profile_index == 4'(i) && entry_word == 2'd0;
      profile_mask_select_next[i] = profile_region && profile_index == 4'(i) && entry_word == 2'd1;
      profile_ctrl_select_next[i] = profile_region && profile_index == 4'(i) && entry_word == 2'd2;
    end

    for (int k = 0; k < NUM_COUNTERS; k++) begin
      counter_ctrl_select_next[k] = counter_region && counter_index == 2'(k) && entry_word == 2'd0;
      counter_limit_select_next[k] = counter_region && counter_index == 2'(k) && entry_word == 2'd1;
      counter_value_select_next[k] = counter_region && counter_index == 2'(k) && entry_word == 2'd2;
    end

    for (int k = 0; k < NUM_TIMERS; k++) begin
      timer_ctrl_select_next[k] = timer_region && timer_index == 1'(k) && entry_word == 2'd0;
      timer_limit_select_next[k] = timer_region && timer_index == 1'(k) && entry_word == 2'd1;
      timer_value_select_next[k] = timer_region && timer_index == 1'(k) && entry_word == 2'd2;
    end

    // condition A of level l is 2l, condition B is 2l+1
    for (int n = 0; n < NUM_CONDITIONS; n++) begin
      for (int w = 0; w < USED_MASK_WORDS; w++) begin
        cond_mask_select_next[USED_MASK_WORDS*n+w] = condition_region && condition_index == 4'(n) && condition_word == 3'(w);
      end
      cond_ctrl_select_next[n] = condition_region && condition_index == 4'(n) && condition_word == 3'd5;
    end

    for (int l = 0; l < NUM_LEVELS; l++) begin
      level_reply_select_next[l] = condition_region && level_index == 3'(l) && level_word == 4'hE;
    end

    for (int n = 0; n < NUM_SLOT_WORDS; n++) begin
      slot_length_select_next[n] = slot_region && slot_index == 6'(n);
    end

    for (int k = 0; k < NUM_LANES; k++) begin
      lane_symbols_select_next[k] = lane_region && lane_index == 3'(k) && entry_word == 2'd0;
      lane_good_select_next[k] = lane_region && lane_index == 3'(k) && entry_word == 2'd1;
      lane_bad_select_next[k] = lane_region && lane_index == 3'(k) && entry_word == 2'd2;
      lane_errors_select_next[k] = lane_region && lane_index == 3'(k) && entry_word == 2'd3;
    end
  end

  // transaction sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (req_valid && axi_rst_n_sync && request_low_seen) begin
            state <= ACCESS;
          end else if (req_valid && axi_rst_n_sync) begin
            state <= RESPOND;
          end
        end

        ACCESS: begin
          if (!axi_rst_n_sync) begin
            state <= IDLE;
          end else if (bank_space) begin
            state <= BANK;
          end else if (register_read) begin
            state <= READ;
          end else begin
            state <= RESPOND;
          end
        end

        READ: begin
          if (!axi_rst_n_sync) begin
            state <= IDLE;
          end else begin
            state <= RESPOND;
          end
        end

        BANK: begin
          if (bank_done && !axi_rst_n_sync) begin
            state <= IDLE;
          end else if (bank_done) begin
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (!req_valid || !axi_rst_n_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // A request that is already high when the core domain leaves reset was
  // accepted before the reset. It is answered with SLVERR instead of being
  // performed, which covers a reset too short for the AXI side to see.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_low_seen <= 1'b0;
    end else if (!req_valid) begin
      request_low_seen <= 1'b1;
    end
  end

  // Drive the response with synchronous resets only, because the AXI domain
  // samples these flops directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_done <= 1'b0;
      resp_error <= 1'b0;
      core_idle <= 1'b1;
    end else begin
      case (state)
        IDLE: begin
          if (req_valid && axi_rst_n_sync) begin
            resp_done <= !request_low_seen;
            resp_error <= !request_low_seen;
            core_idle <= 1'b0;
          end
        end

        ACCESS: begin
          if (!axi_rst_n_sync) begin
            core_idle <= 1'b1;
          end else if (!bank_space && !register_read) begin
            resp_done <= 1'b1;
            resp_error <= error_space;
          end
        end

        READ: begin
          if (!axi_rst_n_sync) begin
            core_idle <= 1'b1;
          end else begin
            resp_done <= 1'b1;
            resp_error <= 1'b0;
          end
        end

        BANK: begin
          if (bank_done && !axi_rst_n_sync) begin
            core_idle <= 1'b1;
          end else if (bank_done) begin
            resp_done <= 1'b1;
            resp_error <= 1'b0;
          end
        end

        RESPOND: begin
          if (!req_valid || !axi_rst_n_sync) begin
            resp_done <= 1'b0;
            core_idle <= 1'b1;
          end
        end
      endcase
    end
  end

  // Clear read data at every request, so a stale request and a read outside
  // the map return 0.
  always_ff @(posedge clk) begin
    if (state == IDLE && req_valid) begin
      resp_rdata <= '0;
    end else if (state == READ) begin
      resp_rdata <= register_read_data;
    end else if (state == BANK && bank_done) begin
      resp_rdata <= bank_read_data;
    end
  end

  // Stage the request with synchronous resets only, because these flops
  // reach the SRAM pins through the reply lanes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_write <= 1'b0;
      staged_addr <= '0;
      staged_wdata <= '0;
      staged_wstrb <= '0;
    end else if (request_start) begin
      staged_write <= req_write;
      staged_addr <= req_addr[15:2];
      staged_wdata <= req_wdata;
      staged_wstrb <= req_wstrb;
    end
  end

  // Decode the request address ahead of its staging, and register the
  // selects and byte writes with the request, so that the enables of the
  // register clock gates across the core start at a flop. The decode behind
  // a staged address put 6 to 8 ns of logic in front of those enables.
  assign decode_addr = req_addr[11:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_write_q <= '0;
      id_select <= '0;
      config_select <= '0;
      seq_ctrl_select <= '0;
      seq_status_select <= '0;
      trigger_count_select <= '0;
      lane_clear_select <= '0;
      reply_status_select <= '0;
      profile_value_select <= '0;
      profile_mask_select <= '0;
      profile_ctrl_select <= '0;
      counter_ctrl_select <= '0;
      counter_limit_select <= '0;
      counter_value_select <= '0;
      timer_ctrl_select <= '0;
      timer_limit_select <= '0;
      timer_value_select <= '0;
      cond_mask_select <= '0;
      cond_ctrl_select <= '0;
      level_reply_select <= '0;
      slot_length_select <= '0;
      lane_symbols_select <= '0;
      lane_good_select <= '0;
      lane_bad_select <= '0;
      lane_errors_select <= '0;
    end else if (request_start) begin
      register_write_q <= {4{req_write && req_addr[15:12] == 4'h0}} & req_wstrb;
      id_select <= id_select_next;
      config_select <= config_select_next;
      seq_ctrl_select <= seq_ctrl_select_next;
      seq_status_select <= seq_status_select_next;
      trigger_count_select <= trigger_count_select_next;
      lane_clear_select <= lane_clear_select_next;
      reply_status_select <= reply_status_select_next;
      profile_value_select <= profile_value_select_next;
      profile_mask_select <= profile_mask_select_next;
      profile_ctrl_select <= profile_ctrl_select_next;
      counter_ctrl_select <= counter_ctrl_select_next;
      counter_limit_select <= counter_limit_select_next;
      counter_value_select <= counter_value_select_next;
      timer_ctrl_select <= timer_ctrl_select_next;
      timer_limit_select <= timer_limit_select_next;
      timer_value_select <= timer_value_select_next;
      cond_mask_select <= cond_mask_select_next;
      cond_ctrl_select <= cond_ctrl_select_next;
      level_reply_select <= level_reply_select_next;
      slot_length_select <= slot_length_select_next;
      lane_symbols_select <= lane_symbols_select_next;
      lane_good_select <= lane_good_select_next;
      lane_bad_select <= lane_bad_select_next;
      lane_errors_select <= lane_errors_select_next;
    end
  end

  // request a bank and hold until acknowledged
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_req <= '0;
    end else if (access_active && bank_space) begin
      bank_req <= NUM_LANES'(1) << bank_lane;
    end else if (bank_done) begin
      bank_req <= '0;
    end
  end

  // Select bank read data by the request, which is still high in the
  // acknowledge cycle, so the mux needs no decode of the lane number.
  always_comb begin
    bank_read_data = '0;
    for (int k = 0; k < NUM_LANES; k++) begin
      bank_read_data |= {32{bank_req[k]}} & bank_rdata[32*k +: 32];
    end
  end

  assign bank_write = staged_write;
  assign bank_addr = staged_addr[10:2];
  assign bank_wdata = staged_wdata;
  assign bank_wstrb = staged_wstrb;

  // sequencer control
  clock_gate u_seq_ctrl_gate (
    .clk       (clk),
    .enable    (write_byte[0] && seq_ctrl_select),
    .scan_en   (scan_en),
    .gated_clk (seq_ctrl_clk)
  );

  always_ff @(posedge seq_ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_value <= 1'b0;
      start_level <= '0;
    end else begin
      arm_value <= staged_wdata[0];
      start_level <= staged_wdata[6:4];
    end
  end

  // write pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_write <= 1'b0;
      lane_clear <= '0;
      counter_clear <= '0;
    end else begin
      arm_write <= write_byte[0] && seq_ctrl_select;
      lane_clear <= {NUM_LANES{write_byte[0] && lane_clear_select}} & staged_wdata[NUM_LANES-1:0];
      for (int k = 0; k < NUM_COUNTERS; k++) begin
        counter_clear[k] <= write_byte[3] && counter_ctrl_select[k] && staged_wdata[30];
      end
    end
  end

  // Keep an overrun set when a write of 1 meets a new overrun.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_q <= '0;
    end else begin
      for (int k = 0; k < NUM_LANES; k++) begin
        if (reply_overrun[k]) begin
          overrun_q[k] <= 1'b1;
        end else if (write_byte[1] && reply_status_select && staged_wdata[8+k]) begin
          overrun_q[k] <= 1'b0;
        end
      end
    end
  end

  // Clock every configuration byte through its own gate, enabled by the
  // byte's write strobe and the word's select, so these flops need no
  // enable mux.

  // profile registers
  for (genvar i = 0; i < NUM_COMPARATORS; i++) begin : gen_profile
    logic                   offset_low_clk;
    logic                   offset_high_clk;
    logic                   enable_clk;
    logic [7:0]             offset_low_q;
    logic [OFFSET_BITS-9:0] offset_high_q;
    logic                   enable_q;

    for (genvar b = 0; b < 4; b++) begin : gen_value_byte
      logic       gated_clk;
      logic [7:0] value_q;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (write_byte[b] && profile_value_select[i]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          value_q <= '0;
        end else begin
          value_q <= staged_wdata[8*b +: 8];
        end
      end

      assign profile_value[32*i+8*b +: 8] = value_q;
    end

    for (genvar b = 0; b < 4; b++) begin : gen_mask_byte
      logic       gated_clk;
      logic [7:0] mask_q;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (write_byte[b] && profile_mask_select[i]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          mask_q <= '0;
        end else begin
          mask_q <= staged_wdata[8*b +: 8];
        end
      end

      assign profile_mask[32*i+8*b +: 8] = mask_q;
    end

    clock_gate u_offset_low_gate (
      .clk       (clk),
      .enable    (write_byte[0] && profile_ctrl_select[i]),
      .scan_en   (scan_en),
      .gated_clk (offset_low_clk)
    );

    clock_gate u_offset_high_gate (
      .clk       (clk),
      .enable    (write_byte[1] && profile_ctrl_select[i]),
      .scan_en   (scan_en),
      .gated_clk (offset_high_clk)
    );

    clock_gate u_enable_gate (
      .clk       (clk),
      .enable    (write_byte[3] && profile_ctrl_select[i]),
      .scan_en   (scan_en),
      .gated_clk (enable_clk)
    );

    always_ff @(posedge offset_low_clk or negedge rst_n) begin
      if (!rst_n) begin
        offset_low_q <= '0;
      end else begin
        offset_low_q <= staged_wdata[7:0];
      end
    end

    always_ff @(posedge offset_high_clk or negedge rst_n) begin
      if (!rst_n) begin
        offset_high_q <= '0;
      end else begin
        offset_high_q <= staged_wdata[OFFSET_BITS-1:8];
      end
    end

    always_ff @(posedge enable_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
      end else begin
        enable_q <= staged_wdata[31];
      end
    end

    assign profile_offset[OFFSET_BITS*i +: OFFSET_BITS] = {offset_high_q, offset_low_q};
    assign profile_enable[i] = enable_q;
  end

  // counter registers
  for (genvar k = 0; k < NUM_COUNTERS; k++) begin : gen_counter
    logic                   source_clk;
    logic                   enable_clk;
    logic [SOURCE_BITS-1:0] source_q;
    logic                   enable_q;

    clock_gate u_source_gate (
      .clk       (clk),
      .enable    (write_byte[0] && counter_ctrl_select[k]),
      .scan_en   (scan_en),
      .gated_clk (source_clk)
    );

    clock_gate u_enable_gate (
      .clk       (clk),
      .enable    (write_byte[3] && counter_ctrl_select[k]),
      .scan_en   (scan_en),
      .gated_clk (enable_clk)
    );

    always_ff @(posedge source_clk or negedge rst_n) begin
      if (!rst_n) begin
        source_q <= '0;
      end else begin
        source_q <= staged_wdata[SOURCE_BITS-1:0];
      end
    end

    always_ff @(posedge enable_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
      end else begin
        enable_q <= staged_wdata[31];
      end
    end

    assign counter_source[SOURCE_BITS*k +: SOURCE_BITS] = source_q;
    assign counter_enable[k] = enable_q;

    for (genvar b = 0; b < COUNT_BITS / 8; b++) begin : gen_limit_byte
      logic       gated_clk;
      logic [7:0] limit_q;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (write_byte[b] && counter_limit_select[k]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          limit_q <= '0;
        end else begin
          limit_q <= staged_wdata[8*b +: 8];
        end
      end

      assign counter_limit[COUNT_BITS*k+8*b +: 8] = limit_q;
    end
  end

  // timer registers
  for (genvar k = 0; k < NUM_TIMERS; k++) begin : gen_timer
    logic                  level_clk;
    logic                  enable_clk;
    logic [LEVEL_BITS-1:0] level_q;
    logic                  enable_q;

    clock_gate u_level_gate (
      .clk       (clk),
      .enable    (write_byte[0] && timer_ctrl_select[k]),
      .scan_en   (scan_en),
      .gated_clk (level_clk)
    );

    clock_gate u_enable_gate (
      .clk       (clk),
      .enable    (write_byte[3] && timer_ctrl_select[k]),
      .scan_en   (scan_en),
      .gated_clk (enable_clk)
    );

    always_ff @(posedge level_clk or negedge rst_n) begin
      if (!rst_n) begin
        level_q <= '0;
      end else begin
        level_q <= staged_wdata[LEVEL_BITS-1:0];
      end
    end

    always_ff @(posedge enable_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
      end else begin
        enable_q <= staged_wdata[31];
      end
    end

    assign timer_level[LEVEL_BITS*k +: LEVEL_BITS] = level_q;
    assign timer_enable[k] = enable_q;

    for (genvar b = 0; b < TIMER_BITS / 8; b++) begin : gen_limit_byte
      logic       gated_clk;
      logic [7:0] limit_q;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (write_byte[b] && timer_limit_select[k]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          limit_q <= '0;
        end else begin
          limit_q <= staged_wdata[8*b +: 8];
        end
      end

      assign timer_limit[TIMER_BITS*k+8*b +: 8] = limit_q;
    end
  end

  // condition registers
  for (genvar n = 0; n < NUM_CONDITIONS; n++) begin : gen_condition
    logic                  mode_clk;
    logic                  enable_clk;
    logic                  all_q;
    logic                  trigger_q;
    logic [LEVEL_BITS-1:0] target_q;
    logic                  enable_q;

    // The last mask byte holds fewer than eight sources.
    for (genvar w = 0; w < USED_MASK_WORDS; w++) begin : gen_mask_word
      localparam int WORD_BITS = NUM_SOURCES - 32 * w < 32 ? NUM_SOURCES - 32 * w : 32;

      for (genvar b = 0; b < (WORD_BITS + 7) / 8; b++) begin : gen_mask_byte
        localparam int BYTE_BITS = WORD_BITS - 8 * b < 8 ? WORD_BITS - 8 * b : 8;

        logic                 gated_clk;
        logic [BYTE_BITS-1:0] mask_q;

        clock_gate u_gate (
          .clk       (clk),
          .enable    (write_byte[b] && cond_mask_select[USED_MASK_WORDS*n+w]),
          .scan_en   (scan_en),
          .gated_clk (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
          if (!rst_n) begin
            mask_q <= '0;
          end else begin
            mask_q <= staged_wdata[8*b +: BYTE_BITS];
          end
        end

        assign cond_mask[NUM_SOURCES*n+32*w+8*b +: BYTE_BITS] = mask_q;
      end
    end

    clock_gate u_mode_gate (
      .clk       (clk),
      .enable    (write_byte[0] && cond_ctrl_select[n]),
      .scan_en   (scan_en),
      .gated_clk (mode_clk)
    );

    clock_gate u_enable_gate (
      .clk       (clk),
      .enable    (write_byte[3] && cond_ctrl_select[n]),
      .scan_en   (scan_en),
      .gated_clk (enable_clk)
    );

    always_ff @(posedge mode_clk or negedge rst_n) begin
      if (!rst_n) begin
        all_q <= 1'b0;
        trigger_q <= 1'b0;
        target_q <= '0;
      end else begin
        all_q <= staged_wdata[0];
        trigger_q <= staged_wdata[1];
        target_q <= staged_wdata[6:4];
      end
    end

    always_ff @(posedge enable_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
      end else begin
        enable_q <= staged_wdata[31];
      end
    end

    assign cond_all[n] = all_q;
    assign cond_trigger[n] = trigger_q;
    assign cond_target[LEVEL_BITS*n +: LEVEL_BITS] = target_q;
    assign cond_enable[n] = enable_q;
  end

  // level replies
  for (genvar l = 0; l < NUM_LEVELS; l++) begin : gen_level
    logic                 lanes_clk;
    logic                 slot_clk;
    logic [NUM_LANES-1:0] lanes_q;
    logic [SLOT_BITS-1:0] slot_q;

    clock_gate u_lanes_gate (
      .clk       (clk),
      .enable    (write_byte[0] && level_reply_select[l]),
      .scan_en   (scan_en),
      .gated_clk (lanes_clk)
    );

    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (write_byte[1] && level_reply_select[l]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge lanes_clk or negedge rst_n) begin
      if (!rst_n) begin
        lanes_q <= '0;
      end else begin
        lanes_q <= staged_wdata[NUM_LANES-1:0];
      end
    end

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_q <= '0;
      end else begin
        slot_q <= staged_wdata[8 +: SLOT_BITS];
      end
    end

    assign level_lanes[NUM_LANES*l +: NUM_LANES] = lanes_q;
    assign level_slot[SLOT_BITS*l +: SLOT_BITS] = slot_q;
  end

  // slot length table
  for (genvar n = 0; n < NUM_SLOT_WORDS; n++) begin : gen_slot_length
    logic       low_clk;
    logic       high_clk;
    logic [7:0] low_q;
    logic       high_q;

    clock_gate u_low_gate (
      .clk       (clk),
      .enable    (write_byte[0] && slot_length_select[n]),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    clock_gate u_high_gate (
      .clk       (clk),
      .enable    (write_byte[1] && slot_length_select[n]),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge low_clk or negedge rst_n) begin
      if (!rst_n) begin
        low_q <= '0;
      end else begin
        low_q <= staged_wdata[7:0];
      end
    end

    always_ff @(posedge high_clk or negedge rst_n) begin
      if (!rst_n) begin
        high_q <= 1'b0;
      end else begin
        high_q <= staged_wdata[8];
      end
    end

    assign slot_length[LENGTH_BITS*n +: LENGTH_BITS] = {high_q, low_q};
  end

  // Form read data as an OR of selected words, so the mux stays a balanced
  // tree. Each region's word is registered at the end of the access cycle,
  // the cycle that a read samples, and the regions are combined in the next
  // cycle, because the status inputs come from across the die.

  // misc region
  always_comb begin
    misc_read_data = '0;
    misc_read_data |= {32{id_select}} & ID_VALUE;
    misc_read_data |= {32{config_select}} & CONFIG_VALUE;
    misc_read_data |= {32{seq_ctrl_select}} & {25'd0, start_level, 3'd0, arm_value};
    misc_read_data |= {32{seq_status_select}} & {27'd0, armed, 1'b0, level};
    misc_read_data |= {32{trigger_count_select}} & {16'd0, trigger_count};
    misc_read_data |= {32{reply_status_select}} & {16'd0, overrun_q, reply_busy};
  end

  // profile region
  always_comb begin
    profile_read_data = '0;
    for (int i = 0; i < NUM_COMPARATORS; i++) begin
      profile_read_data |= {32{profile_value_select[i]}} & profile_value[32*i +: 32];
      profile_read_data |= {32{profile_mask_select[i]}} & profile_mask[32*i +: 32];
      profile_read_data |= {32{profile_ctrl_select[i]}} & {profile_enable[i], 21'd0, profile_offset[OFFSET_BITS*i +: OFFSET_BITS]};
    end
  end

  // counter region
  always_comb begin
    counter_read_data = '0;
    for (int k = 0; k < NUM_COUNTERS; k++) begin
      counter_read_data |= {32{counter_ctrl_select[k]}} & {counter_enable[k], 23'd0, counter_source[SOURCE_BITS*k +: SOURCE_BITS]};
      counter_read_data |= {32{counter_limit_select[k]}} & {16'd0, counter_limit[COUNT_BITS*k +: COUNT_BITS]};
      counter_read_data |= {32{counter_value_select[k]}} & {counter_flag[k], 15'd0, counter_value[COUNT_BITS*k +: COUNT_BITS]};
    end
  end

  // timer region
  always_comb begin
    timer_read_data = '0;
    for (int k = 0; k < NUM_TIMERS; k++) begin
      timer_read_data |= {32{timer_ctrl_select[k]}} & {timer_enable[k], 28'd0, timer_level[LEVEL_BITS*k +: LEVEL_BITS]};
      timer_read_data |= {32{timer_limit_select[k]}} & {8'd0, timer_limit[TIMER_BITS*k +: TIMER_BITS]};
      timer_read_data |= {32{timer_value_select[k]}} & {timer_flag[k], timer_running[k], 6'd0, timer_value[TIMER_BITS*k +: TIMER_BITS]};
    end
  end

  // condition region
  always_comb begin
    logic [USED_MASK_WORDS*32-1:0] mask_words;

    condition_read_data = '0;
    for (int n = 0; n < NUM_CONDITIONS; n++) begin
      mask_words = '0;
      mask_words[NUM_SOURCES-1:0] = cond_mask[NUM_SOURCES*n +: NUM_SOURCES];
      for (int w = 0; w < USED_MASK_WORDS; w++) begin
        condition_read_data |= {32{cond_mask_select[USED_MASK_WORDS*n+w]}} & mask_words[32*w +: 32];
      end
      condition_read_data |= {32{cond_ctrl_select[n]}} & {cond_enable[n], 24'd0, cond_target[LEVEL_BITS*n +: LEVEL_BITS], 2'd0, cond_trigger[n], cond_all[n]};
    end

    for (int l = 0; l < NUM_LEVELS; l++) begin
      condition_read_data |= {32{level_reply_select[l]}} & {21'd0, level_slot[SLOT_BITS*l +: SLOT_BITS], level_lanes[NUM_LANES*l +: NUM_LANES]};
    end
  end

  // slot length region
  always_comb begin
    slot_read_data = '0;
    for (int n = 0; n < NUM_SLOT_WORDS; n++) begin
      slot_read_data |= {LENGTH_BITS{slot_length_select[n]}} & slot_length[LENGTH_BITS*n +: LENGTH_BITS];
    end
  end

  // lane status region
  always_comb begin
    lane_read_data = '0;
    for (int k = 0; k < NUM_LANES; k++) begin
      lane_read_data |= {32{lane_symbols_select[k]}} & symbol_count[32*k +: 32];
      lane_read_data |= {32{lane_good_select[k]}} & {16'd0, good_count[16*k +: 16]};
      lane_read_data |= {32{lane_bad_select[k]}} & {16'd0, bad_count[16*k +: 16]};
      lane_read_data |= {32{lane_errors_select[k]}} & {16'd0, error_count[16*k +: 16]};
    end
  end

  // capture the regions of a register read
  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (state == ACCESS && register_read),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    misc_read_q <= misc_read_data;
    profile_read_q <= profile_read_data;
    counter_read_q <= counter_read_data;
    timer_read_q <= timer_read_data;
    condition_read_q <= condition_read_data;
    slot_read_q <= slot_read_data;
    lane_read_q <= lane_read_data;
  end

  // combine the regions
  assign register_read_data = misc_read_q | profile_read_q | counter_read_q | timer_read_q
                            | condition_read_q | 32'(slot_read_q) | lane_read_q;

endmodule

// ============================================================================
// ddc_engine_tb.sv
// Self-checking top-level testbench of the DDC engine
// ============================================================================

module ddc_engine_tb;

  import ddc_tb_pkg::*;

  localparam int HISTORY      = 4096;
  localparam int CASE_CYCLES  = 160000;
  localparam int CASE_SAMPLES = 4096;
  localparam int CASE_WRITES  = 4096;
  localparam int LOOP_DELAY   = 40;
  localparam int TONE_LATENCY = 20;
  localparam int TONE_LIMIT   = 22;
  localparam int MAX_ERRORS   = 40;

  // FIR taps of gain 16 at 0.4 of the FIR input rate
  localparam int EDGE_TAPS [16] = '{40503, 40503, -106039, 131071, -106039, 40503, 40503, -106039,
                                    131071, -106039, 40503, 40503, -106039, 131071, -106039, 40503};

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic        clk_core = 1'b0;
  logic        rst_core_n;
  logic [15:0] adc_i = '0;
  logic [15:0] adc_q = '0;
  logic [15:0] dac_i;
  logic [15:0] dac_q;
  logic        adc_clk;
  logic [63:0] frame_data;
  logic        frame_valid;
  logic        frame_first;
  logic        frame_ready = 1'b0;
  logic        clk_div4_out;
  logic        hclk = 1'b0;
  logic        hresetn;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  logic        other_slave_wait = 1'b0;

  // A single-slave bus: the slave's own hreadyout closes the data phase,
  // except where the bench plays a stalled transfer of another slave.
  assign ahb_hready = other_slave_wait ? 1'b0 : ahb_hreadyout;

`ifdef DDC_LEVEL_C4
  ddc_engine_c4 dut (
`else
  ddc_engine dut (
`endif
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .adc_i         (adc_i),
    .adc_q         (adc_q),
    .dac_i         (dac_i),
    .dac_q         (dac_q),
    .adc_clk       (adc_clk),
    .frame_data    (frame_data),
    .frame_valid   (frame_valid),
    .frame_first   (frame_first),
    .frame_ready   (frame_ready),
    .clk_div4_out  (clk_div4_out),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string       test_name = "workload";
  string       case_name = "";
  int          seed = 1;
  real         core_period_ns = 0.714;
  real         hclk_period_ns = 4.0;
  real         hclk_phase_ns = 1.0;
  bit          clocks_ready = 1'b0;
  int          errors = 0;
  longint      core_time = 0;
  longint      core_reset_change_ns = 0;
  logic [31:0] random_state = 32'h1234_5678;

  task automatic fail(input string text);
    errors++;
    $display("BENCH ERROR %t T=%0d: %s", $realtime, core_time, text);
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // ==========================================================================
  // Clocks and sample points
  // ==========================================================================

  bit     time_valid = 1'b0;
  longint core_edges = 0;
  bit     hclk_sample = 1'b0;
  bit     div4_sample = 1'b0;
  longint hclk_edges = 0;

  // Both clocks run from one loop each, and every per-cycle action of the
  // bench happens at a fixed fraction of the period, so no bench process
  // samples a signal in the time step in which the design changes it.
  initial begin
    int period_ps;
    int post_ps;
    int drive_ps;
    int fall_ps;
    int pre_ps;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    period_ps = int'(core_period_ns * 1000.0 + 0.5);
    post_ps = period_ps / 10;
    drive_ps = period_ps / 4 - post_ps;
    fall_ps = period_ps / 2 - period_ps / 4;
    pre_ps = (period_ps * 9) / 10 - period_ps / 2;
    #(2.0);
    forever begin
      clk_core = 1'b1;
      core_post_pending = 1'b1;
      #(real'(post_ps) / 1000.0);
      core_post_pending = 1'b0;
      core_post();
      #(real'(drive_ps) / 1000.0);
      core_drive();
      #(real'(fall_ps) / 1000.0);
      clk_core = 1'b0;
      #(real'(pre_ps) / 1000.0);
      core_pre();
      #(real'(period_ps - (period_ps * 9) / 10) / 1000.0);
    end
  end

  initial begin
    int period_ps;
    wait (clocks_ready);
    #(hclk_phase_ns);
    period_ps = int'(hclk_period_ns * 1000.0 + 0.5);
    forever begin
      hclk = 1'b1;
      hclk_sample = 1'b0;
      hclk_edges++;
      #(real'(period_ps / 4) / 1000.0);
      hclk_drive();
      #(real'(period_ps / 2 - period_ps / 4) / 1000.0);
      hclk = 1'b0;
      #(real'((period_ps * 7) / 10 - period_ps / 2) / 1000.0);
      hclk_late();
      #(real'((period_ps * 9) / 10 - (period_ps * 7) / 10) / 1000.0);
      hclk_pre();
      hclk_sample = 1'b1;
      #(real'(period_ps - (period_ps * 9) / 10) / 1000.0);
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  typedef enum int {
    CORE_START,
    CORE_RESET,
    CORE_SEQUENCE,
    CORE_RUN,
    CORE_SCAN
  } core_state_t;

  core_state_t core_state = CORE_START;
  logic        core_reset_monitor;
  int          ahb_monitor_errors;
  int          ahb_monitor_completed;
  int          ahb_monitor_refused;
  int          frame_monitor_errors;
  int          frame_accepted_count;
  logic [63:0] frame_accepted_data;
  logic        frame_accepted_first;
  int          frame_stalled_count;
  int          frame_records_abandoned;

  assign core_reset_monitor = (core_state == CORE_RESET) || (core_state == CORE_SEQUENCE);

  ahb_lite_monitor ahb_monitor (
    .sample    (hclk_sample),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp),
    .errors    (ahb_monitor_errors),
    .completed (ahb_monitor_completed),
    .refused   (ahb_monitor_refused)
  );

  frame_monitor frame_check (
    .sample            (div4_sample),
    .core_reset        (core_reset_monitor),
    .frame_valid       (frame_valid),
    .frame_first       (frame_first),
    .frame_data        (frame_data),
    .frame_ready       (frame_ready),
    .errors            (frame_monitor_errors),
    .accepted_count    (frame_accepted_count),
    .accepted_data     (frame_accepted_data),
    .accepted_first    (frame_accepted_first),
    .stalled_count     (frame_stalled_count),
    .records_abandoned (frame_records_abandoned)
  );

  // ==========================================================================
  // Configuration mirror
  // ==========================================================================

  typedef struct packed {
    logic [31:0] freq;
    logic [31:0] phase;
    logic [15:0] ampl;
    logic [31:0] delay;
    logic        enable;
    logic        reload;
    logic [15:0] base_i;
    logic [15:0] base_q;
    logic [31:0] thresh;
    logic [8:0]  pre_pairs;
    logic [8:0]  post_pairs;
  } channel_config_t;

  channel_config_t staged [CHANNELS];
  channel_config_t active [CHANNELS];
  channel_config_t alternate [CHANNELS];
  logic [17:0]     staged_coef [16];
  logic [17:0]     active_coef [16];
  logic [31:0]     apply_register = '0;
  logic [31:0]     apply_time_register = '0;

  // Apply bookkeeping
  bit              apply_pending = 1'b0;
  longint          apply_edge = 0;
  logic [8:0]      apply_mask = '0;
  channel_config_t apply_snapshot [CHANNELS];
  logic [17:0]     apply_coef_snapshot [16];
  bit              apply_waits_reset = 1'b0;
  bit              apply_may_skip = 1'b0;
  logic [31:0]     apply_time_kept = '0;

  // BUSY knowledge: 0 idle, 1 certainly busy, 2 possibly busy
  int              busy_state = 0;

  // Fork between an apply that loads and one that does not
  bit              fork_active = 1'b0;
  bit              fork_main_ok = 1'b1;
  bit              fork_alternate_ok = 1'b1;
  longint          fork_resolve_time = 0;
  int              fork_outcome = 0;
  logic [31:0]     alternate_acc [CHANNELS];

  // Tones of each channel under both hypotheses, and which mixes of the
  // two still match the DAC, to name the channels of a split outcome
  int              fork_applied_i [32][CHANNELS];
  int              fork_applied_q [32][CHANNELS];
  int              fork_previous_i [32][CHANNELS];
  int              fork_previous_q [32][CHANNELS];
  bit              fork_mix_ok [1 << CHANNELS];

  function automatic channel_config_t decode_register(input channel_config_t current, input int register,
                                                      input logic [31:0] data);
    channel_config_t result;
    result = current;
    case (register)
      REG_FREQ:     result.freq = data;
      REG_PHASE:    result.phase = data;
      REG_AMPL:     result.ampl = data[15:0];
      REG_DELAY:    result.delay = data;
      REG_CTRL: begin
        result.enable = data[0];
        result.reload = data[1];
      end
      REG_BASELINE: begin
        result.base_i = data[15:0];
        result.base_q = data[31:16];
      end
      REG_THRESH:   result.thresh = data;
      default: begin
        result.pre_pairs = data[8:0];
        result.post_pairs = data[24:16];
      end
    endcase
    return result;
  endfunction

  function automatic logic [31:0] encode_register(input channel_config_t current, input int register);
    case (register)
      REG_FREQ:     return current.freq;
      REG_PHASE:    return current.phase;
      REG_AMPL:     return {16'd0, current.ampl};
      REG_DELAY:    return current.delay;
      REG_CTRL:     return {30'd0, current.reload, current.enable};
      REG_BASELINE: return {current.base_q, current.base_i};
      REG_THRESH:   return current.thresh;
      default:      return {7'd0, current.post_pairs, 7'd0, current.pre_pairs};
    endcase
  endfunction

  function automatic bit staging_address(input logic [11:0] address);
    if (address == ADDR_APPLY) begin
      return 1'b1;
    end
    if (address >= ADDR_COEF && address < ADDR_COEF + 12'd64) begin
      return 1'b1;
    end
    if (address >= ADDR_CHANNEL && address < ADDR_CHANNEL + 12'(CHANNELS * 32)) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Reference of the tone and receive paths
  // ==========================================================================

  logic [31:0] acc [CHANNELS];
  int          tone_i [CHANNELS];
  int          tone_q [CHANNELS];
  int          r_i [CHANNELS][32];
  int          r_q [CHANNELS][32];
  int          c_i [CHANNELS][16];
  int          c_q [CHANNELS][16];
  int          b_i [CHANNELS][16];
  int          b_q [CHANNELS][16];
  int          a_i [CHANNELS][32];
  int          a_q [CHANNELS][32];
  int          y_i [CHANNELS][HISTORY];
  int          y_q [CHANNELS][HISTORY];
  bit          y_hit [CHANNELS][HISTORY];
  bit          y_clipped [CHANNELS][HISTORY];
  longint      y_latest [CHANNELS];

  // Expected DAC values by slot (T modulo 32)
  bit          expect_valid [32];
  int          expect_i [32];
  int          expect_q [32];
  int          expect_uncertain_count [32];
  int          expect_uncertain_i [32][CHANNELS];
  int          expect_uncertain_q [32][CHANNELS];
  bit          expect_alternate_valid [32];
  bit          expect_mask_change [32];
  logic [CHANNELS-1:0] live_previous = '0;
  int          expect_alternate_i [32];
  int          expect_alternate_q [32];
  int          dac_model_i [64];
  int          dac_model_q [64];

  // ADC values driven, by T modulo 64
  int          adc_driven_i [64];
  int          adc_driven_q [64];

  // Figures
  int          align_cycles_max = -1;
  int          tone_latency = -1;
  bit          tone_latency_armed = 1'b0;
  longint      tone_latency_origin = 0;
  int          interval_max = 0;
  int          records_checked = 0;
  int          records_changed = 0;
  int          dac_checked = 0;
  int          tone_file_checked = 0;
  int          saturated_checked = 0;
  int          dac_clipped_checked = 0;
  int          longest_record [CHANNELS];
  int          records_by_channel [CHANNELS];
  int          mask_changes_checked = 0;
  int          holdoff_records_checked = 0;

  task automatic reference_clear();
    for (int c = 0; c < CHANNELS; c++) begin
      active[c] = '0;
      acc[c] = '0;
      tone_i[c] = 0;
      tone_q[c] = 0;
      for (int j = 0; j < 32; j++) begin
        r_i[c][j] = 0;
        r_q[c][j] = 0;
        a_i[c][j] = 0;
        a_q[c][j] = 0;
      end
      for (int j = 0; j < 16; j++) begin
        c_i[c][j] = 0;
        c_q[c][j] = 0;
        b_i[c][j] = 0;
        b_q[c][j] = 0;
      end
    end
    for (int j = 0; j < 16; j++) begin
      active_coef[j] = '0;
    end
    for (int j = 0; j < 32; j++) begin
      expect_valid[j] = 1'b0;
      expect_alternate_valid[j] = 1'b0;
      expect_mask_change[j] = 1'b0;
    end
    live_previous = '0;
    for (int j = 0; j < 64; j++) begin
      dac_model_i[j] = 0;
      dac_model_q[j] = 0;
    end
  endtask

  // ==========================================================================
  // Record reference
  // ==========================================================================

  typedef enum int {
    RECORD_ARMING,
    RECORD_OPEN
  } record_phase_t;

  record_phase_t record_phase [CHANNELS];
  longint        arm_low [CHANNELS];
  longint        arm_high [CHANNELS];
  longint        previous_arm_low [CHANNELS];
  longint        previous_arm_high [CHANNELS];
  longint        arm_event_time [CHANNELS];
  longint        pending_holdoff [CHANNELS];
  longint        record_end_time [CHANNELS];
  longint        missed_reported [CHANNELS];
  longint        apply_times [CHANNELS][4];
  logic [8:0]    previous_pre_pairs [CHANNELS];
  logic [8:0]    previous_post_pairs [CHANNELS];
  longint        latency_high = 1024;
  int            record_channel = -1;
  longint        record_trigger = 0;
  int            record_pre = 0;
  int            record_words = 0;
  int            record_word_index = 0;
  longint        record_last_freeze = -1;
  int            frame_seen = 0;
  int            record_step_max = 0;
  longint        record_last_index = 0;
  int            record_group_first = 0;
  int            record_group_distance = 0;
  int            round_robin_checked = 0;

  task automatic record_clear();
    for (int c = 0; c < CHANNELS; c++) begin
      record_phase[c] = RECORD_ARMING;
      arm_low[c] = 32;
      arm_high[c] = 32;
      previous_arm_low[c] = 32;
      previous_arm_high[c] = 32;
      arm_event_time[c] = -1000000;
      pending_holdoff[c] = 0;
      record_end_time[c] = -1000000;
      missed_reported[c] = -1;
      y_latest[c] = -1;
      for (int j = 0; j < 4; j++) begin
        apply_times[c][j] = -1000000;
      end
      previous_pre_pairs[c] = '0;
      previous_post_pairs[c] = '0;
    end
    record_channel = -1;
    record_last_freeze = -1;
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  bit          case_loaded = 1'b0;
  int          case_cycles = 0;
  int          case_samples = 0;
  int          case_channels = 0;
  int          case_records = 0;
  logic [63:0] case_params [512];
  bit          case_header_seen [512];
  int          case_headers = 0;
  logic [31:0] case_adc [CASE_CYCLES];
  logic [35:0] case_tone [CHANNELS * CASE_CYCLES];
  logic [31:0] case_out [CHANNELS * CASE_SAMPLES];
  logic [79:0] case_writes [CASE_WRITES];
  int          case_mismatch_reported = 0;

  function automatic bit file_exists(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    string file;
    folder = {CASE_ROOT, name, "/"};
    for (int j = 0; j < 512; j++) begin
      case_params[j] = '0;
      case_header_seen[j] = 1'b0;
    end
    for (int j = 0; j < CASE_WRITES; j++) begin
      case_writes[j] = {32'd0, 4'hF, 44'd0};
    end
    file = {folder, "params.mem"};
    if (!file_exists(file)) begin
      fail({"case file missing: ", file});
      return;
    end
    $readmemh(file, case_params);
    case_cycles = int'(case_params[0]);
    case_samples = int'(case_params[1]);
    case_channels = int'(case_params[2]);
    case_records = int'(case_params[3]);
    case_headers = int'(case_params[4]);
    if (case_channels > CHANNELS || case_cycles > CASE_CYCLES || case_samples > CASE_SAMPLES) begin
      fail($sformatf("case %s does not fit the bench: N %0d K %0d CHANNELS %0d", name, case_cycles,
                     case_samples, case_channels));
      return;
    end
    file = {folder, "adc.mem"};
    if (!file_exists(file)) begin
      fail({"case file missing: ", file});
      return;
    end
    $readmemh(file, case_adc);
    file = {folder, "writes.mem"};
    if (!file_exists(file)) begin
      fail({"case file missing: ", file});
      return;
    end
    $readmemh(file, case_writes);
    for (int c = 0; c < case_channels; c++) begin
      file = $sformatf("%stone%0d.mem", folder, c);
      if (!file_exists(file)) begin
        fail({"case file missing: ", file});
        return;
      end
      $readmemh(file, case_tone, c * CASE_CYCLES);
      file = $sformatf("%sout%0d.mem", folder, c);
      if (!file_exists(file)) begin
        fail({"case file missing: ", file});
        return;
      end
      $readmemh(file, case_out, c * CASE_SAMPLES);
    end
    case_loaded = 1'b1;
    $display("BENCH NOTE case %s: N %0d, K %0d, at least %0d records", name, case_cycles, case_samples,
             case_records);
  endtask

  // ==========================================================================
  // Stimulus settings
  // ==========================================================================

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_SINGLE,
    READY_HOLD,
    READY_MIXED,
    READY_ON_VALID
  } ready_mode_t;

  typedef enum int {
    ADC_ZERO,
    ADC_RANDOM,
    ADC_LOOPBACK,
    ADC_CASE
  } adc_mode_t;

  ready_mode_t ready_mode = READY_ALWAYS;
  adc_mode_t   adc_mode = ADC_ZERO;
  int          ready_percent = 100;
  int          ready_stall_left = 0;
  bit          pulse_enable = 1'b0;
  int          pulse_period = 2048;
  int          pulse_width = 512;
  int          pulse_offset = 0;
  int          loop_shift = 1;
  int          noise_amplitude = 4;

  // ==========================================================================
  // Per-cycle work on clk_core
  // ==========================================================================

  logic        rst_core_before_edge = 1'b0;
  logic        div4_previous = 1'b0;
  bit          core_post_pending = 1'b0;
  longint      release_edge = 0;
  longint      reset_assert_edge = 0;
  longint      reset_div4_rise_edge = -1;
  int          div4_rises = 0;
  bit          scan_request = 1'b0;
  longint      scan_reset_edge = -1;
  int          scan_cycles = 0;


  task automatic core_post();
    logic div4_level;
    bit   rise;
    core_edges++;

    // Nothing is judged before the first core reset
    if (core_state == CORE_START) begin
      div4_previous = clk_div4_out;
      return;
    end
    check_known();
    if (time_valid) begin
      core_time++;
    end
    div4_level = clk_div4_out;
    rise = (div4_level === 1'b1) && (div4_previous === 1'b0);
    div4_previous = div4_level;
    div4_sample = 1'b0;

    // Forwarded sample clock
    if (adc_clk !== 1'b1 && core_edges > 4) begin
      fail("adc_clk does not follow clk_core high");
    end

    // Reset sequence and time base
    case (core_state)
      CORE_RESET: begin
        if (rst_core_before_edge === 1'b1) begin
          core_state = CORE_SEQUENCE;
          release_edge = core_edges;
          div4_rises = 0;
          if (rise) begin
            start_time_base();
          end
        end else if (core_edges > reset_assert_edge) begin
          // The dividers stop at the second edge after the assertion, and a
          // clk_div4 high phase that has begun runs to its end.
          if (rise) begin
            reset_div4_rise_edge = core_edges;
          end
          if (reset_div4_rise_edge >= 0 && core_edges == reset_div4_rise_edge + 1 && div4_level !== 1'b1) begin
            fail("clk_div4_out pulse cut short by a core reset");
          end
          if (core_edges > reset_assert_edge + 1 && rise) begin
            fail("clk_div4_out rose after the dividers stopped");
          end
          if (core_edges > reset_assert_edge + 2 && div4_level !== 1'b0) begin
            fail("clk_div4_out not low during core reset");
          end
          check_dac_idle("core reset");
        end
      end
      CORE_SEQUENCE: begin
        if (!time_valid) begin
          if (rise) begin
            start_time_base();
          end else if (core_edges - release_edge > 40) begin
            fail("no clk_div4_out edge after the core reset release");
            release_edge = core_edges;
          end
        end else begin
          check_divider(div4_level, rise);
          if (core_time == 0) begin
            if (div4_rises != 8) begin
              fail($sformatf("release at the %0d-th clk_div4_out edge", div4_rises));
            end
            core_state = CORE_RUN;
            core_reset_change_ns = longint'($realtime);
            reference_clear();
            record_clear();
            if (apply_waits_reset) begin
              apply_waits_reset = 1'b0;
              apply_edge = 64;
              apply_time_register = 32'd64;
            end
          end
        end
        if (core_state != CORE_RUN) begin
          check_dac_idle("core reset sequence");
        end
      end
      CORE_SCAN: begin
        check_scan();
      end
      default: begin
        check_divider(div4_level, rise);
      end
    endcase

    if (core_state == CORE_RUN) begin
      reference_step();
      check_dac();
      record_step();
      frame_step();
    end
  endtask

  task automatic start_time_base();
    int align;
    align = int'(core_edges - release_edge);
    if (align > align_cycles_max) begin
      align_cycles_max = align;
    end
    if (align > 8) begin
      fail($sformatf("first clk_div4_out edge %0d cycles after the release", align));
    end
    core_time = -28;
    time_valid = 1'b1;
    div4_rises = 1;
  endtask

  // Control outputs once a reset has acted
  // From an unknown start the dividers are known from the third clk_core
  // edge of a core reset, when they have stopped
  task automatic check_known();
    logic divided_known;
    divided_known = (core_state != CORE_RESET || core_edges > reset_assert_edge + 2) ? clk_div4_out : 1'b0;
    if ($isunknown({divided_known, frame_valid, ahb_hreadyout, ahb_hresp, adc_clk})) begin
      fail($sformatf("unknown control output: clk_div4_out %b frame_valid %b hreadyout %b hresp %b adc_clk %b",
                     clk_div4_out, frame_valid, ahb_hreadyout, ahb_hresp, adc_clk));
    end
    if (frame_valid === 1'b1 && $isunknown({frame_first, frame_data})) begin
      fail("unknown frame word");
    end
  endtask

  task automatic check_divider(input logic level, input bit rise);
    longint phase;
    phase = ((core_time % 4) + 4) % 4;
    if (rise) begin
      div4_rises++;
    end
    if (level !== ((phase < 2) ? 1'b1 : 1'b0)) begin
      fail($sformatf("clk_div4_out %b at T modulo 4 = %0d", level, phase));
    end
  endtask

  task automatic check_dac_idle(input string where);
    if (dac_i !== 16'd0 || dac_q !== 16'd0) begin
      fail($sformatf("DAC %h %h not 0 during %s", dac_i, dac_q, where));
    end
  endtask

  task automatic core_drive();
    longint next_time;
    int     value_i;
    int     value_q;
    next_time = core_time + 1;
    value_i = 0;
    value_q = 0;
    case (adc_mode)
      ADC_RANDOM: begin
        value_i = int'(wrap(longint'(random32()), 16));
        value_q = int'(wrap(longint'(random32()), 16));
      end
      ADC_LOOPBACK: begin
        value_i = random_range(-noise_amplitude, noise_amplitude);
        value_q = random_range(-noise_amplitude, noise_amplitude);
        if (pulse_enable && next_time >= 0 &&
            ((next_time - pulse_offset) % pulse_period + pulse_period) % pulse_period < pulse_width) begin
          value_i = int'(saturate(longint'(value_i) + (longint'(dac_model_i[(next_time - LOOP_DELAY) & 63])
                                                      >>> loop_shift), 16));
          value_q = int'(saturate(longint'(value_q) + (longint'(dac_model_q[(next_time - LOOP_DELAY) & 63])
                                                      >>> loop_shift), 16));
        end
      end
      ADC_CASE: begin
        if (time_valid && next_time >= 0 && next_time < case_cycles) begin
          value_i = int'(wrap(longint'(case_adc[next_time][31:16]), 16));
          value_q = int'(wrap(longint'(case_adc[next_time][15:0]), 16));
        end
      end
      default: begin
      end
    endcase
    adc_i = 16'(value_i);
    adc_q = 16'(value_q);
    adc_driven_i[next_time & 63] = value_i;
    adc_driven_q[next_time & 63] = value_q;

    // Frame ready
    case (ready_mode)
      READY_ALWAYS: frame_ready = 1'b1;
      READY_HOLD:   frame_ready = 1'b0;
      READY_RANDOM: frame_ready = (random_range(1, 100) <= ready_percent);
      READY_ON_VALID: frame_ready = (frame_valid === 1'b1);
      READY_MIXED: begin
        case ((core_time / 8192) % 3)
          0:       frame_ready = (random_range(1, 100) <= 50);
          1:       frame_ready = (random_range(1, 100) <= 85);
          default: frame_ready = single_stall();
        endcase
      end
      default: begin
        if (ready_stall_left > 0) begin
          ready_stall_left--;
          frame_ready = 1'b0;
        end else begin
          frame_ready = 1'b1;
          if (random_range(1, 100) <= 4) begin
            ready_stall_left = 3;
          end
        end
      end
    endcase
  endtask

  function automatic logic single_stall();
    if (ready_stall_left > 0) begin
      ready_stall_left--;
      return 1'b0;
    end
    if (random_range(1, 100) <= 4) begin
      ready_stall_left = 3;
    end
    return 1'b1;
  endfunction

  task automatic core_pre();
    rst_core_before_edge = rst_core_n;
    if (core_state == CORE_START) begin
      return;
    end
    if (adc_clk !== 1'b0 && core_edges > 4) begin
      fail("adc_clk does not follow clk_core low");
    end

    // Scan entry where clk_core, clk_div2 and clk_div4 are all low
    if (scan_request && core_state == CORE_RUN && (core_time % 4) == 3) begin
      scan_request = 1'b0;
      scan_mode = 1'b1;
      core_state = CORE_SCAN;
      time_valid = 1'b0;
    end
    if (core_state == CORE_SCAN && clk_div4_out !== 1'b0) begin
      fail("clk_div4_out does not follow clk_core low in scan mode");
    end

    if (core_state == CORE_RUN && ((core_time + 1) % 4) == 0) begin
      div4_sample = 1'b1;
    end
    if ((core_state == CORE_RESET || core_state == CORE_SEQUENCE) && (core_edges % 4) == 0) begin
      div4_sample = 1'b1;
    end
  endtask

  // Scan mode: the divided clocks are clk_core, and every domain reset
  // follows rst_core_n at once. From the first edge after the pin falls,
  // frame_valid and the DAC stay 0, during the reset and after it, since a
  // reset disables every channel and abandons every record.
  task automatic check_scan();
    scan_cycles++;
    if (clk_div4_out !== 1'b1) begin
      fail("clk_div4_out does not follow clk_core high in scan mode");
    end
    if (scan_reset_edge >= 0 && core_edges > scan_reset_edge) begin
      if (frame_valid !== 1'b0) begin
        fail($sformatf("frame_valid high %0d cycles after a core reset in scan mode", core_edges - scan_reset_edge));
      end
      check_dac_idle("core reset in scan mode");
    end
  endtask

  // ==========================================================================
  // Reference step at edge T
  // ==========================================================================

  task automatic reference_step();
    longint          t;
    int              slot;
    longint          sum_i;
    longint          sum_q;
    longint          alternate_i;
    longint          alternate_q;
    longint          previous_i;
    longint          previous_q;
    logic [CHANNELS-1:0] live_now;
    int              uncertain;
    int              mixer_i;
    int              mixer_q;
    longint          value;
    longint          value_q;
    longint          k;
    bit              applies;
    channel_config_t previous_config;
    t = core_time;

    // Apply taking effect on acc(T_a + 1)
    applies = apply_pending && !apply_waits_reset && (t == apply_edge + 1);
    if (applies) begin
      perform_apply();
    end

    sum_i = 0;
    sum_q = 0;
    alternate_i = 0;
    alternate_q = 0;
    previous_i = 0;
    previous_q = 0;
    live_now = '0;
    uncertain = 0;
    slot = int'((t + TONE_LATENCY) % 32);
    for (int c = 0; c < CHANNELS; c++) begin
      if (t > 0) begin
        if (applies && apply_mask[c]) begin
          previous_config = active[c];
          active[c] = apply_snapshot[c];
          alternate_acc[c] = acc[c] + previous_config.freq;
          if (apply_snapshot[c].reload) begin
            acc[c] = apply_snapshot[c].phase;
          end else begin
            acc[c] = acc[c] + apply_snapshot[c].freq;
          end
        end else begin
          acc[c] = acc[c] + active[c].freq;
          if (fork_active) begin
            alternate_acc[c] = alternate_acc[c] + alternate[c].freq;
          end
        end
      end

      // Tone and live mask
      cordic(int'(signed'(active[c].ampl)), 0, acc[c], tone_i[c], tone_q[c]);
      if (case_loaded && c < case_channels && t < case_cycles && !fork_active) begin
        check_tone_file(c, t);
      end
      if (live_previous[c]) begin
        previous_i += tone_i[c];
        previous_q += tone_q[c];
      end
      if (fork_active) begin
        fork_applied_i[slot][c] = 0;
        fork_applied_q[slot][c] = 0;
        fork_previous_i[slot][c] = 0;
        fork_previous_q[slot][c] = 0;
      end
      case (live_state(c))
        2: begin
          sum_i += tone_i[c];
          sum_q += tone_q[c];
          live_now[c] = 1'b1;
          if (fork_active) begin
            fork_applied_i[slot][c] = tone_i[c];
            fork_applied_q[slot][c] = tone_q[c];
          end
        end
        1: begin
          expect_uncertain_i[slot][uncertain] = tone_i[c];
          expect_uncertain_q[slot][uncertain] = tone_q[c];
          uncertain++;
        end
        default: begin
        end
      endcase
      if (fork_active && alternate[c].enable) begin
        int alternate_tone_i;
        int alternate_tone_q;
        cordic(int'(signed'(alternate[c].ampl)), 0, alternate_acc[c], alternate_tone_i, alternate_tone_q);
        alternate_i += alternate_tone_i;
        alternate_q += alternate_tone_q;
        fork_previous_i[slot][c] = alternate_tone_i;
        fork_previous_q[slot][c] = alternate_tone_q;
      end

      // Mixer and decimation
      cordic(adc_driven_i[t & 63], adc_driven_q[t & 63], -(acc[c] + active[c].delay), mixer_i, mixer_q);
      r_i[c][t & 31] = mixer_i;
      r_q[c][t & 31] = mixer_q;
      if ((t % 8) == 7) begin
        value = 0;
        value_q = 0;
        for (int j = 0; j < CIC_TAPS; j++) begin
          value += longint'(CIC_COEF[j]) * r_i[c][(t - j) & 31];
          value_q += longint'(CIC_COEF[j]) * r_q[c][(t - j) & 31];
        end
        c_i[c][(t / 8) & 15] = int'(wrap((wrap(value, 30) + 32) >>> 6, 24));
        c_q[c][(t / 8) & 15] = int'(wrap((wrap(value_q, 30) + 32) >>> 6, 24));
      end
      if ((t % 16) == 15) begin
        value = 0;
        value_q = 0;
        for (int j = 0; j < HB1_TAPS; j++) begin
          value += longint'(HB1_COEF[j]) * c_i[c][(2 * (t / 16) + 1 - j) & 15];
          value_q += longint'(HB1_COEF[j]) * c_q[c][(2 * (t / 16) + 1 - j) & 15];
        end
        b_i[c][(t / 16) & 15] = int'(saturate((value + 65536) >>> 17, 24));
        b_q[c][(t / 16) & 15] = int'(saturate((value_q + 65536) >>> 17, 24));
      end
      if ((t % 32) == 31) begin
        value = 0;
        value_q = 0;
        for (int j = 0; j < HB2_TAPS; j++) begin
          value += longint'(HB2_COEF[j]) * b_i[c][(2 * (t / 32) + 1 - j) & 15];
          value_q += longint'(HB2_COEF[j]) * b_q[c][(2 * (t / 32) + 1 - j) & 15];
        end
        a_i[c][(t / 32) & 31] = int'(saturate((value + 256) >>> 9, 32));
        a_q[c][(t / 32) & 31] = int'(saturate((value_q + 256) >>> 9, 32));
      end
      if ((t % 64) == 63) begin
        k = t / 64;
        value = 0;
        value_q = 0;
        for (int j = 0; j < 16; j++) begin
          value += longint'(signed'(active_coef[j])) *
                   (longint'(a_i[c][(2 * k + 1 - j) & 31]) + longint'(a_i[c][(2 * k - 30 + j) & 31]));
          value_q += longint'(signed'(active_coef[j])) *
                     (longint'(a_q[c][(2 * k + 1 - j) & 31]) + longint'(a_q[c][(2 * k - 30 + j) & 31]));
        end
        y_i[c][k % HISTORY] = int'(saturate((value + 64'sd2147483648) >>> 32, 16));
        y_q[c][k % HISTORY] = int'(saturate((value_q + 64'sd2147483648) >>> 32, 16));
        y_clipped[c][k % HISTORY] = (longint'(y_i[c][k % HISTORY]) != (value + 64'sd2147483648) >>> 32) ||
                                    (longint'(y_q[c][k % HISTORY]) != (value_q + 64'sd2147483648) >>> 32);
        y_hit[c][k % HISTORY] = distance(y_i[c][k % HISTORY], y_q[c][k % HISTORY],
                                         int'(signed'(active[c].base_i)), int'(signed'(active[c].base_q)))
                                > longint'(active[c].thresh);
        y_latest[c] = k;
        if (case_loaded && c < case_channels && k < case_samples) begin
          check_out_file(c, k);
        end
      end
    end

    expect_valid[slot] = 1'b1;
    expect_i[slot] = int'(sum_i);
    expect_q[slot] = int'(sum_q);
    expect_uncertain_count[slot] = uncertain;
    expect_alternate_valid[slot] = fork_active;

    // A tone entering or leaving the sum, where the DAC shows it
    expect_mask_change[slot] = (live_now != live_previous) && uncertain == 0 && !fork_active &&
                               (saturate(sum_i, 16) != saturate(previous_i, 16) ||
                                saturate(sum_q, 16) != saturate(previous_q, 16));
    live_previous = live_now;
    expect_alternate_i[slot] = int'(alternate_i);
    expect_alternate_q[slot] = int'(alternate_q);
  endtask

  // Live state of a channel's tone: 0 masked, 1 either, 2 live
  function automatic int live_state(input int c);
    if (active[c].enable) begin
      return 2;
    end
    if (record_phase[c] == RECORD_OPEN) begin
      return 2;
    end
    if (core_time < record_end_time[c] + 64) begin
      return 1;
    end
    if (trigger_possible(c)) begin
      return 1;
    end
    return 0;
  endfunction

  // A trigger may have been seen by the design and its record not yet sent
  function automatic bit trigger_possible(input int c);
    longint oldest;
    longint last_before;
    longint post;
    post = 2 * longint'(active[c].post_pairs) + 2;
    oldest = (core_time - latency_high - 4096) / 64 - post;
    last_before = (arm_event_time[c] - 63) / 64;
    if (y_latest[c] < last_before) begin
      last_before = y_latest[c];
    end
    if (first_hit(c, previous_arm_low[c] + 2 * longint'(active[c].pre_pairs), last_before, oldest) >= 0) begin
      return 1'b1;
    end
    if (active[c].enable &&
        first_hit(c, arm_low[c] + 2 * longint'(active[c].pre_pairs), y_latest[c], oldest) >= 0) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic longint first_hit(input int c, input longint from, input longint to, input longint oldest);
    longint start;
    start = from;
    if (start < oldest) begin
      start = oldest;
    end
    if (start <= y_latest[c] - HISTORY) begin
      start = y_latest[c] - HISTORY + 1;
    end
    if (start < 0) begin
      start = 0;
    end
    for (longint k = start; k <= to; k++) begin
      if (y_hit[c][k % HISTORY]) begin
        return k;
      end
    end
    return -1;
  endfunction

  task automatic check_tone_file(input int c, input longint t);
    logic [35:0] expected;
    expected = {18'(tone_i[c]), 18'(tone_q[c])};
    tone_file_checked++;
    if (case_tone[c * CASE_CYCLES + int'(t)] !== expected && case_mismatch_reported < 5) begin
      case_mismatch_reported++;
      fail($sformatf("tone file of channel %0d at T=%0d holds %h, the bench computes %h", c, t,
                     case_tone[c * CASE_CYCLES + int'(t)], expected));
    end
  endtask

  task automatic check_out_file(input int c, input longint k);
    logic [31:0] expected;
    expected = {16'(y_i[c][k % HISTORY]), 16'(y_q[c][k % HISTORY])};
    if (k >= pending_holdoff[c] && case_out[c * CASE_SAMPLES + int'(k)] !== expected &&
        case_mismatch_reported < 5) begin
      case_mismatch_reported++;
      fail($sformatf("output file of channel %0d at k=%0d holds %h, the bench computes %h", c, k,
                     case_out[c * CASE_SAMPLES + int'(k)], expected));
    end
  endtask

  // ==========================================================================
  // Apply
  // ==========================================================================

  task automatic perform_apply();
    longint holdoff;
    apply_pending = 1'b0;
    holdoff = apply_edge / 64 + 32;
    if (apply_may_skip) begin
      fork_active = 1'b1;
      fork_main_ok = 1'b1;
      fork_alternate_ok = 1'b1;
      fork_outcome = 0;
      fork_resolve_time = apply_edge + TONE_LATENCY + 48;
      for (int mix = 0; mix < (1 << CHANNELS); mix++) begin
        fork_mix_ok[mix] = 1'b1;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        alternate[c] = active[c];
        alternate_acc[c] = acc[c];
      end
    end
    if (apply_mask[8]) begin
      for (int j = 0; j < 16; j++) begin
        active_coef[j] = apply_coef_snapshot[j];
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (apply_mask[c]) begin
        previous_pre_pairs[c] = active[c].pre_pairs;
        previous_post_pairs[c] = active[c].post_pairs;
        apply_times[c][3] = apply_times[c][2];
        apply_times[c][2] = apply_times[c][1];
        apply_times[c][1] = apply_times[c][0];
        apply_times[c][0] = apply_edge;
      end
      if (apply_mask[c] || apply_mask[8]) begin
        pending_holdoff[c] = holdoff;
        if (record_phase[c] != RECORD_OPEN) begin
          previous_arm_low[c] = arm_low[c];
          previous_arm_high[c] = arm_high[c];
          arm_event_time[c] = apply_edge;
          arm_low[c] = holdoff;
          arm_high[c] = holdoff;
        end
      end
    end
    if (busy_state == 1) begin
      busy_state = 2;
    end
    if (!tone_latency_armed && tone_latency < 0) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (apply_mask[c] && apply_snapshot[c].enable && apply_snapshot[c].ampl != 0) begin
          tone_latency_armed = 1'b1;
          tone_latency_origin = apply_edge + 1;
        end
      end
    end
  endtask

  // ==========================================================================
  // DAC check
  // ==========================================================================

  task automatic check_dac();
    int  slot;
    bit  main_match;
    bit  alternate_match;
    int  count;
    slot = int'(core_time % 32);
    if ($isunknown({dac_i, dac_q})) begin
      fail("unknown DAC output");
      return;
    end
    dac_checked++;
    if (!expect_valid[slot]) begin
      main_match = (dac_i == 16'd0 && dac_q == 16'd0);
      dac_model_i[core_time & 63] = 0;
      dac_model_q[core_time & 63] = 0;
    end else begin
      main_match = 1'b0;
      count = expect_uncertain_count[slot];
      for (int subset = 0; subset < (1 << count); subset++) begin
        longint sum_i;
        longint sum_q;
        sum_i = expect_i[slot];
        sum_q = expect_q[slot];
        for (int j = 0; j < count; j++) begin
          if (subset[j]) begin
            sum_i += expect_uncertain_i[slot][j];
            sum_q += expect_uncertain_q[slot][j];
          end
        end
        if (16'(saturate(sum_i, 16)) == dac_i && 16'(saturate(sum_q, 16)) == dac_q) begin
          main_match = 1'b1;
        end
      end
      dac_model_i[core_time & 63] = int'(saturate(longint'(expect_i[slot]), 16));
      dac_model_q[core_time & 63] = int'(saturate(longint'(expect_q[slot]), 16));
      if (main_match && count == 0 && !expect_alternate_valid[slot] &&
          (saturate(longint'(expect_i[slot]), 16) != expect_i[slot] ||
           saturate(longint'(expect_q[slot]), 16) != expect_q[slot])) begin
        dac_clipped_checked++;
      end
    end

    // Tone latency figure
    if (tone_latency_armed && core_time > tone_latency_origin && (dac_i != 0 || dac_q != 0)) begin
      tone_latency_armed = 1'b0;
      tone_latency = int'(core_time - tone_latency_origin);
    end

    if (expect_alternate_valid[slot]) begin
      alternate_match = (16'(saturate(longint'(expect_alternate_i[slot]), 16)) == dac_i &&
                         16'(saturate(longint'(expect_alternate_q[slot]), 16)) == dac_q);
      fork_main_ok = fork_main_ok && main_match;
      fork_alternate_ok = fork_alternate_ok && alternate_match;
      check_fork_mixes(slot);
    end else if (main_match && expect_mask_change[slot]) begin
      mask_changes_checked++;
    end else if (!main_match) begin
      fail($sformatf("DAC %0d %0d, expected %0d %0d with %0d channels in doubt%s", signed'(dac_i),
                     signed'(dac_q), saturate(longint'(expect_i[slot]), 16),
                     saturate(longint'(expect_q[slot]), 16), expect_uncertain_count[slot],
                     expect_mask_change[slot] ? string'(", where a tone enters or leaves the sum") : string'("")));
    end

    if (fork_active && core_time >= fork_resolve_time) begin
      resolve_fork();
    end
  endtask

  // Bit c of a mix takes channel c's applied tone, else its previous one
  task automatic check_fork_mixes(input int slot);
    for (int mix = 0; mix < (1 << CHANNELS); mix++) begin
      longint sum_i;
      longint sum_q;
      sum_i = 0;
      sum_q = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        sum_i += mix[c] ? fork_applied_i[slot][c] : fork_previous_i[slot][c];
        sum_q += mix[c] ? fork_applied_q[slot][c] : fork_previous_q[slot][c];
      end
      if (16'(saturate(sum_i, 16)) != dac_i || 16'(saturate(sum_q, 16)) != dac_q) begin
        fork_mix_ok[mix] = 1'b0;
      end
    end
  endtask

  function automatic string fork_mix_text();
    string text;
    string applied;
    string previous;
    text = "";
    for (int mix = 1; mix < (1 << CHANNELS) - 1; mix++) begin
      if (!fork_mix_ok[mix]) begin
        continue;
      end
      applied = "";
      previous = "";
      for (int c = 0; c < CHANNELS; c++) begin
        if (mix[c]) begin
          applied = {applied, $sformatf(" %0d", c)};
        end else begin
          previous = {previous, $sformatf(" %0d", c)};
        end
      end
      text = {text, $sformatf("; it matches the applied one on channels%s and the previous one on channels%s",
                              applied, previous)};
    end
    return text;
  endfunction

  // The expectations already queued for the next TONE_LATENCY samples
  // carry both hypotheses, so the losing one is dropped from them as well.
  task automatic resolve_fork();
    fork_active = 1'b0;
    if (fork_main_ok) begin
      fork_outcome = 1;
    end else if (fork_alternate_ok) begin
      fork_outcome = 2;
      apply_time_register = apply_time_kept;
      for (int c = 0; c < CHANNELS; c++) begin
        active[c] = alternate[c];
        acc[c] = alternate_acc[c];
      end
    end else begin
      fork_outcome = 3;
      fail({"DAC matches neither the applied nor the previous configuration", fork_mix_text()});

      // The reference no longer knows the active configuration, and every
      // later DAC sample would fail on that alone
      finish_run();
    end
    for (int j = 0; j < 32; j++) begin
      if (expect_alternate_valid[j] && fork_outcome == 2) begin
        expect_i[j] = expect_alternate_i[j];
        expect_q[j] = expect_alternate_q[j];
        expect_uncertain_count[j] = 0;
      end
      expect_alternate_valid[j] = 1'b0;
    end
  endtask

  // ==========================================================================
  // Records
  // ==========================================================================

  task automatic record_step();
    // Missed triggers, checked every 256 cycles
    if ((core_time % 256) != 0) begin
      return;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      longint first;
      if (!active[c].enable || record_phase[c] != RECORD_ARMING) begin
        continue;
      end
      first = arm_high[c] + 2 * longint'(active[c].pre_pairs);
      if (first <= missed_reported[c]) begin
        first = missed_reported[c] + 1;
      end
      for (longint k = first; k <= y_latest[c]; k++) begin
        if (k > y_latest[c] - HISTORY + 64 && y_hit[c][k % HISTORY]) begin
          if (core_time > 64 * (k + 2 * longint'(active[c].post_pairs) + 2) + latency_high +
                          record_slack()) begin
            fail($sformatf("channel %0d: armed sample %0d hit and no record was sent", c, k));
            missed_reported[c] = y_latest[c];
          end
          break;
        end
      end
    end
  endtask

  // Every other channel may hold one record ahead in the framer
  function automatic longint record_slack();
    longint words;
    words = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      words += longint'(active[c].pre_pairs) + longint'(active[c].post_pairs) + 2;
    end
    if (ready_mode == READY_ALWAYS) begin
      return 2048 + 4 * words;
    end
    return 2048 + 16 * words;
  endfunction

  task automatic frame_step();
    if (frame_accepted_count == frame_seen) begin
      return;
    end
    frame_seen = frame_accepted_count;
    if (frame_accepted_first) begin
      record_header(frame_accepted_data);
    end else begin
      record_word(frame_accepted_data);
    end
  endtask

  task automatic record_header(input logic [63:0] word);
    int     c;
    int     pre_pairs;
    int     words;
    int     pre;
    int     post;
    longint t;
    bit     changed;
    bit     valid_now;
    bit     valid_before;
    longint detect_high;
    longint last_low;
    longint last_high;
    int     changed_expect;
    bit     current_match;
    bit     previous_match;
    if (record_channel >= 0) begin
      fail($sformatf("record of channel %0d cut short", record_channel));
    end
    c = int'(word[58:56]);
    changed = word[59];
    words = int'(word[50:41]);
    pre_pairs = int'(word[40:32]);
    t = longint'(word[31:0]);
    note_case_header(word);
    if (c >= CHANNELS || words <= pre_pairs) begin
      fail($sformatf("header %h names channel %0d with %0d words", word, c, words));
      record_channel = -1;
      return;
    end
    pre = 2 * pre_pairs;
    post = 2 * (words - pre_pairs);
    record_channel = c;
    record_trigger = t;
    record_pre = pre;
    record_words = words;
    record_word_index = 0;
    record_phase[c] = RECORD_OPEN;
    record_last_index = t - pre - 1;

    // Record length fields, from the setting before the last apply if it came after the trigger
    current_match = (pre_pairs == int'(active[c].pre_pairs)) &&
                    (words == int'(active[c].pre_pairs) + int'(active[c].post_pairs) + 1);
    previous_match = (pre_pairs == int'(previous_pre_pairs[c])) &&
                     (words == int'(previous_pre_pairs[c]) + int'(previous_post_pairs[c]) + 1);
    if (apply_times[c][0] > 64 * t + 63 + latency_high + 64) begin
      current_match = 1'b0;
    end else if (apply_times[c][0] <= 64 * t + 63) begin
      previous_match = 1'b0;
    end
    if (!current_match && !previous_match) begin
      fail($sformatf("channel %0d header PRE_PAIRS %0d WORDS %0d, RECORD holds %0d and %0d", c,
                     pre_pairs, words, active[c].pre_pairs, active[c].post_pairs));
    end

    // Latency bound from the last sample to the header
    if (core_time - (64 * (t + post - 1) + 63) < latency_high) begin
      latency_high = core_time - (64 * (t + post - 1) + 63);
      if (latency_high < 0) begin
        fail($sformatf("channel %0d header for trigger %0d came before its last sample", c, t));
        latency_high = 0;
      end
    end

    // Trigger rule
    if (t > y_latest[c] || t <= y_latest[c] - HISTORY + 64) begin
      fail($sformatf("channel %0d trigger sample %0d outside the reference history", c, t));
      return;
    end
    if (!y_hit[c][t % HISTORY]) begin
      fail($sformatf("channel %0d trigger sample %0d does not exceed THRESH", c, t));
    end
    valid_now = trigger_allowed(c, t, pre, arm_low[c], arm_high[c]);
    valid_before = (64 * t + 63 <= arm_event_time[c] + 64) &&
                   trigger_allowed(c, t, pre, previous_arm_low[c], previous_arm_high[c]);
    if (!valid_now && !valid_before) begin
      fail($sformatf("channel %0d trigger sample %0d breaks the arming rule (count from %0d to %0d, PRE %0d)",
                     c, t, arm_low[c], arm_high[c], pre));
    end
    if (!active[c].enable && 64 * t + 63 > apply_times[c][0] + 64 && valid_now) begin
      fail($sformatf("channel %0d triggered at sample %0d while disabled", c, t));
    end

    // CHANGED: 0 must be clear, 1 either, 2 must be set
    detect_high = 64 * t + 63 + latency_high;
    last_low = 64 * (t + post - 1) + 63;
    last_high = 64 * (t + post - 1) + 63 + latency_high;
    changed_expect = 0;
    for (int j = 0; j < 4; j++) begin
      longint time_apply;
      time_apply = apply_times[c][j];
      if (time_apply > 64 * t + 63) begin
        if (time_apply > detect_high + 64 && time_apply + 64 < last_low) begin
          changed_expect = 2;
        end else if (time_apply <= last_high + 64 && changed_expect == 0) begin
          changed_expect = 1;
        end
      end
    end
    if (changed) begin
      records_changed++;
    end
    if ((changed_expect == 0 && changed) || (changed_expect == 2 && !changed)) begin
      fail($sformatf("channel %0d record at sample %0d has CHANGED %b", c, t, changed));
    end

    // Round robin among records frozen at one sample
    if (t + post == record_last_freeze) begin
      int distance_now;
      distance_now = (c - record_group_first + CHANNELS) % CHANNELS;
      round_robin_checked++;
      if (distance_now <= record_group_distance) begin
        fail($sformatf("channel %0d served out of round-robin order", c));
      end
      record_group_distance = distance_now;
    end else begin
      record_group_first = c;
      record_group_distance = 0;
    end
    record_last_freeze = t + post;
  endtask

  task automatic note_case_header(input logic [63:0] word);
    if (!case_loaded) begin
      return;
    end
    for (int j = 0; j < case_headers; j++) begin
      if (case_params[5 + j] == word) begin
        case_header_seen[j] = 1'b1;
      end
    end
  endtask

  // The first armed hit given the range of the counting start
  function automatic bit trigger_allowed(input int c, input longint t, input int pre, input longint low,
                                         input longint high);
    longint start;
    start = (high < t - pre) ? high : t - pre;
    if (start < low) begin
      return 1'b0;
    end
    for (longint k = start + pre; k < t; k++) begin
      if (y_hit[c][k % HISTORY]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic record_word(input logic [63:0] word);
    int     c;
    longint sample;
    if (record_channel < 0) begin
      return;
    end
    c = record_channel;
    sample = record_trigger - record_pre + 2 * record_word_index;
    check_sample(c, sample, word[31:0]);
    check_sample(c, sample + 1, word[63:32]);
    record_word_index++;
    if (record_word_index == record_words) begin
      record_done(c);
    end
  endtask

  task automatic check_sample(input int c, input longint sample, input logic [31:0] value);
    logic [31:0] expected;
    longint      found;
    if (sample < 0 || sample > y_latest[c] || sample <= y_latest[c] - HISTORY + 64) begin
      fail($sformatf("channel %0d sample %0d outside the reference history", c, sample));
      return;
    end
    expected = {16'(y_i[c][sample % HISTORY]), 16'(y_q[c][sample % HISTORY])};
    found = -1;
    if (value === expected) begin
      found = sample;
    end else begin
      for (longint offset = -4; offset <= 4; offset++) begin
        longint other;
        other = sample + offset;
        if (found < 0 && other >= 0 && other <= y_latest[c] && other > y_latest[c] - HISTORY &&
            value === {16'(y_i[c][other % HISTORY]), 16'(y_q[c][other % HISTORY])}) begin
          found = other;
        end
      end
      fail($sformatf("channel %0d sample %0d is %h, expected %h%s", c, sample, value, expected,
                     (found >= 0) ? $sformatf(" (matches sample %0d)", found) : ""));
    end
    if (case_loaded && sample < case_samples) begin
      if (case_out[c * CASE_SAMPLES + int'(sample)] !== value) begin
        fail($sformatf("channel %0d sample %0d is %h, output file holds %h", c, sample, value,
                       case_out[c * CASE_SAMPLES + int'(sample)]));
      end
    end
    if (found == sample && y_clipped[c][sample % HISTORY]) begin
      saturated_checked++;
    end
    if (found >= 0) begin
      if (found - record_last_index > record_step_max) begin
        record_step_max = int'(found - record_last_index);
      end
      record_last_index = found;
    end
  endtask

  task automatic record_done(input int c);
    longint first_low;
    longint first_high;
    records_checked++;
    records_by_channel[c]++;
    if (record_words > longest_record[c]) begin
      longest_record[c] = record_words;
    end
    if (64 * record_step_max > interval_max) begin
      interval_max = 64 * record_step_max;
    end
    record_step_max = 0;
    record_channel = -1;
    record_phase[c] = RECORD_ARMING;
    record_end_time[c] = core_time;

    // First sample written after the unfreeze
    first_low = (core_time - 63 - latency_high) / 64 + 1;
    first_high = (core_time - 63) / 64 + 1;
    if (first_low < 0) begin
      first_low = 0;
    end
    previous_arm_low[c] = arm_low[c];
    previous_arm_high[c] = arm_high[c];
    arm_event_time[c] = core_time;
    arm_low[c] = (pending_holdoff[c] > first_low) ? pending_holdoff[c] : first_low;
    arm_high[c] = (pending_holdoff[c] > first_high) ? pending_holdoff[c] : first_high;
    missed_reported[c] = -1;
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct packed {
    logic        write;
    logic        select;
    logic [1:0]  trans;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] data;
    logic [15:0] tag;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  ahb_request_t address_phase;
  ahb_request_t data_phase;
  bit           ahb_junk = 1'b0;
  bit           address_active = 1'b0;
  bit           data_active = 1'b0;
  bit           address_moves = 1'b0;
  bit           late_data_pending = 1'b0;
  bit           data_phase_reset = 1'b0;
  bit           address_phase_reset = 1'b0;
  int           ahb_release_edges = 100;
  int           ahb_tag_next = 1;
  int           ahb_done_tag = 0;
  logic [31:0]  ahb_done_data [65536];
  bit           ahb_done_error [65536];
  int           reads_checked = 0;
  int           writes_refused = 0;

  task automatic hclk_pre();
    logic hready_value;
    if (hresetn === 1'b1) begin
      if (ahb_release_edges < 100) begin
        ahb_release_edges++;
      end
    end else begin
      ahb_release_edges = 0;
    end

    // Data phase completion
    if (data_active && ahb_hreadyout === 1'b1) begin
      ahb_complete(data_phase, ahb_hresp === 1'b1, ahb_hrdata, data_phase_reset || (hresetn !== 1'b1));
      data_active = 1'b0;
    end
    hready_value = ahb_hready;
    address_moves = address_active && (hready_value === 1'b1);
    address_phase_reset = (hresetn !== 1'b1) || (ahb_release_edges < 3);
  endtask

  // Write data comes late in the data phase, after the falling edge, with
  // its complement before it. AHB-Lite only asks for setup to the edge that
  // ends the phase, so a register that samples earlier takes the complement.
  task automatic hclk_drive();
    if (address_moves) begin
      data_phase = address_phase;
      data_active = 1'b1;
      data_phase_reset = address_phase_reset;
      address_active = 1'b0;
      ahb_hwdata = ~address_phase.data;
      late_data_pending = 1'b1;
    end
    if (!address_active && ahb_queue.size() > 0) begin
      address_phase = ahb_queue.pop_front();
      address_active = 1'b1;
    end
    if (address_active) begin
      ahb_hsel = address_phase.select;
      ahb_haddr = address_phase.address;
      ahb_htrans = address_phase.trans;
      ahb_hwrite = address_phase.write;
      ahb_hsize = address_phase.size;
    end else if (ahb_junk) begin
      ahb_hsel = random32() % 2 == 0;
      ahb_htrans = 2'(random32());
      ahb_haddr = 12'(random32());
      ahb_hwrite = random32() % 2 == 0;
      ahb_hsize = 3'(random32());
    end else begin
      ahb_hsel = random32() % 2 == 0;
      ahb_htrans = 2'b00;
      ahb_haddr = 12'(random32());
      ahb_hwrite = random32() % 2 == 0;
      ahb_hsize = 3'd2;
    end
    if (!address_moves && !data_active) begin
      ahb_hwdata = random32();
    end
    address_moves = 1'b0;
  endtask

  task automatic hclk_late();
    if (late_data_pending) begin
      ahb_hwdata = data_phase.data;
      late_data_pending = 1'b0;
    end
  endtask

  // Expected answer of a completed transfer
  task automatic ahb_complete(input ahb_request_t request, input bit error, input logic [31:0] data,
                              input bit in_reset);
    bit expect_error;
    bit either;
    bit real_transfer;
    int tag;
    tag = int'(request.tag);
    ahb_done_data[tag] = data;
    ahb_done_error[tag] = error;
    ahb_done_tag = tag;
    real_transfer = request.select && request.trans[1];
    expect_error = 1'b0;
    either = 1'b0;
    if (!real_transfer) begin
      expect_error = 1'b0;
    end else if (in_reset) begin
      either = 1'b0;
    end else if (request.size != 3'd2 || request.address[1:0] != 2'b00) begin
      expect_error = 1'b1;
    end else if (request.write && staging_address(request.address)) begin
      if (busy_state == 1) begin
        expect_error = 1'b1;
      end else if (busy_state == 2) begin
        either = 1'b1;
      end
    end
    if (!either && error != expect_error) begin
      fail($sformatf("%s of 0x%03h answered %s", request.write ? "write" : "read", request.address,
                     error ? "ERROR" : "OKAY"));
    end
    if (error) begin
      writes_refused++;
      return;
    end
    if (!real_transfer || in_reset || request.size != 3'd2 || request.address[1:0] != 2'b00) begin
      return;
    end
    if (request.write) begin
      register_write(request.address, request.data);
    end else begin
      register_read_check(request.address, data);
    end
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    int c;
    int register;
    if (staging_address(address) && busy_state == 2) begin
      busy_state = 0;
    end
    if (address == ADDR_APPLY) begin
      apply_register = data & (32'h100 | 32'((1 << CHANNELS) - 1));
      if (apply_register != 0) begin
        start_apply(apply_register[8:0]);
      end
    end else if (address >= ADDR_COEF && address < ADDR_COEF + 12'd64) begin
      staged_coef[(address - ADDR_COEF) / 4] = data[17:0];
    end else if (address >= ADDR_CHANNEL && address < ADDR_CHANNEL + 12'(CHANNELS * 32)) begin
      c = int'(address - ADDR_CHANNEL) / 32;
      register = (int'(address - ADDR_CHANNEL) % 32) / 4;
      staged[c] = decode_register(staged[c], register, data);
    end
  endtask

  task automatic start_apply(input logic [8:0] mask);
    longint written;
    busy_state = 1;
    apply_mask = mask;
    apply_pending = 1'b1;
    apply_may_skip = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      apply_snapshot[c] = staged[c];
    end
    for (int j = 0; j < 16; j++) begin
      apply_coef_snapshot[j] = staged_coef[j];
    end
    if (core_state != CORE_RUN) begin
      apply_waits_reset = 1'b1;
      apply_edge = 64;
    end else begin
      written = core_time;
      apply_edge = (written + 4 + 63) / 64 * 64;
      if (((written + 4) % 64) > 52 || ((written + 4) % 64) == 0) begin
        $display("BENCH NOTE T=%0d: apply written %0d cycles after a boundary", core_time, written % 64);
      end
    end
    apply_time_register = 32'(apply_edge);
  endtask

  task automatic register_read_check(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] expected;
    logic [31:0] care;
    int          c;
    int          register;
    care = 32'hFFFF_FFFF;
    expected = 32'd0;
    reads_checked++;
    if (address == ADDR_ID) begin
      expected = {16'h5DDC, 8'h01, 8'(CHANNELS)};
    end else if (address == ADDR_STATUS) begin
      care = 32'hFFFF_FFFC;
      if (data[0] == 1'b0) begin
        if (busy_state == 1) begin
          fail("STATUS.BUSY low before the apply loaded");
        end
        busy_state = 0;
      end else if (busy_state == 0) begin
        fail("STATUS.BUSY high with no apply");
      end
      if ($realtime - real'(core_reset_change_ns) > 24.0) begin
        if (data[1] !== (core_state != CORE_RUN)) begin
          fail($sformatf("STATUS.CORE_RESET %b", data[1]));
        end
      end
    end else if (address == ADDR_APPLY) begin
      expected = apply_register;
    end else if (address == ADDR_APPLY_TIME) begin
      if (busy_state != 0) begin
        care = 32'h0;
      end
      expected = apply_time_register;
    end else if (address >= ADDR_COEF && address < ADDR_COEF + 12'd64) begin
      expected = 32'(signed'(staged_coef[(address - ADDR_COEF) / 4])) & 32'h0003_FFFF;
    end else if (address >= ADDR_CHANNEL && address < ADDR_CHANNEL + 12'(CHANNELS * 32)) begin
      c = int'(address - ADDR_CHANNEL) / 32;
      register = (int'(address - ADDR_CHANNEL) % 32) / 4;
      expected = encode_register(staged[c], register);
    end
    if (((data ^ expected) & care) != 0 || $isunknown(data)) begin
      fail($sformatf("read of 0x%03h gave %h, expected %h", address, data, expected));
    end
  endtask

  // Blocking transfers
  task automatic ahb_issue(input bit write, input logic [11:0] address, input logic [31:0] data,
                           input logic [2:0] size, input logic [1:0] trans, input bit select, output int tag);
    ahb_request_t request;
    tag = ahb_tag_next;
    ahb_tag_next = (ahb_tag_next % 65535) + 1;
    request.write = write;
    request.select = select;
    request.trans = trans;
    request.size = size;
    request.address = address;
    request.data = data;
    request.tag = 16'(tag);
    ahb_queue.push_back(request);
  endtask

  task automatic ahb_wait(input int tag);
    int waited;
    waited = 0;
    while (!tag_done(tag)) begin
      @(posedge hclk);
      waited++;
      if (waited > 2000) begin
        fail("AHB transfer never completed");
        return;
      end
    end
  endtask

  function automatic bit tag_done(input int tag);
    if (ahb_done_tag >= tag) begin
      return (ahb_done_tag - tag) < 32768;
    end
    return (tag - ahb_done_tag) > 32768;
  endfunction

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    int tag;
    ahb_issue(1'b1, address, data, 3'd2, 2'b10, 1'b1, tag);
    ahb_wait(tag);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    int tag;
    ahb_issue(1'b0, address, 32'd0, 3'd2, 2'b10, 1'b1, tag);
    ahb_wait(tag);
    data = ahb_done_data[tag];
  endtask

  // ==========================================================================
  // Sequences shared by the tests
  // ==========================================================================

  task automatic wait_core(input int cycles);
    repeat (cycles) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) begin
      @(posedge hclk);
    end
  endtask

  task automatic wait_time(input longint t);
    while (core_state != CORE_RUN || core_time < t) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_running();
    int waited;
    waited = 0;
    while (core_state != CORE_RUN) begin
      @(posedge clk_core);
      waited++;
      if (waited > 1000) begin
        fail("core never left reset");
        return;
      end
    end
  endtask

  // Core reset bookkeeping at the assertion
  task automatic core_reset_assert();
    rst_core_n = 1'b0;
    rst_core_before_edge = 1'b0;
    core_reset_change_ns = longint'($realtime);
    core_state = CORE_RESET;
    time_valid = 1'b0;
    reset_assert_edge = core_post_pending ? core_edges + 1 : core_edges;
    reset_div4_rise_edge = -1;
    record_channel = -1;
    fork_active = 1'b0;
    for (int j = 0; j < 32; j++) begin
      expect_alternate_valid[j] = 1'b0;
    end
    if (apply_pending) begin
      apply_waits_reset = 1'b1;
    end else if (busy_state != 0) begin
      apply_pending = 1'b1;
      apply_waits_reset = 1'b1;
      apply_may_skip = 1'b1;
      apply_time_kept = apply_time_register;
    end
    if (busy_state == 1) begin
      busy_state = 2;
    end
  endtask

  task automatic ahb_reset_assert();
    hresetn = 1'b0;
    busy_state = 0;
    apply_register = '0;
    apply_time_register = '0;
    apply_time_kept = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      staged[c] = '0;
    end
    for (int j = 0; j < 16; j++) begin
      staged_coef[j] = '0;
    end
  endtask

  // A release lands clear of the bench's sample points, so the bench knows
  // which edge first samples it.
  task automatic release_core_reset();
    real phase;
    phase = ($realtime - 2.0) / core_period_ns;
    phase = phase - $floor(phase);
    if (phase >= 0.85) begin
      #((1.1 - phase) * core_period_ns);
    end
    rst_core_n = 1'b1;
    core_reset_change_ns = longint'($realtime);
  endtask

  task automatic release_ahb_reset();
    real phase;
    phase = ($realtime - hclk_phase_ns) / hclk_period_ns;
    phase = phase - $floor(phase);
    if (phase >= 0.85) begin
      #((1.1 - phase) * hclk_period_ns);
    end
    hresetn = 1'b1;
  endtask

  // Core reset of a given length, asserted at a random point of a cycle
  task automatic core_reset(input int cycles);
    @(posedge clk_core);
    #(real'(random_range(0, 700)) / 1000.0 * core_period_ns);
    core_reset_assert();
    #(real'(cycles) * core_period_ns);
    release_core_reset();
  endtask

  // Core reset asserted while clk_core is low, after an edge T with the given
  // value of T modulo 4, so that every divider state meets the assertion
  task automatic core_reset_low_phase(input int phase);
    int waited;
    waited = 0;
    forever begin
      @(posedge clk_core);
      #(0.6 * core_period_ns);
      waited++;
      if (core_state == CORE_RUN && (core_time % 4) == longint'(phase)) begin
        break;
      end
      if (waited > 1000) begin
        fail("no clk_core edge found for a core reset in the low phase");
        return;
      end
    end
    core_reset_assert();
    #(8.0 * core_period_ns);
    release_core_reset();
    wait_running();
  endtask

  // AHB reset of a given length, asserted at a random point of a cycle
  task automatic ahb_reset(input int cycles);
    @(posedge hclk);
    #(real'(random_range(0, 850)) / 1000.0 * hclk_period_ns);
    ahb_reset_assert();
    #(real'(cycles) * hclk_period_ns);
    release_ahb_reset();
  endtask

  // Both resets asserted at one instant, each released at its minimum length
  task automatic both_resets();
    @(posedge clk_core);
    #(real'(random_range(0, 700)) / 1000.0 * core_period_ns);
    core_reset_assert();
    ahb_reset_assert();
    fork
      begin
        #(8.0 * core_period_ns);
        release_core_reset();
      end
      begin
        #(32.0 * hclk_period_ns);
        release_ahb_reset();
      end
    join
  endtask

  // hresetn falls after time 0, so every simulator sees an edge on it.
  // rst_core_n falls after three clk_core edges with the pin high, so the
  // output of its synchronizer falls too, from any start state.
  task automatic power_on();
    logic [31:0] value;
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    #(1.0);
    hresetn = 1'b0;
    fork
      begin
        wait_core(3);
        #(0.25 * core_period_ns);
        core_reset_assert();
      end
      wait_hclk(34);
    join
    #(0.3 * hclk_period_ns);
    hresetn = 1'b1;
    wait_core(12);
    #(0.25 * core_period_ns);
    rst_core_n = 1'b1;
    core_reset_change_ns = longint'($realtime);
    wait_running();
    wait_hclk(4);
    ahb_read(ADDR_ID, value);
  endtask

  task automatic wait_idle_bus();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      ahb_read(ADDR_STATUS, status);
      polls++;
      if (polls > 400) begin
        fail("STATUS.BUSY never fell");
        return;
      end
    end while (status[0]);
  endtask

  // Apply with a check of APPLY_TIME
  task automatic apply(input logic [8:0] mask);
    logic [31:0] value;
    longint      expected_edge;
    while (core_state != CORE_RUN || (core_time % 64) >= 8) begin
      @(posedge hclk);
    end
    ahb_write(ADDR_APPLY, {23'd0, mask});
    expected_edge = apply_edge;
    wait_idle_bus();
    ahb_read(ADDR_APPLY_TIME, value);
    if (value !== 32'(expected_edge)) begin
      fail($sformatf("APPLY_TIME %0d, apply expected at %0d", value, expected_edge));
    end
    apply_time_register = value;
  endtask

  task automatic write_channel(input int c, input int register, input logic [31:0] data);
    ahb_write(channel_address(c, register), data);
  endtask

  task automatic write_coefficients();
    for (int j = 0; j < 16; j++) begin
      ahb_write(ADDR_COEF + 12'(4 * j), 32'(482 * (j + 1)));
    end
  endtask

  // Channels on distinct frequencies, one CIC null apart
  task automatic write_traffic(input int c, input int amplitude, input int pre_pairs, input int post_pairs,
                               input logic [31:0] threshold);
    write_channel(c, REG_FREQ, 32'h0100_0000 + 32'(c) * 32'h2000_0000);
    write_channel(c, REG_PHASE, random32());
    write_channel(c, REG_AMPL, 32'(amplitude));
    write_channel(c, REG_DELAY, random32());
    write_channel(c, REG_BASELINE, {16'(random_range(-8, 8)), 16'(random_range(-8, 8))});
    write_channel(c, REG_THRESH, threshold);
    write_channel(c, REG_RECORD, {7'd0, 9'(post_pairs), 7'd0, 9'(pre_pairs)});
    write_channel(c, REG_CTRL, 32'h3);
  endtask

  task automatic start_traffic(input int pre_pairs, input int post_pairs);
    write_coefficients();
    for (int c = 0; c < CHANNELS; c++) begin
      write_traffic(c, 4000, pre_pairs, post_pairs, 32'd40000);
    end
    adc_mode = ADC_LOOPBACK;
    pulse_enable = 1'b1;
    apply(9'h100 | 9'((1 << CHANNELS) - 1));
  endtask

  // Run until every record has been sent
  task automatic drain();
    int quiet;
    pulse_enable = 1'b0;
    ready_mode = READY_ALWAYS;
    quiet = 0;
    while (quiet < 3000) begin
      @(posedge clk_core);
      quiet++;
      if (frame_valid === 1'b1 || record_channel >= 0) begin
        quiet = 0;
      end
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    if (case_name == "") begin
      case_name = "workload";
    end
    play_case();
  endtask

  task automatic play_case();
    logic [31:0] value;
    longint      issue;
    int          kind;
    logic [11:0] address;
    logic [31:0] data;
    load_case(case_name);
    if (!case_loaded) begin
      return;
    end
    adc_mode = ADC_CASE;
    power_on();
    if (case_channels != CHANNELS) begin
      fail($sformatf("case %s has %0d channels, the design %0d", case_name, case_channels, CHANNELS));
      return;
    end
    for (int line = 0; line < CASE_WRITES; line++) begin
      issue = longint'(case_writes[line][79:48]);
      kind = int'(case_writes[line][47:44]);
      address = case_writes[line][43:32];
      data = case_writes[line][31:0];
      if (kind == 15) begin
        break;
      end
      wait_time(issue);
      case (kind)
        0: ahb_write(address, data);
        1: begin
          if ((issue % 64) >= 16) begin
            fail($sformatf("schedule line %0d: APPLY at t_issue %0d modulo 64 >= 16", line, issue));
          end
          ahb_write(address, data);
          if (apply_pending && apply_edge != issue - (issue % 64) + 64) begin
            fail($sformatf("schedule line %0d: apply edge %0d, the case expects %0d", line, apply_edge,
                           issue - (issue % 64) + 64));
          end
          apply_time_register = 32'(issue - (issue % 64) + 64);
        end
        2: begin
          wait_idle_bus();
          ahb_read(ADDR_APPLY_TIME, value);
        end
        default: fail($sformatf("schedule line %0d: kind %0d", line, kind));
      endcase
    end
    wait_time(case_cycles - 1);
    if (records_checked < case_records && ready_mode != READY_MIXED) begin
      fail($sformatf("%0d records received, the case expects at least %0d", records_checked, case_records));
    end
    for (int j = 0; j < case_headers; j++) begin
      if (!case_header_seen[j]) begin
        fail($sformatf("header %h of the case was not received", case_params[5 + j]));
      end
    end
  endtask

  task automatic test_case();
    string ready;
    if (case_name == "") begin
      fail("test=case needs +case=NAME");
      return;
    end
    if ($value$plusargs("ready=%s", ready)) begin
      if (ready == "random") begin
        ready_mode = READY_RANDOM;
        ready_percent = 50;
      end else if (ready == "single") begin
        ready_mode = READY_SINGLE;
      end else if (ready == "mixed") begin
        ready_mode = READY_MIXED;
      end else if (ready == "onvalid") begin
        ready_mode = READY_ON_VALID;
      end
    end
    play_case();
  endtask

  // Random and single-cycle stalls, every word checked
  task automatic test_stalls();
    if (case_name == "") begin
      case_name = "workload";
    end
    ready_mode = READY_MIXED;
    play_case();
    if (frame_stalled_count < 50) begin
      fail($sformatf("only %0d stalled frame words", frame_stalled_count));
    end
  endtask

  // Sums that clip at both rails, saturated distances, then noise through
  // taps of high gain
  task automatic test_fullscale();
    int last;
    int waited;
    int long_records;
    power_on();
    write_coefficients();
    last = CHANNELS - 1;

    // Tones entering and leaving the sum at apply edges, with no record open
    for (int c = 0; c < CHANNELS; c++) begin
      write_channel(c, REG_FREQ, 32'h0234_5678 + 32'(c) * 32'h0111_0000);
      write_channel(c, REG_PHASE, 32'(c) * 32'h2000_0000);
      write_channel(c, REG_AMPL, 32'(2500 + 700 * c));
      write_channel(c, REG_DELAY, 32'd0);
      write_channel(c, REG_THRESH, 32'hFFFF_FFFF);
      write_channel(c, REG_RECORD, 32'h0003_0002);
      write_channel(c, REG_CTRL, 32'h2);
    end
    apply(9'((1 << CHANNELS) - 1));
    wait_core(100);
    for (int c = 0; c < CHANNELS; c++) begin
      write_channel(c, REG_CTRL, 32'h1);
      apply(9'(1 << c));
      wait_core(100);
    end
    write_channel(0, REG_CTRL, 32'h0);
    apply(9'h1);
    wait_core(100);
    write_channel(0, REG_CTRL, 32'h1);
    write_channel(last, REG_CTRL, 32'h0);
    apply(9'h1 | 9'(1 << last));
    wait_core(100);
    for (int c = 0; c < CHANNELS; c++) begin
      write_channel(c, REG_CTRL, 32'h0);
    end
    apply(9'((1 << CHANNELS) - 1));
    wait_core(100);
    if (mask_changes_checked < CHANNELS + 3) begin
      fail($sformatf("%0d tones entered or left the DAC sum where the DAC shows it, %0d expected",
                     mask_changes_checked, CHANNELS + 3));
    end

    // Full-scale sums
    for (int c = 0; c < CHANNELS; c++) begin
      write_channel(c, REG_FREQ, 32'h0123_4567);
      write_channel(c, REG_PHASE, 32'd0);
      write_channel(c, REG_AMPL, 32'd19897);
      write_channel(c, REG_DELAY, 32'd0);
      write_channel(c, REG_THRESH, 32'hFFFF_FFFF);
      write_channel(c, REG_RECORD, 32'h0003_0002);
      write_channel(c, REG_CTRL, 32'h3);
    end
    apply(9'h100 | 9'((1 << CHANNELS) - 1));
    wait_core(2500);
    for (int c = 0; c < CHANNELS; c++) begin
      write_channel(c, REG_AMPL, 32'h0000_8000);
    end
    apply(9'((1 << CHANNELS) - 1));
    wait_core(2500);
    for (int c = 0; c < CHANNELS; c++) begin
      write_channel(c, REG_AMPL, (c % 2 == 0) ? 32'h0000_7FFF : 32'h0000_8000);
      write_channel(c, REG_PHASE, 32'(c) * 32'h1000_0000);
      write_channel(c, REG_FREQ, 32'h0123_4567 + 32'(c) * 32'h0080_0000);
    end
    apply(9'((1 << CHANNELS) - 1));
    wait_core(2500);
    if (dac_clipped_checked == 0) begin
      fail("no DAC sample of a clipped tone sum checked");
    end

    // Every channel on one tone, summed to full scale and looped back at
    // unit gain. Taps of twice the gain make every FIR saturate inside the
    // records.
    for (int j = 0; j < 16; j++) begin
      ahb_write(ADDR_COEF + 12'(4 * j), 32'(964 * (j + 1)));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      write_channel(c, REG_AMPL, 32'(19897 / CHANNELS));
      write_channel(c, REG_THRESH, 32'hFFFF_FFFE);
      write_channel(c, REG_BASELINE, 32'h8000_8000);
      write_channel(c, REG_FREQ, 32'h0123_4567);
      write_channel(c, REG_PHASE, 32'd0);
      write_channel(c, REG_DELAY, 32'(-(TONE_LATENCY + LOOP_DELAY) * 32'h0123_4567) - 32'h2000_0000);
      write_channel(c, REG_CTRL, 32'h3);
    end
    adc_mode = ADC_LOOPBACK;
    loop_shift = 0;
    pulse_enable = 1'b1;
    pulse_period = 2048;
    pulse_width = 1024;
    apply(9'h100 | 9'((1 << CHANNELS) - 1));
    wait_core(10000);
    drain();
    if (saturated_checked == 0) begin
      fail("no saturated output sample reached a record");
    end

    // Noise of a few LSB through taps of high gain near the band edge, in
    // records of 1,022 samples on every channel. An error in the low bits
    // of the decimation chain, which the other runs round away, then shows
    // in some tens of output samples of each record.
    for (int j = 0; j < 16; j++) begin
      ahb_write(ADDR_COEF + 12'(4 * j), 32'(EDGE_TAPS[j]));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      set_hit_always(c);
      write_channel(c, REG_RECORD, 32'h00FF_00FF);
      longest_record[c] = 0;
    end
    pulse_enable = 1'b0;
    apply(9'h100 | 9'((1 << CHANNELS) - 1));
    waited = 0;
    do begin
      wait_core(64);
      waited += 64;
      long_records = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (longest_record[c] >= 511) begin
          long_records++;
        end
      end
    end while (long_records < CHANNELS && waited < 100000);
    if (long_records < CHANNELS) begin
      fail($sformatf("%0d of %0d channels sent a record of 1,022 samples under the edge taps", long_records,
                     CHANNELS));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      write_channel(c, REG_CTRL, 32'h0);
    end
    apply(9'((1 << CHANNELS) - 1));
    drain();
  endtask

  // Disable and enable mid-traffic, mid-readout and during capture
  task automatic test_enable();
    longint trigger;
    int     last;
    power_on();
    last = CHANNELS - 1;
    pulse_period = 2048;
    pulse_width = 512;
    start_traffic(4, 15);
    wait_core(5000);

    // Disable and enable one channel mid-traffic
    write_channel(1, REG_CTRL, 32'h0);
    apply(9'(1 << 1));
    wait_core(4000);
    write_channel(1, REG_CTRL, 32'h3);
    apply(9'(1 << 1));
    wait_core(2000);

    // Disable during a readout held by frame_ready
    wait_record(last);
    ready_mode = READY_HOLD;
    write_channel(last, REG_CTRL, 32'h0);
    apply(9'(1 << last));
    wait_core(300);
    if (record_channel != last) begin
      fail($sformatf("the readout of channel %0d was not held open", last));
    end
    ready_mode = READY_ALWAYS;
    wait_core(3000);
    write_channel(last, REG_CTRL, 32'h1);
    apply(9'(1 << last));

    // Apply during post-trigger capture sets CHANGED and keeps the record's length
    wait_trigger(last, trigger);
    wait_time(64 * trigger + 63 + latency_high + 64);
    write_channel(last, REG_AMPL, 32'd3000);
    write_channel(last, REG_RECORD, 32'h000B_0005);
    apply(9'(1 << last));
    wait_core(3000);

    // Apply while frozen leaves CHANGED clear
    wait_trigger(0, trigger);
    ready_mode = READY_HOLD;
    wait_time(64 * (trigger + 31) + 63 + latency_high + 64);
    write_channel(0, REG_AMPL, 32'd3500);
    apply(9'(1 << 0));
    wait_core(200);
    ready_mode = READY_ALWAYS;
    wait_core(3000);

    // Disable during post-trigger capture
    wait_trigger(last, trigger);
    wait_time(64 * trigger + 63 + latency_high + 64);
    write_channel(last, REG_CTRL, 32'h0);
    apply(9'(1 << last));
    wait_core(4000);

    // Enable again after the holdoff
    write_channel(last, REG_CTRL, 32'h3);
    apply(9'(1 << last));
    wait_core(5000);
    drain();
    if (records_changed == 0) begin
      fail("no record with CHANGED set");
    end

    // Restart of a stopped channel without RELOAD, checked from its first
    // counted sample. Channel 1 carries a surviving mutant of its clk_div2
    // gate, which acts only while the channel is stopped.
    write_channel(1, REG_CTRL, 32'h0);
    apply(9'h2);
    wait_core(3000);
    set_hit_always(1);
    write_channel(1, REG_CTRL, 32'h1);
    apply(9'h2);
    expect_record_from(1, longint'(apply_time_register) / 64 + 32, "a restart");
    wait_record(1);
    write_channel(1, REG_CTRL, 32'h0);
    apply(9'h2);
    drain();
    if (holdoff_records_checked == 0) begin
      fail("no record checked from the end of a holdoff");
    end
  endtask

  task automatic wait_record(input int c);
    int waited;
    waited = 0;
    while (record_channel != c) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("no record of channel %0d", c));
        return;
      end
    end
  endtask

  // With THRESH 0 and the baseline far off every sample hits, so the first
  // record after a holdoff starts at its first counted sample.
  task automatic expect_record_from(input int c, input longint first, input string after);
    wait_record(c);
    if (record_channel != c) begin
      return;
    end
    if (record_trigger != first + record_pre) begin
      fail($sformatf("channel %0d: first record after %s triggered at sample %0d, not %0d", c, after,
                     record_trigger, first + record_pre));
    end else begin
      holdoff_records_checked++;
    end
  endtask

  task automatic set_hit_always(input int c);
    write_channel(c, REG_THRESH, 32'h0);
    write_channel(c, REG_BASELINE, 32'h4000_4000);
  endtask

  // A trigger that the design must take, from the reference
  task automatic wait_trigger(input int c, output longint trigger);
    int waited;
    waited = 0;
    trigger = -1;
    while (trigger < 0) begin
      @(posedge clk_core);
      if (record_phase[c] == RECORD_ARMING && active[c].enable) begin
        trigger = first_hit(c, arm_high[c] + 2 * longint'(active[c].pre_pairs), y_latest[c], 0);
      end
      waited++;
      if (waited > 20000) begin
        fail($sformatf("no trigger of channel %0d", c));
        return;
      end
    end
  endtask

  // hresetn asserted in each cycle of an apply
  // Every channel gets a new tone at each step. The sum of the tones stays
  // below full scale, so a channel that loads apart from the others shows
  // at the DAC.
  task automatic test_ahb_reset_apply();
    int          outcomes [4];
    logic [31:0] value;
    for (int j = 0; j < 4; j++) begin
      outcomes[j] = 0;
    end
    power_on();
    write_coefficients();
    for (int c = 0; c < CHANNELS; c++) begin
      write_reset_apply_tone(c, 0);
    end
    apply(9'h100 | 9'((1 << CHANNELS) - 1));
    wait_core(200);
    for (int offset = 0; offset < 24; offset++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        write_reset_apply_tone(c, offset);
      end
      while ((core_time % 64) >= 8) begin
        @(posedge hclk);
      end
      ahb_write(ADDR_APPLY, 32'((1 << CHANNELS) - 1));
      apply_may_skip = 1'b1;
      fork_outcome = 0;
      wait_hclk(offset);
      ahb_reset(32);
      first_cycle_reads();
      for (int c = 0; c < CHANNELS; c++) begin
        ahb_read(channel_address(c, REG_FREQ), value);
        ahb_read(channel_address(c, REG_PHASE), value);
        ahb_read(channel_address(c, REG_AMPL), value);
        ahb_read(channel_address(c, REG_CTRL), value);
      end
      wait_time(apply_edge + 80);
      if (fork_active || apply_pending) begin
        wait_core(100);
      end
      if (fork_outcome == 0) begin
        fail($sformatf("apply with hresetn %0d hclk cycles after APPLY was never resolved", offset));
      end
      outcomes[fork_outcome]++;
      apply_pending = 1'b0;
      wait_core(random_range(0, 63));
    end
    $display("BENCH NOTE hresetn during an apply: %0d loaded, %0d not loaded", outcomes[1], outcomes[2]);
    if (outcomes[1] == 0 || outcomes[2] == 0) begin
      fail("the sweep did not reach both outcomes of an hresetn during an apply");
    end
  endtask

  // Distinct frequency, random phase and an amplitude that keeps the sum
  // of every channel's tone below full scale
  task automatic write_reset_apply_tone(input int c, input int step);
    write_channel(c, REG_THRESH, 32'hFFFF_FFFF);
    write_channel(c, REG_FREQ, 32'h0200_0000 + 32'(step) * 32'h0011_0000 + 32'(c) * 32'h0530_0000);
    write_channel(c, REG_PHASE, random32());
    write_channel(c, REG_AMPL, 32'((2000 + 300 * step + 400 * c) * 2 / CHANNELS));
    write_channel(c, REG_CTRL, 32'h3);
  endtask

  // Every register reads its reset value in the first served cycle
  task automatic first_cycle_reads();
    int tags [8];
    @(posedge hclk);
    @(posedge hclk);
    ahb_issue(1'b0, ADDR_ID, 32'd0, 3'd2, 2'b10, 1'b1, tags[0]);
    ahb_issue(1'b0, ADDR_STATUS, 32'd0, 3'd2, 2'b10, 1'b1, tags[1]);
    ahb_issue(1'b0, ADDR_APPLY, 32'd0, 3'd2, 2'b10, 1'b1, tags[2]);
    ahb_issue(1'b0, ADDR_APPLY_TIME, 32'd0, 3'd2, 2'b10, 1'b1, tags[3]);
    ahb_issue(1'b0, ADDR_COEF, 32'd0, 3'd2, 2'b10, 1'b1, tags[4]);
    ahb_issue(1'b0, channel_address(0, REG_FREQ), 32'd0, 3'd2, 2'b10, 1'b1, tags[5]);
    ahb_issue(1'b0, channel_address(0, REG_AMPL), 32'd0, 3'd2, 2'b10, 1'b1, tags[6]);
    ahb_issue(1'b0, channel_address(0, REG_CTRL), 32'd0, 3'd2, 2'b10, 1'b1, tags[7]);
    ahb_wait(tags[7]);
  endtask

  // Core reset mid-record, a pending apply, and a reset in each handshake cycle
  task automatic test_core_reset();
    int          outcomes [4];
    logic [31:0] value;
    longint      first_edge;
    for (int j = 0; j < 4; j++) begin
      outcomes[j] = 0;
    end
    power_on();

    // Core reset between edges, in each divider state
    for (int phase = 0; phase < 4; phase++) begin
      wait_core(40);
      core_reset_low_phase(phase);
    end
    pulse_period = 2048;
    pulse_width = 512;
    start_traffic(4, 7);
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    wait_core(3000);

    // Core reset alone in the middle of a record
    while (record_channel < 0 || record_word_index < 3) begin
      @(posedge clk_core);
    end
    core_reset(8);
    wait_running();
    set_hit_always(0);
    apply(9'h100 | 9'((1 << CHANNELS) - 1));
    check_staging_kept();
    expect_record_from(0, longint'(apply_time_register) / 64 + 32, "a core reset");
    wait_next_record("the core reset in mid-record");
    write_channel(0, REG_THRESH, 32'd40000);
    write_channel(0, REG_BASELINE, 32'h0);
    apply(9'h1);
    if (holdoff_records_checked == 0) begin
      fail("no record checked from the end of the holdoff after a core reset");
    end

    // Apply written while the core is in reset
    fork
      core_reset(200);
      begin
        wait_core(40);
        ahb_read(ADDR_STATUS, value);
        if (value[1] !== 1'b1) begin
          fail("STATUS.CORE_RESET low during a core reset");
        end
        ahb_write(ADDR_APPLY, 32'h100 | 32'((1 << CHANNELS) - 1));
      end
    join
    wait_running();
    wait_idle_bus();
    ahb_read(ADDR_APPLY_TIME, value);
    if (value != 32'd64) begin
      fail($sformatf("APPLY_TIME %0d after an apply that waited for the core reset", value));
    end
    wait_core(2500);

    // Core reset in each cycle of an apply handshake
    ready_mode = READY_ALWAYS;
    pulse_enable = 1'b0;
    adc_mode = ADC_ZERO;
    for (int c = 0; c < CHANNELS; c++) begin
      write_channel(c, REG_THRESH, 32'hFFFF_FFFF);
      write_channel(c, REG_CTRL, 32'h0);
    end
    apply(9'((1 << CHANNELS) - 1));
    drain();
    for (int offset = 0; offset < 100; offset += 2) begin
      write_channel(0, REG_FREQ, 32'h0300_0000 + 32'(offset) * 32'h0001_0000);
      write_channel(0, REG_AMPL, 32'(1500 + 37 * offset));
      write_channel(0, REG_CTRL, 32'h3);
      while ((core_time % 64) >= 8 || core_time < 128) begin
        @(posedge hclk);
      end
      ahb_write(ADDR_APPLY, 32'h1);
      first_edge = apply_edge;
      wait_core(offset);
      core_reset(8);
      wait_running();
      wait_time(64 + TONE_LATENCY + 60);
      wait_idle_bus();
      ahb_read(ADDR_APPLY_TIME, value);
      if (fork_outcome == 2 && value != 32'(first_edge)) begin
        fail($sformatf("core reset %0d cycles after APPLY: apply kept, but APPLY_TIME %0d, not %0d", offset,
                       value, first_edge));
      end
      if (fork_outcome != 2 && value != 32'd64) begin
        fail($sformatf("core reset %0d cycles after APPLY: apply repeated, but APPLY_TIME %0d", offset, value));
      end
      outcomes[fork_outcome]++;
      fork_outcome = 0;
      write_channel(0, REG_CTRL, 32'h0);
      apply(9'h1);
    end
    $display("BENCH NOTE core reset during an apply: %0d loaded after the reset, %0d kept, %0d at once",
             outcomes[1], outcomes[2], outcomes[0]);

    // Both resets together at their minimum lengths
    both_resets();
    wait_running();
    wait_hclk(4);
    first_cycle_reads();
    start_traffic(4, 7);
    wait_next_record("both resets");
    scan_reset();
    drain();
  endtask

  task automatic wait_next_record(input string after);
    int count;
    int waited;
    count = records_checked;
    waited = 0;
    while (records_checked == count) begin
      @(posedge clk_core);
      waited++;
      if (waited > 12000) begin
        fail({"no record checked after ", after});
        return;
      end
    end
  endtask

  // Core reset in scan mode, with a word of channel 0 held on the pins
  task automatic scan_reset();
    int waited;
    waited = 0;
    while (frame_valid !== 1'b1 || record_channel != 0 || record_word_index > record_words - 4) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000) begin
        fail("no record to hold for the scan-mode reset");
        return;
      end
    end
    ready_mode = READY_HOLD;
    scan_request = 1'b1;
    while (core_state != CORE_SCAN) begin
      @(posedge clk_core);
    end
    wait_core(16);
    if (frame_valid !== 1'b1) begin
      fail("no frame word held in scan mode");
    end

    // Reset in scan mode and out of it, with every channel disabled after it
    #(0.3 * core_period_ns);
    rst_core_n = 1'b0;
    scan_reset_edge = core_edges;
    wait_core(12);
    ready_mode = READY_ALWAYS;
    #(0.25 * core_period_ns);
    rst_core_n = 1'b1;
    wait_core(200);
    #(0.25 * core_period_ns);
    rst_core_n = 1'b0;
    wait_core(12);

    // Back to the functional mode with the reset held
    @(negedge clk_core);
    #(0.1 * core_period_ns);
    scan_mode = 1'b0;
    scan_reset_edge = -1;
    core_reset_assert();
    wait_core(10);
    release_core_reset();
    wait_running();
  endtask

  task automatic check_staging_kept();
    logic [31:0] value;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int register = 0; register < 8; register++) begin
        ahb_read(channel_address(c, register), value);
      end
    end
    for (int j = 0; j < 16; j++) begin
      ahb_read(ADDR_COEF + 12'(4 * j), value);
    end
  endtask

  // Error answers, the busy refusal and back-to-back transfers
  task automatic test_ahb();
    logic [31:0] value;
    int          tags [16];
    logic [11:0] unmapped [8];
    power_on();

    // Reset values
    unmapped[0] = 12'h010;
    unmapped[1] = 12'h03C;
    unmapped[2] = 12'h080;
    unmapped[3] = 12'h0FC;
    unmapped[4] = ADDR_CHANNEL + 12'(CHANNELS * 32);
    unmapped[5] = ADDR_CHANNEL + 12'(CHANNELS * 32) + 12'h01C;
    unmapped[6] = 12'h800;
    unmapped[7] = 12'hFFC;
    ahb_read(ADDR_ID, value);
    ahb_read(ADDR_STATUS, value);
    ahb_read(ADDR_APPLY, value);
    ahb_read(ADDR_APPLY_TIME, value);
    check_staging_kept();
    for (int j = 0; j < 8; j++) begin
      ahb_read(unmapped[j], value);
    end

    // Every named field, and no other bit
    for (int c = 0; c < CHANNELS; c++) begin
      for (int register = 0; register < 8; register++) begin
        ahb_write(channel_address(c, register), random32());
      end
    end
    for (int j = 0; j < 16; j++) begin
      ahb_write(ADDR_COEF + 12'(4 * j), random32());
    end
    check_staging_kept();

    // Read-only and unmapped writes are ignored
    ahb_write(ADDR_ID, random32());
    ahb_write(ADDR_STATUS, random32());
    ahb_write(ADDR_APPLY_TIME, random32());
    for (int j = 0; j < 8; j++) begin
      ahb_write(unmapped[j], random32());
    end
    ahb_read(ADDR_ID, value);
    ahb_read(ADDR_STATUS, value);
    ahb_read(ADDR_APPLY_TIME, value);
    for (int j = 0; j < 8; j++) begin
      ahb_read(unmapped[j], value);
    end

    // APPLY bits outside the channel mask and COEF start no apply
    ahb_write(ADDR_APPLY, ~(32'h100 | 32'((1 << CHANNELS) - 1)));
    ahb_read(ADDR_STATUS, value);
    ahb_read(ADDR_APPLY, value);

    // Sizes other than a word, and unaligned addresses
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb_issue(1'b1, channel_address(1, REG_FREQ), random32(), 3'(size), 2'b10, 1'b1, tags[0]);
        ahb_issue(1'b0, channel_address(1, REG_FREQ), 32'd0, 3'(size), 2'b10, 1'b1, tags[1]);
        ahb_wait(tags[1]);
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_issue(1'b1, channel_address(1, REG_PHASE) + 12'(offset), random32(), 3'd2, 2'b10, 1'b1, tags[0]);
      ahb_issue(1'b0, channel_address(1, REG_PHASE) + 12'(offset), 32'd0, 3'd2, 2'b11, 1'b1, tags[1]);
      ahb_wait(tags[1]);
    end
    ahb_read(channel_address(1, REG_FREQ), value);
    ahb_read(channel_address(1, REG_PHASE), value);

    // IDLE, BUSY and unselected transfers do nothing
    ahb_issue(1'b1, channel_address(CHANNELS - 1, REG_DELAY), random32(), 3'd2, 2'b00, 1'b1, tags[0]);
    ahb_issue(1'b1, channel_address(CHANNELS - 1, REG_DELAY), random32(), 3'd2, 2'b01, 1'b1, tags[1]);
    ahb_issue(1'b1, channel_address(CHANNELS - 1, REG_DELAY), random32(), 3'd2, 2'b10, 1'b0, tags[2]);
    ahb_issue(1'b0, channel_address(CHANNELS - 1, REG_DELAY), 32'd0, 3'd2, 2'b10, 1'b1, tags[3]);
    ahb_wait(tags[3]);

    // A transfer held by another slave's wait state
    @(posedge hclk);
    other_slave_wait = 1'b1;
    ahb_issue(1'b1, channel_address(CHANNELS - 1, REG_THRESH), 32'h1234_5678, 3'd2, 2'b10, 1'b1, tags[0]);
    wait_hclk(3);
    other_slave_wait = 1'b0;
    ahb_wait(tags[0]);
    ahb_read(channel_address(CHANNELS - 1, REG_THRESH), value);

    // Back to back: the second write stands, a read after a write sees it
    ahb_issue(1'b1, channel_address(CHANNELS - 1, REG_FREQ), 32'hAAAA_5555, 3'd2, 2'b10, 1'b1, tags[0]);
    ahb_issue(1'b1, channel_address(CHANNELS - 1, REG_FREQ), 32'h1357_9BDF, 3'd2, 2'b11, 1'b1, tags[1]);
    ahb_issue(1'b0, channel_address(CHANNELS - 1, REG_FREQ), 32'd0, 3'd2, 2'b10, 1'b1, tags[2]);
    ahb_issue(1'b1, channel_address(CHANNELS - 1, REG_THRESH), 32'h0BAD_F00D, 3'd2, 2'b10, 1'b1, tags[3]);
    ahb_issue(1'b0, channel_address(CHANNELS - 1, REG_THRESH), 32'd0, 3'd2, 2'b11, 1'b1, tags[4]);
    ahb_issue(1'b1, ADDR_COEF + 12'd8, 32'h0001_2345, 3'd2, 2'b10, 1'b1, tags[5]);
    ahb_issue(1'b0, ADDR_COEF + 12'd8, 32'd0, 3'd2, 2'b10, 1'b1, tags[6]);
    ahb_wait(tags[6]);

    // Read right behind a write of all ones: only the named bits come back
    for (int register = 0; register < 8; register++) begin
      ahb_issue(1'b1, channel_address(CHANNELS - 1, register), 32'hFFFF_FFFF, 3'd2, 2'b10, 1'b1, tags[0]);
      ahb_issue(1'b0, channel_address(CHANNELS - 1, register), 32'd0, 3'd2, 2'b10, 1'b1, tags[1]);
    end
    ahb_issue(1'b1, ADDR_COEF + 12'd60, 32'hFFFF_FFFF, 3'd2, 2'b10, 1'b1, tags[0]);
    ahb_issue(1'b0, ADDR_COEF + 12'd60, 32'd0, 3'd2, 2'b10, 1'b1, tags[1]);
    ahb_issue(1'b1, ADDR_APPLY_TIME, 32'hFFFF_FFFF, 3'd2, 2'b10, 1'b1, tags[0]);
    ahb_issue(1'b0, ADDR_APPLY_TIME, 32'd0, 3'd2, 2'b10, 1'b1, tags[1]);
    ahb_issue(1'b1, unmapped[1], 32'hFFFF_FFFF, 3'd2, 2'b10, 1'b1, tags[0]);
    ahb_issue(1'b0, unmapped[1], 32'd0, 3'd2, 2'b10, 1'b1, tags[1]);
    ahb_wait(tags[1]);

    // Busy refusal: staging, COEF and APPLY answer ERROR and keep their values
    for (int c = 0; c < CHANNELS; c++) begin
      write_traffic(c, 3000, 2, 3, 32'hFFFF_FFFF);
    end
    while (core_state != CORE_RUN || (core_time % 64) >= 8) begin
      @(posedge hclk);
    end
    ahb_issue(1'b1, ADDR_APPLY, 32'h1FF, 3'd2, 2'b10, 1'b1, tags[0]);
    ahb_issue(1'b1, channel_address(0, REG_FREQ), 32'h0700_0000, 3'd2, 2'b10, 1'b1, tags[1]);
    ahb_issue(1'b1, channel_address(0, REG_AMPL), 32'd100, 3'd2, 2'b10, 1'b1, tags[2]);
    ahb_issue(1'b1, ADDR_COEF + 12'd12, 32'h0000_0001, 3'd2, 2'b10, 1'b1, tags[3]);
    ahb_issue(1'b1, ADDR_APPLY, 32'h002, 3'd2, 2'b10, 1'b1, tags[4]);
    ahb_issue(1'b1, channel_address(CHANNELS - 1, REG_RECORD), 32'h0001_0001, 3'd2, 2'b10, 1'b1, tags[5]);
    ahb_issue(1'b1, ADDR_ID, 32'h0, 3'd2, 2'b10, 1'b1, tags[6]);
    ahb_issue(1'b0, channel_address(0, REG_FREQ), 32'd0, 3'd2, 2'b10, 1'b1, tags[7]);
    ahb_issue(1'b0, ADDR_STATUS, 32'd0, 3'd2, 2'b10, 1'b1, tags[8]);
    ahb_issue(1'b0, ADDR_APPLY, 32'd0, 3'd2, 2'b10, 1'b1, tags[9]);
    ahb_wait(tags[9]);
    for (int j = 1; j <= 5; j++) begin
      if (!ahb_done_error[tags[j]]) begin
        fail($sformatf("write %0d of the busy burst was not refused", j));
      end
    end
    if (ahb_done_data[tags[8]][0] !== 1'b1) begin
      fail("STATUS.BUSY low right after APPLY");
    end
    wait_idle_bus();
    ahb_read(ADDR_APPLY_TIME, value);
    ahb_write(channel_address(0, REG_FREQ), 32'h0700_0000);
    ahb_read(channel_address(0, REG_FREQ), value);
    wait_core(2000);

    // hresetn alone in mid-traffic: the core keeps its configuration
    pulse_period = 2048;
    pulse_width = 512;
    start_traffic(4, 7);
    wait_core(3000);
    while (record_channel < 0) begin
      @(posedge clk_core);
    end
    fork
      ahb_reset(32);
      begin
        wait_hclk(4);
        ahb_write(channel_address(1, REG_FREQ), 32'h7777_0000);
        ahb_write(ADDR_COEF, 32'h0000_1111);
        ahb_write(ADDR_APPLY, 32'h1FF);
      end
    join
    first_cycle_reads();
    ahb_write(channel_address(CHANNELS - 1, REG_PHASE), 32'h2468_ACE0);
    ahb_read(channel_address(CHANNELS - 1, REG_PHASE), value);
    check_staging_kept();
    wait_core(4000);

    // Both resets together at their minimum lengths
    both_resets();
    wait_running();
    first_cycle_reads();
    start_traffic(4, 7);
    wait_core(3000);
    drain();
  endtask

  // Reset from a random state, with both resets at their minimum lengths
  task automatic test_reset_random();
    int junk_cycles;
    adc_mode = ADC_RANDOM;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    ahb_junk = 1'b1;
    #(real'(random_range(200, 1800)) / 1000.0);
    ahb_reset_assert();
    fork

      // The pin is held high for three clk_core edges before it falls, so
      // the two-flop release synchronizer is high and its output falls with
      // the pin. A fall before the first edge leaves a synchronizer that
      // starts low with no edge, and the registers it clears keep their
      // random start values.
      begin
        wait_core(3);
        #(real'(random_range(250, 700)) / 1000.0 * core_period_ns);
        core_reset_assert();
        #(8.0 * core_period_ns);
        release_core_reset();
      end
      begin
        junk_cycles = random_range(0, 20);
        #(real'(junk_cycles) * hclk_period_ns);
        ahb_junk = 1'b0;
        #(real'(32 - junk_cycles) * hclk_period_ns);
        release_ahb_reset();
      end
    join
    wait_running();
    first_cycle_reads();
    pulse_period = 2048;
    pulse_width = 512;
    start_traffic(4, 7);
    wait_core(8000);

    // Both again in mid-traffic
    adc_mode = ADC_RANDOM;
    both_resets();
    wait_running();
    first_cycle_reads();
    start_traffic(4, 7);
    wait_core(8000);
    drain();
  endtask

  // The latency checks report here without fail(), which would end the run
  // through this task again.
  task automatic finish_run();
    int    total;
    string by_channel;
    if (tone_latency >= 0 && (tone_latency != TONE_LATENCY || tone_latency > TONE_LIMIT)) begin
      errors++;
      $display("BENCH ERROR %t T=%0d: tone latency %0d cycles, not %0d (limit %0d)", $realtime, core_time,
               tone_latency, TONE_LATENCY, TONE_LIMIT);
    end
    total = errors + ahb_monitor_errors + frame_monitor_errors;
    if (align_cycles_max >= 0) begin
      $display("FIGURE divider_align_cycles %0d", align_cycles_max);
    end
    if (tone_latency >= 0) begin
      $display("FIGURE tone_latency_cycles %0d", tone_latency);
    end
    if (records_checked > 0) begin
      $display("FIGURE output_interval_cycles %0d", interval_max);
    end
    if (case_loaded) begin
      $display("BENCH NOTE case %s: %0d tone samples compared with the case files", case_name, tone_file_checked);
    end
    $display("BENCH NOTE test %s: %0d DAC samples, %0d records (%0d with CHANGED, %0d served together), %0d stalls",
             test_name, dac_checked, records_checked, records_changed, round_robin_checked, frame_stalled_count);
    $display("BENCH NOTE test %s: %0d reads, %0d refused (%0d seen by the monitor), %0d records abandoned",
             test_name, reads_checked, writes_refused, ahb_monitor_refused, frame_records_abandoned);
    $display("BENCH NOTE test %s: %0d saturated samples in records, %0d clipped DAC sums, %0d scan-mode cycles",
             test_name, saturated_checked, dac_clipped_checked, scan_cycles);
    by_channel = "";
    for (int c = 0; c < CHANNELS; c++) begin
      by_channel = {by_channel, $sformatf(" %0d", records_by_channel[c])};
    end
    $display("BENCH NOTE test %s: records by channel%s", test_name, by_channel);
    $display("BENCH NOTE test %s: %0d tones entered or left the DAC sum, %0d records from a holdoff end",
             test_name, mask_changes_checked, holdoff_records_checked);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total);
    end
    $finish;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    random_state = 32'h9E37_79B9 ^ 32'(seed * 7919);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    hclk_phase_ns = 0.37 + real'(random_range(0, 3000)) / 1000.0;
    clocks_ready = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      staged[c] = '0;
      records_by_channel[c] = 0;
      longest_record[c] = 0;
    end
    for (int j = 0; j < 16; j++) begin
      staged_coef[j] = '0;
    end
    reference_clear();
    record_clear();
    $display("BENCH NOTE test %s seed %0d clk_core %0.3f ns hclk %0.3f ns", test_name, seed, core_period_ns,
             hclk_period_ns);
    case (test_name)
      "workload":        test_workload();
      "case":            test_case();
      "stalls":          test_stalls();
      "fullscale":       test_fullscale();
      "enable":          test_enable();
      "ahb_reset_apply": test_ahb_reset_apply();
      "core_reset":      test_core_reset();
      "ahb":             test_ahb();
      "reset_random":    test_reset_random();
      default:           fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #(400000.0);
    fail("watchdog");
    finish_run();
  end

endmodule

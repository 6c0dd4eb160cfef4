// ----------------------------------------------------------------------------
// pce_tb.sv : self-checking top-level bench of pce_top
// ----------------------------------------------------------------------------
module pce_tb;

  import pce_ref_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  TAPS              = pce_pkg::INTERP_TAPS;
  localparam int  SAMPLE_LATENCY    = 4;
  localparam int  COMMIT_BOUND      = 240;
  localparam int  MAX_SETS          = 512;
  localparam int  VALID_LOW_EDGE    = 3;
  localparam int  FIRST_BEAT_EDGE   = 6;
  localparam int  APB_MIN_CYCLES    = 5;
  localparam int  APB_MAX_CYCLES    = 12;
  localparam int  APB_RESET_WAIT    = 4;
  localparam int  AMBIGUITY_CYCLES  = 600;
  localparam int  MAX_PRINTED       = 40;
  localparam real APB_HALF_NS       = 5.0;
  localparam real APB_OFFSET_NS     = 3.217;
  localparam int  PRESETN_CYCLES    = 4;

  localparam logic [11:0] ADDR_CTRL    = 12'h000;
  localparam logic [11:0] ADDR_STATUS  = 12'h004;
  localparam logic [11:0] ADDR_TONE    = 12'h008;
  localparam logic [11:0] ADDR_WINDOWS = 12'h00C;
  localparam logic [11:0] ADDR_LATE    = 12'h010;
  localparam logic [11:0] ADDR_TABLES  = 12'h014;
  localparam logic [11:0] ADDR_ID      = 12'h018;
  localparam logic [11:0] ADDR_PILOT   = 12'h100;
  localparam logic [11:0] ADDR_RECIP   = 12'h200;
  localparam logic [11:0] ADDR_EXP     = 12'h280;

  localparam logic [31:0] ID_VALUE     = 32'h5043_4501;
  localparam logic [31:0] TONE_RESET   = 32'h0000_0031;
  localparam logic [31:0] PILOT_RESET  = 32'h0100_0000;
  localparam logic [31:0] RECIP_RESET  = 32'h4000_0000;
  localparam logic [31:0] EXP_RESET    = 32'h0000_0008;

  // ==========================================================================
  // Run settings and bookkeeping
  // ==========================================================================

  string  test_name       = "workload";
  longint seed            = 1;
  real    core_period_ns  = 0.94117;
  int     errors          = 0;
  longint watchdog_limit  = 200000;
  longint unsigned test_state    = 64'h9E37_79B9_7F4A_7C15;
  longint unsigned traffic_state = 64'h2545_F491_4F6C_DD1D;

  // ==========================================================================
  // State
  // ==========================================================================

  typedef struct {
    longint       accept;
    longint       beat;
    bit           enabled;
    int           epoch;
    logic [511:0] data;
  } lane_beat_t;

  longint cycle          = 0;
  longint measure_start  = -1;
  longint measure_end    = -1;
  longint measured_in    = 0;
  longint measured_out   = 0;

  lane_beat_t lane_queue [LANES][$];

  typedef enum int {COMMAND_ENABLE, COMMAND_DISABLE, COMMAND_SHADOW} command_kind_t;

  command_kind_t command_kind    = COMMAND_SHADOW;
  logic [11:0]   command_address = '0;
  logic [31:0]   command_data    = '0;
  int            command_issued  = 0;
  int            command_done    = 0;

  // registers as the bench has written them
  bit          ctrl_enable;
  logic [31:0] tone_reg;
  logic [31:0] pilot_reg [32];
  logic [31:0] recip_reg [32];
  logic [31:0] exp_reg   [32];
  int          kx;
  int          ky;
  int          epoch = 0;

  // lanes
  longint lane_beats   [LANES];
  int     lane_windows [LANES];
  longint window_re    [LANES][BINS];
  longint window_im    [LANES][BINS];
  longint history_re   [LANES][HISTORY][BINS];
  longint history_im   [LANES][HISTORY][BINS];
  longint running_re   [LANES][BINS];
  longint running_im   [LANES][BINS];

  // window sets
  int     sets_formed;
  longint set_close      [MAX_SETS];
  longint entry_re       [MAX_SETS][ENTRIES];
  longint entry_im       [MAX_SETS][ENTRIES];
  longint coef_re        [MAX_SETS][ENTRIES];
  longint coef_im        [MAX_SETS][ENTRIES];
  longint last_old_out   [MAX_SETS];
  longint first_new_out  [MAX_SETS];
  longint first_new_beat [MAX_SETS];
  bit     switch_reported [MAX_SETS];
  int     current_set    [LANES];
  int     saturated_entries = 0;
  int     saturated_coefs   = 0;

  // tables
  typedef struct {
    int  sets [16];
    bit  ambiguous;
    bit  immediate;
    int  epoch;
    int  number;
  } table_plan_t;

  int          build_sets [16];
  int          build_count;
  bit          build_waiting;
  table_plan_t waiting_plan;
  bit          plan_ambiguous;
  int          resolved_shift;
  bit          shift_resolved;
  bit          stream_busy;
  table_plan_t plan_queue [$];
  int          late_count;
  int          tables_count;
  longint      last_swap_cycle;
  longint      late_cycle;

  // vector checks
  int     vector_switched  [LANES];
  longint vector_first_new [LANES];

  // matrix stream
  bit           stream_active           = 0;
  int           stream_word             = 0;
  table_plan_t  stream_plan;
  logic [127:0] stream_words [256];
  bit           previous_valid          = 0;
  bit           previous_ready          = 0;
  logic [127:0] previous_data;
  bit           previous_first;
  bit           previous_last;
  int           tables_streamed         = 0;

  // traffic and ready
  typedef enum int {DATA_RANDOM, DATA_VECTORS, DATA_STEPS} data_mode_t;
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_HOLD, READY_BUDGET} ready_mode_t;

  bit          traffic_on     = 0;
  data_mode_t  data_mode      = DATA_RANDOM;
  int          valid_percent  = 100;
  int          gap_left       = 0;
  int          long_gap_odds  = 0;
  int          lane_delay [LANES];
  longint      lane_hold_until [LANES];
  logic [15:0] valid_history  = '0;
  ready_mode_t ready_mode     = READY_ALWAYS;
  int          ready_percent  = 100;
  int          ready_budget   = 0;

  // tones and noise of the random data
  real tone_amp_re [SUBCARRIERS][2][2];
  real tone_amp_im [SUBCARRIERS][2][2];
  int  noise_amp   = 8;
  int  clip_odds   = 64;

  real cosine [8];
  real sine    [8];

  // window sums of the step data, per subcarrier and polarization
  longint step_re [SUBCARRIERS][2];
  longint step_im [SUBCARRIERS][2];

  // APB
  longint pclk_edges          = 0;
  longint presetn_fall_edge   = 0;
  longint presetn_rise_edge   = -1000;
  int     last_access_cycles  = 0;
  int     shortest_access     = 1000;
  int     longest_access      = 0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk  = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.94117;
    forever begin
      #(core_period_ns / 2.0) clk = 1'b1;
      #(core_period_ns / 2.0) clk = 1'b0;
    end
  end

  // The APB clock starts off a non-integer offset so the two domains drift
  initial begin
    #(APB_OFFSET_NS);
    forever #(APB_HALF_NS) pclk = ~pclk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic            rst_n         = 1'b0;
  logic [3:0]      smp_in_valid  = '0;
  logic [2047:0]   smp_in_data   = '0;
  logic [3:0]      smp_out_valid;
  logic [2047:0]   smp_out_data;
  logic            mtx_valid;
  logic            mtx_ready     = 1'b0;
  logic [127:0]    mtx_data;
  logic            mtx_first;
  logic            mtx_last;
  logic            presetn       = 1'b0;
  logic            apb_psel      = 1'b0;
  logic            apb_penable   = 1'b0;
  logic            apb_pwrite    = 1'b0;
  logic [11:0]     apb_paddr     = '0;
  logic [31:0]     apb_pwdata    = '0;
  logic [31:0]     apb_prdata;
  logic            apb_pready;
  logic            apb_pslverr;
  logic            scan_en       = 1'b0;
  logic            test_mode     = 1'b0;
  logic [39:0]     scan_in       = '0;
  logic [39:0]     scan_out;

  pce_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_in_valid  (smp_in_valid),
    .smp_in_data   (smp_in_data),
    .smp_out_valid (smp_out_valid),
    .smp_out_data  (smp_out_data),
    .mtx_valid     (mtx_valid),
    .mtx_ready     (mtx_ready),
    .mtx_data      (mtx_data),
    .mtx_first     (mtx_first),
    .mtx_last      (mtx_last),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Reporting and random numbers
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_PRINTED)
      $display("ERROR %0t ps cycle %0d: %s", $time, cycle, message);
    else if (errors == MAX_PRINTED + 1)
      $display("ERROR further errors not printed");
  endfunction

  function automatic void note(string message);
    $display("NOTE  %0t ps cycle %0d: %s", $time, cycle, message);
  endfunction

  // A ?: of two literals pads the shorter one with spaces
  function automatic string choose(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  // The sequences and the clocked processes draw from separate generators
  function automatic longint unsigned next_random();
    test_state = test_state ^ (test_state << 13);
    test_state = test_state ^ (test_state >> 7);
    test_state = test_state ^ (test_state << 17);
    return test_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % 64'(limit));
  endfunction

  function automatic logic [31:0] random_word();
    return next_random() >> 16;
  endfunction

  function automatic longint unsigned traffic_random();
    traffic_state = traffic_state ^ (traffic_state << 13);
    traffic_state = traffic_state ^ (traffic_state >> 7);
    traffic_state = traffic_state ^ (traffic_state << 17);
    return traffic_state;
  endfunction

  function automatic int traffic_below(int limit);
    return int'(traffic_random() % 64'(limit));
  endfunction

  // ==========================================================================
  // Vectors from the reference model
  // ==========================================================================

  logic [2047:0] vector_in    [0:255];
  logic [2047:0] vector_out   [0:255];
  logic [127:0]  vector_table [0:255];
  logic [31:0]   vector_cfg   [0:96];
  bit            vectors_on   = 0;

  // A missing or short file leaves entries at the fill value. Two different
  // fills tell a loaded entry from one that only happens to equal a fill.
  task automatic load_vectors(string name);
    string path;
    bit    missing_in    [256];
    bit    missing_out   [256];
    bit    missing_table [256];
    bit    missing_cfg   [97];
    int    lost;

    path = {"tests/cases/", name, "/"};
    for (int i = 0; i < 256; i++) begin
      vector_in[i]    = {64{32'hA5C3_5A3C}};
      vector_out[i]   = {64{32'hA5C3_5A3C}};
      vector_table[i] = {4{32'hA5C3_5A3C}};
    end
    for (int i = 0; i < 97; i++)
      vector_cfg[i] = 32'hA5C3_5A3C;
    $readmemh({path, "in.hex"}, vector_in);
    $readmemh({path, "out.hex"}, vector_out);
    $readmemh({path, "table.hex"}, vector_table);
    $readmemh({path, "cfg.hex"}, vector_cfg);
    for (int i = 0; i < 256; i++) begin
      missing_in[i]    = vector_in[i] == {64{32'hA5C3_5A3C}};
      missing_out[i]   = vector_out[i] == {64{32'hA5C3_5A3C}};
      missing_table[i] = vector_table[i] == {4{32'hA5C3_5A3C}};
    end
    for (int i = 0; i < 97; i++)
      missing_cfg[i] = vector_cfg[i] == 32'hA5C3_5A3C;

    for (int i = 0; i < 256; i++) begin
      vector_in[i]    = {64{32'h3CA5_C35A}};
      vector_out[i]   = {64{32'h3CA5_C35A}};
      vector_table[i] = {4{32'h3CA5_C35A}};
    end
    for (int i = 0; i < 97; i++)
      vector_cfg[i] = 32'h3CA5_C35A;
    $readmemh({path, "in.hex"}, vector_in);
    $readmemh({path, "out.hex"}, vector_out);
    $readmemh({path, "table.hex"}, vector_table);
    $readmemh({path, "cfg.hex"}, vector_cfg);
    lost = 0;
    for (int i = 0; i < 256; i++) begin
      lost += int'(missing_in[i] && vector_in[i] == {64{32'h3CA5_C35A}});
      lost += int'(missing_out[i] && vector_out[i] == {64{32'h3CA5_C35A}});
      lost += int'(missing_table[i] && vector_table[i] == {4{32'h3CA5_C35A}});
    end
    for (int i = 0; i < 97; i++)
      lost += int'(missing_cfg[i] && vector_cfg[i] == 32'h3CA5_C35A);
    if (lost != 0)
      fail($sformatf("vectors of case %s are missing or short (%0d entries not loaded)", name, lost));
    vectors_on = 1;
  endtask

  // ==========================================================================
  // Reference model
  // ==========================================================================

  function automatic void reset_registers();
    ctrl_enable = 0;
    tone_reg    = TONE_RESET;
    for (int i = 0; i < 32; i++) begin
      pilot_reg[i] = PILOT_RESET;
      recip_reg[i] = RECIP_RESET;
      exp_reg[i]   = EXP_RESET;
    end
  endfunction

  function automatic void restart_estimation();
    for (int p = 0; p < LANES; p++) begin
      lane_beats[p]   = 0;
      lane_windows[p] = 0;
      current_set[p]  = -1;
      for (int b = 0; b < BINS; b++) begin
        window_re[p][b]  = 0;
        window_im[p][b]  = 0;
        running_re[p][b] = 0;
        running_im[p][b] = 0;
      end
    end
    sets_formed = 0;
    for (int w = 0; w < MAX_SETS; w++) begin
      last_old_out[w]   = -1;
      first_new_out[w]  = 64'h7FFF_FFFF_FFFF;
      first_new_beat[w] = 64'h7FFF_FFFF_FFFF;
      switch_reported[w] = 0;
    end
    build_count    = 0;
    build_waiting  = 0;
    plan_ambiguous = 0;
    resolved_shift = 0;
    shift_resolved = 0;
    late_count     = 0;
    tables_count   = 0;
    epoch++;
  endfunction

  function automatic void model_enable();
    ctrl_enable = 1;
    kx = int'(tone_reg[2:0]);
    ky = int'(tone_reg[6:4]);
    restart_estimation();
  endfunction

  function automatic void model_disable();
    ctrl_enable = 0;
    for (int p = 0; p < LANES; p++)
      current_set[p] = -1;
  endfunction

  function automatic void serve_set(int w);
    longint       column_re [ENTRIES];
    longint       column_im [ENTRIES];
    for (int s = 0; s < SUBCARRIERS; s++)
      for (int t = 0; t < 2; t++)
        for (int r = 0; r < 2; r++) begin
          cplx_t sum;
          cplx_t entry;
          sum.re = running_re[s / 4][bin_index(s % 4, t, r)];
          sum.im = running_im[s / 4][bin_index(s % 4, t, r)];
          entry  = matrix_entry(demix(sum, reg_cplx(recip_reg[2 * s + t]), int'(exp_reg[2 * s + t][3:0])));
          column_re[entry_index(s, t, r)] = entry.re;
          column_im[entry_index(s, t, r)] = entry.im;
          entry_re[w][entry_index(s, t, r)] = entry.re;
          entry_im[w][entry_index(s, t, r)] = entry.im;
          saturated_entries += int'(entry.re == 32767 || entry.re == -32768);
          saturated_entries += int'(entry.im == 32767 || entry.im == -32768);
        end
    for (int s = 0; s < SUBCARRIERS; s++)
      for (int t = 0; t < 2; t++)
        for (int r = 0; r < 2; r++) begin
          cplx_t value;
          cplx_t coef;
          value = interpolate(column_re, column_im, t, r, 16 * s, TAPS);
          coef  = coefficient(value, reg_cplx(pilot_reg[2 * s + t]));
          coef_re[w][entry_index(s, t, r)] = coef.re;
          coef_im[w][entry_index(s, t, r)] = coef.im;
          saturated_coefs += int'(coef.re == 32767 || coef.re == -32768);
          saturated_coefs += int'(coef.im == 32767 || coef.im == -32768);
        end
    table_served(w);
  endfunction

  function automatic void form_sets();
    int least;
    least = lane_windows[0];
    for (int p = 1; p < LANES; p++)
      if (lane_windows[p] < least)
        least = lane_windows[p];
    while (sets_formed < least) begin
      if (sets_formed >= MAX_SETS) begin
        fail("bench limit: too many window sets in one enable");
        return;
      end
      set_close[sets_formed] = cycle;
      if (sets_formed >= HISTORY - 1)
        serve_set(sets_formed);
      sets_formed++;
    end
  endfunction

  function automatic void close_window(int p);
    int slot;
    slot = lane_windows[p] % HISTORY;
    for (int b = 0; b < BINS; b++) begin
      longint old_re;
      longint old_im;
      old_re = (lane_windows[p] >= HISTORY) ? history_re[p][slot][b] : 0;
      old_im = (lane_windows[p] >= HISTORY) ? history_im[p][slot][b] : 0;
      running_re[p][b] += window_re[p][b] - old_re;
      running_im[p][b] += window_im[p][b] - old_im;
      history_re[p][slot][b] = window_re[p][b];
      history_im[p][slot][b] = window_im[p][b];
      window_re[p][b] = 0;
      window_im[p][b] = 0;
    end
    lane_windows[p]++;
    form_sets();
  endfunction

  function automatic void accept_beat(int p, logic [511:0] data);
    lane_beat_t entry;
    entry.accept  = cycle;
    entry.beat    = lane_beats[p];
    entry.enabled = ctrl_enable;
    entry.epoch   = epoch;
    entry.data    = data;
    lane_queue[p].push_back(entry);
    if (cycle >= measure_start && cycle < measure_end)
      measured_in++;
    if (ctrl_enable) begin
      longint sum_re [BINS];
      longint sum_im [BINS];
      demod_beat(data, lane_beats[p], kx, ky, sum_re, sum_im);
      for (int b = 0; b < BINS; b++) begin
        window_re[p][b] += sum_re[b];
        window_im[p][b] += sum_im[b];
      end
      lane_beats[p]++;
      if (lane_beats[p] % WINDOW_BEATS == 0)
        close_window(p);
    end
  endfunction

  function automatic logic [511:0] expected_lane(lane_beat_t entry, int p, int w);
    longint local_re [BINS];
    longint local_im [BINS];
    for (int b = 0; b < BINS; b++) begin
      local_re[b] = (w < 0) ? 0 : coef_re[w][16 * p + b];
      local_im[b] = (w < 0) ? 0 : coef_im[w][16 * p + b];
    end
    return cancel_beat(entry.data, entry.beat, kx, ky, local_re, local_im);
  endfunction

  // ==========================================================================
  // Table model
  // ==========================================================================

  function automatic void swap_plan(table_plan_t plan);
    plan.number = tables_count;
    plan_queue.push_back(plan);
    stream_busy     = 1;
    tables_count    = tables_count + 1;
    last_swap_cycle = cycle;
  endfunction

  function automatic void table_served(int w);
    table_plan_t plan;
    if (build_waiting)
      return;
    build_sets[build_count] = w;
    build_count++;
    if (build_count < 16)
      return;
    for (int i = 0; i < 16; i++)
      plan.sets[i] = build_sets[i];
    plan.ambiguous = plan_ambiguous && !shift_resolved;
    plan.immediate = !stream_busy;
    plan.epoch     = epoch;
    plan.number    = 0;
    build_count    = 0;
    if (!stream_busy)
      swap_plan(plan);
    else begin
      build_waiting = 1;
      waiting_plan  = plan;
      if (late_count < 65535)
        late_count++;
      last_swap_cycle = cycle;
      late_cycle      = cycle;
    end
  endfunction

  // The slice step of the set served just before a late swap may fall on
  // either side of it, so the table after a late swap has two candidates
  function automatic void stream_finished();
    stream_busy = 0;
    if (!build_waiting)
      return;
    if (cycle - late_cycle < AMBIGUITY_CYCLES)
      fail("bench schedule: a stream ended too close to a late table for the model to call it late");
    build_waiting = 0;
    swap_plan(waiting_plan);
    if (ctrl_enable && sets_formed >= HISTORY &&
        cycle - set_close[sets_formed - 1] < AMBIGUITY_CYCLES) begin
      build_sets[0]  = sets_formed - 1;
      build_count    = 1;
      plan_ambiguous = 1;
      shift_resolved = 0;
    end
  endfunction

  function automatic logic [127:0] expected_word(int set, int word);
    longint column_re [ENTRIES];
    longint column_im [ENTRIES];
    for (int e = 0; e < ENTRIES; e++) begin
      column_re[e] = entry_re[set][e];
      column_im[e] = entry_im[set][e];
    end
    return table_word(column_re, column_im, word / 16, word % 16, kx, ky, TAPS);
  endfunction

  // ==========================================================================
  // Commands from the sequences
  // ==========================================================================

  // Release 5.046 of Verilator carries a constant that a process assigned
  // across a timing control nested in an if or case. The sequences therefore
  // never assign state that the clocked processes also write. They hand
  // changes to the model over as commands, which the core clock executes.
  task automatic model_command(command_kind_t kind, logic [11:0] address, logic [31:0] data);
    command_kind    = kind;
    command_address = address;
    command_data    = data;
    command_issued++;
    while (command_done != command_issued)
      @(negedge clk);
  endtask

  function automatic void execute_command();
    if (command_kind == COMMAND_ENABLE) begin
      model_enable();
      for (int p = 0; p < LANES; p++) begin
        vector_switched[p]  = 0;
        vector_first_new[p] = -1;
      end
    end
    else if (command_kind == COMMAND_DISABLE)
      model_disable();
    else
      shadow_write(command_address, command_data);
    command_done = command_issued;
  endfunction

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // Edges are counted from the last change of rst_n, so that a pulse between
  // two clock edges resets the model as well
  int     since_fall     = 0;
  int     since_rise     = 0;
  bit     reset_pending  = 1;
  real    last_clk_rise  = 0.0;

  // one reset followed from its fall to the first beat out
  bit     reset_watch    = 0;
  bit     watch_gaps     = 0;
  bit     watch_spanned  = 0;
  logic [3:0] watch_first_in = '0;
  real    watch_fall_ns  = 0.0;
  real    watch_rise_ns  = 0.0;
  int     resets_watched = 0;
  int     watch_errors   = 0;

  always @(negedge rst_n) begin
    since_fall     = 0;
    reset_pending  = 1;
    reset_watch    = 1;
    watch_gaps     = 0;
    watch_spanned  = 0;
    watch_first_in = '0;
    watch_fall_ns  = $realtime;
    watch_errors   = errors;
  end

  always @(posedge rst_n) begin
    since_rise    = 0;
    watch_rise_ns = $realtime;
  end

  function automatic void model_core_reset();
    reset_registers();
    restart_estimation();
    for (int p = 0; p < LANES; p++)
      lane_queue[p].delete();
    plan_queue.delete();
    stream_busy   = 0;
    stream_active = 0;
  endfunction

  // ==========================================================================
  // Core clock: acceptance
  // ==========================================================================

  // The first beat after a core reset is the one taken in at E6 after the rise
  always @(posedge clk) begin
    cycle = cycle + 1;
    last_clk_rise = $realtime;
    if (since_fall < 1000000)
      since_fall++;
    if (since_rise < 1000000)
      since_rise++;
    if (command_done != command_issued)
      execute_command();
    if (reset_pending) begin
      model_core_reset();
      reset_pending = 0;
    end
    if (reset_watch) begin
      if (!rst_n)
        watch_spanned = 1;
      if (!(rst_n && since_rise > FIRST_BEAT_EDGE) && smp_in_valid != 4'hF)
        watch_gaps = 1;
      if (rst_n && since_rise == FIRST_BEAT_EDGE)
        watch_first_in = smp_in_valid;
    end
    if (rst_n && since_rise >= FIRST_BEAT_EDGE)
      for (int p = 0; p < LANES; p++)
        if (smp_in_valid[p])
          accept_beat(p, smp_in_data[512 * p +: 512]);
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run %s exceeded %0d core cycles", test_name, watchdog_limit));
      finish_run();
    end
  end

  // ==========================================================================
  // Core clock: sample output checks
  // ==========================================================================

  function automatic string first_difference(logic [511:0] seen, logic [511:0] expected);
    for (int s = 0; s < 4; s++)
      for (int r = 0; r < 2; r++)
        for (int i = 0; i < 4; i++) begin
          int offset;
          offset = sample_offset(s, r, i);
          if (seen[offset +: 16] !== expected[offset +: 16])
            return $sformatf("sample s%0d %s i%0d seen %04h expected %04h", s, r ? "Y" : "X", i,
                             seen[offset +: 16], expected[offset +: 16]);
        end
    return "no difference";
  endfunction

  function automatic void check_vector_beat(int p, lane_beat_t entry, logic [511:0] seen);
    logic [511:0] input_lane;
    logic [511:0] output_lane;
    input_lane  = vector_in[entry.beat % 256][512 * p +: 512];
    output_lane = vector_out[entry.beat % 256][512 * p +: 512];
    if (vector_switched[p] == 0) begin
      if (seen == input_lane)
        return;
      if (seen == output_lane) begin
        vector_switched[p]  = 1;
        vector_first_new[p] = entry.accept;
        if (sets_formed < HISTORY || entry.accept <= set_close[HISTORY - 1])
          fail($sformatf("lane %0d beat %0d left with coefficients before window 63 closed", p, entry.beat));
        else if (entry.accept > set_close[HISTORY - 1] + COMMIT_BOUND)
          fail($sformatf("lane %0d: first coefficients reached beat %0d, %0d cycles after window 63 closed",
                         p, entry.beat, entry.accept - set_close[HISTORY - 1]));
        return;
      end
      fail($sformatf("lane %0d beat %0d (vectors, before commit) matches neither input nor out.hex: %s",
                     p, entry.beat, first_difference(seen, input_lane)));
    end
    else if (seen != output_lane)
      fail($sformatf("lane %0d beat %0d (vectors, after commit) differs from out.hex: %s",
                     p, entry.beat, first_difference(seen, output_lane)));
  endfunction

  // Consecutive sets often give a lane the same output, so each beat is
  // checked against every set it may use. It must use every set that closed
  // at least COMMIT_BOUND cycles before it was accepted, and no set that
  // closed after it. The lane's lowest set only moves forward. Per set, the
  // last beat seen before the commit must leave before the first beat seen
  // after it, in every lane.
  function automatic void check_model_beat(int p, lane_beat_t entry, logic [511:0] seen);
    int           lowest;
    int           highest;
    int           match_low;
    int           match_high;
    logic [511:0] expected_low;

    if (!entry.enabled || entry.epoch != epoch) begin
      if (seen != entry.data)
        fail($sformatf("lane %0d: beat accepted while disabled changed: %s", p,
                       first_difference(seen, entry.data)));
      return;
    end

    lowest  = current_set[p];
    highest = -1;
    for (int w = HISTORY - 1; w < sets_formed; w++) begin
      if (set_close[w] < entry.accept)
        highest = w;
      if (set_close[w] + COMMIT_BOUND <= entry.accept && w > lowest)
        lowest = w;
    end
    if (lowest >= 0 && lowest < HISTORY - 1)
      lowest = HISTORY - 1;

    match_low  = -2;
    match_high = -2;
    for (int w = lowest; w <= highest || w == lowest; w = (w < 0) ? HISTORY - 1 : w + 1) begin
      logic [511:0] expected;
      expected = expected_lane(entry, p, w);
      if (w == lowest)
        expected_low = expected;
      if (seen == expected) begin
        if (match_low == -2)
          match_low = w;
        match_high = w;
      end
      if (w >= highest)
        break;
    end

    if (match_low == -2) begin
      fail($sformatf("lane %0d beat %0d accepted at cycle %0d matches no coefficient set from %0d to %0d: %s",
                     p, entry.beat, entry.accept, lowest, highest, first_difference(seen, expected_low)));
      return;
    end
    current_set[p] = match_low;

    for (int w = HISTORY - 1; w <= highest; w++) begin
      if (match_high < w && cycle > last_old_out[w])
        last_old_out[w] = cycle;
      if (match_low >= w && cycle < first_new_out[w])
        first_new_out[w] = cycle;
      if (match_low >= w && entry.accept < first_new_beat[w])
        first_new_beat[w] = entry.accept;
      if (last_old_out[w] >= first_new_out[w] && !switch_reported[w]) begin
        switch_reported[w] = 1;
        fail($sformatf("coefficients of window set %0d did not reach all lanes in one cycle", w));
      end
    end
  endfunction

  // From E3 after rst_n falls the valids stay low until the beat taken in at
  // E6 after the rise leaves after E9. Beats that leave before E3 are not
  // checked, because the reset cuts the pipeline under them.
  function automatic void watch_reset_outputs();
    int first_out;
    first_out = FIRST_BEAT_EDGE + SAMPLE_LATENCY - 1;
    if (!reset_watch || since_fall < VALID_LOW_EDGE)
      return;
    if (!rst_n || since_rise < first_out) begin
      if (smp_out_valid != 4'b0)
        fail($sformatf("smp_out_valid %04b on E%0d after rst_n fell%s", smp_out_valid, since_fall,
                       choose(rst_n, $sformatf(" and E%0d after it rose", since_rise), "")));
      if (mtx_valid)
        fail($sformatf("mtx_valid high on E%0d after rst_n fell", since_fall));
      return;
    end
    if (watch_first_in != 4'b0 && smp_out_valid != watch_first_in)
      fail($sformatf("core reset: smp_out_valid %04b after E%0d following the rise, the beats taken in at E%0d were %04b",
                     smp_out_valid, first_out, FIRST_BEAT_EDGE, watch_first_in));
    else if (watch_first_in == 4'hF && !watch_gaps && errors == watch_errors)
      note($sformatf("core reset %0.3f ns wide%s, traffic in every cycle: valids low from E%0d, first beat taken at E%0d %s",
                     watch_rise_ns - watch_fall_ns, choose(watch_spanned, "", " between two clock edges"),
                     VALID_LOW_EDGE, FIRST_BEAT_EDGE, $sformatf("and out after E%0d", first_out)));
    if (watch_first_in == 4'hF && !watch_gaps && errors == watch_errors)
      resets_watched++;
    reset_watch = 0;
  endfunction

  function automatic void observe_samples();
    watch_reset_outputs();
    if (!rst_n || since_fall < VALID_LOW_EDGE)
      return;
    if ($isunknown(smp_out_valid))
      fail("smp_out_valid unknown");
    for (int p = 0; p < LANES; p++) begin
      if (smp_out_valid[p]) begin
        lane_beat_t entry;
        if (lane_queue[p].size() == 0) begin
          fail($sformatf("lane %0d: output beat with no input beat", p));
          continue;
        end
        entry = lane_queue[p].pop_front();
        if (cycle - entry.accept != SAMPLE_LATENCY - 1)
          fail($sformatf("lane %0d: beat accepted at cycle %0d left at cycle %0d, latency %0d instead of %0d",
                         p, entry.accept, cycle, cycle - entry.accept + 1, SAMPLE_LATENCY));
        if (cycle >= measure_start && cycle < measure_end)
          measured_out++;
        check_model_beat(p, entry, smp_out_data[512 * p +: 512]);
        if (vectors_on && entry.enabled && entry.epoch == epoch)
          check_vector_beat(p, entry, smp_out_data[512 * p +: 512]);
      end
      else if (lane_queue[p].size() != 0 && cycle - lane_queue[p][0].accept >= SAMPLE_LATENCY - 1) begin
        fail($sformatf("lane %0d: beat accepted at cycle %0d never left", p, lane_queue[p][0].accept));
        void'(lane_queue[p].pop_front());
      end
    end
  endfunction

  // ==========================================================================
  // Core clock: matrix stream checks
  // ==========================================================================

  function automatic int table_mismatches(int shift, output string detail);
    int count;
    count  = 0;
    detail = "";
    for (int word = 0; word < 256; word++) begin
      logic [127:0] expected;
      int           set;
      set = stream_plan.sets[word / 16] + shift;
      if (set >= sets_formed) begin
        count++;
        continue;
      end
      expected = expected_word(set, word);
      if (expected !== stream_words[word]) begin
        if (count == 0)
          detail = $sformatf("word %0d seen %032h expected %032h (set %0d)", word,
                             stream_words[word], expected, set);
        count++;
      end
    end
    return count;
  endfunction

  function automatic void check_table();
    string detail;
    string detail_shifted;
    int    misses;
    int    misses_shifted;
    int    shift;

    shift  = shift_resolved ? resolved_shift : 0;
    misses = table_mismatches(shift, detail);
    if (misses != 0 && stream_plan.ambiguous) begin
      misses_shifted = table_mismatches(1, detail_shifted);
      if (misses_shifted == 0) begin
        misses = 0;
        shift  = 1;
      end
    end
    if (stream_plan.ambiguous && misses == 0) begin
      resolved_shift = shift;
      shift_resolved = 1;
    end
    if (misses != 0)
      fail($sformatf("table %0d (slices from sets %0d to %0d): %0d words differ from the model, first %s",
                     stream_plan.number, stream_plan.sets[0] + shift, stream_plan.sets[15] + shift,
                     misses, detail));
    else
      note($sformatf("table %0d matches the model, slices from window sets %0d to %0d",
                     stream_plan.number, stream_plan.sets[0] + shift, stream_plan.sets[15] + shift));
    if (vectors_on && stream_plan.number == 0) begin
      int vector_misses;
      vector_misses = 0;
      for (int word = 0; word < 256; word++)
        if (stream_words[word] !== vector_table[word]) begin
          if (vector_misses == 0)
            fail($sformatf("first table word %0d seen %032h, table.hex %032h", word,
                           stream_words[word], vector_table[word]));
          vector_misses++;
        end
      if (vector_misses != 0)
        fail($sformatf("first table: %0d words differ from table.hex", vector_misses));
      else
        note("first table matches table.hex");
      vector_misses = 0;
      for (int word = 0; word < 256; word++)
        if (sets_formed > stream_plan.sets[word / 16] &&
            expected_word(stream_plan.sets[word / 16], word) !== vector_table[word])
          vector_misses++;
      if (vector_misses != 0)
        fail($sformatf("bench model disagrees with table.hex in %0d words", vector_misses));
    end
  endfunction

  // The slice is the last step of the loop budget, so a table that no stream
  // holds back is offered within the loop bound of the close of the window set
  // that computed its last slice
  function automatic void check_table_delay();
    int last;
    if (!stream_plan.immediate || stream_plan.ambiguous || stream_plan.epoch != epoch)
      return;
    last = stream_plan.sets[15] + (shift_resolved ? resolved_shift : 0);
    if (last < sets_formed && cycle - set_close[last] > COMMIT_BOUND)
      fail($sformatf("table %0d offered %0d cycles after window set %0d closed", stream_plan.number,
                     cycle - set_close[last], last));
  endfunction

  // Observation before the ready for the next edge is chosen
  function automatic void observe_matrix();
    if (!rst_n || since_fall < VALID_LOW_EDGE) begin
      previous_valid = 0;
      stream_active  = 0;
      return;
    end
    if ($isunknown({mtx_valid, mtx_first, mtx_last}))
      fail("matrix stream control unknown");
    if (previous_valid && !previous_ready) begin
      if (!mtx_valid)
        fail("mtx_valid fell without a transfer");
      else if (mtx_data !== previous_data || mtx_first !== previous_first || mtx_last !== previous_last)
        fail("matrix word or flags changed while waiting for mtx_ready");
    end
    if (previous_valid && previous_ready && !previous_last && !mtx_valid)
      fail($sformatf("matrix stream paused after word %0d with mtx_ready high", stream_word - 1));
    if (mtx_valid && !stream_active) begin
      if (plan_queue.size() == 0)
        fail("mtx_valid rose with no complete table");
      else begin
        stream_plan = plan_queue.pop_front();
        check_table_delay();
      end
      stream_active = 1;
      stream_word   = 0;
      if (!mtx_first)
        fail("first word of a table without mtx_first");
    end
    if (mtx_valid) begin
      if (mtx_first !== (stream_word == 0))
        fail($sformatf("mtx_first %0b on word %0d", mtx_first, stream_word));
      if (mtx_last !== (stream_word == 255))
        fail($sformatf("mtx_last %0b on word %0d", mtx_last, stream_word));
    end
  endfunction

  // Bookkeeping once the ready for the next edge is known
  function automatic void record_matrix();
    previous_valid = rst_n && since_fall >= VALID_LOW_EDGE && mtx_valid;
    previous_ready = mtx_ready;
    previous_data  = mtx_data;
    previous_first = mtx_first;
    previous_last  = mtx_last;
    if (!(previous_valid && mtx_ready && stream_active))
      return;
    stream_words[stream_word] = mtx_data;
    stream_word++;
    if (stream_word == 256) begin
      stream_active = 0;
      tables_streamed++;
      check_table();
      stream_finished();
    end
  endfunction

  // ==========================================================================
  // Core clock: traffic and ready
  // ==========================================================================

  function automatic void random_tones(int largest);
    for (int s = 0; s < SUBCARRIERS; s++)
      for (int t = 0; t < 2; t++)
        for (int r = 0; r < 2; r++) begin
          int limit;
          limit = (t == r) ? largest : largest / 3 + 1;
          tone_amp_re[s][t][r] = real'(random_below(2 * limit + 1) - limit) / 2.0;
          tone_amp_im[s][t][r] = real'(random_below(2 * limit + 1) - limit) / 2.0;
        end
  endfunction

  function automatic logic [511:0] random_lane(int p, longint beat);
    logic [511:0] lane;
    for (int sl = 0; sl < 4; sl++)
      for (int r = 0; r < 2; r++)
        for (int i = 0; i < 4; i++) begin
          real    value_re;
          real    value_im;
          longint x_i;
          longint x_q;
          int     s;
          s = 4 * p + sl;
          value_re = 0.0;
          value_im = 0.0;
          for (int t = 0; t < 2; t++) begin
            int m;
            m = (((t == 0) ? kx : ky) * int'((4 * beat + i) & 7)) & 7;
            value_re += tone_amp_re[s][t][r] * cosine[m] - tone_amp_im[s][t][r] * sine[m];
            value_im += tone_amp_re[s][t][r] * sine[m] + tone_amp_im[s][t][r] * cosine[m];
          end
          x_i = longint'($floor(value_re + 0.5)) + traffic_below(2 * noise_amp + 1) - noise_amp;
          x_q = longint'($floor(value_im + 0.5)) + traffic_below(2 * noise_amp + 1) - noise_amp;
          if (traffic_below(clip_odds) == 0)
            x_i = traffic_below(2) ? 127 : -128;
          if (traffic_below(clip_odds) == 0)
            x_q = traffic_below(2) ? 127 : -128;
          x_i = sat(x_i, 8);
          x_q = sat(x_q, 8);
          lane[sample_offset(sl, r, i) + 8 +: 8] = x_i[7:0];
          lane[sample_offset(sl, r, i) +: 8]     = x_q[7:0];
        end
    return lane;
  endfunction

  // Every window carries the same samples, whose sum over the window is
  // step_re and step_im. With both tone indices at zero each sample enters
  // its bins unrotated, so the running sum from window set 63 on is 256 times
  // that window sum.
  function automatic longint step_sample(longint total, int position);
    longint base;
    base = total >>> 10;
    return base + longint'(position < total - 1024 * base);
  endfunction

  function automatic logic [511:0] step_lane(int p, longint beat);
    logic [511:0] lane;
    for (int sl = 0; sl < 4; sl++)
      for (int r = 0; r < 2; r++)
        for (int i = 0; i < 4; i++) begin
          longint x_i;
          longint x_q;
          int     position;
          position = 4 * int'(beat % WINDOW_BEATS) + i;
          x_i = step_sample(step_re[4 * p + sl][r], position);
          x_q = step_sample(step_im[4 * p + sl][r], position);
          lane[sample_offset(sl, r, i) + 8 +: 8] = x_i[7:0];
          lane[sample_offset(sl, r, i) +: 8]     = x_q[7:0];
        end
    return lane;
  endfunction

  function automatic void drive_samples();
    bit   common;
    logic [3:0] valid;

    common = 0;
    if (traffic_on) begin
      if (gap_left > 0)
        gap_left--;
      else if (long_gap_odds > 0 && traffic_below(long_gap_odds) == 0)
        gap_left = 20 + traffic_below(300);
      else
        common = traffic_below(100) < valid_percent;
    end
    valid_history = {valid_history[14:0], common};
    for (int p = 0; p < LANES; p++) begin
      valid[p] = valid_history[lane_delay[p]] && cycle >= lane_hold_until[p];
      if (valid[p] && data_mode == DATA_VECTORS && ctrl_enable)
        smp_in_data[512 * p +: 512] = vector_in[lane_beats[p] % 256][512 * p +: 512];
      else if (valid[p] && data_mode == DATA_STEPS && ctrl_enable)
        smp_in_data[512 * p +: 512] = step_lane(p, lane_beats[p]);
      else if (valid[p])
        smp_in_data[512 * p +: 512] = random_lane(p, lane_beats[p]);
      else
        for (int k = 0; k < 16; k++)
          smp_in_data[512 * p + 32 * k +: 32] = 32'(traffic_random());
    end
    smp_in_valid = valid;
  endfunction

  function automatic void drive_ready();
    case (ready_mode)
      READY_ALWAYS: mtx_ready = 1'b1;
      READY_HOLD:   mtx_ready = 1'b0;
      READY_RANDOM: mtx_ready = traffic_below(100) < ready_percent;
      default: begin
        mtx_ready = ready_budget > 0;
        if (mtx_valid && ready_budget > 0 && rst_n)
          ready_budget--;
      end
    endcase
  endfunction

  always @(negedge clk) begin
    observe_samples();
    observe_matrix();
    drive_ready();
    record_matrix();
    drive_samples();
  end

  // ==========================================================================
  // APB clock: master and reset checks
  // ==========================================================================

  always @(posedge pclk)
    pclk_edges = pclk_edges + 1;

  always @(negedge presetn)
    presetn_fall_edge = pclk_edges;

  always @(posedge presetn)
    presetn_rise_edge = pclk_edges;

  // The bridge runs for two more edges after presetn falls and leaves its
  // reset on the fourth edge after presetn rises
  always @(negedge pclk) begin
    if (pclk_edges >= presetn_fall_edge + 3 && (!presetn || pclk_edges <= presetn_rise_edge + 4)) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'b0)
        fail($sformatf("APB outputs not low %0d pclk edges after presetn %s", !presetn ?
                       pclk_edges - presetn_fall_edge : pclk_edges - presetn_rise_edge,
                       !presetn ? "fell" : "rose"));
    end
    else if (presetn && $isunknown({apb_pready, apb_pslverr}))
      fail("APB control outputs unknown");
  end

  task automatic apb_setup(bit write, logic [11:0] address, logic [31:0] data);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : random_word();
  endtask

  task automatic apb_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = random_below(2) != 0;
    apb_paddr   = 12'(random_word());
    apb_pwdata  = random_word();
  endtask

  // Inputs change at the falling edge of pclk and the slave samples them at
  // the next rising edge. Outputs are read at the falling edge after it. An
  // access that starts soon after presetn rises may wait for the bridge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int access_cycles;
    int limit;
    @(negedge pclk);
    apb_setup(write, address, data);
    limit = (pclk_edges < presetn_rise_edge + APB_MAX_CYCLES) ? APB_MAX_CYCLES + APB_RESET_WAIT : APB_MAX_CYCLES;
    access_cycles = 0;
    forever begin
      @(negedge pclk);
      apb_penable = 1'b1;
      access_cycles++;
      if (apb_pready === 1'b1)
        break;
      if (access_cycles > 60) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    last_access_cycles = access_cycles;
    if (error && !write && read_data !== 32'b0)
      fail($sformatf("read of %03h with error returned %08h instead of zero", address, read_data));
    if (access_cycles + 1 > limit)
      fail($sformatf("APB access to %03h took %0d cycles from setup to ready", address, access_cycles + 1));
    @(negedge pclk);
    apb_idle();
  endtask

  task automatic timed_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    apb_access(write, address, data, read_data, error);
    if (!error) begin
      if (last_access_cycles + 1 < APB_MIN_CYCLES)
        fail($sformatf("APB access to %03h took only %0d cycles", address, last_access_cycles + 1));
      if (last_access_cycles + 1 < shortest_access)
        shortest_access = last_access_cycles + 1;
      if (last_access_cycles + 1 > longest_access)
        longest_access = last_access_cycles + 1;
    end
  endtask

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == ADDR_CTRL)
      ctrl_enable = data[0];
    else if (word == ADDR_TONE)
      tone_reg = data & 32'h77;
    else if (word >= ADDR_PILOT && word < ADDR_PILOT + 12'h80)
      pilot_reg[(word - ADDR_PILOT) >> 2] = data;
    else if (word >= ADDR_RECIP && word < ADDR_RECIP + 12'h80)
      recip_reg[(word - ADDR_RECIP) >> 2] = data;
    else if (word >= ADDR_EXP && word < ADDR_EXP + 12'h80)
      exp_reg[(word - ADDR_EXP) >> 2] = data & 32'hF;
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit          error;
    timed_access(1'b1, address, data, ignored, error);
    if (error)
      fail($sformatf("write of %08h to %03h returned an error", data, address));
    else
      model_command(COMMAND_SHADOW, address, data);
  endtask

  task automatic reg_write_rejected(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit          error;
    apb_access(1'b1, address, data, ignored, error);
    if (!error)
      fail($sformatf("write of %08h to %03h was accepted, an error was expected", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    timed_access(1'b0, address, 32'b0, data, error);
    if (error)
      fail($sformatf("read of %03h returned an error", address));
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s read %08h, expected %08h", name, data, expected));
  endtask

  function automatic int sets_closed_before(longint limit);
    int count;
    count = 0;
    for (int w = 0; w < sets_formed; w++)
      if (set_close[w] < limit)
        count++;
    return count;
  endfunction

  // A counter read spans about a hundred core cycles, and the core may count
  // a set or a table some cycles after the model does, so each read is held
  // against the model before and after it
  task automatic check_windows_count();
    logic [31:0] data;
    int          low;
    low = sets_closed_before(cycle - 64);
    reg_read(ADDR_WINDOWS, data);
    if (data[31:16] != 16'b0 || int'(data[15:0]) < low || int'(data[15:0]) > sets_formed)
      fail($sformatf("WINDOWS read %0d, expected %0d to %0d", data, low, sets_formed));
  endtask

  task automatic check_tables_count();
    logic [31:0] data;
    int          low;
    low = (cycle - last_swap_cycle < AMBIGUITY_CYCLES) ? tables_count - 1 : tables_count;
    reg_read(ADDR_TABLES, data);
    if (data[31:16] != 16'b0 || int'(data[15:0]) < low || int'(data[15:0]) > tables_count)
      fail($sformatf("TABLES read %0d, expected %0d to %0d", data, low, tables_count));
  endtask

  task automatic check_late_count();
    logic [31:0] data;
    int          low;
    low = (cycle - last_swap_cycle < AMBIGUITY_CYCLES) ? late_count - 1 : late_count;
    reg_read(ADDR_LATE, data);
    if (data[31:16] != 16'b0 || int'(data[15:0]) < low || int'(data[15:0]) > late_count)
      fail($sformatf("LATE read %0d, expected %0d to %0d", data, low, late_count));
  endtask

  task automatic check_status(logic [3:0] mask, logic [3:0] expected);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    if (data[31:4] != 28'b0 || (data[3:0] & mask) != (expected & mask))
      fail($sformatf("STATUS read %08h, expected %04b under mask %04b", data, expected, mask));
  endtask

  task automatic check_all_registers_reset();
    reg_check(ADDR_CTRL, 32'b0, "CTRL");
    reg_check(ADDR_STATUS, 32'b0, "STATUS");
    reg_check(ADDR_TONE, TONE_RESET, "TONE");
    reg_check(ADDR_WINDOWS, 32'b0, "WINDOWS");
    reg_check(ADDR_LATE, 32'b0, "LATE");
    reg_check(ADDR_TABLES, 32'b0, "TABLES");
    reg_check(ADDR_ID, ID_VALUE, "ID");
    for (int i = 0; i < 32; i++) begin
      reg_check(ADDR_PILOT + 12'(4 * i), PILOT_RESET, $sformatf("PILOT[%0d]", i));
      reg_check(ADDR_RECIP + 12'(4 * i), RECIP_RESET, $sformatf("RECIP[%0d]", i));
      reg_check(ADDR_EXP + 12'(4 * i), EXP_RESET, $sformatf("RECIP_EXP[%0d]", i));
    end
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(negedge pclk);
  endtask

  task automatic drain();
    traffic_on = 0;
    wait_cycles(24);
    for (int p = 0; p < LANES; p++)
      if (lane_queue[p].size() != 0)
        fail($sformatf("lane %0d still holds %0d beats after draining", p, lane_queue[p].size()));
  endtask

  task automatic start_up();
    rst_n   = 1'b0;
    presetn = 1'b0;
    apb_idle();
    wait_pclk(4);
    presetn = 1'b1;
    wait_cycles(7);
    #(core_period_ns / 5.0);
    set_core_reset(1'b1);
    wait_pclk(6);
    reg_check(ADDR_ID, ID_VALUE, "ID");
  endtask

  task automatic enable();
    drain();
    reg_write(ADDR_CTRL, 32'h1);
    model_command(COMMAND_ENABLE, ADDR_CTRL, 32'h1);
  endtask

  task automatic disable_estimator();
    drain();
    reg_write(ADDR_CTRL, 32'h0);
    model_command(COMMAND_DISABLE, ADDR_CTRL, 32'h0);
  endtask

  task automatic configure(logic [31:0] tone, logic [31:0] pilots [32], logic [31:0] recips [32],
                           logic [31:0] exponents [32]);
    if (tone != tone_reg)
      reg_write(ADDR_TONE, tone);
    for (int i = 0; i < 32; i++) begin
      if (pilots[i] != pilot_reg[i])
        reg_write(ADDR_PILOT + 12'(4 * i), pilots[i]);
      if (recips[i] != recip_reg[i])
        reg_write(ADDR_RECIP + 12'(4 * i), recips[i]);
      if (exponents[i] != exp_reg[i])
        reg_write(ADDR_EXP + 12'(4 * i), exponents[i]);
    end
  endtask

  task automatic configure_from_vectors();
    logic [31:0] pilots    [32];
    logic [31:0] recips    [32];
    logic [31:0] exponents [32];
    for (int i = 0; i < 32; i++) begin
      pilots[i]    = vector_cfg[1 + i];
      recips[i]    = vector_cfg[33 + i];
      exponents[i] = vector_cfg[65 + i];
    end
    configure(vector_cfg[0], pilots, recips, exponents);
  endtask

  function automatic logic [31:0] random_complex(int magnitude);
    logic [15:0] re_part;
    logic [15:0] im_part;
    re_part = 16'(random_below(2 * magnitude + 1) - magnitude);
    im_part = 16'(random_below(2 * magnitude + 1) - magnitude);
    return {re_part, im_part};
  endfunction

  // Entries mix unrelated full-range values, pilots near one sample unit and
  // pilots from 1/8 to 32 units with the reciprocal that software would set
  task automatic configure_random(bit odd_tones);
    logic [31:0] pilots    [32];
    logic [31:0] recips    [32];
    logic [31:0] exponents [32];
    int          tone_x;
    int          tone_y;
    int          exponent;
    tone_x = odd_tones ? 2 * random_below(4) + 1 : random_below(8);
    tone_y = odd_tones ? 2 * random_below(4) + 1 : random_below(8);
    for (int i = 0; i < 32; i++) begin
      case (random_below(4))
        0: begin
          pilots[i]    = random_complex(32767);
          recips[i]    = random_complex(32767);
          exponents[i] = 32'(random_below(16));
        end
        1: begin
          pilots[i]    = {16'(256 + random_below(65) - 32), 16'(random_below(65) - 32)};
          recips[i]    = {16'(16384 + random_below(4001) - 2000), 16'(random_below(4001) - 2000)};
          exponents[i] = EXP_RESET;
        end
        default: begin
          pilots[i] = random_complex(32 << random_below(9));
          pilot_reciprocal(pilots[i], recips[i], exponent);
          exponents[i] = 32'(exponent);
        end
      endcase
    end
    configure(32'(tone_x + 16 * tone_y), pilots, recips, exponents);
  endtask

  // The diagonal bin (s, t, t) of each subcarrier and tone gets a running sum
  // and a reciprocal whose product sits at the edge of a step of the matrix
  // entry: on the step, a unit or two above it, or one unit below it. The top
  // keeps only the estimate bits from 10 up, so an error of one estimate bit
  // or less shows in the entry here, and at random values only once in many
  // thousand estimates.
  localparam longint STEP_RE [4] = '{-1, 0, -1, 1};
  localparam longint STEP_IM [4] = '{0, -1, -1, 2};

  function automatic longint inverse16(longint value);
    longint odd;
    longint inverse;
    odd     = value & 64'hFFFF;
    inverse = odd;
    for (int k = 0; k < 4; k++)
      inverse = (inverse * (2 - odd * inverse)) & 64'hFFFF;
    return inverse;
  endfunction

  function automatic logic [15:0] low16(longint value);
    return value[15:0];
  endfunction

  task automatic configure_steps();
    logic [31:0] pilots    [32];
    logic [31:0] recips    [32];
    logic [31:0] exponents [32];
    for (int s = 0; s < SUBCARRIERS; s++)
      for (int r = 0; r < 2; r++) begin
        step_re[s][r] = random_below(3001) - 1500;
        step_im[s][r] = random_below(3001) - 1500;
        if (((step_re[s][r] + step_im[s][r]) & 1) == 0)
          step_im[s][r] = step_im[s][r] + 1;
      end

    // The reciprocal is the target over the window sum, modulo 2^16, which
    // exists because the sum has an odd norm. The entry keeps the product
    // bits from 16 + e up, so exponents up to 8 leave the edge in place, and
    // from 4 up no entry saturates.
    for (int s = 0; s < SUBCARRIERS; s++)
      for (int t = 0; t < 2; t++) begin
        longint sum_re;
        longint sum_im;
        longint inverse;
        longint target_re;
        longint target_im;
        sum_re    = step_re[s][t];
        sum_im    = step_im[s][t];
        inverse   = inverse16(sum_re * sum_re + sum_im * sum_im);
        target_re = STEP_RE[(2 * s + t) % 4];
        target_im = STEP_IM[(2 * s + t) % 4];
        recips[2 * s + t] = {low16((target_re * sum_re + target_im * sum_im) * inverse),
                             low16((target_im * sum_re - target_re * sum_im) * inverse)};
        pilots[2 * s + t]    = random_complex(400);
        exponents[2 * s + t] = 32'(4 + random_below(5));
      end
    configure(32'h0, pilots, recips, exponents);
  endtask

  function automatic void check_steps();
    for (int s = 0; s < SUBCARRIERS; s++)
      for (int t = 0; t < 2; t++) begin
        cplx_t  sum;
        cplx_t  recip;
        longint product_re;
        longint product_im;
        longint mask;
        sum.re     = running_re[s / 4][bin_index(s % 4, t, t)];
        sum.im     = running_im[s / 4][bin_index(s % 4, t, t)];
        recip      = reg_cplx(recip_reg[2 * s + t]);
        mask       = (longint'(1) <<< (16 + exp_reg[2 * s + t][3:0])) - 1;
        product_re = sum.re * recip.re - sum.im * recip.im;
        product_im = sum.re * recip.im + sum.im * recip.re;
        if (((product_re - 256 * STEP_RE[(2 * s + t) % 4]) & mask) != 0 ||
            ((product_im - 256 * STEP_IM[(2 * s + t) % 4]) & mask) != 0)
          fail($sformatf("bench stimulus: estimate of subcarrier %0d tone %0d is off its step", s, t));
      end
  endfunction

  // Waits for a condition on the model with a cycle limit
  task automatic wait_sets(int count, int limit);
    longint stop;
    stop = cycle + limit;
    while (sets_formed < count && cycle < stop)
      @(negedge clk);
    if (sets_formed < count)
      fail($sformatf("only %0d window sets formed, %0d awaited", sets_formed, count));
  endtask

  task automatic wait_tables(int count, int limit);
    longint stop;
    stop = cycle + limit;
    while (tables_streamed < count && cycle < stop)
      @(negedge clk);
    if (tables_streamed < count)
      fail($sformatf("only %0d tables streamed, %0d awaited", tables_streamed, count));
  endtask

  function automatic void report_commit(int w);
    if (first_new_beat[w] == 64'h7FFF_FFFF_FFFF)
      fail($sformatf("coefficients of window set %0d never reached the output", w));
  endfunction

  function automatic void report_latency();
    longint latency;
    latency = -1;
    if (sets_formed >= HISTORY)
      for (int p = 0; p < LANES; p++)
        if (vector_switched[p] != 0 &&
            (latency < 0 || vector_first_new[p] - set_close[HISTORY - 1] < latency))
          latency = vector_first_new[p] - set_close[HISTORY - 1];
    if (latency < 0)
      fail("no beat left with the coefficients of window set 63");
    else begin
      $display("FIGURE coefficient_latency_cycles %0d", latency);
      if (latency > COMMIT_BOUND)
        fail($sformatf("coefficient latency %0d exceeds %0d", latency, COMMIT_BOUND));
    end
  endfunction

  function automatic void check_model_against_vectors();
    int misses;
    misses = 0;
    if (sets_formed < HISTORY)
      return;
    for (int j = 0; j < 256; j++)
      for (int p = 0; p < LANES; p++) begin
        lane_beat_t entry;
        entry.beat = j;
        entry.data = vector_in[j][512 * p +: 512];
        if (expected_lane(entry, p, HISTORY - 1) !== vector_out[j][512 * p +: 512])
          misses++;
      end
    if (misses != 0)
      fail($sformatf("bench model disagrees with out.hex in %0d lane beats", misses));
    else
      note("bench model agrees with out.hex for window set 63");
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_vectors(string name, bit extra_checks);
    watchdog_limit = 60000;
    start_up();
    load_vectors(name);
    configure_from_vectors();

    // traffic before enabling passes unchanged
    data_mode     = DATA_RANDOM;
    valid_percent = 100;
    traffic_on    = 1;
    wait_cycles(300);
    enable();
    data_mode  = DATA_VECTORS;
    ready_mode = READY_ALWAYS;
    traffic_on = 1;
    measure_start = cycle + 200;
    measure_end   = measure_start + 16384;

    if (extra_checks) begin
      wait_sets(8, 4000);
      check_status(4'b1111, 4'b0001);
      reg_write_rejected(ADDR_TONE, tone_reg ^ 32'h11);
      reg_write_rejected(ADDR_PILOT + 12'h04C, pilot_reg[19] ^ 32'h0001_0001);
      reg_write_rejected(ADDR_RECIP + 12'h020, recip_reg[8] ^ 32'h0100_0100);
      reg_write_rejected(ADDR_EXP + 12'h02C, exp_reg[11] ^ 32'h5);
      reg_write_rejected(ADDR_EXP + 12'h078, exp_reg[30] ^ 32'hF);
      reg_write_rejected(ADDR_WINDOWS, 32'h0);
      reg_write_rejected(ADDR_ID, 32'h0);
      reg_check(ADDR_TONE, tone_reg, "TONE after a rejected write");
      reg_check(ADDR_PILOT + 12'h04C, pilot_reg[19], "PILOT[19] after a rejected write");
      reg_check(ADDR_RECIP + 12'h020, recip_reg[8], "RECIP[8] after a rejected write");
      reg_check(ADDR_ID, ID_VALUE, "ID after a rejected write");
      for (int i = 0; i < 32; i++)
        reg_check(ADDR_EXP + 12'(4 * i), exp_reg[i], $sformatf("RECIP_EXP[%0d] while enabled", i));
      check_windows_count();

      // a second enable while enabled restarts nothing
      reg_write(ADDR_CTRL, 32'h1);
      wait_sets(60, 20000);
      check_status(4'b0011, 4'b0001);
      if (tables_streamed != 0 || stream_active)
        fail("a table appeared before window set 63");
    end

    wait_sets(HISTORY + 2, 20000);
    check_model_against_vectors();
    wait_tables(1, 8000);
    check_status(4'b0111, 4'b0011);
    check_windows_count();
    check_tables_count();
    check_late_count();
    wait_sets(HISTORY + 19, 6000);
    report_latency();
    report_commit(HISTORY - 1);
    $display("FIGURE sample_bits_per_cycle %0d",
             ((measured_in < measured_out) ? measured_in : measured_out) * 512 / (measure_end - measure_start));
    if (measured_in != 4 * (measure_end - measure_start) || measured_out != 4 * (measure_end - measure_start))
      fail($sformatf("sustained rate: %0d lane beats in and %0d out over %0d cycles",
                     measured_in, measured_out, measure_end - measure_start));
    drain();
  endtask

  // Even seeds drive the tones near full scale so that the matrix entries
  // and the coefficients saturate
  task automatic run_gaps_and_late();
    watchdog_limit = 95000;
    start_up();
    configure_random(1);
    if (seed % 2 == 0) begin
      random_tones(240);
      noise_amp = 4;
    end
    else begin
      random_tones(60);
      noise_amp = 12;
    end
    enable();
    data_mode     = DATA_RANDOM;
    valid_percent = 82 + random_below(12);
    long_gap_odds = 3000;
    ready_mode    = READY_RANDOM;
    ready_percent = 80;
    traffic_on    = 1;

    // hold the first table after a few words
    wait_sets(HISTORY + 15, 30000);
    while (!stream_active && cycle < watchdog_limit)
      @(negedge clk);
    while (stream_word < 40 && stream_active)
      @(negedge clk);
    ready_mode = READY_HOLD;

    // second table completes while the first is held
    wait_sets(HISTORY + 31 + 3, 12000);
    if (late_count != 1)
      fail($sformatf("bench expected one late table, model counts %0d", late_count));
    check_late_count();
    check_tables_count();
    check_status(4'b1011, 4'b1011);

    // release the stream, the waiting table follows
    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    wait_tables(2, 4000);
    check_late_count();

    // disable in the middle of the next table
    while (!stream_active && cycle < watchdog_limit)
      @(negedge clk);
    while (stream_word < 30 && stream_active)
      @(negedge clk);
    ready_mode = READY_HOLD;
    check_tables_count();
    report_commit(HISTORY - 1);
    report_commit(HISTORY + 40);
    disable_estimator();
    traffic_on = 1;
    wait_cycles(200);
    ready_mode = READY_ALWAYS;
    wait_tables(3, 600);
    wait_cycles(600);
    if (stream_active || plan_queue.size() != 0)
      fail("stream not idle after the disable");
    check_status(4'b1001, 4'b0000);
    check_windows_count();

    // enabling again clears the coefficients and the counters
    enable();
    traffic_on = 1;
    wait_sets(3, 1500);
    check_windows_count();
    reg_check(ADDR_LATE, 32'h0, "LATE after enabling again");
    reg_check(ADDR_TABLES, 32'h0, "TABLES after enabling again");
    check_status(4'b1111, 4'b0001);
    drain();
  endtask

  // Traffic runs in every cycle across three core resets: one held for 40
  // cycles while a table waits for mtx_ready, one pulse between two rising
  // clk edges and one across a single edge
  task automatic run_core_reset();
    int streamed;
    watchdog_limit = 90000;
    start_up();
    configure_random(0);
    random_tones(40);
    noise_amp = 20;
    enable();
    data_mode     = DATA_RANDOM;
    valid_percent = 100;
    ready_mode    = READY_BUDGET;
    ready_budget  = 100;
    traffic_on    = 1;

    // held reset while word 100 of the first table waits
    wait_sets(HISTORY + 15, 22000);
    while (!(stream_active && stream_word == 100) && cycle < watchdog_limit)
      @(negedge clk);
    wait_cycles(5);
    if (!mtx_valid)
      fail("word 100 of the first table not offered");
    streamed = tables_streamed;
    #(core_period_ns / 4.0);
    set_core_reset(1'b0);
    wait_cycles(40);
    if (tables_streamed != streamed)
      fail("table completed across the core reset");
    #(core_period_ns / 3.0);
    set_core_reset(1'b1);
    ready_mode = READY_ALWAYS;
    wait_cycles(60);
    check_all_registers_reset();

    // run again with the reset configuration
    enable();
    traffic_on = 1;
    wait_sets(HISTORY + 2, 18000);
    wait_tables(streamed + 1, 6000);
    report_commit(HISTORY - 1);
    if (first_new_beat[HISTORY - 1] > set_close[HISTORY - 1] + COMMIT_BOUND)
      fail("first commit after the core reset came late");

    // pulse between two rising edges while word 60 of the next table waits
    ready_mode   = READY_BUDGET;
    ready_budget = 60;
    while (!(stream_active && stream_word == 60) && cycle < watchdog_limit)
      @(negedge clk);
    wait_cycles(3);
    streamed = tables_streamed;
    @(posedge clk);
    #(core_period_ns * 0.15);
    set_core_reset(1'b0);
    #(core_period_ns * 0.5);
    set_core_reset(1'b1);
    ready_mode = READY_ALWAYS;
    wait_cycles(60);
    if (tables_streamed != streamed)
      fail("table completed across a core reset between two clk edges");
    check_all_registers_reset();

    // pulse across one rising edge while windows close
    enable();
    traffic_on = 1;
    wait_sets(2, 1000);
    @(negedge clk);
    #(core_period_ns * 0.3);
    set_core_reset(1'b0);
    #(core_period_ns * 0.6);
    set_core_reset(1'b1);
    wait_cycles(60);
    check_reset_invariant("a core reset across one clk edge", 0);
    if (resets_watched != 3)
      fail($sformatf("%0d of 3 core resets were followed to the first beat with traffic in every cycle",
                     resets_watched));
  endtask

  task automatic run_skew();
    watchdog_limit = 20000;
    start_up();
    configure_random(1);
    random_tones(30);
    noise_amp = 30;
    enable();
    data_mode     = DATA_RANDOM;
    valid_percent = 100;
    traffic_on    = 1;
    wait_sets(1, 1000);
    check_status(4'b0100, 4'b0000);

    // lanes shifted against each other
    drain();
    lane_delay[0] = 0;
    lane_delay[1] = 1;
    lane_delay[2] = 3;
    lane_delay[3] = 0;
    valid_percent = 90;
    traffic_on = 1;
    wait_sets(3, 2000);
    traffic_on = 0;
    wait_cycles(30);
    check_status(4'b0101, 4'b0101);
    reg_write(ADDR_STATUS, 32'h0);
    check_status(4'b0100, 4'b0100);
    reg_write(ADDR_STATUS, 32'h4);
    check_status(4'b0101, 4'b0001);

    // lanes aligned again, SKEW stays clear
    for (int p = 0; p < LANES; p++)
      lane_delay[p] = 0;
    traffic_on = 1;
    wait_sets(5, 1500);
    drain();
    check_status(4'b0101, 4'b0001);
    check_windows_count();
  endtask

  // Holds the valid bits of the lanes in mask low for the given number of
  // beats, from the next beat on, and returns once they are released
  task automatic hold_lanes(logic [3:0] mask, int beats);
    @(negedge clk);
    #(core_period_ns / 4.0);
    for (int p = 0; p < LANES; p++)
      if (mask[p])
        lane_hold_until[p] = cycle + 1 + beats;
    wait_cycles(beats + 1);
  endtask

  function automatic void check_lead(longint lead);
    for (int p = 1; p < LANES; p++)
      if (lane_beats[p] - lane_beats[0] != lead)
        fail($sformatf("bench schedule: lane %0d leads lane 0 by %0d beats, %0d planned", p,
                       lane_beats[p] - lane_beats[0], lead));
  endfunction

  // With the traffic stopped and the last loop ended, WINDOWS must be short
  // of the windows that every lane has closed by exactly unformed, and
  // TABLES must equal the tables swapped
  task automatic check_counts_at_rest(int unformed, string name);
    int closed;
    drain();
    wait_cycles(2 * COMMIT_BOUND);
    closed = lane_windows[0];
    for (int p = 1; p < LANES; p++)
      if (lane_windows[p] < closed)
        closed = lane_windows[p];
    reg_check(ADDR_WINDOWS, 32'(closed - unformed), $sformatf("WINDOWS %s", name));
    if (unformed == 0)
      reg_check(ADDR_TABLES, 32'(tables_count), $sformatf("TABLES %s", name));
    note($sformatf("%s: %0d windows closed in every lane, WINDOWS %0d", name, closed, closed - unformed));
  endtask

  // Lane 0 falls three windows and one beat behind the others, which later
  // fall as far behind it, so that every lane closes its windows in the same
  // cycle again
  task automatic run_skew_far();
    watchdog_limit = 45000;
    start_up();
    configure_random(1);
    random_tones(30);
    noise_amp = 30;
    enable();
    data_mode     = DATA_RANDOM;
    valid_percent = 100;
    ready_mode    = READY_ALWAYS;
    traffic_on    = 1;
    wait_sets(11, 3500);
    hold_lanes(4'b0001, 3 * WINDOW_BEATS + 1);
    check_lead(3 * WINDOW_BEATS + 1);
    wait_sets(17, 2500);
    hold_lanes(4'b1110, 3 * WINDOW_BEATS + 1);
    check_lead(0);

    // SKEW cleared once the last skewed set has been flagged
    wait_cycles(COMMIT_BOUND);
    check_status(4'b0101, 4'b0101);
    reg_write(ADDR_STATUS, 32'h4);
    wait_sets(sets_formed + 3, 1100);
    check_counts_at_rest(0, "three window sets after the lanes closed together again");
    check_status(4'b0101, 4'b0001);

    // the first table, on time and counted
    traffic_on = 1;
    wait_tables(1, 16000);
    check_counts_at_rest(0, "after the first table");
    check_status(4'b0101, 4'b0001);
  endtask

  // As run_skew_far with a lead of 256 windows and one beat, past the limit
  // of the interface specification, section 4, so that 256 window sets are
  // never formed. The samples are zero, so that every coefficient is zero
  // whichever window sets are served.
  task automatic run_skew_wrap();
    watchdog_limit = 150000;
    start_up();
    noise_amp = 0;
    clip_odds = 32'h7FFF_FFFF;
    enable();
    data_mode     = DATA_RANDOM;
    valid_percent = 100;
    ready_mode    = READY_ALWAYS;
    traffic_on    = 1;
    wait_sets(11, 3500);
    hold_lanes(4'b0001, 256 * WINDOW_BEATS + 1);
    check_lead(256 * WINDOW_BEATS + 1);
    wait_sets(17, 2500);
    check_counts_at_rest(0, "six window sets after lane 0 fell 256 windows behind");
    check_status(4'b0101, 4'b0101);
    traffic_on = 1;
    hold_lanes(4'b1110, 256 * WINDOW_BEATS + 1);
    check_lead(0);
    wait_cycles(COMMIT_BOUND);
    reg_write(ADDR_STATUS, 32'h4);
    wait_sets(sets_formed + 3, 1100);
    check_counts_at_rest(256, "three window sets after the lanes closed together again");
    check_status(4'b0101, 4'b0001);
    traffic_on = 1;
    wait_sets(sets_formed + 3, 1100);
    check_counts_at_rest(256, "three more window sets");
    check_status(4'b0101, 4'b0001);
  endtask

  task automatic run_apb();
    watchdog_limit = 60000;
    start_up();
    noise_amp = 40;
    random_tones(30);
    data_mode     = DATA_RANDOM;
    valid_percent = 70;
    traffic_on    = 1;
    check_all_registers_reset();
    apb_decode_checks();
    apb_register_sweep();
    apb_presetn_checks();
    apb_core_reset_checks();
    apb_short_reset_checks();
    apb_repeated_reset_checks();
    drain();
  endtask

  // Entries on the edges of their steps
  task automatic run_steps();
    watchdog_limit = 40000;
    start_up();
    configure_steps();
    data_mode     = DATA_STEPS;
    valid_percent = 100;
    ready_mode    = READY_ALWAYS;
    enable();
    traffic_on = 1;
    wait_sets(HISTORY, 18000);
    check_steps();
    wait_tables(1, 7000);
    report_commit(HISTORY - 1);
    drain();
  endtask

  // The loop of the last closed set is left to finish first, because a
  // disable that meets a loop in flight has no specified outcome
  task automatic disable_after_loop();
    drain();
    wait_cycles(2 * COMMIT_BOUND);
    disable_estimator();
  endtask

  // Traffic while disabled leaves unchanged at the sample latency, and
  // neither a window nor a table moves
  task automatic check_disabled(int windows, int tables, bit streaming);
    int streamed;
    streamed = tables_streamed;
    if (sets_formed != windows)
      fail($sformatf("bench model holds %0d window sets at the disable, %0d planned", sets_formed, windows));
    reg_check(ADDR_WINDOWS, 32'(windows), "WINDOWS after the disable");
    reg_check(ADDR_TABLES, 32'(tables), "TABLES after the disable");
    check_status(4'b1101, {streaming, 3'b000});
    valid_percent = 100;
    traffic_on    = 1;
    wait_cycles(3 * WINDOW_BEATS + 40);
    drain();
    reg_check(ADDR_WINDOWS, 32'(windows), "WINDOWS after traffic while disabled");
    reg_check(ADDR_TABLES, 32'(tables), "TABLES after traffic while disabled");
    check_status(4'b1101, {streaming, 3'b000});
    if (tables_streamed != streamed)
      fail("a table was streamed while disabled");
    if (stream_active != streaming || plan_queue.size() != 0)
      fail($sformatf("stream after traffic while disabled: active %0b, %0d tables waiting, expected %0b and 0",
                     stream_active, plan_queue.size(), streaming));
    note($sformatf("disabled after window set %0d: %0d cycles of traffic, WINDOWS %0d and TABLES %0d held",
                   windows - 1, 3 * WINDOW_BEATS + 40, windows, tables));
  endtask

  task automatic enable_case(string name);
    drain();
    load_vectors(name);
    configure_from_vectors();
    enable();
    data_mode  = DATA_VECTORS;
    traffic_on = 1;
  endtask

  // Disable part way through a table, then enable with the other case. Each
  // case must then give exactly its own outputs and first table.
  task automatic run_disable();
    int streamed;
    watchdog_limit = 95000;
    start_up();
    ready_mode = READY_ALWAYS;

    // slices 0 to 6 of the first table written, no table yet
    enable_case("workload");
    wait_sets(HISTORY + 6, 20000);
    disable_after_loop();
    check_disabled(HISTORY + 6, 0, 0);
    if (tables_streamed != 0)
      fail("a table was streamed before its sixteenth slice");

    // slices 0 to 6 of the second table written while the first is held
    enable_case("pilots_far");
    wait_sets(HISTORY + 15, 22000);
    while (!(stream_active && stream_word >= 40) && cycle < watchdog_limit)
      @(negedge clk);
    ready_mode = READY_HOLD;
    wait_sets(HISTORY + 16 + 6, 6000);
    check_model_against_vectors();
    report_commit(HISTORY - 1);
    disable_after_loop();
    check_disabled(HISTORY + 16 + 6, 1, 1);

    // the held table ends, the partial one never follows
    streamed   = tables_streamed;
    ready_mode = READY_ALWAYS;
    wait_tables(streamed + 1, 400);
    wait_cycles(2 * WINDOW_BEATS);
    if (stream_active || plan_queue.size() != 0 || mtx_valid)
      fail("stream not idle once the held table ended");
    reg_check(ADDR_TABLES, 32'h1, "TABLES once the held table ended");
    check_status(4'b1101, 4'b0000);

    // the first case again from a fresh enable
    streamed = tables_streamed;
    enable_case("workload");
    wait_sets(3, 1500);
    check_windows_count();
    reg_check(ADDR_TABLES, 32'h0, "TABLES after enabling again");
    wait_sets(HISTORY + 2, 18000);
    check_model_against_vectors();
    wait_tables(streamed + 1, 6000);
    report_commit(HISTORY - 1);
    check_tables_count();
    drain();
  endtask

  // ==========================================================================
  // APB sequences
  // ==========================================================================

  task automatic apb_decode_checks();
    logic [31:0] data;
    bit          error;
    logic [11:0] unmapped [8];
    unmapped = '{12'h01C, 12'h020, 12'h0FC, 12'h180, 12'h1FC, 12'h300, 12'h3FC, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], 32'b0, data, error);
      if (!error)
        fail($sformatf("read of unmapped %03h gave no error", unmapped[i]));
      apb_access(1'b1, unmapped[i], random_word(), data, error);
      if (!error)
        fail($sformatf("write to unmapped %03h gave no error", unmapped[i]));
    end
    reg_write_rejected(ADDR_WINDOWS, 32'hFFFF);
    reg_write_rejected(ADDR_LATE, 32'hFFFF);
    reg_write_rejected(ADDR_TABLES, 32'hFFFF);
    reg_write_rejected(ADDR_ID, 32'h0);
    reg_check(ADDR_WINDOWS, 32'b0, "WINDOWS after a rejected write");
    reg_check(ADDR_ID | 12'h3, ID_VALUE, "ID at byte address 01B");
    reg_write(ADDR_TONE | 12'h2, 32'hFFFF_FF5B);
    reg_check(ADDR_TONE, 32'h53, "TONE after a masked write");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_check(ADDR_CTRL, 32'h0, "CTRL after a write of zero to ENABLE");
    reg_write(ADDR_TONE, TONE_RESET);
    reg_write(ADDR_EXP + 12'h07C | 12'h1, 32'hFFFF_FFF3);
    reg_check(ADDR_EXP + 12'h07C, 32'h3, "RECIP_EXP[31] after a masked write");
  endtask

  task automatic apb_register_sweep();
    logic [31:0] values [96];
    logic [11:0] bases  [3];
    string       names  [3];
    bases = '{ADDR_PILOT, ADDR_RECIP, ADDR_EXP};
    names = '{"PILOT", "RECIP", "RECIP_EXP"};
    for (int i = 0; i < 96; i++) begin
      values[i] = random_word();
      reg_write(bases[i / 32] + 12'(4 * (i % 32)), values[i]);
    end
    for (int i = 0; i < 96; i++)
      reg_check(bases[i / 32] + 12'(4 * (i % 32)), (i < 64) ? values[i] : values[i] & 32'hF,
                $sformatf("%s[%0d]", names[i / 32], i % 32));
    note($sformatf("APB accesses took %0d to %0d cycles", shortest_access, longest_access));
  endtask

  // ==========================================================================
  // APB accesses cut by a reset
  // ==========================================================================

  // Pk is the k-th rising pclk edge after the reset fell, and a response is
  // said to come on the edge that drives apb_pready high
  typedef struct {
    int          access_edges;
    int          response;
    bit          error;
    logic [31:0] data;
  } cut_t;

  int cut_errors = 0;
  int cut_normal = 0;

  // rst_n is kept 30 ps clear of a rising clk edge, where the order against
  // the clocked processes would decide the edge count
  task automatic set_core_reset(logic level);
    if ($realtime - last_clk_rise < 0.03 || $realtime - last_clk_rise > core_period_ns - 0.03)
      #0.06;
    rst_n = level;
  endtask

  // A core reset falls offset_ns after the falling pclk edge of access cycle
  // index, where 0 is the setup cycle. With a width it is a pulse, without
  // one rst_n stays low for the caller to raise.
  task automatic core_cut(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input int index, input real offset_ns, input real width_ns,
                          output cut_t result);
    longint setup_edge;
    longint fall_edge;
    int     access_cycles;
    result.access_edges = -1;
    result.response     = 0;
    result.error        = 0;
    result.data         = '0;
    @(negedge pclk);
    apb_setup(write, address, data);
    setup_edge    = pclk_edges;
    fall_edge     = -1;
    access_cycles = 0;
    forever begin
      if (access_cycles == index) begin
        #(offset_ns);
        if (apb_pready === 1'b1)
          fail($sformatf("bench schedule: access to %03h had its response before the planned core reset", address));
        set_core_reset(1'b0);
        fall_edge = pclk_edges;
        if (width_ns > 0.0) begin
          #(width_ns);
          set_core_reset(1'b1);
        end
      end
      @(negedge pclk);
      apb_penable = 1'b1;
      access_cycles++;
      if (apb_pready === 1'b1) begin
        if (access_cycles <= index)
          fail($sformatf("bench schedule: access to %03h completed before the planned core reset", address));
        break;
      end
      if (access_cycles > 60) begin
        fail($sformatf("access to %03h cut by a core reset never completed", address));
        break;
      end
    end
    result.access_edges = int'(fall_edge - setup_edge);
    result.response     = int'(pclk_edges - fall_edge);
    result.error        = apb_pslverr;
    result.data         = apb_prdata;
    @(negedge pclk);
    apb_idle();
  endtask

  // A response on P1 or P2 means that the acknowledge was already on its way.
  // With at least APB_MIN_CYCLES cycles from the setup cycle to the response,
  // that can only hold for a fall after the second edge of the access, so an
  // earlier fall always ends in pslverr, on P3 or P4.
  function automatic void judge_core_cut(string name, bit write, cut_t result, logic [31:0] read_value);
    int cycles;
    cycles = result.access_edges + result.response + 1;
    if (result.error) begin
      cut_errors++;
      if (result.response < 3 || result.response > 4)
        fail($sformatf("%s: pslverr on P%0d after rst_n fell, expected P3 or P4", name, result.response));
      if (!write && result.data !== 32'b0)
        fail($sformatf("%s: read with pslverr returned %08h", name, result.data));
    end
    else begin
      cut_normal++;
      if (result.response < 1 || result.response > 2)
        fail($sformatf("%s: response without pslverr on P%0d after rst_n fell, expected P1 or P2", name,
                       result.response));
      else if (cycles < APB_MIN_CYCLES)
        fail($sformatf("%s: response without pslverr %0d cycles from the setup cycle, with rst_n falling %s",
                       name, cycles, $sformatf("after edge %0d of the access", result.access_edges)));
      if (!write && result.data !== read_value)
        fail($sformatf("%s: read returned %08h, expected %08h", name, result.data, read_value));
    end
    note($sformatf("%s: rst_n fell after edge %0d of the access, %s on P%0d", name, result.access_edges,
                   choose(result.error, "pslverr", "normal response"), result.response));
  endfunction

  // presetn falls 1 ns after the falling pclk edge of access cycle index. The
  // master carries the access on to P2, where the bridge can still complete
  // it, and abandons it if no response has come by then.
  task automatic presetn_cut(input bit write, input logic [11:0] address, input logic [31:0] data,
                             input int index, output cut_t result);
    longint setup_edge;
    longint fall_edge;
    result.access_edges = -1;
    result.response     = 0;
    result.error        = 0;
    result.data         = '0;
    @(negedge pclk);
    apb_setup(write, address, data);
    setup_edge = pclk_edges;
    repeat (index) begin
      @(negedge pclk);
      apb_penable = 1'b1;
      if (apb_pready === 1'b1)
        fail($sformatf("bench schedule: access to %03h completed before the planned presetn", address));
    end
    #1;
    presetn             = 1'b0;
    fall_edge           = pclk_edges;
    result.access_edges = int'(fall_edge - setup_edge);

    @(negedge pclk);
    apb_penable = 1'b1;
    if (apb_pready === 1'b1) begin
      result.response = 1;
      result.error    = apb_pslverr;
      result.data     = apb_prdata;
    end
    @(negedge pclk);
    if (result.response == 0 && apb_pready === 1'b1) begin
      result.response = 2;
      result.error    = apb_pslverr;
      result.data     = apb_prdata;
    end
    if (result.response != 2)
      apb_idle();
    @(negedge pclk);
    apb_idle();
    while (pclk_edges < fall_edge + PRESETN_CYCLES)
      @(negedge pclk);
    presetn = 1'b1;
  endtask

  function automatic void judge_presetn_cut(string name, bit write, cut_t result, logic [31:0] read_value);
    int cycles;
    cycles = result.access_edges + result.response + 1;
    if (result.response == 0) begin
      note($sformatf("%s: presetn fell after edge %0d of the access, abandoned", name, result.access_edges));
      return;
    end
    if (cycles < APB_MIN_CYCLES)
      fail($sformatf("%s: response on P%0d after presetn fell, %0d cycles from the setup cycle", name,
                     result.response, cycles));
    if (result.error)
      fail($sformatf("%s: pslverr on P%0d after presetn fell", name, result.response));
    else if (!write && result.data !== read_value)
      fail($sformatf("%s: read returned %08h on P%0d after presetn fell, expected %08h", name, result.data,
                     result.response, read_value));
    note($sformatf("%s: presetn fell after edge %0d of the access, completed on P%0d", name, result.access_edges,
                   result.response));
  endfunction

  // Reads the register that a write cut by presetn was aimed at. A completed
  // write has taken effect, an abandoned one may or may not have.
  task automatic check_presetn_write(string name, cut_t result, logic [11:0] address,
                                     logic [31:0] old_value, logic [31:0] new_value);
    logic [31:0] data;
    bit          error;
    timed_access(1'b0, address, 32'b0, data, error);
    if (error)
      fail($sformatf("%s: read back after presetn returned an error", name));
    else if (result.response != 0 && data !== new_value)
      fail($sformatf("%s: completed on P%0d, but the register reads %08h instead of %08h", name,
                     result.response, data, new_value));
    else if (data !== old_value && data !== new_value)
      fail($sformatf("%s: register reads %08h, neither the old %08h nor the written %08h", name, data,
                     old_value, new_value));
    else begin
      model_command(COMMAND_SHADOW, address, data);
      note($sformatf("%s: the write %s", name, choose(data === new_value, "took effect", "was dropped")));
    end
  endtask

  task automatic apb_presetn_checks();
    logic [31:0] old_value;
    cut_t        result;
    int          normal;

    // normal write length sets the late phase
    reg_write(ADDR_PILOT + 12'h010, 32'h1234_5678);
    normal = last_access_cycles;

    // The setup cycle ends on P1, so the bridge can still raise the request
    old_value = tone_reg;
    presetn_cut(1'b1, ADDR_TONE, 32'h0000_0057, 0, result);
    judge_presetn_cut("write of TONE cut by presetn in its setup cycle", 1'b1, result, 32'b0);
    check_presetn_write("write of TONE cut by presetn in its setup cycle", result, ADDR_TONE, old_value,
                        32'h0000_0057);

    // first access cycle
    old_value = pilot_reg[5];
    presetn_cut(1'b1, ADDR_PILOT + 12'h014, 32'h0ACE_F00D, 1, result);
    judge_presetn_cut("write of PILOT[5] cut by presetn in its first access cycle", 1'b1, result, 32'b0);
    check_presetn_write("write of PILOT[5] cut by presetn in its first access cycle", result,
                        ADDR_PILOT + 12'h014, old_value, 32'h0ACE_F00D);

    // one cycle before an access of the normal length would have its response
    old_value = recip_reg[7];
    presetn_cut(1'b1, ADDR_RECIP + 12'h01C, 32'h7E57_C0DE, (normal > 2) ? normal - 1 : 1, result);
    judge_presetn_cut("write of RECIP[7] cut by presetn late", 1'b1, result, 32'b0);
    check_presetn_write("write of RECIP[7] cut by presetn late", result, ADDR_RECIP + 12'h01C, old_value,
                        32'h7E57_C0DE);

    // a read cut late, then an ordinary read right after
    presetn_cut(1'b0, ADDR_ID, 32'b0, (normal > 2) ? normal - 1 : 1, result);
    judge_presetn_cut("read of ID cut by presetn late", 1'b0, result, ID_VALUE);
    reg_check(ADDR_ID, ID_VALUE, "ID after a cut read");

    // presetn alone leaves the core and its registers running
    reg_write(ADDR_TONE, 32'h0000_0053);
    enable();
    traffic_on = 1;
    wait_cycles(700);
    presetn_cut(1'b0, ADDR_STATUS, 32'b0, 2, result);
    judge_presetn_cut("read of STATUS cut by presetn while enabled", 1'b0, result, 32'h1);
    wait_cycles(600);
    reg_check(ADDR_CTRL, 32'h1, "CTRL after presetn");
    reg_check(ADDR_TONE, 32'h53, "TONE after presetn");
    reg_check(ADDR_RECIP + 12'h01C, recip_reg[7], "RECIP[7] after presetn");
    reg_check(ADDR_EXP + 12'h07C, exp_reg[31], "RECIP_EXP[31] after presetn");
    reg_write_rejected(ADDR_PILOT, 32'h0);
    reg_write_rejected(ADDR_EXP + 12'h004, exp_reg[1] ^ 32'h9);
    reg_check(ADDR_EXP + 12'h004, exp_reg[1], "RECIP_EXP[1] after a rejected write");
    check_windows_count();
    if (sets_formed < 3)
      fail("core stopped counting windows across presetn");
  endtask

  // After any core reset the registers hold their reset values, and traffic
  // closes no window because no write raised before the reset has run
  task automatic check_reset_invariant(string name, int exp_index);
    logic [31:0] data;
    reg_read(ADDR_CTRL, data);
    if (data !== 32'h0) begin
      fail($sformatf("CTRL after %s read %08h, expected 00000000", name, data));
      drain();
      reg_write(ADDR_CTRL, 32'h0);
    end
    reg_check(ADDR_TONE, TONE_RESET, $sformatf("TONE after %s", name));
    reg_check(ADDR_EXP + 12'(4 * exp_index), EXP_RESET, $sformatf("RECIP_EXP[%0d] after %s", exp_index, name));
    check_status(4'b1111, 4'b0000);
    valid_percent = 100;
    traffic_on    = 1;
    wait_cycles(3 * WINDOW_BEATS + 40);
    drain();
    reg_check(ADDR_WINDOWS, 32'h0, $sformatf("WINDOWS after traffic behind %s", name));
    reg_check(ADDR_CTRL, 32'h0, $sformatf("CTRL after traffic behind %s", name));
    check_status(4'b1111, 4'b0000);
  endtask

  // Writes of ENABLE cut by a core reset held for some pclk cycles, with the
  // fall in the setup cycle and in access cycles 1 to 3
  task automatic apb_core_reset_checks();
    logic [31:0] data;
    bit          error;
    cut_t        result;
    string       name;

    disable_estimator();
    for (int phase = 0; phase < 4; phase++) begin
      drain();
      reg_write(ADDR_TONE, 32'h0000_0053);
      reg_write(ADDR_EXP + 12'(4 * (2 + phase)), 32'h3);
      traffic_on = 1;
      name = $sformatf("write of ENABLE cut by a held core reset in access cycle %0d", phase);
      core_cut(1'b1, ADDR_CTRL, 32'h1, phase, 1.0, 0.0, result);
      judge_core_cut(name, 1'b1, result, 32'b0);

      // accesses while the core is in reset fail in their first access cycle
      apb_access(1'b1, ADDR_TONE, 32'h0000_0077, data, error);
      if (!error || last_access_cycles != 1)
        fail($sformatf("write during core reset: error %0b after %0d access cycles", error, last_access_cycles));
      apb_access(1'b0, ADDR_ID, 32'b0, data, error);
      if (!error || last_access_cycles != 1)
        fail($sformatf("read during core reset: error %0b after %0d access cycles", error, last_access_cycles));

      // rst_n rises at a falling pclk edge and the APB copy releases on the
      // fourth rising edge. An access whose setup ends on that edge still
      // fails in its first access cycle, one whose setup ends on the next runs.
      wait_pclk(2);
      set_core_reset(1'b1);
      if (phase % 2 == 0) begin
        wait_pclk(2);
        apb_access(1'b0, ADDR_ID, 32'b0, data, error);
        if (!error || last_access_cycles != 1)
          fail($sformatf("access set up by the fourth edge after the core reset rose: error %0b after %0d %s",
                         error, last_access_cycles, "access cycles"));
      end
      else begin
        wait_pclk(3);
        apb_access(1'b0, ADDR_ID, 32'b0, data, error);
        if (error || data !== ID_VALUE)
          fail($sformatf("access set up on the fifth edge after the core reset rose: error %0b data %08h",
                         error, data));
      end
      reg_check(ADDR_PILOT + 12'h008, PILOT_RESET, "PILOT[2] after core reset");
      check_reset_invariant("a held core reset", 2 + phase);
    end
  endtask

  // Core reset pulses, some shorter than a clk period, from the setup cycle to
  // the cycle before the response of the shortest access. A pulse in the setup
  // cycle ends before the bridge raises the request, while the core is still
  // in reset.
  task automatic apb_short_reset_checks();
    int  indices [10];
    real offsets [10];
    real widths  [10];
    bit  writes  [10];
    cut_t result;
    int   exp_index;
    indices = '{0,   0,   0,   1,   1,   2,   2,   3,   3,   3};
    offsets = '{0.3, 1.0, 2.0, 1.3, 7.4, 4.6, 8.8, 2.2, 4.2, 2.8};
    widths  = '{0.5, 0.5, 0.5, 1.2, 0.6, 1.2, 0.4, 1.2, 0.7, 0.5};
    writes  = '{1,   1,   1,   1,   1,   1,   1,   1,   1,   0};
    for (int k = 0; k < 10; k++) begin
      string name;
      drain();
      exp_index = (9 + 5 * k) % 32;
      reg_write(ADDR_TONE, 32'h0000_0053);
      reg_write(ADDR_EXP + 12'(4 * exp_index), 32'h3);
      name = $sformatf("%s cut by a %0.1f ns core reset in access cycle %0d + %0.1f ns",
                       choose(writes[k], "write of ENABLE", "read of ID"), widths[k], indices[k], offsets[k]);
      core_cut(writes[k], writes[k] ? ADDR_CTRL : ADDR_ID, 32'h1, indices[k], offsets[k], widths[k], result);
      judge_core_cut(name, writes[k], result, ID_VALUE);
      wait_pclk(5);
      check_reset_invariant("a short core reset", exp_index);
    end
    note($sformatf("accesses cut by a core reset: %0d with pslverr, %0d with a normal response",
                   cut_errors, cut_normal));
  endtask

  // A second core reset that falls after the core has left the first one but
  // before the APB copy of the first one releases, so that copy stays low
  // throughout. The first access after the second rise follows the rule of a
  // single reset, and every later access completes normally.
  task automatic apb_repeated_reset_checks();
    int          gaps   [4];
    int          holds  [4];
    logic [31:0] data;
    bit          error;
    gaps  = '{8, 14, 20, 11};
    holds = '{0, 0, 0, 3};
    for (int k = 0; k < 4; k++) begin
      string name;
      name = $sformatf("a core reset %0d cycles after another one rose", gaps[k]);
      drain();
      reg_write(ADDR_TONE, 32'h0000_0053);
      traffic_on = 1;
      @(negedge pclk);
      set_core_reset(1'b0);
      wait_pclk(2);
      set_core_reset(1'b1);
      #(real'(gaps[k]) * core_period_ns);
      set_core_reset(1'b0);
      wait_pclk(1 + holds[k]);
      set_core_reset(1'b1);
      if (k % 2 == 0) begin
        wait_pclk(2);
        apb_access(1'b0, ADDR_ID, 32'b0, data, error);
        if (!error || last_access_cycles != 1)
          fail($sformatf("%s: access set up by the fourth edge after the rise: error %0b after %0d access cycles",
                         name, error, last_access_cycles));
      end
      else begin
        wait_pclk(3);
        apb_access(1'b0, ADDR_ID, 32'b0, data, error);
        if (error || data !== ID_VALUE)
          fail($sformatf("%s: access set up on the fifth edge after the rise: error %0b data %08h", name,
                         error, data));
      end
      reg_check(ADDR_TONE, TONE_RESET, $sformatf("TONE after %s", name));
      reg_write(ADDR_TONE, 32'h0000_0035);
      reg_check(ADDR_TONE, 32'h0000_0035, $sformatf("TONE written after %s", name));
    end
  endtask

  // A core reset pulse beside an access. It falls pulse_delay_ns after
  // pulse_go and lasts pulse_width_ns.
  event   pulse_go;
  bit     pulse_active    = 0;
  real    pulse_delay_ns  = 0.0;
  real    pulse_width_ns  = 0.0;
  real    pulse_fall_ns   = 0.0;
  longint pulse_fall_edge = 0;

  always @(pulse_go) begin
    pulse_active = 1;
    #(pulse_delay_ns);
    set_core_reset(1'b0);
    pulse_fall_ns   = $realtime;
    pulse_fall_edge = pclk_edges;
    #(pulse_width_ns);
    set_core_reset(1'b1);
    pulse_active = 0;
  end

  // A long core reset released 2 ns before P1, where Pk is the k-th rising
  // pclk edge after the release, then a second core reset that falls fall_ns
  // after P1, and a write of TONE whose setup cycle starts on P<setup>. A
  // write that completes with pslverr changes nothing. One that completes
  // normally took effect after the second reset if that fell before its
  // setup cycle, and otherwise before the reset, with its response on P1 or
  // P2 after the fall (interface specification, section 3.2).
  task automatic reset_window_point(input real fall_ns, input real width_ns, input int setup,
                                    input logic [31:0] value, output int outcome);
    longint      first;
    real         setup_ns;
    longint      response_edge;
    logic [31:0] data;
    logic [31:0] expected;
    bit          error;
    bit          read_error;
    int          response;
    string       name;

    @(negedge pclk);
    set_core_reset(1'b0);
    #(3.0 * 2.0 * APB_HALF_NS + APB_HALF_NS - 2.0);
    set_core_reset(1'b1);
    first          = pclk_edges + 1;
    pulse_delay_ns = 2.0 + fall_ns;
    pulse_width_ns = width_ns;
    -> pulse_go;
    wait (pclk_edges == first + setup - 1);
    setup_ns = $realtime + APB_HALF_NS;
    apb_access(1'b1, ADDR_TONE, value, data, error);
    response_edge = pclk_edges - 1;
    wait (!pulse_active);
    wait_pclk(7);
    apb_access(1'b0, ADDR_TONE, 32'b0, data, read_error);

    name = $sformatf("second core reset %0.3f ns wide falling %0.2f ns after P1, write of %02h set up on P%0d",
                     width_ns, fall_ns, value[7:0], setup);
    response = int'(response_edge - pulse_fall_edge);
    if (error) begin
      outcome  = 0;
      expected = TONE_RESET;
    end
    else if (pulse_fall_ns < setup_ns) begin
      outcome  = 1;
      expected = value;
    end
    else begin
      outcome  = 2;
      expected = TONE_RESET;
      if (response > 2)
        fail($sformatf("%s: response without pslverr on P%0d after the fall, expected P1 or P2", name, response));
    end
    if (read_error)
      fail($sformatf("%s: TONE read back with pslverr", name));
    else if (data !== expected)
      fail($sformatf("%s: write ended %s on P%0d after the fall, TONE read %08h, expected %08h", name,
                     choose(error, "with pslverr", "normally"), response, data, expected));
  endtask

  // Falls from just before P2 to after P6 in steps of 0.5 ns, kept 50 ps clear
  // of the pclk edges, with three pulse widths and setup cycles from P3 to P7
  task automatic run_reset_window();
    real         widths [3];
    logic [31:0] values [3];
    int          counts [3];
    int          iterations;
    int          outcome;
    watchdog_limit = 800000;
    widths = '{0.156, 1.5, 12.0};
    values = '{32'h77, 32'h53, 32'h26};
    counts = '{0, 0, 0};
    iterations = 0;
    start_up();
    for (int step = 0; step < 84; step++)
      for (int w = 0; w < 3; w++)
        for (int setup = 3; setup <= 7; setup++) begin
          reset_window_point(9.55 + 0.5 * real'(step), widths[w], setup, values[iterations % 3], outcome);
          counts[outcome]++;
          iterations++;
        end
    note($sformatf("%0d writes around a second core reset: %0d with pslverr, %0d %s, %0d %s", iterations,
                   counts[0], counts[1], "taking effect after it", counts[2], "taking effect before it"));
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  function automatic void finish_run();
    for (int p = 0; p < LANES; p++)
      if (lane_queue[p].size() != 0)
        fail($sformatf("lane %0d ended with %0d beats outstanding", p, lane_queue[p].size()));
    $display("FIGURE cycles %0d", cycle);
    $display("NOTE  run %s seed %0d: %0d window sets in the last enable, %0d tables streamed, %0d errors",
             test_name, int'(seed), sets_formed, tables_streamed, errors);
    $display("NOTE  saturated parts over all served sets: %0d matrix entries, %0d coefficients",
             saturated_entries, saturated_coefs);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int p = 0; p < LANES; p++) begin
      lane_delay[p]      = 0;
      lane_hold_until[p] = 0;
    end
    for (int m = 0; m < 8; m++) begin
      cosine[m] = $cos(3.14159265358979 * real'(m) / 4.0);
      sine[m]   = $sin(3.14159265358979 * real'(m) / 4.0);
    end
    for (int s = 0; s < SUBCARRIERS; s++)
      for (int t = 0; t < 2; t++)
        for (int r = 0; r < 2; r++) begin
          tone_amp_re[s][t][r] = 0.0;
          tone_amp_im[s][t][r] = 0.0;
        end
    test_state    = test_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    traffic_state = traffic_state ^ (64'(seed) * 64'h9E6C_63D0_676A_9A99);
    void'(next_random());
    $display("NOTE  run %s seed %0d, core period %0.5f ns, %0d interpolator taps",
             test_name, seed, core_period_ns, TAPS);
    // An if chain, not a case, for the Verilator hazard described at the
    // commands
    if (test_name == "workload")
      run_vectors("workload", 0);
    else if (test_name == "pilots_far")
      run_vectors("pilots_far", 1);
    else if (test_name == "gaps")
      run_gaps_and_late();
    else if (test_name == "core_reset")
      run_core_reset();
    else if (test_name == "skew")
      run_skew();
    else if (test_name == "skew_far")
      run_skew_far();
    else if (test_name == "skew_wrap")
      run_skew_wrap();
    else if (test_name == "apb")
      run_apb();
    else if (test_name == "steps")
      run_steps();
    else if (test_name == "disable")
      run_disable();
    else if (test_name == "reset_window")
      run_reset_window();
    else
      fail($sformatf("unknown test %s", test_name));
    finish_run();
  end

endmodule

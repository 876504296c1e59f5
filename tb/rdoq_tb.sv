// ============================================================================
// rdoq_tb.sv : self-checking top-level testbench of the quantizer
// ============================================================================
`timescale 1ns/1ps

module rdoq_tb;

  import rdoq_pkg::*;
  import rdoq_ref_pkg::*;

  // ==========================================================================
  // Bench constants
  // ==========================================================================

  // Core cycles from rst_n falling at the pin to closed ports, and the same
  // in cfg cycles for cfg_rst_n. Both cover the two-flop synchronizer and the
  // two-level reset tree with one cycle to spare.
  localparam int  CORE_RESET_SETTLE = 6;
  localparam int  CFG_RESET_SETTLE  = 6;

  // A port offered a transfer from the first cycle after a core reset must
  // take it within this many cycles.
  localparam int  RELEASE_CYCLES    = 32;

  // Interface, section 3: with lvl_ready held high since the first beat of
  // the oldest TU in the block, the cost beat of every TU is taken at most
  // this many cycles after its last coefficient beat, and a stream of 32x32
  // TUs is taken at one TU per at most the same number of cycles.
  localparam int  TU_CYCLE_LIMIT    = 1024 / LANES + 32;

  localparam int  WATCHDOG_CYCLES   = 3000;
  localparam int  RUN_CYCLES        = 400000;
  localparam real CFG_PERIOD_NS     = 4.0;
  localparam real CFG_PHASE_NS      = 1.37;

  localparam int  PAIR_NONE         = 99;

  // Register map
  localparam logic [11:0] SCALE_BASE   = 12'h000;
  localparam logic [11:0] DEQUANT_BASE = 12'h080;
  localparam logic [11:0] STAGE_BASE   = 12'h100;
  localparam logic [11:0] RATE_COMMIT  = 12'h108;
  localparam logic [11:0] RATE_FETCH   = 12'h109;
  localparam logic [11:0] RATE_LOAD    = 12'h10A;

  // Coefficient styles
  typedef enum int {NATURAL, SPARSE, UNIFORM, ZERO, EXTREME, LATTICE, FLAT} style_t;

  // ==========================================================================
  // Bench classes
  // ==========================================================================

  class tu_stimulus;
    rdoq_tu      tu;
    int          gap_before;
    int          pair_offset;
    logic [7:0]  pair_address;
    logic [63:0] pair_word;

    function new(rdoq_tu tu_in);
      tu = tu_in;
      gap_before = 0;
      pair_offset = PAIR_NONE;
    endfunction
  endclass

  class snap_stimulus;
    logic [7:0]  address;
    logic [63:0] word;
    int          gap_before;
  endclass

  class expected_tu;
    int          number;
    rdoq_tu      tu;
    int          beats_in;
    int          version_low;
    int          version_high;
    logic [63:0] snapshot_word;
    beat_list    candidates [$];
    int          next_beat;
    longint      first_cycle;
    longint      last_cycle;
    longint      oldest_first;
    int          pair_offset;
    logic [63:0] pair_other_word;
    bit          pair_sensitive;
  endclass

  class case_tu;
    rdoq_tu   tu;
    beat_list beats;
    int       line_number;
  endclass

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  string  test_name;
  string  case_path;
  int     seed;
  real    period_ns;
  bit     settings_ready;

  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;

  logic         coef_valid;
  logic         coef_ready;
  logic [127:0] coef_data;
  logic         coef_first;
  logic [1:0]   tu_size;
  logic [6:0]   tu_qp;
  logic         tu_chroma;
  logic [7:0]   tu_snapshot;

  logic         lvl_valid;
  logic         lvl_ready;
  logic [95:0]  lvl_data;
  logic         lvl_group_end;
  logic         lvl_group_coded;
  logic         lvl_tu_end;
  logic         lvl_tu_coded;
  logic [9:0]   lvl_last_pos;
  logic [31:0]  lvl_cost;

  logic         snap_valid;
  logic         snap_ready;
  logic [7:0]   snap_addr;
  logic [63:0]  snap_data;

  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  rdoq dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .coef_data       (coef_data),
    .coef_first      (coef_first),
    .tu_size         (tu_size),
    .tu_qp           (tu_qp),
    .tu_chroma       (tu_chroma),
    .tu_snapshot     (tu_snapshot),
    .lvl_valid       (lvl_valid),
    .lvl_ready       (lvl_ready),
    .lvl_data        (lvl_data),
    .lvl_group_end   (lvl_group_end),
    .lvl_group_coded (lvl_group_coded),
    .lvl_tu_end      (lvl_tu_end),
    .lvl_tu_coded    (lvl_tu_coded),
    .lvl_last_pos    (lvl_last_pos),
    .lvl_cost        (lvl_cost),
    .snap_valid      (snap_valid),
    .snap_ready      (snap_ready),
    .snap_addr       (snap_addr),
    .snap_data       (snap_data),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Settings and core clock
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("case=%s", case_path)) case_path = "";
    settings_ready = 1;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Configuration clock, offset by a fraction of a core cycle
  initial begin
    cfg_clk = 1'b0;
    #(CFG_PHASE_NS);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  rdoq_random   rng;

  // Table versions as the register port makes them
  rdoq_tables   versions [$];
  int           version_requested;
  int           version_acked;
  logic [255:0] stage_model;
  logic [7:0]   stage_known;
  bit           scale_known [QP_COUNT];
  bit           dequant_known [QP_COUNT];
  bit           load_model;
  bit           load_closed;

  // Table write cut by a configuration reset, open until read back
  bit           cut_open;
  int           cut_version;
  logic [11:0]  cut_address;
  logic [31:0]  cut_data;
  int           cut_taken;
  int           cut_dropped;

  // Snapshot bank as the port writes it
  logic [63:0]  snapshot_model [SNAPSHOT_WORDS];
  bit           snapshot_known [SNAPSHOT_WORDS];
  longint       snapshot_write_cycle [SNAPSHOT_WORDS];
  logic [63:0]  snapshot_previous [SNAPSHOT_WORDS];

  // Plans for the tables
  logic [15:0]  scale_plan [QP_COUNT];
  logic [20:0]  dequant_plan [QP_COUNT];
  rate_word_t   rate_plan [RATE_WORDS];

  // Drivers
  tu_stimulus   tu_queue [$];
  snap_stimulus snap_queue [$];
  tu_stimulus   driving_tu;
  int           driving_beat;
  int           coef_idle;
  bit           coef_holding;
  int           pair_phase;
  bit           pair_snap_next;
  longint       pair_snap_due;
  longint       drive_count;
  snap_stimulus pair_snap;
  snap_stimulus driving_snap;
  int           snap_idle;
  bit           snap_holding;
  int           stall_left;
  int           coef_gap_percent;
  int           coef_gap_max;
  int           stall_percent;
  int           stall_max;
  bit           output_hold;

  // Monitor
  longint       cycle;
  longint       last_progress;
  longint       core_edge;
  longint       reset_first_edge = -1000;
  longint       reset_last_edge = -1000;
  longint       ready_low_cycle = -1;
  longint       reset_low_cycle = -1;
  bit           core_reset_seen;
  bit           core_initialized;
  bit           core_release_watch;
  longint       core_release_cycle;
  bit           release_coef_pending;
  bit           release_snap_pending;
  expected_tu   input_tu;
  expected_tu   last_started;
  expected_tu   expected [$];
  case_tu       case_expected [$];
  bit           case_mode;
  int           tus_accepted;
  bit           held_valid;
  beat_t        held_beat;

  // Configuration monitor
  int           cfg_reset_count;
  bit           cfg_reset_settled;
  bit           cfg_started;
  bit           ack_previous;
  bit           req_previous;
  logic [31:0]  rdata_previous;
  bit           access_pending;
  bit           access_acked;
  int           host_hold_max;

  // Counts
  int           tus_checked;
  int           tus_dropped;
  int           beats_checked;
  int           reads_checked;
  int           writes_acked;
  int           snap_writes;
  int           stalled_cycles;
  int           reset_beats;
  int           reset_snap_writes;
  bit           harmless_started;
  int           cfg_reset_beats;
  int           pair_hits [3];
  int           pair_sensitive_hits [3];
  int           operand_sensitive;
  int           tus_bounded;
  int           tu32_bounded;
  int           commit_sensitive;

  // Figures of 32x32 TUs
  longint       tu32_first [$];
  longint       tu32_last [$];
  longint       tu32_cost [$];
  longint       tu_latency;

  // ==========================================================================
  // Failure and completion
  // ==========================================================================

  task automatic fail(string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d, time %0t)", reason, test_name, cycle, $time);
    $fatal(1, "%s", reason);
  endtask

  task automatic finish_run();
    wait_idle();
    if (tus_checked == 0) fail("no TU was checked");
`ifdef RDOQ_BENCH_PROBES
    finish_probes();
`endif
    if (tus_checked + tus_dropped != tus_accepted) begin
      fail($sformatf("%0d TUs accepted but %0d checked and %0d dropped by resets", tus_accepted, tus_checked, tus_dropped));
    end
    $display("latency bound of %0d cycles checked on %0d TUs", TU_CYCLE_LIMIT, tus_bounded);
    $display("checked %0d TUs, %0d level beats, %0d register reads, %0d register writes, %0d snapshot writes, %0d stalled output cycles, in %0d cycles",
             tus_checked, beats_checked, reads_checked, writes_acked, snap_writes, stalled_cycles, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // Watchdog
  initial begin
    wait (settings_ready);
    forever begin
      @(negedge clk);
      if (cycle - last_progress > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: no transfer on any port for %0d cycles (%0d TUs queued, %0d TUs awaiting output, input TU %s, register access %s)",
                       WATCHDOG_CYCLES, tu_queue.size() + (driving_tu != null), expected.size(),
                       (input_tu != null) ? "partly received" : "none",
                       access_pending ? "waiting for reg_ack" : "none"));
      end
      if (cycle > RUN_CYCLES) fail($sformatf("run exceeded %0d cycles", RUN_CYCLES));
    end
  end

  // ==========================================================================
  // Table plans and stimulus
  // ==========================================================================

  // Forward scale of the form 32768 * 2^(-qp/8), inverse scale and shift
  // chosen so that recon(L0) returns about the coefficient
  function automatic void plan_operands();
    for (int qp = 0; qp < QP_COUNT; qp++) begin
      real scale;
      real target;
      int  shift;
      scale = $floor(32768.0 * (2.0 ** (-qp / 8.0)) + 0.5);
      if (scale < 1.0) scale = 1.0;
      target = 1048576.0 / scale;
      shift = $rtoi($floor($ln(65535.0 / target) / $ln(2.0)));
      if (shift < 0) shift = 0;
      if (shift > 31) shift = 31;
      scale_plan[qp] = 16'($rtoi(scale));
      dequant_plan[qp] = {5'(shift), 16'($rtoi($floor(target * (2.0 ** shift) + 0.5)))};
    end
  endfunction

  function automatic rate_word_t random_rate_word();
    rate_word_t word;
    for (int state = 0; state < 4; state++) begin
      word[16 * (4 * state)     +: 16] = 16'(rng.range(0, 3000));
      word[16 * (4 * state + 1) +: 16] = 16'(rng.range(1500, 16000));
      word[16 * (4 * state + 2) +: 16] = 16'(rng.range(3000, 28000));
    end
    word[16 * 3  +: 16] = 16'(rng.range(256, 4096));
    word[16 * 7  +: 16] = 16'(rng.range(0, 6000));
    word[16 * 11 +: 16] = 16'(rng.range(0, 6000));
    word[16 * 15 +: 16] = 16'(rng.range(0, 24000));
    return word;
  endfunction

  // Rates in steps of 4096, so that costs of lattice coefficients meet often
  function automatic rate_word_t lattice_rate_word();
    rate_word_t word;
    for (int k = 0; k < 16; k++) word[16 * k +: 16] = 16'(4096 * rng.range(0, 6));
    word[16 * 3 +: 16] = 16'(4096 * rng.range(0, 2));
    return word;
  endfunction

  // Levels 0 and 1 free in every state, a coded group costing 4096 more
  function automatic rate_word_t tie_rate_word(int last_rate, int skip_rate);
    rate_word_t word;
    word = '0;
    for (int state = 0; state < 4; state++) word[16 * (4 * state + 2) +: 16] = 16'd4096;
    word[16 * 3  +: 16] = 16'd4096;
    word[16 * 7  +: 16] = 16'd4096;
    word[16 * 11 +: 16] = 16'(skip_rate);
    word[16 * 15 +: 16] = 16'(last_rate);
    return word;
  endfunction

  function automatic logic [63:0] random_word64();
    return {rng.next(), rng.next()};
  endfunction

  function automatic int clip16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int with_sign(longint magnitude);
    return clip16(rng.percent(50) ? -magnitude : magnitude);
  endfunction

  function automatic rdoq_tu make_tu(int size, int qp, bit chroma, int snapshot, style_t style);
    rdoq_tu tu;
    int     side;
    longint step;
    int     qp_used;
    tu = new(size);
    tu.qp = qp;
    tu.chroma = chroma;
    tu.snapshot = 8'(snapshot);
    side = tu.side();
    qp_used = (qp > QP_MAX) ? QP_MAX : qp;
    step = (longint'(1) << (22 - (size + 2))) / ((scale_plan[qp_used] == 0) ? 1 : scale_plan[qp_used]);
    if (step < 1) step = 1;

    for (int y = 0; y < side; y++) begin
      for (int x = 0; x < side; x++) begin
        int     reach;
        longint limit;
        int     value;
        reach = (x + y) * 8 / side;
        value = 0;
        case (style)
          NATURAL: begin
            limit = step * 12 / (1 + reach);
            if (!rng.percent(15 + 6 * reach)) value = with_sign(rng.below(int'((limit > 40000) ? 40000 : limit) + 1));
          end
          SPARSE: begin
            if (rng.percent(4)) value = with_sign(step * rng.range(1, 4) + rng.below(int'(step)));
          end
          UNIFORM: begin
            value = rng.range(-32768, 32767);
          end
          EXTREME: begin
            case (rng.below(4))
              0: value = 32767;
              1: value = -32768;
              2: value = -32767;
              default: value = rng.percent(50) ? 32767 : -32768;
            endcase
          end
          LATTICE: begin
            if (rng.percent(60)) value = with_sign(step * rng.range(1, 3));
          end
          FLAT: begin
            value = with_sign(step * rng.range(0, 2) + rng.below(int'(step)));
          end
          default: value = 0;
        endcase
        tu.coef[y * side + x] = value;
      end
    end
    return tu;
  endfunction

  function automatic int random_size();
    int pick;
    pick = rng.below(100);
    if (pick < 35) return 0;
    if (pick < 62) return 1;
    if (pick < 85) return 2;
    return 3;
  endfunction

  function automatic style_t random_style();
    int pick;
    pick = rng.below(100);
    if (pick < 70) return NATURAL;
    if (pick < 80) return SPARSE;
    if (pick < 86) return FLAT;
    if (pick < 91) return UNIFORM;
    if (pick < 95) return ZERO;
    return EXTREME;
  endfunction

  task automatic send(rdoq_tu tu, int gap_before = 0);
    tu_stimulus item;
    item = new(tu);
    item.gap_before = gap_before;
    tu_queue.push_back(item);
  endtask

  task automatic send_snapshot(logic [7:0] address, logic [63:0] word, int gap_before = 0);
    snap_stimulus item;
    item = new();
    item.address = address;
    item.word = word;
    item.gap_before = gap_before;
    snap_queue.push_back(item);
  endtask

  // ==========================================================================
  // Core reset as the pin synchronizer samples it
  // ==========================================================================

  // A reset pulse can fall between two monitor samples, so the reset is
  // followed by the rising edges of clk that see rst_n low. Two or more
  // edges that see it high start a new reset, because the tree then lets an
  // ordinary edge through between the two.
  initial begin
    wait (settings_ready);
    forever begin
      @(posedge clk);
      core_edge++;
      if (!rst_n) begin
        if (core_edge - reset_last_edge > 2) reset_first_edge = core_edge;
        reset_last_edge = core_edge;
      end
    end
  end

  // A coefficient beat taken at the coming edge is lost, because the leaf
  // level of the tree clears the input at that edge or a later one, up to
  // the fourth edge after the last that sees rst_n low
  function automatic bit core_beat_lost();
    return core_edge - reset_last_edge <= 3;
  endfunction

  // Both levels of the tree clear the ready flops and the level output
  // register, from the third edge after the first that sees rst_n low to
  // the fourth edge after the last
  function automatic bit core_ports_closed();
    return core_edge - reset_last_edge <= 4 && core_edge - reset_first_edge >= 3;
  endfunction

  function automatic string open_ports();
    string names;
    names = "";
    if (coef_ready) names = {names, " coef_ready"};
    if (snap_ready) names = {names, " snap_ready"};
    if (lvl_valid) names = {names, " lvl_valid offering ", describe_beat(port_beat())};
    return names;
  endfunction

  // ==========================================================================
  // Core-side drivers, acting at the falling edge of clk
  // ==========================================================================

  task automatic present_beat();
    rdoq_tu tu;
    tu = driving_tu.tu;
    coef_valid = 1'b1;
    coef_data = tu.beat_data(driving_beat);
    coef_first = (driving_beat == 0);
    if (driving_beat == 0) begin
      tu_size = 2'(tu.size);
      tu_qp = 7'(tu.qp);
      tu_chroma = tu.chroma;
      tu_snapshot = tu.snapshot;
    end else begin
      // The header is read on the first beat only
      tu_size = 2'(rng.next());
      tu_qp = 7'(rng.next());
      tu_chroma = 1'(rng.next());
      tu_snapshot = 8'(rng.next());
    end
  endtask

  task automatic idle_coef();
    coef_valid = 1'b0;
    coef_data = {rng.next(), rng.next(), rng.next(), rng.next()};
    coef_first = 1'(rng.next());
    tu_size = 2'(rng.next());
    tu_qp = 7'(rng.next());
    tu_chroma = 1'(rng.next());
    tu_snapshot = 8'(rng.next());
  endtask

  task automatic drive_coef();
    // During a core reset, and until the reset tree has cleared the input
    // for the last time, the current TU is offered again from its first beat
    if (!rst_n || core_beat_lost()) begin
      if (driving_tu == null && tu_queue.size() > 0) driving_tu = tu_queue.pop_front();
      driving_beat = 0;
      coef_idle = 0;
      pair_phase = 0;
      if (driving_tu != null) present_beat();
      else idle_coef();
      coef_holding = coef_valid;
      return;
    end

    if (!coef_holding) begin
      idle_coef();
      if (driving_tu == null && tu_queue.size() > 0) begin
        driving_tu = tu_queue.pop_front();
        driving_beat = 0;
        coef_idle = driving_tu.gap_before;
        pair_phase = (driving_tu.pair_offset != PAIR_NONE) ? 1 : 0;
      end
      if (driving_tu != null) begin
        if (coef_idle > 0) begin
          coef_idle--;
        end else if (pair_phase == 1) begin
          // Offer the snapshot write one cycle before, with, or one cycle
          // after the first beat, once both ports are seen ready
          if (coef_ready && snap_ready && !snap_holding && driving_snap == null && snap_queue.size() == 0) begin
            pair_snap = new();
            pair_snap.address = driving_tu.pair_address;
            pair_snap.word = driving_tu.pair_word;
            pair_snap.gap_before = 0;
            case (driving_tu.pair_offset)
              -1: begin
                snap_queue.push_front(pair_snap);
                pair_phase = 2;
              end
              0: begin
                snap_queue.push_front(pair_snap);
                present_beat();
                pair_phase = 0;
              end
              default: begin
                present_beat();
                pair_phase = 3;
              end
            endcase
          end
        end else begin
          present_beat();
          if (pair_phase == 2) pair_phase = 0;
        end
      end
    end

    if (coef_valid && coef_ready) begin
      coef_holding = 1'b0;
      driving_beat++;
      if (pair_phase == 3) begin
        pair_snap_next = 1'b1;
        pair_snap_due = drive_count + 1;
        pair_phase = 0;
      end
      if (driving_beat == driving_tu.tu.beat_count()) begin
        driving_tu = null;
      end else if (coef_gap_percent > 0 && rng.percent(coef_gap_percent)) begin
        coef_idle = rng.range(1, coef_gap_max);
      end
    end else begin
      coef_holding = coef_valid;
    end
  endtask

  task automatic drive_snap();
    if (pair_snap_next && drive_count >= pair_snap_due) begin
      snap_queue.push_front(pair_snap);
      pair_snap_next = 1'b0;
    end
    if (!snap_holding) begin
      snap_valid = 1'b0;
      snap_addr = 8'(rng.next());
      snap_data = random_word64();
      if (driving_snap == null && snap_queue.size() > 0) begin
        driving_snap = snap_queue.pop_front();
        snap_idle = driving_snap.gap_before;
      end
      if (driving_snap != null) begin
        if (snap_idle > 0) begin
          snap_idle--;
        end else begin
          snap_valid = 1'b1;
          snap_addr = driving_snap.address;
          snap_data = driving_snap.word;
        end
      end
    end
    if (snap_valid && snap_ready) begin
      snap_holding = 1'b0;
      driving_snap = null;
    end else begin
      snap_holding = snap_valid;
    end
  endtask

  task automatic drive_output_ready();
    if (output_hold) begin
      lvl_ready = 1'b0;
    end else if (stall_left > 0) begin
      lvl_ready = 1'b0;
      stall_left--;
    end else if (stall_percent > 0 && rng.percent(stall_percent)) begin
      lvl_ready = 1'b0;
      stall_left = rng.below(stall_max);
    end else begin
      lvl_ready = 1'b1;
    end
  endtask

  initial begin
    wait (settings_ready);
    forever begin
      @(negedge clk);
      drive_count++;
      drive_output_ready();
      drive_coef();
      drive_snap();
    end
  end

  // ==========================================================================
  // Core-side monitor, a quarter cycle after the falling edge
  // ==========================================================================

  function automatic beat_t port_beat();
    beat_t beat;
    beat.data = lvl_data;
    beat.group_end = lvl_group_end;
    beat.group_coded = lvl_group_coded;
    beat.tu_end = lvl_tu_end;
    beat.tu_coded = lvl_tu_coded;
    beat.last_pos = lvl_last_pos;
    beat.cost = lvl_cost;
    return beat;
  endfunction

  task automatic flush_core();
    tus_dropped += expected.size() + ((input_tu != null) ? 1 : 0);
    input_tu = null;
    last_started = null;
    expected.delete();
    held_valid = 1'b0;
    load_model = 1'b0;
    load_closed = 1'b0;
`ifdef RDOQ_BENCH_PROBES
    clear_probes();
`endif
  endtask

  task automatic start_tu();
    expected_tu entry;
    rdoq_tu     tu;
    int         size;
    int         qp_used;
    size = int'(tu_size);
    tu = new(size);
    tu.qp = int'(tu_qp);
    tu.chroma = tu_chroma;
    tu.snapshot = tu_snapshot;
    if (!snapshot_known[tu_snapshot]) fail($sformatf("bench error: TU names snapshot word %0d before it was written", tu_snapshot));

    // The operand tables have no reset, so an entry never written is unknown
    qp_used = (tu.qp > QP_MAX) ? QP_MAX : tu.qp;
    if (!scale_known[qp_used] || !dequant_known[qp_used]) begin
      fail($sformatf("bench error: TU names QP %0d before its SCALE and DEQUANT entries were written", tu.qp));
    end

    entry = new();
    entry.number = tus_accepted;
    entry.tu = tu;
    entry.beats_in = 0;
    entry.version_low = version_acked;
    entry.version_high = version_requested;
    entry.snapshot_word = snapshot_model[tu_snapshot];
    entry.first_cycle = cycle;
    entry.pair_offset = PAIR_NONE;

    // A write to the same word one cycle before is seen by this TU
    if (snapshot_write_cycle[tu_snapshot] == cycle - 1) begin
      entry.pair_offset = -1;
      entry.pair_other_word = snapshot_previous[tu_snapshot];
    end
    tus_accepted++;
    input_tu = entry;
    last_started = entry;
  endtask

  task automatic finish_tu();
    expected_tu entry;
    case_tu     from_file;
    beat_list   model;
    entry = input_tu;
    input_tu = null;
    entry.last_cycle = cycle;
    entry.oldest_first = (expected.size() > 0) ? expected[0].first_cycle : entry.first_cycle;

    if (case_mode) begin
      if (case_expected.size() == 0) fail("bench error: TU received with no case record left");
      from_file = case_expected.pop_front();
      entry.candidates.push_back(from_file.beats);
      model = predict(entry.tu, versions[entry.version_low], entry.snapshot_word, 1);
      if (!same_beats(model, from_file.beats)) begin
        foreach (model.beats[i]) begin
          if (i < from_file.beats.beats.size() && model.beats[i] != from_file.beats.beats[i]) begin
            fail($sformatf("case file and bench reference model differ for the TU at line %0d, beat %0d: file %s, model %s",
                           from_file.line_number, i, describe_beat(from_file.beats.beats[i]), describe_beat(model.beats[i])));
          end
        end
        fail($sformatf("case file and bench reference model differ in beat count for the TU at line %0d", from_file.line_number));
      end
    end else begin
      for (int version = entry.version_low; version <= entry.version_high; version++) begin
        bit fresh;
        model = predict(entry.tu, versions[version], entry.snapshot_word, version == entry.version_low);
        fresh = 1'b1;
        foreach (entry.candidates[i]) begin
          if (same_beats(entry.candidates[i], model)) fresh = 1'b0;
        end
        if (fresh) entry.candidates.push_back(model);
      end
      if (entry.pair_offset != PAIR_NONE) begin
        model = predict(entry.tu, versions[entry.version_low], entry.pair_other_word, 0);
        entry.pair_sensitive = !same_beats(model, entry.candidates[0]);
      end
    end
    expected.push_back(entry);
  endtask

  task automatic accept_coef_beat();
    if (load_closed) fail("coefficient beat taken while RATE_LOAD holds the input closed");
    if (input_tu == null) begin
      if (!coef_first) fail("bench error: TU started without coef_first");
      start_tu();
    end else if (coef_first) begin
      fail("bench error: coef_first inside a TU");
    end
    input_tu.tu.set_beat(input_tu.beats_in, coef_data);
    input_tu.beats_in++;
    if (input_tu.beats_in == input_tu.tu.beat_count()) finish_tu();
  endtask

  task automatic accept_snap_write();
    logic [7:0] address;
    address = snap_addr;
    snapshot_previous[address] = snapshot_model[address];
    snapshot_model[address] = snap_data;
    snapshot_known[address] = 1'b1;
    snapshot_write_cycle[address] = cycle;
    snap_writes++;

    // A TU that started on this word in this or the previous cycle does not see it
    if (last_started != null && last_started.tu.snapshot == address && last_started.pair_offset == PAIR_NONE) begin
      if (last_started.first_cycle == cycle || last_started.first_cycle == cycle - 1) begin
        last_started.pair_offset = int'(cycle - last_started.first_cycle);
        last_started.pair_other_word = snap_data;
        if (last_started.candidates.size() > 0) begin
          beat_list model;
          model = predict(last_started.tu, versions[last_started.version_low], snap_data, 0);
          last_started.pair_sensitive = !same_beats(model, last_started.candidates[0]);
        end
      end
    end
  endtask

  task automatic check_level_beat(beat_t actual);
    expected_tu head;
    beat_list   kept [$];
    head = expected[0];
    foreach (head.candidates[i]) begin
      if (head.candidates[i].beats[head.next_beat] == actual) kept.push_back(head.candidates[i]);
    end
    if (kept.size() == 0) begin
      beat_t wanted;
      wanted = head.candidates[0].beats[head.next_beat];
      fail($sformatf("TU %0d (%s) beat %0d of %0d: expected %s%s, got %s",
                     head.number, head.tu.describe(), head.next_beat, head.candidates[0].beats.size(),
                     describe_beat(wanted), (head.candidates.size() > 1) ? " (or another table version)" : "",
                     describe_beat(actual)));
    end
    head.candidates = kept;
    head.next_beat++;
    beats_checked++;
    if (head.next_beat == head.candidates[0].beats.size()) begin
      tu_latency = cycle - head.last_cycle;

      // Latency bound, for a TU that lvl_ready and both resets left alone
      // from the first beat of the oldest TU in the block at its last beat
      if (ready_low_cycle < head.oldest_first && reset_low_cycle < head.oldest_first) begin
        if (tu_latency > TU_CYCLE_LIMIT) begin
          fail($sformatf("TU %0d (%s): cost beat taken %0d cycles after the last coefficient beat, limit %0d",
                         head.number, head.tu.describe(), tu_latency, TU_CYCLE_LIMIT));
        end
        tus_bounded++;
        if (head.tu.size == 3) tu32_bounded++;
      end
      if (head.tu.size == 3) begin
        tu32_first.push_back(head.first_cycle);
        tu32_last.push_back(head.last_cycle);
        tu32_cost.push_back(cycle);
      end
      if (head.pair_offset != PAIR_NONE) begin
        pair_hits[head.pair_offset + 1]++;
        if (head.pair_sensitive) pair_sensitive_hits[head.pair_offset + 1]++;
      end
      expected.pop_front();
      tus_checked++;
    end
  endtask

  task automatic monitor_core();
    bit    coef_taken;
    bit    snap_taken;
    bit    level_taken;
    beat_t actual;
    cycle++;
    coef_taken = coef_valid && coef_ready;
    snap_taken = snap_valid && snap_ready;
    level_taken = lvl_valid && lvl_ready;
    actual = port_beat();
    if (coef_taken || snap_taken || level_taken) last_progress = cycle;
    if (!lvl_ready) ready_low_cycle = cycle;
    if (!rst_n || !cfg_rst_n) reset_low_cycle = cycle;

    // Core reset, dropping every TU once the ports have closed
    if (core_edge - reset_first_edge == 3) begin
      flush_core();

      // Power-up state is unknown until the first core reset has passed the
      // reset tree, so the design's assertions and the level port wait for it.
      if (!core_initialized) begin
        core_initialized = 1'b1;
        $asserton(0, dut);
      end
    end
    if (core_ports_closed() && open_ports() != "") begin
      fail($sformatf("ports open during a core reset, %0d clk edges after the first that sampled rst_n low:%s",
                     core_edge - reset_first_edge, open_ports()));
    end
    if (core_initialized && lvl_valid && expected.size() == 0) begin
      fail($sformatf("lvl_valid high with no TU awaiting output, offering %s", describe_beat(actual)));
    end

    // Ports open again after a core reset
    if (!rst_n) begin
      core_reset_seen = 1'b1;
      core_release_watch = 1'b0;
    end else if (core_reset_seen || core_edge == reset_last_edge) begin
      core_reset_seen = 1'b0;
      core_release_watch = 1'b1;
      core_release_cycle = cycle;
      release_coef_pending = coef_valid;
      release_snap_pending = snap_valid;
    end
    if (core_release_watch) begin
      if (coef_taken) release_coef_pending = 1'b0;
      if (snap_taken) release_snap_pending = 1'b0;
      if (cycle - core_release_cycle > RELEASE_CYCLES) begin
        if (release_coef_pending) fail($sformatf("first beat offered after a core reset not taken within %0d cycles", RELEASE_CYCLES));
        if (release_snap_pending) fail($sformatf("snapshot write offered after a core reset not taken within %0d cycles", RELEASE_CYCLES));
        core_release_watch = 1'b0;
      end
    end

    // Output held while stalled
    if (held_valid && rst_n && !core_ports_closed()) begin
      if (!lvl_valid) fail("lvl_valid fell before its beat was taken");
      if (actual != held_beat) fail($sformatf("level beat changed while stalled: was %s, now %s", describe_beat(held_beat), describe_beat(actual)));
    end
    held_valid = lvl_valid && !lvl_ready && rst_n && !core_ports_closed();
    held_beat = actual;
    if (lvl_valid && !lvl_ready) stalled_cycles++;

`ifdef RDOQ_BENCH_PROBES
    check_probes();
`endif

    // Transfers at the coming edge, the TU-start read ahead of a write. A
    // coefficient beat is not counted once the reset has reached the tree.
    if (coef_taken && rst_n && !core_beat_lost()) accept_coef_beat();
    if (snap_taken) begin
      if (!rst_n) reset_snap_writes++;
      accept_snap_write();
    end
    if (level_taken && core_initialized) begin
      if (!rst_n) reset_beats++;
      if (!cfg_rst_n) cfg_reset_beats++;
      if (expected.size() == 0) fail($sformatf("level beat with no TU awaiting output: %s", describe_beat(actual)));
      check_level_beat(actual);
    end
  endtask

  initial begin
    wait (settings_ready);
    forever begin
      @(negedge clk);
      #(period_ns / 4.0);
      monitor_core();
    end
  end

`ifdef RDOQ_BENCH_PROBES
  // ==========================================================================
  // Probes into the RTL
  // ==========================================================================

  // These read names of the RTL hierarchy, which the netlists of the
  // sign-off's gate-level and mutant builds do not have, so only
  // run_bench.sh defines RDOQ_BENCH_PROBES. No port shows what they check.
  // Each was seen to fail on a copy of the RTL: lane 2's valid[3] stuck at 1
  // keeps its stage 5 gate open at idle, and thread buffer 0's beat-3 write
  // enable stuck at 1 opens with the other beats of the buffer.
  localparam int PROBE_STAGES = 10;
  localparam int PROBE_BEATS  = 16 / LANES;

  logic [LANES-1:0][PROBE_STAGES-1:0] probe_stage_enable;
  logic [3:0][PROBE_BEATS-1:0]        probe_buffer_write;
  logic                               probe_decode_drop;
  int                                 probe_idle_cycles;
  int                                 probe_busy_cycles;
  int                                 probe_decode_drops;
  int                                 probe_buffer_writes [4][PROBE_BEATS];

  for (genvar i = 0; i < LANES; i++) begin : g_probe_lane
    assign probe_stage_enable[i] = dut.g_lane[i].u_lane.stage_enable;
  end

  for (genvar b = 0; b < 4; b++) begin : g_probe_buffer
    for (genvar k = 0; k < PROBE_BEATS; k++) begin : g_probe_beat
      assign probe_buffer_write[b][k] = dut.u_network.g_buffer[b].g_beat[k].write_enable;
    end
  end

  // Request dropped in the decode cycle of the register port
  assign probe_decode_drop = dut.u_regs.core_state == dut.u_regs.CORE_DECODE && !dut.u_regs.request_synced && !dut.u_regs.reset;

  // Lane stage gates closed while no TU is in the block, and one thread
  // buffer slot set written per lane beat
  task automatic check_probes();
    if (probe_decode_drop) probe_decode_drops++;
    if (!core_initialized || !rst_n) return;

    // The bench drops its TUs before the leaf level has cleared the lanes
    if (core_beat_lost() && core_edge - reset_first_edge <= 3) return;

    if (input_tu == null && expected.size() == 0) begin
      probe_idle_cycles++;
      for (int i = 0; i < LANES; i++) begin
        if (probe_stage_enable[i] != '0) begin
          fail($sformatf("lane %0d stage clock enables %b open with no TU in the block", i, probe_stage_enable[i]));
        end
      end
    end else if (probe_stage_enable != '0) begin
      probe_busy_cycles++;
    end
    if ($countones(probe_buffer_write) > 1) fail($sformatf("thread buffer write enables %b open together", probe_buffer_write));
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < PROBE_BEATS; k++) begin
        if (probe_buffer_write[b][k]) probe_buffer_writes[b][k]++;
      end
    end
  endtask

  task automatic clear_probes();
    foreach (probe_buffer_writes[b, k]) probe_buffer_writes[b][k] = 0;
  endtask

  // Every group that entered a thread buffer wrote each of its beats once
  task automatic finish_probes();
    if (probe_idle_cycles == 0 || probe_busy_cycles == 0) fail("probes: lane clock enables were not seen both idle and open");
    for (int b = 0; b < 4; b++) begin
      for (int k = 1; k < PROBE_BEATS; k++) begin
        if (probe_buffer_writes[b][k] != probe_buffer_writes[b][0]) begin
          fail($sformatf("thread buffer %0d: beat %0d written %0d times, beat 0 %0d times", b, k, probe_buffer_writes[b][k], probe_buffer_writes[b][0]));
        end
      end
    end
    $display("probes: lane gates closed in %0d idle cycles, open in %0d, %0d requests dropped in decode", probe_idle_cycles, probe_busy_cycles, probe_decode_drops);
  endtask
`endif

  // ==========================================================================
  // Register port host and monitor, on cfg_clk
  // ==========================================================================

  function automatic logic [31:0] register_value(logic [11:0] address);
    rdoq_tables latest;
    latest = versions[versions.size() - 1];
    if (address < SCALE_BASE + QP_COUNT) return {16'b0, latest.scale[address - SCALE_BASE]};
    if (address >= DEQUANT_BASE && address < DEQUANT_BASE + QP_COUNT) return {11'b0, latest.dequant[address - DEQUANT_BASE]};
    if (address >= STAGE_BASE && address < STAGE_BASE + 8) return stage_model[32 * (address - STAGE_BASE) +: 32];
    if (address == RATE_LOAD) return {31'b0, load_model};
    return 32'b0;
  endfunction

  // One four-phase access. With immediate set, the request is raised at once,
  // for a caller already at a falling edge of cfg_clk with reg_ack low. With
  // may_cut set, a table write may be cut by a configuration reset, and its
  // outcome stays open until settle_cut_write reads it back. With checked
  // clear, read data is returned without comparison.
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit done,
                            input bit immediate = 0, input bit hold_through_reset = 0,
                            input bit may_cut = 0, input bit checked = 1);
    rdoq_tables latest;
    rdoq_tables changed;
    int         pending_version;
    bit         cut;

    if (!immediate) begin
      @(negedge cfg_clk);
      while (reg_ack || !cfg_rst_n) @(negedge cfg_clk);
    end

    // New table version, in force from the acknowledge at the latest
    latest = versions[versions.size() - 1];
    changed = latest.copy();
    if (write && address < SCALE_BASE + QP_COUNT) begin
      changed.scale[address - SCALE_BASE] = data[15:0];
      scale_known[address - SCALE_BASE] = 1'b1;
    end
    if (write && address >= DEQUANT_BASE && address < DEQUANT_BASE + QP_COUNT) begin
      changed.dequant[address - DEQUANT_BASE] = data[20:0];
      dequant_known[address - DEQUANT_BASE] = 1'b1;
    end
    if (write && address == RATE_COMMIT) begin
      if (stage_known != 8'hFF) fail("bench error: commit of a stage that is not fully known");
      changed.rate[data[5:0]] = stage_model;
    end
    pending_version = -1;
    if (!changed.same(latest)) begin
      if (cut_open) fail("bench error: a table write started while a cut one was still open");
      versions.push_back(changed);
      pending_version = versions.size() - 1;
      version_requested = pending_version;
    end
    if (write && address == RATE_LOAD && data[0] == 1'b0) load_closed = 1'b0;

    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    access_pending = 1'b1;
    access_acked = 1'b0;

    cut = 1'b0;
    forever begin
      @(negedge cfg_clk);
      if (!cfg_rst_n && !hold_through_reset) begin
        cut = 1'b1;
        break;
      end
      if (reg_ack && cfg_rst_n) break;
    end

    if (cut) begin
      reg_req = 1'b0;
      access_pending = 1'b0;
      done = 1'b0;
      rdata = '0;
      if (pending_version >= 0 && !may_cut) fail("bench error: an access that changes a table was cut by a configuration reset");
      if (pending_version >= 0) begin
        cut_open = 1'b1;
        cut_version = pending_version;
        cut_address = address;
        cut_data = data;
      end
      if (write && address == RATE_FETCH && versions[versions.size() - 1].rate[data[5:0]] != stage_model) stage_known = '0;
      if (write && address >= STAGE_BASE && address < STAGE_BASE + 8 && stage_model[32 * (address - STAGE_BASE) +: 32] != data) begin
        stage_known[address - STAGE_BASE] = 1'b0;
      end
      return;
    end

    // Acknowledged
    access_acked = 1'b1;
    rdata = reg_rdata;
    if (pending_version >= 0) version_acked = pending_version;
    else version_acked = version_requested;
    if (write) begin
      writes_acked++;
      if (rdata != 32'b0) fail($sformatf("reg_rdata %h after a write to %h, expected 0", rdata, address));
      if (address >= STAGE_BASE && address < STAGE_BASE + 8) begin
        stage_model[32 * (address - STAGE_BASE) +: 32] = data;
        stage_known[address - STAGE_BASE] = 1'b1;
      end
      if (address == RATE_FETCH) begin
        stage_model = versions[versions.size() - 1].rate[data[5:0]];
        stage_known = 8'hFF;
      end
      if (address == RATE_LOAD) begin
        load_model = data[0];
        load_closed = data[0];
      end
    end else begin
      logic [31:0] wanted;
      wanted = register_value(address);
      if (checked && address >= STAGE_BASE && address < STAGE_BASE + 8 && !stage_known[address - STAGE_BASE]) begin
        fail("bench error: read of a stage word that is not known");
      end
      if (checked) begin
        if (rdata != wanted) fail($sformatf("register %h read %h, expected %h", address, rdata, wanted));
        reads_checked++;
      end
    end

    // A slow host holds the request a little after the acknowledge
    if (host_hold_max > 0) cfg_cycles(rng.below(host_hold_max + 1));
    reg_req = 1'b0;
    reg_write = 1'(rng.next());
    reg_addr = 12'(rng.next());
    reg_wdata = rng.next();
    @(negedge cfg_clk);
    while (reg_ack && cfg_rst_n) @(negedge cfg_clk);
    access_pending = 1'b0;
    done = 1'b1;
  endtask

  task automatic reg_write_word(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit          done;
    reg_access(1'b1, address, data, rdata, done);
    if (!done) fail($sformatf("register write to %h was not acknowledged", address));
  endtask

  task automatic reg_read_check(logic [11:0] address);
    logic [31:0] rdata;
    bit          done;
    reg_access(1'b0, address, 32'b0, rdata, done);
    if (!done) fail($sformatf("register read of %h was not acknowledged", address));
  endtask

  task automatic commit_word(int address, rate_word_t word);
    for (int part = 0; part < 8; part++) begin
      if (!stage_known[part] || stage_model[32 * part +: 32] != word[32 * part +: 32]) begin
        reg_write_word(STAGE_BASE + 12'(part), word[32 * part +: 32]);
      end
    end
    reg_write_word(RATE_COMMIT, 32'(address));
  endtask

  task automatic fetch_and_check(int address, int parts = 8);
    reg_write_word(RATE_FETCH, 32'(address));
    for (int part = 0; part < parts; part++) reg_read_check(STAGE_BASE + 12'(part));
  endtask

  // Outcome of a table write cut by a configuration reset. The entry must
  // hold the old or the new value, and the bench's tables follow it.
  task automatic settle_cut_write(input bit immediate);
    rdoq_tables   old_tables;
    rdoq_tables   new_tables;
    rdoq_tables   restored;
    logic [31:0]  rdata;
    bit           done;
    logic [255:0] found;
    logic [255:0] old_value;
    logic [255:0] new_value;
    int           index;

    if (!cut_open) fail("bench error: no cut table write to settle");
    old_tables = versions[cut_version - 1];
    new_tables = versions[cut_version];
    if (cut_address == RATE_COMMIT) begin
      index = int'(cut_data[5:0]);
      reg_access(1'b1, RATE_FETCH, 32'(index), rdata, done, immediate);
      if (!done) fail("fetch after a cut commit not acknowledged");
      for (int part = 0; part < 8; part++) begin
        reg_access(1'b0, STAGE_BASE + 12'(part), 32'b0, rdata, done, 1'b0, 1'b0, 1'b0, 1'b0);
        if (!done) fail("stage read after a cut commit not acknowledged");
        found[32 * part +: 32] = rdata;
      end
      old_value = old_tables.rate[index];
      new_value = new_tables.rate[index];
    end else if (cut_address >= SCALE_BASE && cut_address < SCALE_BASE + QP_COUNT) begin
      index = int'(cut_address - SCALE_BASE);
      reg_access(1'b0, cut_address, 32'b0, rdata, done, immediate, 1'b0, 1'b0, 1'b0);
      if (!done) fail("read after a cut scale write not acknowledged");
      found = 256'(rdata);
      old_value = 256'(old_tables.scale[index]);
      new_value = 256'(new_tables.scale[index]);
    end else begin
      fail($sformatf("bench error: cut write to %h cannot be read back", cut_address));
    end

    if (found == new_value) begin
      cut_taken++;
      version_acked = version_requested;
    end else if (found == old_value) begin
      cut_dropped++;
      restored = versions[versions.size() - 1].copy();
      if (cut_address == RATE_COMMIT) begin
        restored.rate[index] = old_value;
        rate_plan[index] = old_value;
        stage_model = old_value;
      end else begin
        restored.scale[index] = old_value[15:0];
        scale_plan[index] = old_value[15:0];
      end
      versions.push_back(restored);
      version_requested = versions.size() - 1;
      version_acked = version_requested;
    end else begin
      fail($sformatf("write to %h cut by a configuration reset left %h, neither the old value %h nor the new %h",
                     cut_address, found, old_value, new_value));
    end
    cut_open = 1'b0;
  endtask

  // Protocol of reg_ack, checked after each falling edge of cfg_clk
  initial begin
    wait (settings_ready);
    forever begin
      @(negedge cfg_clk);
      #(1.0);
      if (!cfg_rst_n) cfg_reset_count++;
      else cfg_reset_count = 0;
      cfg_reset_settled = !cfg_rst_n && cfg_reset_count >= CFG_RESET_SETTLE;
      if (cfg_reset_settled && reg_ack) fail("reg_ack high during a configuration reset");
      if (cfg_rst_n && cfg_started) begin
        if (reg_ack && !ack_previous && !req_previous) fail("reg_ack rose with no request");
        if (!reg_ack && ack_previous && req_previous) fail("reg_ack fell while reg_req was high");
        if (reg_ack && ack_previous && reg_rdata != rdata_previous) fail("reg_rdata changed while reg_ack was high");
      end
      if (cfg_rst_n) cfg_started = 1'b1;
      if (reg_ack != ack_previous) last_progress = cycle;
      ack_previous = reg_ack;
      req_previous = reg_req;
      rdata_previous = reg_rdata;
    end
  end

  // ==========================================================================
  // Common steps of the runs
  // ==========================================================================

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) @(negedge cfg_clk);
  endtask

  function automatic bit traffic_pending();
    if (tu_queue.size() > 0 || snap_queue.size() > 0 || expected.size() > 0) return 1'b1;
    if (driving_tu != null || driving_snap != null || input_tu != null) return 1'b1;
    return pair_snap_next;
  endfunction

  task automatic wait_idle();
    @(negedge clk);
    while (traffic_pending()) @(negedge clk);
    core_cycles(2);
  endtask

  task automatic wait_tus_checked(int count);
    while (tus_checked < count) @(negedge clk);
  endtask

  task automatic start_run();
    rdoq_tables first_tables;
    rng = new(longint'(seed) * 1000003 + longint'(test_name.len()));
    first_tables = new();
    versions.push_back(first_tables);
    version_requested = 0;
    version_acked = 0;
    stage_known = '0;
    foreach (snapshot_known[i]) begin
      snapshot_known[i] = 1'b0;
      snapshot_write_cycle[i] = -10;
    end
    coef_gap_percent = 0;
    coef_gap_max = 1;
    stall_percent = 0;
    stall_max = 1;
    host_hold_max = 0;
    plan_operands();
    foreach (rate_plan[i]) rate_plan[i] = random_rate_word();

    $assertoff(0, dut);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_cycles(12);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    core_cycles(12);
  endtask

  task automatic load_operands(int qps [$]);
    foreach (qps[i]) begin
      reg_write_word(SCALE_BASE + 12'(qps[i]), {16'(rng.next()), scale_plan[qps[i]]});
      reg_write_word(DEQUANT_BASE + 12'(qps[i]), {11'(rng.next()), dequant_plan[qps[i]]});
    end
  endtask

  task automatic load_rates(int sizes [$]);
    foreach (sizes[i]) begin
      for (int address = 16 * sizes[i]; address < 16 * sizes[i] + 16; address++) begin
        if (address % 8 <= ((sizes[i] == 0) ? 0 : (sizes[i] == 1) ? 2 : 7)) commit_word(address, rate_plan[address]);
      end
    end
  endtask

  task automatic fill_snapshots();
    for (int address = 0; address < SNAPSHOT_WORDS; address++) send_snapshot(8'(address), random_word64());
    wait_idle();
  endtask

  function automatic int pick(int choices [$]);
    return choices[rng.below(choices.size())];
  endfunction

  // ==========================================================================
  // Latency of an isolated TU
  // ==========================================================================

  // Cycles from the last coefficient beat to the last level beat of a TU sent
  // to an idle block with lvl_ready high, fewest and most, by size. The count
  // can take two values one cycle apart, since a thread starts its group only
  // in its own phase of the engine.
  function automatic int isolated_latency(int size, bit most);
    int four_lanes  [4][2] = '{'{32, 33}, '{44, 45}, '{92, 93}, '{284, 285}};
    int eight_lanes [4][2] = '{'{31, 32}, '{38, 38}, '{62, 62}, '{158, 158}};
    if (LANES == 4) return four_lanes[size][most];
    if (LANES == 8) return eight_lanes[size][most];
    return -1;
  endfunction

  // Eight TUs of each size, each sent to the drained block with its last beat
  // on even and odd cycles in turn, so that both phases are met
  task automatic check_isolated_latency(int qp);
    longint measured [4][8];
    longint fewest;
    longint most;
    string  line;
    if (coef_gap_percent != 0 || stall_percent != 0) fail("bench error: isolated latency measured with gaps or stalls");
    for (int size = 0; size < 4; size++) begin
      rdoq_tu tu;
      int     parity;
      for (int k = 0; k < 8; k++) begin
        tu = make_tu(size, qp, 1'(k / 2), rng.below(256), (k < 4) ? NATURAL : UNIFORM);
        parity = k % 2;
        wait_idle();

        // Queued between falling edges, the first beat is taken in the next
        // cycle and the others follow without a gap.
        @(posedge clk);
        while ((cycle + tu.beat_count()) % 2 != parity) @(posedge clk);
        send(tu);
        wait_idle();
        if (last_started.last_cycle % 2 != parity) fail("bench error: isolated TU ended on the wrong cycle");
        measured[size][k] = tu_latency;
      end
    end

    for (int size = 0; size < 4; size++) begin
      line = $sformatf("isolated %0dx%0d TU latency at %0d lanes, cycles:", 4 << size, 4 << size, LANES);
      for (int k = 0; k < 8; k++) line = {line, $sformatf(" %0d", measured[size][k])};
      $display("%s", line);
    end
    for (int size = 0; size < 4; size++) begin
      if (isolated_latency(size, 0) < 0) fail($sformatf("no isolated TU latency is given for %0d lanes", LANES));
      fewest = measured[size][0];
      most = measured[size][0];
      for (int k = 1; k < 8; k++) begin
        if (measured[size][k] < fewest) fewest = measured[size][k];
        if (measured[size][k] > most) most = measured[size][k];
      end
      if (fewest != isolated_latency(size, 0) || most != isolated_latency(size, 1)) begin
        fail($sformatf("isolated %0dx%0d TUs took %0d to %0d cycles from the last coefficient beat to the last level beat, not %0d to %0d",
                       4 << size, 4 << size, fewest, most, isolated_latency(size, 0), isolated_latency(size, 1)));
      end
    end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    int     qps [$] = '{22, 30, 38, 46};
    longint interval;
    longint latency;
    load_operands(qps);
    load_rates('{3});
    fill_snapshots();

    for (int i = 0; i < 12; i++) send(make_tu(3, qps[i % 4], i % 3 == 2, rng.below(256), NATURAL));
    wait_idle();

    interval = 0;
    latency = 0;
    for (int i = 0; i < tu32_cost.size(); i++) begin
      if (tu32_cost[i] - tu32_last[i] > latency) latency = tu32_cost[i] - tu32_last[i];
      if (i >= 2) begin
        if (tu32_cost[i] - tu32_cost[i - 1] > interval) interval = tu32_cost[i] - tu32_cost[i - 1];
        if (tu32_first[i] - tu32_first[i - 1] > interval) interval = tu32_first[i] - tu32_first[i - 1];
      end
    end
    if (tu32_cost.size() != 12) fail("workload: not every 32x32 TU was timed");
    if (tu32_bounded != 12) fail($sformatf("workload: %0d of 12 32x32 TUs judged against the latency limit", tu32_bounded));
    if (latency > TU_CYCLE_LIMIT) fail($sformatf("workload: 32x32 latency %0d cycles, limit %0d", latency, TU_CYCLE_LIMIT));
    if (interval > TU_CYCLE_LIMIT) fail($sformatf("workload: 32x32 interval %0d cycles, limit %0d", interval, TU_CYCLE_LIMIT));
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE tu32_interval_cycles %0d", interval);
    $display("FIGURE tu32_latency_cycles %0d", latency);
  endtask

  // ==========================================================================
  // Run: mixed sizes with stalls on both ports
  // ==========================================================================

  task automatic run_mixed();
    int qps [$];
    for (int i = 0; i < 8; i++) qps.push_back(rng.range(0, 78));
    qps.push_back(79);
    load_operands(qps);
    load_rates('{0, 1, 2, 3});
    fill_snapshots();

    coef_gap_percent = 25;
    coef_gap_max = 5;
    stall_percent = 20;
    stall_max = 9;
    host_hold_max = 2;
    for (int i = 0; i < 160; i++) begin
      int qp;
      qp = rng.percent(5) ? rng.range(80, 127) : pick(qps);
      send(make_tu(random_size(), qp, rng.percent(40), rng.below(256), random_style()), rng.percent(20) ? rng.range(1, 12) : 0);
    end

    // Snapshot and operand writes under traffic
    fork
      begin
        for (int i = 0; i < 60; i++) send_snapshot(8'(rng.below(256)), random_word64(), rng.range(10, 60));
      end
      begin
        for (int i = 0; i < 4; i++) begin
          int qp;
          cfg_cycles(rng.range(100, 400));
          qp = pick(qps);
          scale_plan[qp] = 16'(scale_plan[qp] + rng.range(1, 200));
          reg_write_word(SCALE_BASE + 12'(qp), {16'b0, scale_plan[qp]});
        end
      end
    join
    wait_idle();
  endtask

  // ==========================================================================
  // Run: table loads and read-back
  // ==========================================================================

  task automatic run_tables();
    int          qps [$];
    logic [11:0] unmapped [$] = '{12'h050, 12'h07F, 12'h0D0, 12'h0FF, 12'h10B, 12'h10F, 12'h110, 12'h1FF,
                                 12'h200, 12'h480, 12'h800, 12'h880, 12'h908, 12'hFFF};
    rate_word_t  word;

    host_hold_max = 3;

    // Operand tables with junk in the unused bits
    for (int qp = 0; qp < QP_COUNT; qp++) begin
      scale_plan[qp] = 16'(rng.next());
      reg_write_word(SCALE_BASE + 12'(qp), {16'(rng.next() | 1), scale_plan[qp]});
    end
    for (int qp = 0; qp < QP_COUNT; qp++) begin
      dequant_plan[qp] = 21'(rng.next());
      dequant_plan[qp][20:16] = 5'(rng.range(0, 15));
      reg_write_word(DEQUANT_BASE + 12'(qp), {11'(rng.next() | 1), dequant_plan[qp]});
    end
    for (int qp = 0; qp < QP_COUNT; qp++) reg_read_check(SCALE_BASE + 12'(qp));
    for (int qp = 0; qp < QP_COUNT; qp++) reg_read_check(DEQUANT_BASE + 12'(qp));

    // Stage write and read-back
    word = random_rate_word();
    for (int part = 0; part < 8; part++) reg_write_word(STAGE_BASE + 12'(part), word[32 * part +: 32]);
    for (int part = 0; part < 8; part++) reg_read_check(STAGE_BASE + 12'(part));

    // Every rate word committed, each carrying its own address
    for (int address = 0; address < RATE_WORDS; address++) begin
      rate_plan[address] = random_rate_word();
      rate_plan[address][15:0] = 16'(address * 3);
    end
    for (int address = 0; address < RATE_WORDS; address++) commit_word(address, rate_plan[address]);

    // Fetch back, the word holding the address from every entry
    for (int address = RATE_WORDS - 1; address >= 0; address--) fetch_and_check(address, (address % 9 == 0) ? 8 : 1);

    // Unmapped addresses read 0 and writes to them change nothing
    foreach (unmapped[i]) reg_read_check(unmapped[i]);
    foreach (unmapped[i]) reg_write_word(unmapped[i], rng.next());
    foreach (unmapped[i]) reg_read_check(unmapped[i]);
    reg_read_check(SCALE_BASE);
    reg_read_check(SCALE_BASE + 12'd79);
    reg_read_check(DEQUANT_BASE);
    reg_read_check(DEQUANT_BASE + 12'd79);
    for (int part = 0; part < 8; part++) reg_read_check(STAGE_BASE + 12'(part));

    // Load flag and the write-only commands
    reg_read_check(RATE_LOAD);
    reg_write_word(RATE_LOAD, 32'hFFFF_FFFF);
    reg_read_check(RATE_LOAD);
    reg_write_word(RATE_LOAD, 32'hFFFF_FFFE);
    reg_read_check(RATE_LOAD);
    reg_read_check(RATE_COMMIT);
    reg_read_check(RATE_FETCH);

    // Loaded tables in use
    fill_snapshots();
    for (int qp = 0; qp < QP_COUNT; qp++) qps.push_back(qp);
    for (int i = 0; i < 24; i++) send(make_tu(i % 4, pick(qps), i % 2, rng.below(256), NATURAL));
    for (int i = 0; i < 4; i++) send(make_tu(i, 100 + i, i % 2, rng.below(256), FLAT));
    wait_idle();
  endtask

  // ==========================================================================
  // Run: core reset alone in mid-traffic
  // ==========================================================================

  function automatic bit mid_tu32(int beats);
    if (input_tu == null) return 1'b0;
    return input_tu.tu.size == 3 && input_tu.beats_in >= beats && input_tu.beats_in < 100;
  endfunction

  function automatic bit core_busy();
    if (input_tu == null || expected.size() == 0) return 1'b0;
    return input_tu.beats_in > 0 && expected[0].next_beat > 0;
  endfunction

  // Wait for input and output both under way
  task automatic wait_busy_core();
    int tries;
    tries = 0;
    while (!core_busy()) begin
      @(negedge clk);
      tries++;
      if (tries > 5000) fail("reset_core: input and output never under way together");
    end
  endtask

  task automatic pulse_core_reset(int length);
    rst_n = 1'b0;
    core_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic send_traffic(int count, int qps [$], bit large_only);
    for (int i = 0; i < count; i++) begin
      send(make_tu(large_only ? (rng.percent(60) ? 3 : 2) : random_size(), pick(qps), rng.percent(40), rng.below(240), NATURAL));
    end
  endtask

  task automatic run_reset_core();
    int          qps [$] = '{12, 27, 41, 58, 79};
    logic [31:0] rdata;
    bit          done;
    rate_word_t  word;
    int          tries;

    load_operands(qps);
    load_rates('{0, 1, 2, 3});
    fill_snapshots();
    coef_gap_percent = 10;
    coef_gap_max = 3;
    stall_percent = 25;
    stall_max = 6;

    // Reset with a commit waiting in the core and snapshot writes offered.
    // The commit is sent early in a 32x32 TU, so that the input is still
    // under way when the reset comes.
    send_traffic(10, qps, 1);
    word = random_rate_word();
    for (int part = 0; part < 8; part++) reg_write_word(STAGE_BASE + 12'(part), word[32 * part +: 32]);
    rate_plan[51] = word;
    tries = 0;
    while (!(core_busy() && mid_tu32(4) && !mid_tu32(24))) begin
      @(negedge clk);
      tries++;
      if (tries > 5000) fail("reset_core: no 32x32 TU starting while output was under way");
    end
    fork
      reg_write_word(RATE_COMMIT, 32'd51);
      begin
        while (!reg_req) @(negedge clk);
        cfg_cycles(5);
        @(negedge clk);
        if (access_acked || reg_ack) fail("reset_core: commit acknowledged while a TU was in the engines");
        if (!core_busy()) fail("reset_core: input and output not under way when the reset came");
        for (int i = 0; i < 8; i++) send_snapshot(8'(240 + i), random_word64());
        stall_percent = 0;
        pulse_core_reset(20);
      end
    join
    stall_percent = 25;
    for (int i = 0; i < 8; i++) send(make_tu(rng.below(2), pick(qps), rng.percent(50), 240 + i, NATURAL));
    wait_idle();

    // Reset with a scale write reaching the core during it
    send_traffic(8, qps, 1);
    wait_busy_core();
    rst_n = 1'b0;
    core_cycles(CORE_RESET_SETTLE + 2);
    fork
      begin
        scale_plan[27] = scale_plan[27] + 16'd77;
        reg_write_word(SCALE_BASE + 12'd27, {16'b0, scale_plan[27]});
        if (!rst_n) fail("reset_core: register write acknowledged during a core reset");
      end
      begin
        core_cycles(40);
        rst_n = 1'b1;
      end
    join
    send_traffic(6, '{27}, 0);
    reg_read_check(SCALE_BASE + 12'd27);
    wait_idle();

    // Reset, then a register access in the first cfg cycle after it
    send_traffic(8, qps, 1);
    wait_busy_core();
    pulse_core_reset(16);
    @(negedge cfg_clk);
    reg_access(1'b0, SCALE_BASE + 12'd41, 32'b0, rdata, done, 1'b1);
    if (!done) fail("reset_core: read after the reset not acknowledged");
    dequant_plan[41] = dequant_plan[41] ^ 21'h000101;
    reg_write_word(DEQUANT_BASE + 12'd41, {11'b0, dequant_plan[41]});
    send_traffic(6, '{41}, 0);
    wait_idle();

    // Reset clears RATE_LOAD and opens the input
    send_traffic(4, qps, 1);
    stall_percent = 60;
    wait_tus_checked(tus_checked + 1);
    reg_write_word(RATE_LOAD, 32'h1);
    reg_read_check(RATE_LOAD);
    send_traffic(4, qps, 0);
    pulse_core_reset(12);
    stall_percent = 25;
    reg_read_check(RATE_LOAD);
    wait_idle();

    run_reset_core_load();
    $display("reset_core: %0d level beats and %0d snapshot writes taken while rst_n was low", reset_beats, reset_snap_writes);
  endtask

  // Table load under way when the core reset comes. A write of LOAD = 1
  // still waiting for the engines is performed again after the reset, so
  // the input stays closed. A reset later in the load clears LOAD, the
  // commit under way is performed again, and TUs taken before the host
  // ends its load see the words committed so far.
  task automatic run_reset_core_load();
    int          qps [$] = '{12, 27, 41};
    int          addresses [$];
    rate_word_t  word;
    int          tries;
    int          tus_after_reset;

    for (int class_code = 0; class_code < 3; class_code++) begin
      addresses.push_back(rate_address(1, 0, class_code));
      addresses.push_back(rate_address(1, 1, class_code));
    end
    addresses.push_back(rate_address(0, 0, 0));
    addresses.push_back(rate_address(0, 1, 0));

    // LOAD = 1 waiting while the output stalls, with every beat already in
    send_traffic(3, qps, 1);
    tries = 0;
    while (!(tu_queue.size() == 0 && driving_tu == null && input_tu == null && expected.size() > 0)) begin
      @(negedge clk);
      tries++;
      if (tries > 5000) fail("reset_core: the last TUs never reached the engines");
    end
    stall_percent = 95;
    fork
      reg_write_word(RATE_LOAD, 32'h1);
      begin
        while (!reg_req) @(negedge clk);
        cfg_cycles(5);
        @(negedge clk);
        if (access_acked || reg_ack) fail("reset_core: RATE_LOAD = 1 acknowledged while TUs were in the block");
        if (expected.size() == 0) fail("reset_core: no TU in the block when the reset came");
        stall_percent = 0;
        pulse_core_reset(20);
      end
    join
    stall_percent = 25;
    reg_read_check(RATE_LOAD);
    send_traffic(6, qps, 0);

    // Commits under LOAD, then a reset while a commit is under way
    for (int i = 0; i < 3; i++) begin
      rate_plan[addresses[i]] = random_rate_word();
      commit_word(addresses[i], rate_plan[addresses[i]]);
    end
    word = random_rate_word();
    for (int part = 0; part < 8; part++) reg_write_word(STAGE_BASE + 12'(part), word[32 * part +: 32]);
    rate_plan[addresses[3]] = word;
    // The reset acts after the core has written the word and before its
    // acknowledge has crossed to cfg_clk, so the commit is written twice.
    fork
      reg_write_word(RATE_COMMIT, 32'(addresses[3]));
      begin
        while (!reg_req) @(negedge clk);
        core_cycles(12);
        if (access_acked || reg_ack) fail("reset_core: commit acknowledged before the reset came");
        pulse_core_reset(12);
        tus_after_reset = tus_accepted;
      end
    join
    reg_read_check(RATE_LOAD);

    // The rest of the load, each commit closing the input on its own
    for (int i = 4; i < addresses.size(); i++) begin
      rate_plan[addresses[i]] = random_rate_word();
      commit_word(addresses[i], rate_plan[addresses[i]]);
      send_traffic(2, qps, 0);
    end
    if (tus_accepted == tus_after_reset) fail("reset_core: no TU was taken between the reset and the end of the load");
    $display("reset_core: %0d TUs taken between a reset in mid-load and the end of the load", tus_accepted - tus_after_reset);
    reg_write_word(RATE_LOAD, 32'h0);
    wait_idle();
    foreach (addresses[i]) fetch_and_check(addresses[i], 8);
  endtask

  // ==========================================================================
  // Run: core reset pulse that one clock edge samples
  // ==========================================================================

  task automatic after_rising_edge();
    @(posedge clk);
    #(period_ns * 0.1);
  endtask

  function automatic bit first_beat_waiting(rdoq_tu tu);
    if (driving_tu == null || driving_tu.tu != tu || driving_beat != 0) return 1'b0;
    return coef_valid && coef_first && !coef_ready;
  endfunction

  // rst_n falls 0.4 cycle before edge E0 and rises 0.3 cycle after it, so
  // E0 alone samples it low. The ports close at E3, stay closed at E4 while
  // the leaf level clears the logic behind them, and open at E5. The first
  // beat of next_tu, or one held at the input since before the pulse, and a
  // snapshot write offered in the cycle after E5 are taken at E6.
  task automatic pulse_one_edge(string variant, rdoq_tu next_tu, logic [7:0] snapshot_address, output int dropped);
    int    in_flight;
    int    dropped_before;
    int    accepted_before;
    int    writes_before;
    string open;

    in_flight = expected.size() + ((input_tu != null) ? 1 : 0);
    dropped_before = tus_dropped;
    accepted_before = tus_accepted;
    writes_before = snap_writes;

    // Pulse around E0
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b0;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;

    for (int n = 1; n <= 6; n++) begin
      after_rising_edge();
      open = open_ports();

      if (n == 1 && (reset_first_edge != reset_last_edge || core_edge - reset_last_edge != 1)) begin
        fail($sformatf("bench error: the pulse was not sampled by exactly one clk edge (edges %0d to %0d)", reset_first_edge, reset_last_edge));
      end

      if ((n == 3 || n == 4) && open != "") fail($sformatf("reset_pulse, %s: ports open after E%0d:%s", variant, n, open));

      // Every TU in the block dropped by the pulse
      if (n == 4) begin
        if (tus_dropped - dropped_before != in_flight) begin
          fail($sformatf("reset_pulse, %s: %0d TUs were in the block, %0d counted as dropped", variant, in_flight, tus_dropped - dropped_before));
        end
        stall_left = 0;
        output_hold = 1'b0;
      end

      // Ports open, and a transfer offered at once on each input
      if (n == 5) begin
        if (!coef_ready || !snap_ready || lvl_valid) begin
          fail($sformatf("reset_pulse, %s: after E5 coef_ready %b, snap_ready %b and lvl_valid %b, expected 1, 1 and 0",
                         variant, coef_ready, snap_ready, lvl_valid));
        end
        if (next_tu != null) send(next_tu);
        send_snapshot(snapshot_address, random_word64());
      end

      if (n == 6) begin
        if (tus_accepted != accepted_before + 1) fail($sformatf("reset_pulse, %s: first beat offered after E5 not taken at E6", variant));
        if (snap_writes != writes_before + 1) fail($sformatf("reset_pulse, %s: snapshot write offered after E5 not taken at E6", variant));
      end
    end
    dropped = in_flight;
  endtask

  task automatic run_reset_pulse();
    int     qps [$] = '{14, 33, 50};
    int     base;
    int     tries;
    int     attempts;
    int     ready_low;
    int     checked_before;
    int     dropped_open;
    int     dropped_busy;
    bit     found;
    rdoq_tu waiting;

    // Drivers as at the start of a run
    wait_idle();
    coef_gap_percent = 0;
    coef_gap_max = 1;
    stall_percent = 0;
    stall_max = 1;

    load_operands(qps);
    load_rates('{0, 1, 2, 3});
    fill_snapshots();

    // Input open and idle, a group's first beat waiting at the output
    base = tus_accepted;
    for (int i = 0; i < 8; i++) send(make_tu(i % 2, pick(qps), i % 3 == 0, rng.below(240), NATURAL));
    found = 1'b0;
    tries = 0;
    while (!found) begin
      after_rising_edge();
      found = tus_accepted == base + 8 && driving_tu == null && input_tu == null && coef_ready && !coef_valid &&
              expected.size() >= 2 && lvl_valid && !lvl_group_end;
      tries++;
      if (tries > 3000) fail("reset_pulse: input never idle and open with a first level beat waiting");
    end
    output_hold = 1'b1;
    repeat (8) after_rising_edge();
    if (!coef_ready || coef_valid || !lvl_valid || lvl_group_end || expected.size() < 2) begin
      fail("reset_pulse: input or output changed while the output was held before the pulse");
    end
    pulse_one_edge("input open", make_tu(1, pick(qps), 0, rng.below(240), NATURAL), 8'd250, dropped_open);

    checked_before = tus_checked;
    stall_percent = 20;
    stall_max = 6;
    coef_gap_percent = 10;
    coef_gap_max = 3;
    send_traffic(12, qps, 0);
    wait_idle();
    if (tus_checked - checked_before != 13) fail("reset_pulse: traffic after the pulse with the input open not all checked");

    // Pair busy and the next first beat held at the input. At four lanes the
    // TU ahead of it is taken only in the tail of the pass before, so random
    // stalls stretch that tail until the output can be held inside it.
    coef_gap_percent = 0;
    stall_percent = 50;
    stall_max = 8;
    found = 1'b0;
    for (attempts = 1; attempts <= 40 && !found; attempts++) begin
      wait_idle();
      base = tus_accepted;
      send(make_tu(2, pick(qps), 0, rng.below(240), NATURAL));
      send(make_tu(0, pick(qps), 1, rng.below(240), NATURAL));
      waiting = make_tu(0, pick(qps), 0, rng.below(240), NATURAL);
      send(waiting);
      ready_low = 0;
      while (!found && tus_accepted < base + 3) begin
        after_rising_edge();
        ready_low = lvl_ready ? 0 : ready_low + 1;
        found = ready_low >= 3 && first_beat_waiting(waiting) && expected.size() >= 2 && lvl_valid && !lvl_group_end;
      end
    end
    if (!found) fail("reset_pulse: no first beat was held by a busy pair while a first level beat waited");

    // No read advances once lvl_ready has been low at three edges
    output_hold = 1'b1;
    stall_percent = 0;
    repeat (8) after_rising_edge();
    if (!first_beat_waiting(waiting) || !lvl_valid || lvl_group_end || expected.size() < 2) begin
      fail("reset_pulse: input or output changed while the output was held before the pulse");
    end
    pulse_one_edge("pair busy", null, 8'd251, dropped_busy);

    checked_before = tus_checked;
    stall_percent = 20;
    coef_gap_percent = 10;
    send_traffic(12, qps, 0);
    wait_idle();
    if (tus_checked - checked_before != 13) fail("reset_pulse: traffic after the pulse with a pair busy not all checked");

    $display("reset_pulse: %0d TUs dropped with the input open, %0d with a pair busy, the busy pair held in attempt %0d",
             dropped_open, dropped_busy, attempts - 1);
  endtask

  // ==========================================================================
  // Run: configuration reset alone in mid-traffic
  // ==========================================================================

  // Commit or fetch of a word equal to its table entry, so that the outcome
  // of a cut access does not matter to the TUs
  task automatic start_harmless_rate_access(bit fetch);
    logic [31:0] rdata;
    bit          done;
    for (int part = 0; part < 8; part++) begin
      if (!stage_known[part] || stage_model[32 * part +: 32] != rate_plan[51][32 * part +: 32]) begin
        reg_write_word(STAGE_BASE + 12'(part), rate_plan[51][32 * part +: 32]);
      end
    end
    harmless_started = 1'b1;
    reg_access(1'b1, fetch ? RATE_FETCH : RATE_COMMIT, 32'd51, rdata, done);
  endtask

  task automatic pulse_cfg_reset_during_wait(bit fetch);
    bit waited;
    waited = 1'b0;
    fork
      start_harmless_rate_access(fetch);
      begin
        while (!(harmless_started && reg_req)) @(negedge cfg_clk);
        harmless_started = 1'b0;
        cfg_cycles(8);
        if (!reg_ack && !access_acked) waited = 1'b1;
        cfg_rst_n = 1'b0;
        cfg_cycles(10);
      end
    join
    if (!waited) fail("reset_cfg: the rate access was not waiting when the reset came");
  endtask

  // Request raised some cfg cycles after cfg_rst_n falls. Raised three
  // cycles after, it is held for one cycle before the reset clears it, so
  // the core sees it for four cycles only and must drop the access.
  task automatic cut_access_in_reset(bit fetch, int delay);
    logic [31:0] rdata;
    bit          done;
    cfg_rst_n = 1'b0;
    cfg_cycles(delay);
    if (fetch) reg_access(1'b1, RATE_FETCH, 32'd51, rdata, done, 1'b1);
    else reg_access(1'b0, SCALE_BASE + 12'd60, 32'b0, rdata, done, 1'b1);
    cfg_cycles(CFG_RESET_SETTLE + 2);

    // Access in the first cycle after the reset
    cfg_rst_n = 1'b1;
    reg_access(1'b0, fetch ? STAGE_BASE + 12'(delay) : SCALE_BASE + 12'd60, 32'b0, rdata, done, 1'b1);
    if (!done) fail("reset_cfg: access after a cut access not acknowledged");
  endtask

  // Commit of a new word cut by a reset one cfg cycle after its request,
  // with an 8x8 TU sent some core cycles from the start. A TU sent early
  // holds the commit until the reset drops it, and a TU sent late waits
  // for the commit to be written.
  task automatic cut_commit_with_tu(int lead, int qps [$]);
    int          address;
    rate_word_t  word;
    logic [31:0] rdata;
    bit          done;
    address = rate_address(1, 0, 0);
    word = random_rate_word();
    wait_idle();
    for (int part = 0; part < 8; part++) reg_write_word(STAGE_BASE + 12'(part), word[32 * part +: 32]);
    rate_plan[address] = word;
    @(negedge cfg_clk);
    fork
      begin
        core_cycles(lead);
        send(make_tu(1, pick(qps), 0, rng.below(256), NATURAL));
      end
      begin
        cfg_cycles(4);
        fork
          reg_access(1'b1, RATE_COMMIT, 32'(address), rdata, done, 1'b0, 1'b0, 1'b1, 1'b1);
          begin
            while (!reg_req) @(negedge cfg_clk);
            cfg_cycles(1);
            cfg_rst_n = 1'b0;
            cfg_cycles(CFG_RESET_SETTLE + 2);
          end
        join
        cfg_rst_n = 1'b1;
        if (done) fail("reset_cfg: a commit was acknowledged after the reset had come");
        settle_cut_write(1'b1);
      end
    join
  endtask

  // Core reset ending while a configuration reset cuts a scale write. The
  // request is held for one cfg cycle, so the core sees it for four cycles,
  // and it leaves its reset at the given core cycle. At one offset the core
  // decodes the request in the last of those cycles and drops it. A TU is
  // offered from before the core reset ends, and the read back comes in the
  // first cfg cycle after the configuration reset.
  task automatic cut_write_as_core_reset_ends(int release_cycle, int qp);
    logic [31:0] rdata;
    bit          done;
    wait_idle();
    rst_n = 1'b0;
    send(make_tu(0, qp, rng.percent(50), rng.below(256), NATURAL));
    core_cycles(CORE_RESET_SETTLE + 2);
    @(negedge cfg_clk);
    scale_plan[qp] = scale_plan[qp] + 16'(rng.range(1, 300));
    fork
      begin
        cfg_rst_n = 1'b0;
        cfg_cycles(3);
        reg_access(1'b1, SCALE_BASE + 12'(qp), {16'b0, scale_plan[qp]}, rdata, done, 1'b1, 1'b0, 1'b1, 1'b1);
        if (done) fail("reset_cfg: a scale write cut by the reset was acknowledged");
        cfg_cycles(CFG_RESET_SETTLE + 2);
        cfg_rst_n = 1'b1;
        settle_cut_write(1'b1);
      end
      begin
        core_cycles(release_cycle);
        rst_n = 1'b1;
      end
    join
  endtask

  task automatic run_reset_cfg();
    int          qps [$] = '{16, 33, 47, 60};
    logic [31:0] rdata;
    bit          done;
    int          beats_before;
    int          taken_before;
    int          dropped_before;

    load_operands(qps);
    load_rates('{0, 1, 2, 3});
    fill_snapshots();
    coef_gap_percent = 10;
    coef_gap_max = 3;
    stall_percent = 15;
    stall_max = 5;
    send_traffic(70, qps, 1);
    wait_busy_core();
    beats_before = cfg_reset_beats;

    // Commit waiting, reset, scale write in the first cfg cycle after
    pulse_cfg_reset_during_wait(0);
    scale_plan[33] = scale_plan[33] + 16'd5;
    cfg_rst_n = 1'b1;
    reg_access(1'b1, SCALE_BASE + 12'd33, {16'b0, scale_plan[33]}, rdata, done, 1'b1);
    if (!done) fail("reset_cfg: write after the reset not acknowledged");
    reg_read_check(SCALE_BASE + 12'd33);

    // Commit waiting, reset, read in the first cfg cycle after
    wait_busy_core();
    pulse_cfg_reset_during_wait(0);
    cfg_rst_n = 1'b1;
    reg_access(1'b0, DEQUANT_BASE + 12'd47, 32'b0, rdata, done, 1'b1);
    if (!done) fail("reset_cfg: read after the reset not acknowledged");

    // Fetch waiting, reset, stage write in the first cfg cycle after
    wait_busy_core();
    pulse_cfg_reset_during_wait(1);
    cfg_rst_n = 1'b1;
    reg_access(1'b1, STAGE_BASE + 12'd2, rng.next(), rdata, done, 1'b1);
    if (!done) fail("reset_cfg: stage write after the reset not acknowledged");
    reg_read_check(STAGE_BASE + 12'd2);

    // Request raised in the first cycle of a reset and held through it
    @(negedge cfg_clk);
    while (reg_ack) @(negedge cfg_clk);
    fork
      begin
        reg_access(1'b0, SCALE_BASE + 12'd60, 32'b0, rdata, done, 1'b1, 1'b1);
        if (!done) fail("reset_cfg: read held through the reset not acknowledged");
      end
      begin
        cfg_rst_n = 1'b0;
        cfg_cycles(12);
        cfg_rst_n = 1'b1;
      end
    join

    // Reset while reg_ack is high, the request held until the reset has acted
    @(negedge cfg_clk);
    while (reg_ack) @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = DEQUANT_BASE + 12'd16;
    access_pending = 1'b1;
    @(negedge cfg_clk);
    while (!reg_ack) @(negedge cfg_clk);
    if (reg_rdata != register_value(DEQUANT_BASE + 12'd16)) fail("reset_cfg: read before the reset returned wrong data");
    reads_checked++;
    cfg_rst_n = 1'b0;
    cfg_cycles(CFG_RESET_SETTLE + 2);
    reg_req = 1'b0;
    cfg_cycles(4);
    cfg_rst_n = 1'b1;
    access_pending = 1'b0;

    // Traffic carried on through the resets
    reg_read_check(SCALE_BASE + 12'd16);
    wait_idle();

    // Read cut in its first core cycles, at each delay from the reset
    for (int part = 0; part < 8; part++) begin
      if (!stage_known[part] || stage_model[32 * part +: 32] != rate_plan[51][32 * part +: 32]) begin
        reg_write_word(STAGE_BASE + 12'(part), rate_plan[51][32 * part +: 32]);
      end
    end
    for (int delay = 0; delay < 5; delay++) begin
      cfg_cycles(4);
      cut_access_in_reset(1'b0, delay);
    end

    // Fetch cut while a 4x4 TU drains, the TU sent at every core-cycle
    // offset, so that the request falls before, during and after the table read
    for (int lead = 0; lead < 48; lead++) begin
      for (int delay = 1; delay < 3; delay++) begin
        wait_idle();
        @(negedge cfg_clk);
        fork
          begin
            core_cycles(lead);
            send(make_tu(0, pick(qps), rng.percent(50), rng.below(256), NATURAL));
          end
          begin
            cfg_cycles(12);
            cut_access_in_reset(1'b1, delay);
          end
        join
      end
    end
    wait_idle();
    if (cfg_reset_beats - beats_before == 0) fail("reset_cfg: no level beat was taken during a configuration reset");
    $display("reset_cfg: %0d level beats taken while cfg_rst_n was low", cfg_reset_beats - beats_before);

    // Commit cut while it waits for a TU and after it was written
    for (int lead = 0; lead < 48; lead += 2) cut_commit_with_tu(lead, qps);
    $display("reset_cfg: %0d cut commits written, %0d dropped", cut_taken, cut_dropped);
    if (cut_taken == 0 || cut_dropped == 0) fail("reset_cfg: cut commits were not both written and dropped");

    // Both resets, the core leaving its reset around the cut request
    taken_before = cut_taken;
    dropped_before = cut_dropped;
    for (int release_cycle = 4; release_cycle < 28; release_cycle++) cut_write_as_core_reset_ends(release_cycle, 47);
    wait_idle();
    $display("reset_cfg: %0d scale writes cut with a core reset ending written, %0d dropped", cut_taken - taken_before, cut_dropped - dropped_before);
    if (cut_taken == taken_before || cut_dropped == dropped_before) fail("reset_cfg: scale writes cut with a core reset ending were not both written and dropped");
`ifdef RDOQ_BENCH_PROBES
    if (probe_decode_drops == 0) fail("reset_cfg: no request was dropped in its decode cycle");
`endif
  endtask

  // ==========================================================================
  // Run: snapshot writes against TU starts
  // ==========================================================================

  task automatic run_snapshot();
    int qps [$] = '{24, 40};
    load_operands(qps);
    load_rates('{0, 1});
    fill_snapshots();

    // A write to the TU's own word one cycle before, with and after its first beat
    for (int round = 0; round < 4; round++) begin
      foreach (pair_hits[k]) begin
        tu_stimulus item;
        rdoq_tu     paired;
        int         address;
        address = 100 + rng.below(50);
        paired = make_tu(round % 2, pick(qps), rng.percent(50), address, FLAT);
        item = new(paired);
        item.gap_before = 3;
        item.pair_offset = k - 1;
        item.pair_address = 8'(address);
        item.pair_word = ~snapshot_model[address] ^ {32'b0, rng.next()};
        tu_queue.push_back(item);
        send(make_tu(round % 2, pick(qps), paired.chroma, address, FLAT));
        wait_idle();
      end
    end
    foreach (pair_hits[k]) begin
      $display("snapshot: write at offset %0d met %0d TU starts, %0d with a visible effect", k - 1, pair_hits[k], pair_sensitive_hits[k]);
      if (pair_sensitive_hits[k] == 0) fail($sformatf("snapshot: no effective write at offset %0d from a first beat", k - 1));
    end

    // Back-to-back 4x4 TUs alternating between two snapshot words
    send_snapshot(8'd10, 64'h0000_0000_0000_0000);
    send_snapshot(8'd11, 64'hFFFF_FFFF_FFFF_FFFF);
    send_snapshot(8'd12, 64'h5555_5555_5555_5555);
    wait_idle();
    for (int i = 0; i < 48; i++) send(make_tu(0, pick(qps), 0, 10 + (i % 2), FLAT));
    for (int i = 0; i < 24; i++) send(make_tu(0, pick(qps), 1, (i % 2) ? 12 : 11, FLAT));
    for (int i = 0; i < 16; i++) send(make_tu(1, pick(qps), i % 2, 10 + (i % 3), FLAT));
    wait_idle();
  endtask

  // ==========================================================================
  // Run: extreme values, saturation, ties and QP above 79
  // ==========================================================================

  task automatic run_extremes();
    int     qps [$] = '{0, 1, 40, 79};
    rdoq_tu tu;

    // Largest scale at QP 1 and no scale at QP 40
    scale_plan[1] = 16'hFFFF;
    scale_plan[40] = 16'h0000;
    scale_plan[79] = 16'd35;
    dequant_plan[79] = {5'd1, 16'd59919};

    // Lattice at QP 2, exact steps of 256/N with exact reconstruction
    scale_plan[2] = 16'd16384;
    dequant_plan[2] = {5'd0, 16'd64};
    qps.push_back(2);
    load_operands(qps);
    load_rates('{0, 1, 2, 3});
    fill_snapshots();

    // Largest coefficients at the smallest QPs
    for (int size = 0; size < 4; size++) begin
      send(make_tu(size, 0, 0, rng.below(256), EXTREME));
      send(make_tu(size, 1, 1, rng.below(256), EXTREME));
      send(make_tu(size, 1, 0, rng.below(256), UNIFORM));
    end

    // Cost saturation, and the TU cost just below and just at 2^32
    for (int size = 0; size < 4; size++) send(make_tu(size, 40, size % 2, rng.below(256), EXTREME));
    tu = make_tu(0, 40, 0, 5, ZERO);
    tu.coef[0] = 32767;
    tu.coef[5] = -255;
    tu.coef[10] = 22;
    send(tu);
    tu = make_tu(0, 40, 0, 5, ZERO);
    tu.coef[0] = -32767;
    tu.coef[5] = 255;
    tu.coef[10] = -22;
    tu.coef[15] = 8;
    send(tu);

    // QP above 79 acts as 79. The steps keep every QP within the 7-bit
    // tu_qp, since a wrapped value names an entry that was never written.
    foreach (qps[i]) begin
      send(make_tu(i % 4, 80 + 11 * i, i % 2, rng.below(256), NATURAL));
      send(make_tu(3 - (i % 4), 127 - i, 1, rng.below(256), UNIFORM));
    end
    wait_idle();

    // Ties on lattice coefficients
    for (int address = 0; address < 32; address++) begin
      rate_plan[address] = lattice_rate_word();
    end
    rate_plan[rate_address(0, 0, 0)] = tie_rate_word(12288, 8192);
    rate_plan[rate_address(1, 0, 1)] = tie_rate_word(4096, 4096);
    rate_plan[rate_address(1, 1, 1)] = tie_rate_word(4096, 0);
    for (int address = 0; address < 32; address++) commit_word(address, rate_plan[address]);

    // A lone level of 1: uncoded TU against its last group, two last groups
    // of equal value, and a group flag at equal cost
    tu = make_tu(0, 2, 0, rng.below(256), ZERO);
    tu.coef[0] = -64;
    send(tu);
    for (int chroma = 0; chroma < 2; chroma++) begin
      tu = make_tu(1, 2, chroma, rng.below(256), ZERO);
      tu.coef[4 * 8] = 32;
      tu.coef[4] = -32;
      send(tu);
    end
    for (int i = 0; i < 120; i++) send(make_tu(i % 3 == 2, 2, rng.percent(50), rng.below(256), LATTICE));
    wait_idle();

    // Inverse shift E of 26 and 31, so that e = E + log2(N) - 2 lies on both
    // sides of 28, beyond which every reconstruction is 0
    dequant_plan[3] = {5'd26, 16'hFFFF};
    dequant_plan[4] = {5'd31, 16'hFFFF};
    load_operands('{3, 4});
    for (int size = 0; size < 4; size++) begin
      send(make_tu(size, 3, size % 2, rng.below(256), UNIFORM));
      send(make_tu(size, 3, 0, rng.below(256), NATURAL));
      send(make_tu(size, 4, 1, rng.below(256), UNIFORM));
    end
    wait_idle();

    $display("extremes: %0d clipped levels, %0d saturated costs, ties: %0d level, %0d group flag, %0d last group, %0d uncoded TU",
             clipped_levels, saturated_costs, level_ties, flag_ties, last_ties, uncoded_ties);
    if (clipped_levels == 0) fail("extremes: no level was clipped to 2047");
    if (saturated_costs == 0) fail("extremes: no TU cost saturated");
    if (level_ties == 0 || flag_ties == 0 || last_ties == 0 || uncoded_ties == 0) fail("extremes: a kind of tie was never met");
  endtask

  // ==========================================================================
  // Run: rate-table commits under traffic
  // ==========================================================================


  // Wait until a 32x32 TU has sent some of its beats
  task automatic wait_mid_tu32(int beats);
    int tries;
    tries = 0;
    while (!mid_tu32(beats)) begin
      @(negedge clk);
      tries++;
      if (tries > 5000) fail("commit: no 32x32 TU under way");
    end
  endtask

  task automatic run_commit();
    int         qps [$] = '{18, 35, 52};
    int         tus_before;
    int         used [$];
    rate_word_t word;
    expected_tu mid;

    load_operands(qps);
    load_rates('{0, 1, 2, 3});
    fill_snapshots();
    coef_gap_percent = 5;
    coef_gap_max = 2;
    stall_percent = 10;
    stall_max = 4;

    // Single commits to words in use
    for (int size = 0; size < 4; size++) begin
      for (int class_code = 0; class_code < ((size == 0) ? 1 : (size == 1) ? 3 : 8); class_code++) begin
        used.push_back(rate_address(size, 0, class_code));
        used.push_back(rate_address(size, 1, class_code));
      end
    end
    send_traffic(30, qps, 0);
    for (int i = 0; i < 10; i++) begin
      int address;
      cfg_cycles(rng.range(5, 60));
      address = pick(used);
      rate_plan[address] = random_rate_word();
      commit_word(address, rate_plan[address]);
    end
    wait_idle();

    // Commits and a fetch arriving in the middle of a 32x32 TU
    for (int i = 0; i < 3; i++) begin
      send_traffic(4, qps, 1);
      send(make_tu(3, pick(qps), i % 2, rng.below(256), NATURAL));
      send_traffic(3, qps, 0);
      word = random_rate_word();
      for (int part = 0; part < 8; part++) reg_write_word(STAGE_BASE + 12'(part), word[32 * part +: 32]);
      wait_mid_tu32(20 + 30 * i);
      mid = input_tu;
      rate_plan[rate_address(3, mid.tu.chroma, 7 - i)] = word;
      reg_write_word(RATE_COMMIT, 32'(rate_address(3, mid.tu.chroma, 7 - i)));
      if (mid.version_high == version_requested) fail("commit: the TU under way was not older than the commit");
      wait_idle();
      if (!same_beats(predict(mid.tu, versions[mid.version_high], mid.snapshot_word, 0),
                      predict(mid.tu, versions[version_requested], mid.snapshot_word, 0))) commit_sensitive++;
    end
    $display("commit: %0d of 3 commits in the middle of a TU would have changed it", commit_sensitive);
    if (commit_sensitive == 0) fail("commit: no commit in the middle of a TU would have changed it");
    send_traffic(4, qps, 1);
    wait_mid_tu32(64);
    fetch_and_check(rate_address(3, 1, 2));
    wait_idle();

    // Whole-table reload under traffic
    send_traffic(40, qps, 0);
    wait_tus_checked(tus_checked + 6);
    reg_write_word(RATE_LOAD, 32'h1);
    send_traffic(10, qps, 0);
    word = random_rate_word();
    for (int part = 0; part < 8; part++) reg_write_word(STAGE_BASE + 12'(part), word[32 * part +: 32]);
    for (int address = 0; address < RATE_WORDS; address++) begin
      word[32 * (address % 8) +: 32] = rng.next();
      reg_write_word(STAGE_BASE + 12'(address % 8), word[32 * (address % 8) +: 32]);
      reg_write_word(RATE_COMMIT, 32'(address));
      rate_plan[address] = word;
    end
    reg_read_check(RATE_LOAD);
    tus_before = tus_accepted;
    reg_write_word(RATE_LOAD, 32'h0);
    wait_idle();
    if (tus_accepted == tus_before) fail("commit: no TU was accepted after the reload");
    fetch_and_check(17);
    fetch_and_check(63);
  endtask

  // ==========================================================================
  // Run: operand write between a TU's first beat and its read pass
  // ==========================================================================

  function automatic bit started_number(int number);
    if (last_started == null) return 1'b0;
    return last_started.number == number;
  endfunction

  task automatic run_operands();
    int         qps [$] = '{20, 36};
    expected_tu target;
    beat_list   old_prediction;
    beat_list   new_prediction;

    load_operands(qps);
    load_rates('{0, 1, 2, 3});
    fill_snapshots();
    check_isolated_latency(qps[0]);

    for (int round = 0; round < 8; round++) begin
      int qp;
      int size;
      int base;
      qp = qps[round % 2];
      size = (round < 4) ? 3 : round - 4;
      base = tus_accepted;
      send(make_tu(3, qp, 0, rng.below(256), NATURAL));
      send(make_tu(size, qp, round % 2, rng.below(256), NATURAL));
      send(make_tu(size, qp, 0, rng.below(256), NATURAL));

      // Write once the second TU's first beat is taken
      while (!started_number(base + 1)) @(negedge clk);
      target = last_started;
      if (round % 2 == 0) begin
        scale_plan[qp] = scale_plan[qp] + 16'(scale_plan[qp] / 2 + 1);
        reg_write_word(SCALE_BASE + 12'(qp), {16'b0, scale_plan[qp]});
      end else begin
        dequant_plan[qp][15:0] = dequant_plan[qp][15:0] ^ 16'h0F0F;
        reg_write_word(DEQUANT_BASE + 12'(qp), {11'b0, dequant_plan[qp]});
      end
      if (target.version_high == version_requested) fail("operands: the TU under test was not older than the write");
      wait_idle();
      old_prediction = predict(target.tu, versions[target.version_high], target.snapshot_word, 0);
      new_prediction = predict(target.tu, versions[version_requested], target.snapshot_word, 0);
      if (!same_beats(old_prediction, new_prediction)) operand_sensitive++;
    end
    $display("operands: %0d of 8 writes changed the result of the TU they followed", operand_sensitive);
    if (operand_sensitive == 0) fail("operands: no write would have changed its TU");
  endtask

  // ==========================================================================
  // Run: case file
  // ==========================================================================

  // Field widths of each record in hex digits, 0 for a one-digit flag
  function automatic bit record_shape_ok(string line, int widths [$]);
    string tokens [$];
    string token;
    token = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " ") begin
        if (token != "") tokens.push_back(token);
        token = "";
      end else begin
        token = {token, string'(line[i])};
      end
    end
    if (token != "") tokens.push_back(token);
    if (tokens.size() != widths.size() + 1) return 1'b0;
    foreach (widths[i]) begin
      token = tokens[i + 1];
      if (widths[i] == 0 && !(token == "0" || token == "1")) return 1'b0;
      if (widths[i] > 0 && token.len() != widths[i]) return 1'b0;
      for (int k = 0; k < token.len(); k++) begin
        if (!((token[k] >= "0" && token[k] <= "9") || (token[k] >= "a" && token[k] <= "f") || (token[k] >= "A" && token[k] <= "F"))) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic case_error(int line_number, string text);
    fail($sformatf("case file %s line %0d: %s", case_path, line_number, text));
  endtask

  task automatic run_cases();
    int           file;
    string        line;
    int           line_number;
    int           fields;
    case_tu       current;
    bit           ended;
    int           beats_in;
    int           beats_out;
    int           tu_count;

    if (case_path == "") fail("cases: no +case=<file> given");
    file = $fopen(case_path, "r");
    if (file == 0) fail($sformatf("cases: cannot open %s", case_path));
    case_mode = 1'b1;
    ended = 1'b0;
    line_number = 0;
    tu_count = 0;
    stall_percent = 10;
    stall_max = 4;
    coef_gap_percent = 5;
    coef_gap_max = 3;

    while (!ended) begin
      if ($fgets(line, file) == 0) case_error(line_number, "file ends without an X record");
      line_number++;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r" || line[line.len() - 1] == " ")) begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() == 0 || line[0] == "#") continue;

      case (line[0])
        "S": begin
          int          qp;
          logic [15:0] scale;
          logic [31:0] dequant;
          fields = $sscanf(line, "S %h %h %h", qp, scale, dequant);
          if (!record_shape_ok(line, '{2, 4, 8})) fields = 0;
          if (fields != 3 || qp >= QP_COUNT) case_error(line_number, "bad S record");
          if (tu_count > 0) case_error(line_number, "S record after the first TU");
          reg_write_word(SCALE_BASE + 12'(qp), {16'b0, scale});
          reg_write_word(DEQUANT_BASE + 12'(qp), dequant);
        end
        "R": begin
          int         address;
          rate_word_t word;
          fields = $sscanf(line, "R %h %h", address, word);
          if (!record_shape_ok(line, '{2, 64})) fields = 0;
          if (fields != 2 || address >= RATE_WORDS) case_error(line_number, "bad R record");
          if (tu_count > 0) case_error(line_number, "R record after the first TU");
          commit_word(address, word);
        end
        "P": begin
          int          address;
          logic [63:0] word;
          fields = $sscanf(line, "P %h %h", address, word);
          if (!record_shape_ok(line, '{2, 16})) fields = 0;
          if (fields != 2 || address >= SNAPSHOT_WORDS) case_error(line_number, "bad P record");
          if (tu_count > 0) case_error(line_number, "P record after the first TU");
          send_snapshot(8'(address), word);
          wait_idle();
        end
        "T", "X": begin
          if (line[0] == "X" && line != "X") case_error(line_number, "bad X record");
          if (current != null) begin
            if (beats_in != current.tu.beat_count()) case_error(line_number, "TU has the wrong number of C records");
            if (beats_out != current.tu.beat_count()) case_error(line_number, "TU has the wrong number of L records");
            case_expected.push_back(current);
            send(current.tu);
            current = null;
          end
          if (line[0] == "X") begin
            ended = 1'b1;
          end else begin
            int size;
            int qp;
            int chroma;
            int snapshot;
            fields = $sscanf(line, "T %d %h %d %h", size, qp, chroma, snapshot);
            if (!record_shape_ok(line, '{1, 2, 0, 2})) fields = 0;
            if (fields != 4 || size > 3 || qp > 127 || chroma > 1 || snapshot > 255) case_error(line_number, "bad T record");
            current = new();
            current.tu = new(size);
            current.tu.qp = qp;
            current.tu.chroma = chroma[0];
            current.tu.snapshot = 8'(snapshot);
            current.beats = new();
            current.line_number = line_number;
            beats_in = 0;
            beats_out = 0;
            tu_count++;
          end
        end
        "C": begin
          logic [127:0] data;
          fields = $sscanf(line, "C %h", data);
          if (!record_shape_ok(line, '{32})) fields = 0;
          if (fields != 1 || current == null || beats_in >= current.tu.beat_count() || beats_out > 0) case_error(line_number, "bad C record");
          current.tu.set_beat(beats_in, data);
          beats_in++;
        end
        "L": begin
          beat_t beat;
          logic [95:0] data;
          int    group_end;
          int    group_coded;
          int    tu_end;
          int    tu_coded;
          int    last_pos;
          logic [31:0] cost;
          fields = $sscanf(line, "L %h %d %d %d %d %h %h", data, group_end, group_coded, tu_end, tu_coded, last_pos, cost);
          if (!record_shape_ok(line, '{24, 0, 0, 0, 0, 3, 8})) fields = 0;
          if (fields != 7 || current == null || beats_in != current.tu.beat_count() || beats_out >= current.tu.beat_count()) case_error(line_number, "bad L record");
          if (group_end > 1 || group_coded > 1 || tu_end > 1 || tu_coded > 1 || last_pos > 1023) case_error(line_number, "bad field in L record");
          beat.data = data;
          beat.group_end = group_end[0];
          beat.group_coded = group_coded[0];
          beat.tu_end = tu_end[0];
          beat.tu_coded = tu_coded[0];
          beat.last_pos = 10'(last_pos);
          beat.cost = cost;
          current.beats.beats.push_back(beat);
          beats_out++;
        end
        default: case_error(line_number, "unknown record");
      endcase
    end
    $fclose(file);
    if (tu_count == 0) case_error(line_number, "no TU in the file");
    wait_idle();
    $display("cases: %0d TUs from %s", tu_count, case_path);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    wait (settings_ready);
    start_run();
    case (test_name)
      "workload":    run_workload();
      "mixed":       run_mixed();
      "tables":      run_tables();
      "reset_core":  begin
                       run_reset_core();
                       run_reset_pulse();
                     end
      "reset_cfg":   run_reset_cfg();
      "snapshot":    run_snapshot();
      "extremes":    run_extremes();
      "commit":      run_commit();
      "operands":    run_operands();
      "cases":       run_cases();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

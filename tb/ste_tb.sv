// ============================================================================
// ste_tb.sv : self-checking testbench of the stop-order trigger engine
// ============================================================================

`timescale 1ns/1ps

module ste_tb;

  // ==========================================================================
  // Specification values
  // ==========================================================================

  localparam int     WINDOW      = 1024;
  localparam int     ENTRIES     = 1024;
  localparam int     TABLE_WORDS = 256;
  localparam int     BANKS       = WINDOW / TABLE_WORDS;
  localparam int     STORE_BANKS = ENTRIES / TABLE_WORDS;
  localparam int     MACROS      = 2 * BANKS + STORE_BANKS;
  localparam int     STATUS_BITS = 2 + 2 * MACROS;
  localparam int     MAX_ORDERS  = 65536;
  localparam int     PRINT_LOG   = 4096;
  localparam int     RACE_CYCLES = 8;
  localparam longint NO_PRINT    = -(64'sd1 <<< 40);

  // acknowledgment status
  localparam int INSERTED         = 0;
  localparam int CANCELLED        = 1;
  localparam int REJECT_CROSSED   = 2;
  localparam int REJECT_WINDOW    = 3;
  localparam int REJECT_FULL      = 4;
  localparam int NOT_FOUND        = 5;
  localparam int REJECT_MALFORMED = 6;

  // register offsets
  localparam logic [11:0] R_ID                = 12'h000;
  localparam logic [11:0] R_WINDOW_BASE       = 12'h004;
  localparam logic [11:0] R_BAND_TICKS        = 12'h008;
  localparam logic [11:0] R_ELECT_LIMIT       = 12'h00C;
  localparam logic [11:0] R_QUIET_CYCLES      = 12'h010;
  localparam logic [11:0] R_STATUS            = 12'h014;
  localparam logic [11:0] R_HALT_CLEAR        = 12'h018;
  localparam logic [11:0] R_FREE_ENTRIES      = 12'h01C;
  localparam logic [11:0] R_TOMBSTONES        = 12'h020;
  localparam logic [11:0] R_LAST_PRINT        = 12'h024;
  localparam logic [11:0] R_CASCADE_ELECTIONS = 12'h028;
  localparam logic [31:0] ID_VALUE            = {16'h5354, 16'(WINDOW)};

  // TAP instructions
  localparam logic [3:0]  I_IDCODE       = 4'h1;
  localparam logic [3:0]  I_SCAN_MODE    = 4'h2;
  localparam logic [3:0]  I_MBIST_RUN    = 4'h3;
  localparam logic [3:0]  I_MBIST_STATUS = 4'h4;
  localparam logic [3:0]  I_BYPASS       = 4'hF;
  localparam logic [31:0] IDCODE_VALUE   = 32'h15E7_0001;

  // scoreboard states of an accepted order message
  localparam int O_UNACKED   = 0;
  localparam int O_RESTING   = 1;
  localparam int O_PENDING   = 2;
  localparam int O_OPTIONAL  = 3;
  localparam int O_ELECTED   = 4;
  localparam int O_CANCELLED = 5;
  localparam int O_DONE      = 6;
  localparam int O_LOST      = 7;

  // ==========================================================================
  // Pins and clocks
  // ==========================================================================

  logic         clk            = 1'b0;
  logic         rst_n          = 1'b0;
  logic         gw_order_valid = 1'b0;
  logic gw_order_ready = '0;
  logic [127:0] gw_order_data  = '0;
  logic gw_ack_valid = '0;
  logic         gw_ack_ready   = 1'b0;
  logic [63:0] gw_ack_data = '0;
  logic         mt_print_valid = 1'b0;
  logic mt_print_ready = '0;
  logic [63:0]  mt_print_data  = '0;
  logic mt_elect_valid = '0;
  logic         mt_elect_ready = 1'b0;
  logic [127:0] mt_elect_data = '0;
  logic mt_halt = '0;
  logic         pclk           = 1'b0;
  logic         presetn        = 1'b0;
  logic         apb_psel       = 1'b0;
  logic         apb_penable    = 1'b0;
  logic         apb_pwrite     = 1'b0;
  logic [11:0]  apb_paddr      = '0;
  logic [31:0]  apb_pwdata     = '0;
  logic [31:0] apb_prdata = '0;
  logic apb_pready = '0;
  logic apb_pslverr = '0;
  logic         tck            = 1'b0;
  logic         trst_n         = 1'b0;
  logic         tap_tms        = 1'b1;
  logic         tap_tdi        = 1'b0;
  logic tap_tdo = '0;
  logic         scan_en        = 1'b0;
  logic [11:0]  scan_in        = '0;
  logic [11:0] scan_out = '0;

  real clk_period_ns = 1.205;
  real clk_high_ns;
  real clk_low_ns;

  // clk period from the run, split on the 1 ps grid so that it is exact
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.205;
    clk_high_ns = $itor($rtoi(clk_period_ns * 500.0 + 0.5)) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
    #0.311;
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  // pclk_hold stops pclk high, for the SCAN_MODE clock check
  bit pclk_hold = 1'b0;

  initial begin
    #3.737;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = pclk_hold;
      #5.0;
    end
  end

  initial begin
    #11.413;
    forever begin
      tck = 1'b1;
      #20.0;
      tck = 1'b0;
      #20.0;
    end
  end

  ste dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .gw_order_valid (gw_order_valid),
    .gw_order_ready (gw_order_ready),
    .gw_order_data  (gw_order_data),
    .gw_ack_valid   (gw_ack_valid),
    .gw_ack_ready   (gw_ack_ready),
    .gw_ack_data    (gw_ack_data),
    .mt_print_valid (mt_print_valid),
    .mt_print_ready (mt_print_ready),
    .mt_print_data  (mt_print_data),
    .mt_elect_valid (mt_elect_valid),
    .mt_elect_ready (mt_elect_ready),
    .mt_elect_data  (mt_elect_data),
    .mt_halt        (mt_halt),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .tck            (tck),
    .trst_n         (trst_n),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string           test_name   = "";
  int              seed        = 1;
  int              cyc         = 0;
  int              errors      = 0;
  bit              checking    = 1'b0;
  int              cycle_limit = 900000;
  longint unsigned rng         = 64'h9E37_79B9_7F4A_7C15;

  int trace_from = -1;
  int trace_to   = -1;
  int fig_p2e   = -1;
  int fig_si    = -1;
  int fig_ls    = -1;
  int fig_mbist = -1;

  function automatic int unsigned rnd();
    rng = rng ^ (rng >> 12);
    rng = rng ^ (rng << 25);
    rng = rng ^ (rng >> 27);
    return 32'((rng * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int rnd_range(int lo, int hi);
    return lo + int'(rnd() % 32'(hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  bit finished = 1'b0;

  // the verdict is the last line of the run, printed once
  function automatic void finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (fig_p2e >= 0) $display("FIGURE print_to_election_cycles %0d", fig_p2e);
    if (fig_si >= 0) $display("FIGURE stop_interval_cycles %0d", fig_si);
    if (fig_ls >= 0) $display("FIGURE level_step_cycles %0d", fig_ls);
    if (fig_mbist >= 0) $display("FIGURE mbist_cycles %0d", fig_mbist);
    $display("run %s: %0d clk cycles, %0d errors", test_name, cyc, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endfunction

  bit stop_run = 1'b0;

  // a mismatch in the time step of the verdict repeats the verdict, so that it stays last
  function automatic void fail(string message);
    errors++;
    $display("MISMATCH cycle %0d (%0t): %s", cyc, $time, message);
    if (finished) $display("BENCH FAIL");
    if (errors >= 25) stop_run = 1'b1;
  endfunction

  // one place ends a failing run, so that fail() stays small where it is inlined
  always @(posedge clk) begin
    if (stop_run && !finished) begin
      $display("too many mismatches, run stopped");
      finish_bench();
    end
  end

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  // accepted order messages
  logic [127:0] o_msg       [MAX_ORDERS];
  int           o_state     [MAX_ORDERS];
  int           o_tacc      [MAX_ORDERS];
  bit           o_insert    [MAX_ORDERS];
  int           o_side      [MAX_ORDERS];
  int           o_kind      [MAX_ORDERS];
  int           o_qty       [MAX_ORDERS];
  longint       o_price     [MAX_ORDERS];
  longint       o_limit     [MAX_ORDERS];
  int           o_tag       [MAX_ORDERS];
  int           o_handle    [MAX_ORDERS];
  int           o_cref      [MAX_ORDERS];
  int           o_cross_t   [MAX_ORDERS];
  int           o_cross_lo  [MAX_ORDERS];
  longint       o_klast_min [MAX_ORDERS];
  longint       o_khi_max   [MAX_ORDERS];
  bit           o_race_any  [MAX_ORDERS];
  bit           o_race_last [MAX_ORDERS];
  bit           o_early     [MAX_ORDERS];
  int           o_target    [MAX_ORDERS];
  int           o_cancels   [MAX_ORDERS];
  int           n_orders = 0;

  int unacked[$];
  int live[$];
  int n_rest[2];
  int n_pend[2];
  int n_opt[2];
  int n_unacked_ins[2];
  int tag_owner[65536];
  int handle_owner[ENTRIES];
  int next_tag = 0;
  int elect_count = 0;

  // prints
  longint pr_price[PRINT_LOG];
  int     pr_t[PRINT_LOG];
  int     n_prints = 0;
  int     prints_at_reset = 0;
  bit any_print = 0;

  // watermark bounds in key space (price for buy, minus price for sell)
  longint k_last[2];
  longint k_hi[2];
  int     side_busy_t[2];
  longint k_last_ring[2][16];
  longint k_hi_ring[2][16];

  // cancelled entries that reclaim may not have freed yet
  int tomb_count[2][WINDOW];
  bit tomb_seen[2][WINDOW];
  int tomb_levels[$];
  int tomb_maybe = 0;
  int cancels_acked = 0;

  // register model
  longint reg_base = 0;
  longint base_other = -1;
  int reg_band = 0;
  int reg_limit = 0;
  int reg_quiet = 0;
  logic [31:0] last_print_val = '0;

  // cascade and halt model: casc 0 closed, 1 open, 2 unknown
  int casc = 0;
  longint casc_ref = 0;
  longint casc_ref_lo = 0;
  longint casc_ref_hi = 0;
  int casc_cnt = 0;
  bit casc_cnt_known = 0;
  int last_act = 0;
  int last_act_sure = 0;
  bit halt_exp = 0;
  int halt_exp_t = 0;
  int halt_may_t = 0;
  bit halt_band_sure = 0;
  bit halt_count_sure = 0;
  bit halt_clear_req = 0;
  int halt_rise_t = 0;
  int halt_fall_t = 0;
  int halt_falls = 0;
  int band_halts = 0;
  int count_halts = 0;
  int elect_in_halt = 0;

  // figures
  bit p2e_armed = 0;
  int p2e_t = 0;
  bit last_e_valid = 0;
  int last_e_t = 0;
  int last_e_side = 0;
  longint last_e_price = 0;
  int last_e_cross_t = 0;
  bit halt_since_last_e = 0;

  // monitor bookkeeping
  int rst_low_cnt = 0;
  int rst_high_cnt = 0;
  int rst_last_pulse = 0;
  int prst_low_cnt = 0;
  int prst_high_cnt = 0;
  int prst_last_pulse = 0;
  logic prev_up = '0;
  logic prev_halt = '0;
  logic prev_ack_valid = '0;
  logic prev_ack_ready = '0;
  logic [63:0] prev_ack_data = '0;
  logic prev_ele_valid = '0;
  logic prev_ele_ready = '0;
  logic [127:0] prev_ele_data = '0;
  int last_ready_low = 0;
  int last_halt_cyc = 0;
  int last_down_cyc = 0;
  int last_order_acc = 0;
  int last_print_acc = 0;
  int last_config_cyc = 0;
  int down_run = 0;
  bit down_reported = 0;
  bit mbist_window = 0;
  int mbist_start_cyc = 0;
  bit mbist_request = 0;
  bit gw_taken = 0;
  bit pr_taken = 0;
  int elections_seen = 0;
  int resets_seen = 0;

  // per client reference, for directed tests
  int ack_status_of[int];
  int ack_handle_of[int];
  int ack_tag_of[int];
  int elect_t_of[int];
  int expect_of[int];
  int next_cref = 0;

  // stimulus queues and knobs
  logic [127:0] gq_msg[$];
  int           gq_due[$];
  longint       pq_price[$];
  int           pq_due[$];
  int           gw_gap_pct       = 0;
  int           ack_ready_pct    = 100;
  int           elect_ready_pct  = 100;
  bit           elect_hold_low   = 1'b0;
  int           ack_stall        = 0;
  int           elect_stall      = 0;
  bit           matcher_on       = 1'b0;
  int           matcher_dmin     = 8;
  int           matcher_dmax     = 16;
  int           matcher_jmin     = 1;
  int           matcher_jmax     = 1;
  bit           traffic_on       = 1'b0;
  int           traffic_rate     = 30;
  bit           apb_busy         = 1'b0;
  int           apb_limit        = 400;
  int tap_update_cyc = 0;
  int tap_capture_cyc = 0;

  // ==========================================================================
  // Scoreboard helpers
  // ==========================================================================

  function automatic longint key_of(int side, longint price);
    return (side != 0) ? -price : price;
  endfunction

  function automatic bit crosses(int side, longint stop, longint print);
    return key_of(side, stop) <= key_of(side, print);
  endfunction

  function automatic bit prio_before(int a, int b);
    longint ka;
    longint kb;
    ka = key_of(o_side[a], o_price[a]);
    kb = key_of(o_side[b], o_price[b]);
    return (ka < kb) || (ka == kb && a < b);
  endfunction

  function automatic bit in_window(longint price);
    return (price >= reg_base) && (price < reg_base + WINDOW);
  endfunction

  function automatic bit is_live(int state);
    return state == O_RESTING || state == O_PENDING || state == O_OPTIONAL;
  endfunction

  function automatic void count_state(int oi, int delta);
    case (o_state[oi])
      O_RESTING:  n_rest[o_side[oi]] += delta;
      O_PENDING:  n_pend[o_side[oi]] += delta;
      O_OPTIONAL: n_opt[o_side[oi]] += delta;
      default: ;
    endcase
  endfunction

  function automatic void set_state(int oi, int state);
    bit was_live;
    was_live = is_live(o_state[oi]);
    count_state(oi, -1);
    o_state[oi] = state;
    count_state(oi, 1);
    if (was_live && !is_live(state)) begin
      for (int i = 0; i < live.size(); i++) begin
        if (live[i] == oi) begin
          live.delete(i);
          break;
        end
      end
    end
    if (!was_live && is_live(state)) live.push_back(oi);
  endfunction

  function automatic int live_total();
    return n_rest[0] + n_rest[1] + n_pend[0] + n_pend[1] + n_opt[0] + n_opt[1];
  endfunction

  function automatic int side_live(int side);
    return n_rest[side] + n_pend[side] + n_opt[side];
  endfunction

  // no crossed level of the side can be pending: crossed levels of cancelled entries
  // are kept through a halt, and each takes a cycle an entry to walk
  function automatic bit side_idle(int side);
    return (cyc - side_busy_t[side]) > 64 + tomb_maybe && !mt_halt && (cyc - last_halt_cyc) > 64 + tomb_maybe;
  endfunction

  // a crossed stop with no cancel in flight
  function automatic bit surely_pending();
    if (n_pend[0] + n_pend[1] == 0) return 1'b0;
    foreach (live[i]) begin
      if (o_state[live[i]] == O_PENDING && o_cancels[live[i]] == 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit unacked_crossed();
    foreach (unacked[i]) begin
      if (o_insert[unacked[i]] && o_race_any[unacked[i]]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string describe(int oi);
    return $sformatf("ref %0d %s %s qty %0d stop %0d limit %0d tag %0d handle %0d",
                     o_cref[oi], o_side[oi] ? "sell" : "buy", o_kind[oi] ? "limit" : "market",
                     o_qty[oi], o_price[oi], o_limit[oi], o_tag[oi], o_handle[oi]);
  endfunction

  function automatic void clear_tombstones();
    for (int s = 0; s < 2; s++) begin
      for (int l = 0; l < WINDOW; l++) begin
        tomb_count[s][l] = 0;
        tomb_seen[s][l] = 1'b0;
      end
    end
    tomb_levels.delete();
    tomb_maybe = 0;
  endfunction

  function automatic void model_reset();
    foreach (live[i]) o_state[live[i]] = O_LOST;
    foreach (unacked[i]) o_state[unacked[i]] = O_LOST;
    live.delete();
    unacked.delete();
    for (int s = 0; s < 2; s++) begin
      n_rest[s] = 0;
      n_pend[s] = 0;
      n_opt[s] = 0;
      n_unacked_ins[s] = 0;
      k_last[s] = NO_PRINT;
      k_hi[s] = NO_PRINT;
      side_busy_t[s] = cyc;
      for (int i = 0; i < 16; i++) begin
        k_last_ring[s][i] = NO_PRINT;
        k_hi_ring[s][i] = NO_PRINT;
      end
    end
    for (int t = 0; t < 65536; t++) tag_owner[t] = -1;
    for (int h = 0; h < ENTRIES; h++) handle_owner[h] = -1;
    next_tag = 0;
    elect_count = 0;
    clear_tombstones();
    reg_base = 0;
    base_other = -1;
    reg_band = 0;
    reg_limit = 0;
    reg_quiet = 64;
    last_print_val = '0;
    any_print = 1'b0;
    casc = 0;
    casc_cnt = 0;
    casc_cnt_known = 1'b1;
    last_act = cyc;
    last_act_sure = cyc;
    halt_exp = 1'b0;
    halt_may_t = -1000000;
    halt_band_sure = 1'b0;
    halt_count_sure = 1'b0;
    halt_clear_req = 1'b0;
    p2e_armed = 1'b0;
    last_e_valid = 1'b0;
    prints_at_reset = n_prints;
    last_config_cyc = cyc;
    resets_seen++;
  endfunction

  // ==========================================================================
  // Cascade and halt model
  // ==========================================================================

  function automatic int casc_now();
    if (casc != 0 && (cyc - last_act) > reg_quiet + 48 + tomb_maybe) casc = 0;
    if (casc == 1 && (cyc - last_act_sure) >= reg_quiet - 16) return 2;
    return casc;
  endfunction

  function automatic bit halt_possible();
    // the count may be reached by elections built but not yet delivered
    return halt_exp || (cyc - halt_may_t < 64) || (casc == 2 && (reg_band != 0 || reg_limit != 0)) ||
           (casc == 1 && reg_limit != 0 && casc_cnt + 16 >= reg_limit);
  endfunction

  function automatic void expect_halt(bit band);
    if (!halt_exp) begin
      halt_exp = 1'b1;
      halt_exp_t = cyc;
    end
    if (band) halt_band_sure = 1'b1;
    else halt_count_sure = 1'b1;
  endfunction

  function automatic void cascade_print(longint p, bit surely, bit maybe);
    int cs;
    longint diff;
    cs = casc_now();
    if (reg_band != 0) begin
      if (cs == 1 && (p > casc_ref_hi + reg_band || p < casc_ref_lo - reg_band)) expect_halt(1'b1);
      else if (cs == 1 && (p > casc_ref_lo + reg_band || p < casc_ref_hi - reg_band)) halt_may_t = cyc;
      else if (cs == 2) halt_may_t = cyc;
    end
    if (surely) last_act_sure = cyc;
    if (surely || maybe) begin
      last_act = cyc;
      if (cs == 0) begin
        if (surely && !mt_halt && !halt_exp) begin
          casc = 1;
          casc_ref = p;
          casc_ref_lo = p;
          casc_ref_hi = p;
          casc_cnt = 0;
          casc_cnt_known = 1'b1;
        end else begin
          casc = 2;
          casc_cnt_known = 1'b0;
        end
      end else if (cs == 2) begin
        casc = 2;
        casc_cnt_known = 1'b0;
      end
    end
  endfunction

  function automatic void cascade_election();
    int cs;
    cs = casc_now();
    if (cs == 0) begin
      fail("election delivered while no cascade can be open");
      casc = 2;
      casc_cnt_known = 1'b0;
    end else if (cs == 1) begin
      last_act_sure = cyc;
      casc_cnt++;
      if (reg_limit != 0 && casc_cnt == reg_limit) expect_halt(1'b0);
      if (reg_limit != 0 && casc_cnt > reg_limit)
        fail($sformatf("election %0d of one cascade with ELECT_LIMIT %0d", casc_cnt, reg_limit));
    end else begin
      casc_cnt_known = 1'b0;
      if (reg_band != 0 || reg_limit != 0) halt_may_t = cyc;
    end
    last_act = cyc;
  endfunction

  function automatic void halt_cleared();
    halt_exp = 1'b0;
    halt_band_sure = 1'b0;
    halt_count_sure = 1'b0;
    halt_clear_req = 1'b0;
    halt_falls++;
    halt_fall_t = cyc;
    if (n_pend[0] + n_pend[1] > 0) begin
      casc = 1;
      casc_ref = {32'd0, last_print_val};

      // prints close to the clear may fall on either side of it
      casc_ref_lo = casc_ref;
      casc_ref_hi = casc_ref;
      for (int j = n_prints - 1; j >= prints_at_reset && j > n_prints - 16; j--) begin
        if (pr_price[j % PRINT_LOG] < casc_ref_lo) casc_ref_lo = pr_price[j % PRINT_LOG];
        if (pr_price[j % PRINT_LOG] > casc_ref_hi) casc_ref_hi = pr_price[j % PRINT_LOG];
        if (pr_t[j % PRINT_LOG] < cyc - RACE_CYCLES - 4) break;
      end
      if (reg_band != 0 && casc_ref_hi - casc_ref_lo > reg_band) halt_may_t = cyc;
      casc_cnt = 0;
      casc_cnt_known = 1'b1;
      last_act = cyc;
      last_act_sure = cyc;

      // Elections still waiting were built in the halted cascade and count there. The
      // stops behind them may be all that was pending, so the new cascade is not known.
      if (mt_elect_valid) begin
        casc = 2;
        casc_cnt_known = 1'b0;
      end
    end else if (n_opt[0] + n_opt[1] > 0 || unacked_crossed() || tomb_maybe > 0) begin
      // crossed levels of cancelled entries may be pending, and reopen the cascade
      casc = 2;
      casc_cnt_known = 1'b0;
    end else begin
      casc = 0;
    end
    last_config_cyc = cyc;
  endfunction

  // ==========================================================================
  // Scoreboard events
  // ==========================================================================

  function automatic void order_accepted(logic [127:0] m);
    int oi;
    int s;
    int first;
    longint k;
    bit c;
    if (n_orders >= MAX_ORDERS) begin
      fail("order table of the testbench is full");
      return;
    end
    oi = n_orders;
    n_orders++;
    o_msg[oi] = m;
    o_state[oi] = O_UNACKED;
    o_tacc[oi] = cyc;
    o_cref[oi] = m[31:0];
    o_early[oi] = 1'b0;
    o_cross_lo[oi] = 2147483647;
    o_race_any[oi] = 1'b0;
    o_race_last[oi] = 1'b0;
    o_tag[oi] = -1;
    o_handle[oi] = -1;
    o_target[oi] = -1;
    o_cancels[oi] = 0;
    o_side[oi] = m[123];
    o_kind[oi] = m[122];
    o_qty[oi] = m[115:96];
    o_price[oi] = {32'd0, m[95:64]};
    o_limit[oi] = {32'd0, m[95:64] + {{16{m[63]}}, m[63:48]}};
    o_insert[oi] = (m[127:124] == 4'h1) && (m[115:96] != 20'd0) && in_window(o_price[oi]);
    unacked.push_back(oi);
    last_order_acc = cyc;

    // a cancel in flight lets the walk skip its stop
    if (m[127:124] == 4'h2) begin
      int y;
      y = tag_owner[m[63:48]];
      if (y >= 0 && o_handle[y] == int'(m[41:32]) && is_live(o_state[y])) begin
        o_target[oi] = y;
        o_cancels[y]++;
      end
    end
    if (!o_insert[oi]) return;

    // prints within RACE_CYCLES before acceptance may still follow the commit
    s = o_side[oi];
    n_unacked_ins[s]++;
    side_busy_t[s] = cyc;
    o_klast_min[oi] = k_last_ring[s][(cyc - RACE_CYCLES - 1) & 15];
    o_khi_max[oi] = k_hi[s];
    for (int i = 0; i < 16; i++) begin
      if (k_hi_ring[s][i] > o_khi_max[oi]) o_khi_max[oi] = k_hi_ring[s][i];
    end
    first = n_prints;
    while (first > prints_at_reset && first > n_prints - PRINT_LOG + 1 &&
           pr_t[(first - 1) % PRINT_LOG] >= cyc - RACE_CYCLES)
      first--;
    for (int j = first; j < n_prints; j++) begin
      k = key_of(s, pr_price[j % PRINT_LOG]);
      c = crosses(s, o_price[oi], pr_price[j % PRINT_LOG]);
      if (c && o_cross_lo[oi] > pr_t[j % PRINT_LOG]) o_cross_lo[oi] = pr_t[j % PRINT_LOG];
      o_race_any[oi] |= c;
      o_race_last[oi] = c;
      if (k < o_klast_min[oi]) o_klast_min[oi] = k;
    end
  endfunction

  function automatic void print_accepted(logic [31:0] p32);
    longint p;
    bit surely;
    bit maybe;
    bit idle[2];
    bit nothing_pending;
    int prev_print_t;
    int y;
    int code;
    int s;
    int l;
    bit c;
    p = {32'd0, p32};
    surely = 1'b0;
    maybe = 1'b0;
    nothing_pending = (n_pend[0] + n_pend[1] + n_opt[0] + n_opt[1] == 0) && !unacked_crossed();
    prev_print_t = last_print_acc;
    for (int i = 0; i < 2; i++) idle[i] = side_idle(i);
    pr_price[n_prints % PRINT_LOG] = p;
    pr_t[n_prints % PRINT_LOG] = cyc;
    n_prints++;
    last_print_val = p32;
    any_print = 1'b1;
    last_print_acc = cyc;

    // resting stops crossed
    foreach (live[i]) begin
      y = live[i];
      if (crosses(o_side[y], o_price[y], p)) begin
        if (o_state[y] == O_RESTING) begin
          if (o_cancels[y] > 0) maybe = 1'b1;
          else surely = 1'b1;
          o_cross_t[y] = cyc;
          o_cross_lo[y] = cyc;
          side_busy_t[o_side[y]] = cyc;
          set_state(y, O_PENDING);
        end else if (o_state[y] == O_OPTIONAL) begin
          maybe = 1'b1;
          o_cross_t[y] = cyc;
          side_busy_t[o_side[y]] = cyc;
          set_state(y, O_PENDING);
        end
      end
    end

    // levels that may hold only cancelled entries
    for (int i = tomb_levels.size() - 1; i >= 0; i--) begin
      code = tomb_levels[i];
      s = code / WINDOW;
      l = code % WINDOW;
      if (crosses(s, reg_base + l, p)) begin
        maybe = 1'b1;
        side_busy_t[s] = cyc;
        tomb_count[s][l] = 0;
        tomb_levels.delete(i);
      end
    end

    // inserts not yet acknowledged
    foreach (unacked[i]) begin
      y = unacked[i];
      if (o_insert[y]) begin
        c = crosses(o_side[y], o_price[y], p);
        if (c && o_cross_lo[y] > cyc) o_cross_lo[y] = cyc;
        o_race_any[y] |= c;
        o_race_last[y] = c;
        if (key_of(o_side[y], p) < o_klast_min[y]) o_klast_min[y] = key_of(o_side[y], p);
        if (c) begin
          maybe = 1'b1;
          side_busy_t[o_side[y]] = cyc;
        end
      end
    end

    // watermark bounds
    for (int i = 0; i < 2; i++) begin
      k_last[i] = key_of(i, p);
      if (idle[i] || k_last[i] > k_hi[i]) k_hi[i] = k_last[i];
    end
    foreach (unacked[i]) begin
      y = unacked[i];
      if (o_insert[y] && k_hi[o_side[y]] > o_khi_max[y]) o_khi_max[y] = k_hi[o_side[y]];
    end

    cascade_print(p, surely, maybe);

    // print-to-election admission: no contention and a live head entry
    if (surely && !maybe && nothing_pending && !mt_elect_valid && unacked.size() == 0 &&
        cyc - last_order_acc > 16 && cyc - prev_print_t > 8 && tomb_maybe == 0 && !mt_halt &&
        !halt_exp && cyc - last_config_cyc > 64 && cyc - last_down_cyc > 64 && mt_elect_ready &&
        cyc - last_ready_low > 16) begin
      p2e_armed = 1'b1;
      p2e_t = cyc;
    end
  endfunction

  function automatic void insert_ack(int oi, int status, int handle, int tag);
    int s;
    longint ks;
    bit full_may;
    bit full_must;
    bit cross_may;
    bit cross_must;
    bit [7:0] allowed;
    s = o_side[oi];
    ks = key_of(s, o_price[oi]);
    full_may = live_total() >= ENTRIES;
    full_must = (n_rest[0] + n_rest[1]) >= ENTRIES;
    cross_may = ks <= o_khi_max[oi];
    cross_must = ks <= o_klast_min[oi];
    allowed = '0;
    if (o_qty[oi] == 0) allowed[REJECT_MALFORMED] = 1'b1;
    else if (!in_window(o_price[oi])) allowed[REJECT_WINDOW] = 1'b1;
    else begin
      if (full_may) allowed[REJECT_FULL] = 1'b1;
      if (!full_must) begin
        if (cross_may) allowed[REJECT_CROSSED] = 1'b1;
        if (!cross_must) allowed[INSERTED] = 1'b1;
      end
    end

    // a WINDOW_BASE write in flight, which the insert may have met instead
    if (o_qty[oi] != 0 && base_other >= 0) begin
      if (o_price[oi] < base_other || o_price[oi] >= base_other + WINDOW) allowed[REJECT_WINDOW] = 1'b1;
      else if (cross_may && !full_must) allowed[REJECT_CROSSED] = 1'b1;
    end
    if (status > 7 || !allowed[status]) begin
      fail($sformatf("insert %s: status %0d, allowed mask %b (live %0d, resting %0d, base %0d, last-print key bound %0d, high-water key bound %0d)",
                     describe(oi), status, allowed, live_total(), n_rest[0] + n_rest[1], reg_base,
                     o_klast_min[oi], o_khi_max[oi]));
    end
    if (status != INSERTED) begin
      if (handle != 0 || tag != 0)
        fail($sformatf("insert %s rejected with handle %0d tag %0d, expected zero", describe(oi), handle, tag));
      if (o_early[oi]) fail($sformatf("insert %s was elected but acknowledged with status %0d", describe(oi), status));
      o_state[oi] = O_DONE;
      return;
    end
    if (tag != next_tag) fail($sformatf("insert %s: tag %0d, expected %0d", describe(oi), tag, next_tag));
    next_tag = (next_tag + 1) & 16'hFFFF;
    if (handle_owner[handle] >= 0 && o_state[handle_owner[handle]] == O_RESTING)
      fail($sformatf("insert ref %0d got handle %0d, still held by resting %s", o_cref[oi], handle,
                     describe(handle_owner[handle])));
    if (o_early[oi]) begin
      if (o_tag[oi] != tag || o_handle[oi] != handle)
        fail($sformatf("insert ref %0d acknowledged with tag %0d handle %0d, elected with tag %0d handle %0d",
                       o_cref[oi], tag, handle, o_tag[oi], o_handle[oi]));
      o_state[oi] = O_ELECTED;
    end else begin
      o_tag[oi] = tag;
      o_handle[oi] = handle;
      o_cross_t[oi] = cyc;
      if (o_race_last[oi]) set_state(oi, O_PENDING);
      else if (o_race_any[oi]) set_state(oi, O_OPTIONAL);
      else set_state(oi, O_RESTING);
    end
    tag_owner[tag] = oi;
    handle_owner[handle] = oi;
  endfunction

  function automatic void cancel_ack(int oi, int status, int handle, int tag);
    int cancel_tag;
    int cancel_handle;
    int y;
    int s;
    int l;
    cancel_tag = o_msg[oi][63:48];
    cancel_handle = o_msg[oi][41:32];
    y = tag_owner[cancel_tag];
    cancels_acked++;
    o_state[oi] = O_DONE;
    if (o_target[oi] >= 0) o_cancels[o_target[oi]]--;
    if (y >= 0 && o_handle[y] != cancel_handle) y = -1;
    if (y >= 0 && !is_live(o_state[y])) y = -1;
    if (y < 0) begin
      if (status != NOT_FOUND)
        fail($sformatf("cancel ref %0d of tag %0d handle %0d (no live entry): status %0d, expected NOT_FOUND",
                       o_cref[oi], cancel_tag, cancel_handle, status));
    end else if (o_state[y] == O_RESTING) begin
      if (status != CANCELLED)
        fail($sformatf("cancel ref %0d of resting %s: status %0d, expected CANCELLED", o_cref[oi], describe(y), status));
    end else if (status != CANCELLED && status != NOT_FOUND) begin
      fail($sformatf("cancel ref %0d of crossed %s: status %0d", o_cref[oi], describe(y), status));
    end
    if (status == CANCELLED) begin
      if (handle != cancel_handle || tag != cancel_tag)
        fail($sformatf("cancel ref %0d: acknowledged handle %0d tag %0d, expected %0d %0d", o_cref[oi], handle, tag,
                       cancel_handle, cancel_tag));
      if (y >= 0) begin
        s = o_side[y];
        l = int'(o_price[y] - reg_base);
        if (o_state[y] == O_RESTING) begin
          if (tomb_count[s][l] == 0) tomb_levels.push_back(s * WINDOW + l);
          tomb_count[s][l]++;
        end
        tomb_seen[s][l] = 1'b1;
        tomb_maybe++;
        set_state(y, O_CANCELLED);
      end
    end else if (status == NOT_FOUND) begin
      if (handle != 0 || tag != 0)
        fail($sformatf("cancel ref %0d NOT_FOUND with handle %0d tag %0d, expected zero", o_cref[oi], handle, tag));
      if (y >= 0 && o_state[y] == O_OPTIONAL) set_state(y, O_PENDING);
    end
  endfunction

  function automatic void check_ack(logic [63:0] a);
    int oi;
    int status;
    int handle;
    int tag;
    logic [127:0] m;
    status = a[63:60];
    handle = a[57:48];
    tag = a[47:32];
    if (unacked.size() == 0) begin
      fail($sformatf("acknowledgment %h with no order outstanding", a));
      return;
    end
    oi = unacked.pop_front();
    m = o_msg[oi];
    if (o_insert[oi]) n_unacked_ins[o_side[oi]]--;
    ack_status_of[o_cref[oi]] = status;
    ack_handle_of[o_cref[oi]] = handle;
    ack_tag_of[o_cref[oi]] = tag;
    if (a[59:58] != 2'b00) fail($sformatf("acknowledgment %h: bits 59:58 not zero", a));
    if (a[31:0] != m[31:0]) fail($sformatf("acknowledgment %h: client reference, expected %h", a, m[31:0]));
    if (expect_of.exists(o_cref[oi]) && expect_of[o_cref[oi]] != status)
      fail($sformatf("order ref %0d: status %0d, the test expects %0d", o_cref[oi], status, expect_of[o_cref[oi]]));
    case (m[127:124])
      4'h1: insert_ack(oi, status, handle, tag);
      4'h2: cancel_ack(oi, status, handle, tag);
      default: begin
        if (status != REJECT_MALFORMED || handle != 0 || tag != 0)
          fail($sformatf("opcode %h: acknowledgment %h, expected REJECT_MALFORMED", m[127:124], a));
        o_state[oi] = O_DONE;
      end
    endcase
  endfunction

  function automatic int match_unacked(logic [127:0] e);
    int pos;
    int u;
    pos = 0;
    foreach (unacked[i]) begin
      u = unacked[i];
      if (o_insert[u]) begin
        if (!o_early[u] && o_side[u] == int'(e[127]) && o_kind[u] == int'(e[126]) && o_qty[u] == int'(e[115:96]) &&
            o_price[u] == {32'd0, e[95:64]} && o_limit[u] == {32'd0, e[63:32]} &&
            ((int'(e[31:16]) - next_tag) & 16'hFFFF) <= pos)
          return u;
        pos++;
      end
    end
    return -1;
  endfunction

  function automatic void check_election(logic [127:0] e);
    int side;
    int kind;
    int handle;
    int qty;
    longint sp;
    longint lp;
    int tag;
    int sq;
    int x;
    int y;
    int gap;
    int l;
    bit known;
    bit clean;
    bit finished;
    int skip[$];
    side = e[127];
    kind = e[126];
    handle = e[125:116];
    qty = e[115:96];
    sp = {32'd0, e[95:64]};
    lp = {32'd0, e[63:32]};
    tag = e[31:16];
    sq = e[15:0];
    elections_seen++;
    if (sq != (elect_count & 16'hFFFF))
      fail($sformatf("election %h: sequence number %0d, expected %0d", e, sq, elect_count & 16'hFFFF));
    elect_count++;
    if (mt_halt) begin
      elect_in_halt++;
      if (elect_in_halt > 16) fail("elections go on while mt_halt is high");
    end

    // find the stop
    known = 1'b0;
    x = tag_owner[tag];
    if (x >= 0) begin
      case (o_state[x])
        O_PENDING, O_OPTIONAL: known = 1'b1;
        O_RESTING:   fail($sformatf("election %h of %s, which no print crossed", e, describe(x)));
        O_ELECTED:   fail($sformatf("election %h of %s, elected before", e, describe(x)));
        O_CANCELLED: fail($sformatf("election %h of %s, acknowledged CANCELLED", e, describe(x)));
        default:     fail($sformatf("election %h of %s, no longer in the engine", e, describe(x)));
      endcase
      if (!known) return;
    end else begin
      x = match_unacked(e);
      if (x < 0) begin
        fail($sformatf("election %h matches no crossed stop", e));
        return;
      end
      o_early[x] = 1'b1;
      o_tag[x] = tag;
      o_handle[x] = handle;
      o_cross_t[x] = o_tacc[x] - RACE_CYCLES;
      o_cross_lo[x] = o_tacc[x] - RACE_CYCLES;
      if (!o_race_any[x]) fail($sformatf("election %h of an unacknowledged insert that no print crossed", e));
    end

    // fields
    if (side != o_side[x] || kind != o_kind[x] || qty != o_qty[x] || sp != o_price[x] || lp != o_limit[x] ||
        handle != o_handle[x] || tag != o_tag[x])
      fail($sformatf("election %h: fields differ from %s", e, describe(x)));

    // price-time priority within the side; a stop crossed after this one only counts once
    // mt_elect_ready has been high long enough to empty the election FIFO
    foreach (live[i]) begin
      y = live[i];
      if (y != x && o_side[y] == side && prio_before(y, x)) begin
        if (o_state[y] == O_PENDING && o_cancels[y] == 0 &&
            (o_cross_t[y] <= o_cross_lo[x] || (last_ready_low < o_cross_t[y] && cyc - o_cross_t[y] > 32)))
          fail($sformatf("election of %s ahead of crossed %s", describe(x), describe(y)));
        else if (o_state[y] == O_OPTIONAL) skip.push_back(y);
      end
    end
    foreach (skip[i]) set_state(skip[i], O_RESTING);

    // a level is finished before the other side's next level
    if (last_e_valid && last_e_side != side && !halt_since_last_e && !mt_halt) begin
      foreach (live[i]) begin
        y = live[i];
        if (y != x && o_state[y] == O_PENDING && o_cancels[y] == 0 && o_side[y] == last_e_side &&
            o_price[y] == last_e_price && o_cross_t[y] <= last_e_cross_t)
          fail($sformatf("election of %s before %s finished its level", describe(x), describe(y)));
      end
    end

    // figures
    if (p2e_armed) begin
      gap = cyc - p2e_t;
      if (gap > fig_p2e) fig_p2e = gap;
      if (gap > 8) fail($sformatf("first election %0d cycles after its print, more than 8", gap));
      p2e_armed = 1'b0;
    end
    clean = last_e_valid && (last_ready_low < last_e_t - 16) && (last_halt_cyc < last_e_t - 16) &&
            (last_down_cyc < last_e_t - 64) && !mt_halt;
    l = int'(sp - reg_base);
    if (clean && known && side == last_e_side && sp == last_e_price && l >= 0 && l < WINDOW && !tomb_seen[side][l] &&
        o_cross_t[x] < last_e_t) begin
      gap = cyc - last_e_t;
      if (gap > fig_si) fig_si = gap;
      if (gap > 1) fail($sformatf("stops of one level %0d cycles apart with mt_elect_ready high", gap));
    end
    if (clean && known && o_state[x] == O_PENDING && (side != last_e_side || sp != last_e_price) &&
        tomb_maybe == 0 && unacked.size() == 0 && o_cross_t[x] <= last_e_t - RACE_CYCLES) begin
      finished = 1'b1;
      foreach (live[i]) begin
        y = live[i];
        if (y != x && o_side[y] == last_e_side && o_price[y] == last_e_price && o_state[y] != O_RESTING)
          finished = 1'b0;
      end
      if (finished) begin
        gap = cyc - last_e_t;
        if (gap > fig_ls) fig_ls = gap;
        if (gap > 4) fail($sformatf("next crossed level %0d cycles after the last stop of the level before", gap));
      end
    end
    last_e_valid = 1'b1;
    last_e_t = cyc;
    last_e_side = side;
    last_e_price = sp;
    last_e_cross_t = o_cross_lo[x];
    halt_since_last_e = 1'b0;

    elect_t_of[o_cref[x]] = cyc;
    if (known) set_state(x, O_ELECTED);
    cascade_election();

    // matcher model: the election trades and returns as a print
    if (matcher_on) begin
      longint rp;
      rp = side ? sp - rnd_range(matcher_jmin, matcher_jmax) : sp + rnd_range(matcher_jmin, matcher_jmax);
      if (rp < 0) rp = 0;
      if (rp > 64'hFFFF_FFFF) rp = 64'hFFFF_FFFF;
      queue_print(rp, cyc + rnd_range(matcher_dmin, matcher_dmax));
    end
  endfunction

  // ==========================================================================
  // Monitors
  // ==========================================================================

  function automatic void per_cycle();
    for (int s = 0; s < 2; s++) begin
      if (n_pend[s] + n_opt[s] + n_unacked_ins[s] > 0) side_busy_t[s] = cyc;
      else if (side_idle(s)) k_hi[s] = k_last[s];
      k_last_ring[s][cyc & 15] = k_last[s];
      k_hi_ring[s][cyc & 15] = k_hi[s];
    end
    if (mt_elect_valid || surely_pending()) begin
      last_act = cyc;
      last_act_sure = cyc;
    end else if (n_pend[0] + n_pend[1] + n_opt[0] + n_opt[1] > 0 || unacked_crossed()) begin
      last_act = cyc;
    end
  endfunction

  function automatic void halt_tracking(bit up);
    if (mt_halt && !prev_halt) begin
      if (!halt_possible()) fail("mt_halt rose with no band or count limit reached");
      halt_rise_t = cyc;
      elect_in_halt = 0;
    end
    if (!mt_halt && prev_halt && up) begin
      if (!halt_clear_req) fail("mt_halt fell with no HALT_CLEAR write");
      if (casc == 1 && casc_cnt_known && reg_band == 0 && reg_limit != 0 && casc_cnt != reg_limit)
        fail($sformatf("count halt cleared after %0d elections of the cascade, ELECT_LIMIT %0d", casc_cnt, reg_limit));
      halt_cleared();
    end
    if (halt_exp && !mt_halt && (cyc - halt_exp_t) > 64) begin
      fail($sformatf("%s limit reached %0d cycles ago, mt_halt still low", halt_count_sure ? "count" : "band",
                     cyc - halt_exp_t));
      halt_exp = 1'b0;
    end
  endfunction

  function automatic void monitor_edge();
    bit up;
    up = mt_print_ready;
    if (!up) begin
      last_down_cyc = cyc;
      down_run++;
    end else begin
      down_run = 0;
      down_reported = 1'b0;
    end
    if (!mt_elect_ready) last_ready_low = cyc;
    if (mt_halt) begin
      last_halt_cyc = cyc;
      halt_since_last_e = 1'b1;
    end

    // ports while the core is in reset
    if (!up && (gw_order_ready || gw_ack_valid || mt_elect_valid || mt_halt))
      fail($sformatf("core down but gw_order_ready %b gw_ack_valid %b mt_elect_valid %b mt_halt %b",
                     gw_order_ready, gw_ack_valid, mt_elect_valid, mt_halt));
    if (rst_low_cnt >= 5 && up) fail("mt_print_ready high with rst_n low for five edges");
    if (rst_n && rst_high_cnt <= 2 && rst_last_pulse >= 4 && up) fail("mt_print_ready high within two edges of rst_n rising");
    if (rst_n && rst_high_cnt >= 12 && !mbist_window && !up && !down_reported) begin
      fail("mt_print_ready low with no reset or MBIST");
      down_reported = 1'b1;
    end
    if (prev_up && !up) begin
      if (!(rst_low_cnt > 0 || rst_high_cnt <= 3 || mbist_window))
        fail("mt_print_ready fell with no reset or MBIST start");
      model_reset();
    end

    // outputs hold until accepted
    if (prev_up && up && prev_ack_valid && !prev_ack_ready && !(gw_ack_valid && gw_ack_data == prev_ack_data))
      fail($sformatf("acknowledgment %h withdrawn or changed before it was accepted", prev_ack_data));
    if (prev_up && up && prev_ele_valid && !prev_ele_ready && !(mt_elect_valid && mt_elect_data == prev_ele_data))
      fail($sformatf("election %h withdrawn or changed before it was accepted", prev_ele_data));

    // transfers at this edge
    if (cyc >= trace_from && cyc <= trace_to) begin
      if (gw_ack_valid && gw_ack_ready) $display("%0d ACK %h", cyc, gw_ack_data);
      if (mt_elect_valid && mt_elect_ready) $display("%0d ELECT %h", cyc, mt_elect_data);
      if (gw_taken) $display("%0d ORDER %h", cyc, gw_order_data);
      if (pr_taken) $display("%0d PRINT %0d", cyc, mt_print_data[63:32]);
      if (mt_halt != prev_halt) $display("%0d HALT %b (casc %0d cnt %0d known %b last_act %0d)", cyc, mt_halt, casc, casc_cnt, casc_cnt_known, last_act);
    end
    if (gw_ack_valid && gw_ack_ready) check_ack(gw_ack_data);
    if (mt_elect_valid && mt_elect_ready) check_election(mt_elect_data);
    if (gw_taken) order_accepted(gw_order_data);
    if (pr_taken) print_accepted(mt_print_data[63:32]);
    halt_tracking(up);
    per_cycle();
    if (p2e_armed && (!mt_elect_ready || gw_taken || mt_halt || !up)) p2e_armed = 1'b0;

    prev_up = up;
    prev_halt = mt_halt;
    prev_ack_valid = gw_ack_valid;
    prev_ack_ready = gw_ack_ready;
    prev_ack_data = gw_ack_data;
    prev_ele_valid = mt_elect_valid;
    prev_ele_ready = mt_elect_ready;
    prev_ele_data = mt_elect_data;
  endfunction

  // the last clk rise, for placing work against a pclk-side transfer
  longint clk_rise_ps = 0;

  // $realtime is read into a variable alone, because Verilator takes its integer part
  // when it stands in a larger expression.
  function automatic longint now_ps();
    realtime t;
    t = $realtime;
    return longint'(t * 1000.0);
  endfunction

  always @(posedge clk) begin
    cyc++;
    clk_rise_ps = now_ps();
    if (!rst_n) begin
      rst_low_cnt++;
      rst_high_cnt = 0;
    end else begin
      if (rst_low_cnt > 0) rst_last_pulse = rst_low_cnt;
      rst_low_cnt = 0;
      rst_high_cnt++;
    end
    gw_taken = gw_order_valid && gw_order_ready;
    pr_taken = mt_print_valid && mt_print_ready;
    if (checking) monitor_edge();
    if (cyc > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d clk cycles", cycle_limit));
      finish_bench();
    end
  end

  // APB domain reset window
  always @(posedge pclk) begin
    if (!presetn) begin
      prst_low_cnt++;
      prst_high_cnt = 0;
    end else begin
      if (prst_low_cnt > 0) prst_last_pulse = prst_low_cnt;
      prst_low_cnt = 0;
      prst_high_cnt++;
    end
    if (checking) begin
      if (prst_low_cnt >= 5 && apb_pready) fail("apb_pready high with presetn low for five edges");
      if (presetn && prst_high_cnt <= 2 && prst_last_pulse >= 4 && apb_pready)
        fail("apb_pready high within two edges of presetn rising");
    end
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  function automatic void queue_print(longint price, int due);
    int i;
    i = pq_due.size();
    while (i > 0 && pq_due[i - 1] > due) i--;
    if (i == 0 && mt_print_valid && pq_due.size() > 0) i = 1;
    pq_price.insert(i, price);
    pq_due.insert(i, due);
  endfunction

  always @(negedge clk) begin
    if (gw_taken && gq_msg.size() > 0) begin
      void'(gq_msg.pop_front());
      void'(gq_due.pop_front());
      gw_order_valid = 1'b0;
    end
    if (!gw_order_valid && gq_msg.size() > 0 && gq_due[0] <= cyc + 1 && !(gw_gap_pct > 0 && chance(gw_gap_pct))) begin
      gw_order_valid = 1'b1;
      gw_order_data = gq_msg[0];
    end
    if (pr_taken && pq_price.size() > 0) begin
      void'(pq_price.pop_front());
      void'(pq_due.pop_front());
      mt_print_valid = 1'b0;
    end
    if (!mt_print_valid && pq_price.size() > 0 && pq_due[0] <= cyc + 1) begin
      mt_print_valid = 1'b1;
      mt_print_data = {pq_price[0][31:0], rnd()};
    end

    // back-pressure: random cycles and occasional long stalls
    if (ack_stall > 0) ack_stall--;
    else if (ack_ready_pct < 100 && chance(1)) ack_stall = rnd_range(10, 80);
    if (elect_stall > 0) elect_stall--;
    else if (elect_ready_pct < 100 && chance(1)) elect_stall = rnd_range(10, 80);
    gw_ack_ready = (ack_stall == 0) && (ack_ready_pct >= 100 || chance(ack_ready_pct));
    mt_elect_ready = !elect_hold_low && (elect_stall == 0) && (elect_ready_pct >= 100 || chance(elect_ready_pct));
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  function automatic bit reg_mapped(logic [11:0] addr);
    return addr[1:0] == 2'b00 && addr <= R_CASCADE_ELECTIONS;
  endfunction

  function automatic bit reg_writable(logic [11:0] addr);
    return addr == R_WINDOW_BASE || addr == R_BAND_TICKS || addr == R_ELECT_LIMIT || addr == R_QUIET_CYCLES ||
           addr == R_HALT_CLEAR;
  endfunction

  // one process drives the bus; callers queue a transfer and wait for it
  bit          apbq_write[$];
  logic [11:0] apbq_addr[$];
  logic [31:0] apbq_wdata[$];
  int          apb_issued = 0;
  int          apb_finished = 0;
  logic [31:0] apb_res_data[int];
  bit          apb_res_err[int];
  bit          apb_res_done[int];

  initial begin
    int waited;
    forever begin
      while (apbq_addr.size() == 0) @(posedge pclk);
      apb_busy = 1'b1;
      apb_res_done[apb_finished] = 1'b0;
      apb_res_err[apb_finished] = 1'b0;
      apb_res_data[apb_finished] = '0;
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apbq_write[0];
      apb_paddr = apbq_addr[0];
      apb_pwdata = apbq_wdata[0];
      @(negedge pclk);
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (!presetn) break;
        if (apb_pready) begin
          apb_res_done[apb_finished] = 1'b1;
          apb_res_data[apb_finished] = apb_prdata;
          apb_res_err[apb_finished] = apb_pslverr;
          break;
        end
        waited++;
        if (waited > apb_limit) begin
          fail($sformatf("APB %s of %h did not complete in %0d pclk cycles", apbq_write[0] ? "write" : "read",
                         apbq_addr[0], apb_limit));
          break;
        end
      end
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      void'(apbq_write.pop_front());
      void'(apbq_addr.pop_front());
      void'(apbq_wdata.pop_front());
      apb_busy = 1'b0;
      apb_finished++;
    end
  end

  task automatic apb_do(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit err, output bit done);
    int ticket;
    ticket = apb_issued;
    apb_issued++;
    apbq_write.push_back(write);
    apbq_addr.push_back(addr);
    apbq_wdata.push_back(wdata);
    while (apb_finished <= ticket) @(posedge pclk);
    rdata = apb_res_data[ticket];
    err = apb_res_err[ticket];
    done = apb_res_done[ticket];
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rd;
    bit err;
    bit done;
    bit must_err;
    bit may_err;
    bit halted;
    int falls;
    must_err = !reg_mapped(addr) || !reg_writable(addr);
    may_err = must_err;
    if (addr == R_WINDOW_BASE) begin
      if (live.size() > 0 || unacked.size() > 0) begin
        must_err = 1'b1;
        may_err = 1'b1;
      end else if (tomb_maybe > 0) begin
        may_err = 1'b1;
      end
    end
    halted = mt_halt;
    falls = halt_falls;
    if (addr == R_HALT_CLEAR && data[0]) halt_clear_req = 1'b1;
    apb_do(1'b1, addr, data, rd, err, done);
    if (!done) return;
    if (err && !may_err) fail($sformatf("APB write of %h to %h: pslverr", data, addr));
    if (!err && must_err) fail($sformatf("APB write of %h to %h: no pslverr", data, addr));
    if (err && rd != 0) fail($sformatf("APB write to %h with pslverr: read data %h", addr, rd));
    last_config_cyc = cyc;
    if (err) return;
    case (addr)
      R_WINDOW_BASE: begin
        reg_base = {32'd0, data};
        for (int s = 0; s < 2; s++) k_hi[s] = k_last[s];
        clear_tombstones();
      end
      R_BAND_TICKS, R_ELECT_LIMIT: begin
        if (addr == R_BAND_TICKS) reg_band = data[15:0];
        else reg_limit = data[15:0];
        if (casc_now() != 0) begin
          casc = 2;
          casc_cnt_known = 1'b0;
          halt_may_t = cyc;
        end
      end
      R_QUIET_CYCLES: reg_quiet = data[15:0];
      R_HALT_CLEAR: begin
        if (data[0]) begin
          repeat (8) @(negedge clk);
          if (halted && halt_falls == falls) fail("HALT_CLEAR write did not lower mt_halt");

          // a clear that met no halt has no effect, and the open cascade runs on
          if (halt_falls == falls) halt_clear_req = 1'b0;
        end
      end
      default: ;
    endcase
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit err;
    bit done;
    apb_do(1'b0, addr, 32'h0, data, err, done);
    if (!done) return;
    if (err != !reg_mapped(addr)) fail($sformatf("APB read of %h: pslverr %b", addr, err));
    if (err && data != 0) fail($sformatf("APB read of %h with pslverr: read data %h", addr, data));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) fail($sformatf("register %h reads %h, expected %h", addr, data, value));
  endtask

  // ==========================================================================
  // TAP master
  // ==========================================================================

  // one process drives the TAP; operations: 0 idle, 1 reset by TMS, 2 IR scan, 3 DR scan, 4 MBIST status poll,
  // 5 free steps with their own TMS bits
  int          tapq_op[$];
  int          tapq_n[$];
  logic [63:0] tapq_data[$];
  logic [63:0] tapq_tms[$];
  bit          tapq_flag[$];
  int          tap_issued = 0;
  int          tap_finished = 0;
  logic [63:0] tap_res[int];
  bit          tap_res_flag[int];

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  initial begin
    bit d;
    int n;
    logic [63:0] din;
    logic [63:0] tms;
    logic [63:0] dout;
    bit flag;
    forever begin
      while (tapq_op.size() == 0) @(posedge tck);
      n = tapq_n[0];
      din = tapq_data[0];
      tms = tapq_tms[0];
      flag = tapq_flag[0];
      dout = '0;
      case (tapq_op[0])
        0: tap_step(1'b0, 1'b0, d);
        5: begin
          for (int i = 0; i < n; i++) begin
            tap_step(tms[i], din[i], d);
            dout[i] = d;
          end
        end
        1: begin
          for (int i = 0; i < 5; i++) tap_step(1'b1, 1'b0, d);
          tap_step(1'b0, 1'b0, d);
        end
        2: begin
          tap_step(1'b1, 1'b0, d);
          tap_step(1'b1, 1'b0, d);
          tap_step(1'b0, 1'b0, d);
          tap_step(1'b0, 1'b0, d);
          for (int i = 0; i < 4; i++) begin
            tap_step(i == 3, din[i], d);
            dout[i] = d;
          end
          tap_step(1'b1, 1'b0, d);
          tap_step(1'b0, 1'b0, d);
        end
        3: begin
          tap_step(1'b1, 1'b0, d);
          tap_step(1'b0, 1'b0, d);
          tap_step(1'b0, 1'b0, d);
          tap_capture_cyc = cyc;
          for (int i = 0; i < n; i++) begin
            tap_step(i == n - 1, din[i], d);
            dout[i] = d;
          end
          tap_step(1'b1, 1'b0, d);
          tap_update_cyc = cyc;
          if (flag) begin
            mbist_window = 1'b1;
            mbist_start_cyc = cyc;
          end
          tap_step(1'b0, 1'b0, d);
        end
        default: begin
          // the status register is shifted whole only once done is seen
          tap_step(1'b1, 1'b0, d);
          tap_step(1'b0, 1'b0, d);
          tap_step(1'b0, 1'b0, d);
          tap_capture_cyc = cyc;
          flag = mt_print_ready;
          tap_step(1'b0, 1'b0, d);
          dout[0] = d;
          tap_step(1'b0, 1'b0, d);
          dout[1] = d;
          if (!dout[1]) begin
            tap_step(1'b1, 1'b0, d);
          end else begin
            for (int i = 2; i < STATUS_BITS; i++) begin
              tap_step(i == STATUS_BITS - 1, 1'b0, d);
              dout[i] = d;
            end
          end
          tap_step(1'b1, 1'b0, d);
          tap_step(1'b0, 1'b0, d);
        end
      endcase
      tap_res[tap_finished] = dout;
      tap_res_flag[tap_finished] = flag;
      void'(tapq_op.pop_front());
      void'(tapq_n.pop_front());
      void'(tapq_data.pop_front());
      void'(tapq_tms.pop_front());
      void'(tapq_flag.pop_front());
      tap_finished++;
    end
  end

  // An instruction already loaded is not shifted in again. trst_n and a TMS reset clear
  // the record.
  bit         ir_known  = 1'b0;
  logic [3:0] ir_loaded = 4'h0;

  always @(negedge trst_n) ir_known = 1'b0;

  // steps of a free operation, from Run-Test/Idle back to it
  logic [63:0] tap_free_tms = '0;
  logic [63:0] tap_free_tdi = '0;
  int          tap_free_n   = 0;

  function automatic void free_step(bit tms, bit tdi);
    tap_free_tms[tap_free_n] = tms;
    tap_free_tdi[tap_free_n] = tdi;
    tap_free_n++;
  endfunction

  task automatic tap_op(input int op, input int n, input logic [63:0] din, input bit flag_in,
                        output logic [63:0] dout, output bit flag_out);
    int ticket;
    ticket = tap_issued;
    tap_issued++;
    tapq_op.push_back(op);
    tapq_n.push_back(n);
    tapq_data.push_back(din);
    tapq_tms.push_back(tap_free_tms);
    tapq_flag.push_back(flag_in);
    while (tap_finished <= ticket) @(posedge tck);
    dout = tap_res[ticket];
    flag_out = tap_res_flag[ticket];
  endtask

  task automatic tap_free(output logic [63:0] dout);
    bit f;
    tap_op(5, tap_free_n, tap_free_tdi, 1'b0, dout, f);
    tap_free_tms = '0;
    tap_free_tdi = '0;
    tap_free_n = 0;
    ir_known = 1'b0;
  endtask

  task automatic tap_idle();
    logic [63:0] d;
    bit f;
    tap_op(0, 0, 64'h0, 1'b0, d, f);
  endtask

  task automatic tap_reset_tms();
    logic [63:0] d;
    bit f;
    tap_op(1, 0, 64'h0, 1'b0, d, f);
    ir_known = 1'b0;
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] d;
    bit f;
    captured = 4'b0001;
    if (ir_known && ir_loaded == code) return;
    tap_op(2, 4, {60'd0, code}, 1'b0, d, f);
    captured = d[3:0];
    if (captured != 4'b0001) fail($sformatf("TAP instruction register captured %b, expected 0001", captured));
    ir_known = 1'b1;
    ir_loaded = code;
  endtask

  task automatic tap_dr(input int n, input logic [63:0] din, input bit run_request, output logic [63:0] dout);
    bit f;
    tap_op(3, n, din, run_request, dout, f);
  endtask

  task automatic check_idcode();
    logic [3:0] ir;
    logic [63:0] d;
    tap_ir(I_IDCODE, ir);
    tap_dr(32, 64'h0, 1'b0, d);
    if (d[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE %h, expected %h", d[31:0], IDCODE_VALUE));
  endtask

  task automatic mbist_write(input logic [1:0] value);
    logic [3:0] ir;
    logic [63:0] d;
    bit rising;
    tap_ir(I_MBIST_RUN, ir);
    rising = value[0] && !mbist_request;
    tap_dr(2, {62'd0, value}, rising, d);
    if (d[0] != mbist_request) fail($sformatf("MBIST_RUN captured request %b, expected %b", d[0], mbist_request));
    mbist_request = value[0];
  endtask

  task automatic mbist_poll(output logic [STATUS_BITS-1:0] status, output bit ready_at_capture);
    logic [63:0] d;
    tap_op(4, STATUS_BITS, 64'h0, 1'b0, d, ready_at_capture);
    status = d[STATUS_BITS-1:0];
  endtask

  task automatic mbist_wait_done(output int cycles, output logic [STATUS_BITS-1:0] status);
    logic [3:0] ir;
    bit ready;
    int t0;
    t0 = cyc;
    cycles = -1;
    tap_ir(I_MBIST_STATUS, ir);
    forever begin
      mbist_poll(status, ready);
      // the status reaches tck through a crossing, so busy may trail the ports by a few tck cycles
      if (status[0] && ready && last_down_cyc < tap_capture_cyc - 200) fail("mt_print_ready high while MBIST is busy");
      if (status[1]) break;
      if (cyc - t0 > 40000) begin
        fail("MBIST did not finish in 40,000 clk cycles");
        return;
      end
    end
    cycles = tap_capture_cyc - mbist_start_cyc;
    if (status[0]) fail("MBIST status shows busy and done together");
    t0 = cyc;
    while (!mt_print_ready && cyc - t0 < 400) @(negedge clk);
    if (!mt_print_ready) fail("ports not ready after MBIST done");
    repeat (4) @(negedge clk);
    mbist_window = 1'b0;
  endtask

  // status bit order: buy level tables, sell level tables, order store
  function automatic string macro_label(input int index);
    if (index < BANKS) return $sformatf("u_buy_table[%0d]", index);
    if (index < 2 * BANKS) return $sformatf("u_sell_table[%0d]", index - BANKS);
    return $sformatf("u_order_store[%0d]", index - 2 * BANKS);
  endfunction

  task automatic mbist_check_pass(input logic [STATUS_BITS-1:0] status, input int cycles);
    logic [3:0] ir;
    logic [63:0] d;
    if (status[MACROS+1:2] != {MACROS{1'b1}}) begin
      fail($sformatf("MBIST status %h at done: pass bits %b, expected all %0d", status, status[MACROS+1:2], MACROS));
      tap_dr(STATUS_BITS, 64'h0, 1'b0, d);
      $display("MBIST status read again at cycle %0d: %h", cyc, d[STATUS_BITS-1:0]);
    end
    if (status[STATUS_BITS-1:MACROS+2] != 0) fail($sformatf("MBIST fail bits %b", status[STATUS_BITS-1:MACROS+2]));
    if (cycles > 20000) fail($sformatf("MBIST took %0d clk cycles, more than 20,000", cycles));
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic int new_cref();
    next_cref++;
    return next_cref;
  endfunction

  function automatic void send(logic [127:0] m, int delay);
    gq_msg.push_back(m);
    gq_due.push_back(cyc + delay);
  endfunction

  function automatic int insert_stop(int side, int kind, int qty, longint price, int offset, int delay = 0);
    logic [127:0] m;
    int cref;
    cref = new_cref();
    m = {rnd(), rnd(), rnd(), rnd()};
    m[127:124] = 4'h1;
    m[123] = side[0];
    m[122] = kind[0];
    m[115:96] = qty[19:0];
    m[95:64] = price[31:0];
    m[63:48] = offset[15:0];
    m[31:0] = cref;
    send(m, delay);
    return cref;
  endfunction

  function automatic int cancel_stop(int tag, int handle, int delay = 0);
    logic [127:0] m;
    int cref;
    cref = new_cref();
    m = {rnd(), rnd(), rnd(), rnd()};
    m[127:124] = 4'h2;
    m[63:48] = tag[15:0];
    m[41:32] = handle[9:0];
    m[31:0] = cref;
    send(m, delay);
    return cref;
  endfunction

  function automatic int cancel_ref(int cref, int delay = 0);
    return cancel_stop(ack_tag_of[cref], ack_handle_of[cref], delay);
  endfunction

  function automatic void print_at(longint price, int delay = 0);
    queue_print(price, cyc + delay);
  endfunction

  function automatic int rand_offset();
    return chance(50) ? rnd_range(-32768, 32767) : rnd_range(-20, 20);
  endfunction

  function automatic void elected_in_order(string what, int crefs[$]);
    foreach (crefs[i]) begin
      if (!elect_t_of.exists(crefs[i])) fail($sformatf("%s: stop ref %0d not elected", what, crefs[i]));
      else if (i > 0 && elect_t_of.exists(crefs[i - 1]) && elect_t_of[crefs[i]] <= elect_t_of[crefs[i - 1]])
        fail($sformatf("%s: stop ref %0d elected ahead of ref %0d", what, crefs[i], crefs[i - 1]));
    end
  endfunction

  function automatic void none_elected(string what, int crefs[$]);
    foreach (crefs[i]) begin
      if (elect_t_of.exists(crefs[i])) fail($sformatf("%s: stop ref %0d elected", what, crefs[i]));
    end
  endfunction

  task automatic wait_ack(input int cref);
    int t0;
    t0 = cyc;
    while (!ack_status_of.exists(cref)) begin
      @(negedge clk);
      if (cyc - t0 > 100000) begin
        fail($sformatf("no acknowledgment for reference %0d", cref));
        return;
      end
    end
  endtask

  task automatic expect_ack(input int cref, input int status);
    expect_of[cref] = status;
    wait_ack(cref);
  endtask

  task automatic wait_orders();
    int t0;
    t0 = cyc;
    while (gq_msg.size() > 0 || gw_order_valid || unacked.size() > 0) begin
      @(negedge clk);
      if (cyc - t0 > 200000) begin
        fail($sformatf("orders not acknowledged: %0d queued, %0d outstanding", gq_msg.size(), unacked.size()));
        return;
      end
    end
  endtask

  function automatic bit settled(bit clear_halts);
    return gq_msg.size() == 0 && !gw_order_valid && unacked.size() == 0 && pq_price.size() == 0 && !mt_print_valid &&
           !mt_elect_valid && (clear_halts ? (!mt_halt && n_pend[0] + n_pend[1] == 0) :
                                             (n_pend[0] + n_pend[1] == 0 || mt_halt));
  endfunction

  function automatic void report_pending();
    int shown;
    shown = 0;
    foreach (live[i]) begin
      if (o_state[live[i]] == O_PENDING && shown < 8) begin
        $display("  crossed and not elected: %s (crossed at cycle %0d)", describe(live[i]), o_cross_t[live[i]]);
        shown++;
      end
    end
  endfunction

  // wait until every crossed stop is elected, clearing halts on the way when asked
  task automatic quiesce_body(input bit clear_halts, input int timeout);
    int t0;
    int still;
    bit matcher_was;
    int ack_was;
    int elect_was;
    t0 = cyc;
    still = 0;
    matcher_was = matcher_on;
    ack_was = ack_ready_pct;
    elect_was = elect_ready_pct;
    traffic_on = 1'b0;
    matcher_on = 1'b0;
    ack_ready_pct = 100;
    elect_ready_pct = 100;
    elect_hold_low = 1'b0;
    while (still < 64) begin
      @(negedge clk);
      if (clear_halts && mt_halt && !mt_elect_valid && cyc - halt_rise_t > 32 && !apb_busy) begin
        reg_write(R_HALT_CLEAR, 32'h1);
        still = 0;
      end
      if (settled(clear_halts)) still++;
      else still = 0;
      if (cyc - t0 > timeout) begin
        report_pending();
        fail($sformatf("engine did not settle: %0d queued, %0d unacknowledged, %0d prints, halt %b",
                       gq_msg.size(), unacked.size(), pq_price.size(), mt_halt));
        break;
      end
    end
    if (!mt_halt) begin
      foreach (live[i]) begin
        if (o_state[live[i]] == O_OPTIONAL) set_state(live[i], O_RESTING);
      end
    end
    matcher_on = matcher_was;
    ack_ready_pct = ack_was;
    elect_ready_pct = elect_was;
  endtask

  // registers that can only be predicted once the engine is still
  task automatic check_quiet_body();
    logic [31:0] v;
    int t0;
    int acked0;
    int resting_before;
    int c0;
    int c1;
    int elect0;
    t0 = cyc;
    do begin
      acked0 = cancels_acked;
      reg_read(R_TOMBSTONES, v);
      if (v[31:11] != 0) fail($sformatf("TOMBSTONES %h has reserved bits set", v));
      if (v > tomb_maybe) fail($sformatf("TOMBSTONES %0d, more than the %0d cancels not yet seen freed", v, tomb_maybe));
      if (v == 0 && cancels_acked == acked0 && unacked.size() == 0) clear_tombstones();
      if (cyc - t0 > 60000) begin
        fail($sformatf("TOMBSTONES still %0d: reclaim does not free cancelled entries", v));
        break;
      end
    end while (v != 0);
    reg_expect(R_FREE_ENTRIES, ENTRIES - live_total());
    c0 = casc_now();
    elect0 = elections_seen;
    reg_read(R_STATUS, v);
    c1 = casc_now();
    if (v[31:6] != 0) fail($sformatf("STATUS %h has reserved bits set", v));
    if (v[0] != mt_halt) fail($sformatf("STATUS %h: halted bit differs from mt_halt %b", v, mt_halt));
    if (!mt_halt && v[2:1] != 0) fail($sformatf("STATUS %h: halt cause set while not halted", v));
    if (mt_halt && halt_band_sure && !halt_count_sure && !v[1]) fail($sformatf("STATUS %h: band halt bit clear", v));
    if (mt_halt && halt_count_sure && !halt_band_sure && !v[2]) fail($sformatf("STATUS %h: count halt bit clear", v));
    if (mt_halt && !v[1] && !v[2]) fail($sformatf("STATUS %h: halted with no cause", v));
    if (c0 == c1 && c0 != 2 && v[3] != c0[0])
      fail($sformatf("STATUS %h: cascade open bit, expected %0d (last activity %0d, sure %0d, quiet %0d, pending %0d, optional %0d)",
                     v, c0, last_act, last_act_sure, reg_quiet, n_pend[0] + n_pend[1], n_opt[0] + n_opt[1]));
    if (v[4] != (side_live(0) == 0)) fail($sformatf("STATUS %h: buy ladder empty bit, %0d buy stops live", v, side_live(0)));
    if (v[5] != (side_live(1) == 0)) fail($sformatf("STATUS %h: sell ladder empty bit, %0d sell stops live", v, side_live(1)));
    reg_expect(R_LAST_PRINT, last_print_val);
    if (casc_cnt_known && elections_seen == elect0) begin
      elect0 = elections_seen;
      reg_read(R_CASCADE_ELECTIONS, v);
      if (casc_cnt_known && elections_seen == elect0 && v != casc_cnt)
        fail($sformatf("CASCADE_ELECTIONS %0d, expected %0d", v, casc_cnt));
    end
  endtask

  // all registers and the ladders as after rst_n
  task automatic check_empty_body();
    int cref;
    reg_expect(R_ID, ID_VALUE);
    reg_expect(R_WINDOW_BASE, 32'h0);
    reg_expect(R_BAND_TICKS, 32'h0);
    reg_expect(R_ELECT_LIMIT, 32'h0);
    reg_expect(R_QUIET_CYCLES, 32'd64);
    reg_expect(R_STATUS, 32'h30);
    reg_expect(R_HALT_CLEAR, 32'h0);
    reg_expect(R_FREE_ENTRIES, ENTRIES);
    reg_expect(R_TOMBSTONES, 32'h0);
    reg_expect(R_CASCADE_ELECTIONS, 32'h0);
    if (!any_print) reg_expect(R_LAST_PRINT, 32'h0);

    // a stop left behind would be elected by one of these
    print_at(64'h0001_0000, 0);
    print_at(64'h0, 4);
    cref = insert_stop(0, 1, 3, 600, -5, 8);
    wait_ack(cref);
    wait_cycles(100);
    if (ack_status_of[cref] == INSERTED && ack_tag_of[cref] != 0)
      fail($sformatf("first insert after reset got tag %0d", ack_tag_of[cref]));
    print_at(650, 0);
    quiesce_body(1'b1, 300000);
    if (!elect_t_of.exists(cref)) fail("stop inserted after reset not elected");
  endtask

  // ==========================================================================
  // Service process for the long composite checks
  // ==========================================================================

  // Each body exists once here; callers queue a request and wait, which keeps the
  // generated code of the tests small.
  int svcq_op[$];
  int svcq_arg[$];
  int svcq_arg2[$];
  int svc_issued = 0;
  int svc_finished = 0;

  initial begin
    forever begin
      while (svcq_op.size() == 0) @(negedge clk);
      case (svcq_op[0])
        0: quiesce_body(svcq_arg[0][0], svcq_arg2[0]);
        1: check_quiet_body();
        2: check_empty_body();
        default: empty_ladders_body();
      endcase
      void'(svcq_op.pop_front());
      void'(svcq_arg.pop_front());
      void'(svcq_arg2.pop_front());
      svc_finished++;
    end
  end

  task automatic service(input int op, input int arg, input int arg2);
    int ticket;
    ticket = svc_issued;
    svc_issued++;
    svcq_op.push_back(op);
    svcq_arg.push_back(arg);
    svcq_arg2.push_back(arg2);
    while (svc_finished <= ticket) @(negedge clk);
  endtask

  task automatic quiesce(input bit clear_halts, input int timeout = 300000);
    service(0, clear_halts, timeout);
  endtask

  task automatic check_quiet_registers();
    service(1, 0, 0);
  endtask

  task automatic check_empty_engine();
    service(2, 0, 0);
  endtask

  task automatic empty_ladders();
    service(3, 0, 0);
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  function automatic longint market();
    longint m;
    m = any_print ? {32'd0, last_print_val} : reg_base + WINDOW / 2;
    if (m < reg_base) m = reg_base;
    if (m > reg_base + WINDOW - 1) m = reg_base + WINDOW - 1;
    return m;
  endfunction

  function automatic longint clamp_window(longint p);
    if (p < reg_base) return reg_base;
    if (p > reg_base + WINDOW - 1) return reg_base + WINDOW - 1;
    return p;
  endfunction

  function automatic void random_order();
    longint m;
    longint price;
    int side;
    int pick;
    int y;
    int qty;
    logic [127:0] msg;
    m = market();
    pick = rnd_range(0, 99);
    side = rnd_range(0, 1);
    if (pick < 62) begin
      if (chance(3)) price = chance(50) ? reg_base - rnd_range(1, 40) : reg_base + WINDOW + rnd_range(0, 40);
      else if (side == 0) price = clamp_window(m + rnd_range(-6, 70));
      else price = clamp_window(m - rnd_range(-6, 70));
      if (price < 0) price = 0;
      qty = chance(2) ? 0 : (chance(50) ? rnd_range(1, 100) : rnd_range(1, 1048575));
      void'(insert_stop(side, rnd_range(0, 1), qty, price, rand_offset()));
    end else if (pick < 88) begin
      if (live.size() > 0) begin
        y = live[rnd_range(0, live.size() - 1)];
        void'(cancel_stop(chance(5) ? o_tag[y] + 1 : o_tag[y], o_handle[y]));
      end
    end else if (pick < 95) begin
      void'(cancel_stop((next_tag + rnd_range(20000, 40000)) & 16'hFFFF, rnd_range(0, ENTRIES - 1)));
    end else begin
      msg = {rnd(), rnd(), rnd(), rnd()};
      msg[127:124] = chance(30) ? 4'h0 : 4'(rnd_range(3, 15));
      msg[31:0] = new_cref();
      send(msg, 0);
    end
  endfunction

  function automatic void random_print();
    longint m;
    longint p;
    m = market();
    if (chance(4)) p = chance(50) ? reg_base - rnd_range(1, 300) : reg_base + WINDOW + rnd_range(0, 300);
    else if (chance(10)) p = m + rnd_range(-150, 150);
    else p = m + rnd_range(-12, 12);
    // steer back toward the middle of the window
    if (m < reg_base + 150 && chance(30)) p = m + rnd_range(20, 200);
    if (m > reg_base + WINDOW - 150 && chance(30)) p = m - rnd_range(20, 200);
    if (p < 0) p = 0;
    queue_print(p, cyc + 1);
  endfunction

  task automatic traffic_loop();
    while (traffic_on) begin
      @(negedge clk);
      if (!traffic_on) break;
      if (gq_msg.size() < 4 && chance(traffic_rate)) random_order();
      if (pq_price.size() < 3 && chance(traffic_rate / 8 + 1)) random_print();
    end
  endtask

  task automatic start_traffic();
    traffic_on = 1'b1;
    fork
      traffic_loop();
    join_none
  endtask

  // clears halts that have stood for a while, as software would
  task automatic run_with_halt_clears(input int cycles);
    logic [31:0] v;
    int t0;
    int hold;
    t0 = cyc;
    hold = rnd_range(40, 400);
    while (cyc - t0 < cycles) begin
      @(negedge clk);
      if (mt_halt && !mt_elect_valid && cyc - halt_rise_t > hold && !apb_busy) begin
        reg_read(R_STATUS, v);
        if (v[1]) band_halts++;
        if (v[2]) count_halts++;
        reg_write(R_HALT_CLEAR, 32'h1);
        hold = rnd_range(40, 400);
      end
    end
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================

  task automatic init_bench();
    checking = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    #200;
    checking = 1'b1;
    prev_up = 1'b0;
    model_reset();
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    mbist_request = 1'b0;
    tap_idle();
    while (!mt_print_ready) @(negedge clk);
    wait_cycles(8);
    check_window();
  endtask

  // Every check below assumes the bench's window, so a design of another size
  // stops the run before any of them.
  task automatic check_window();
    logic [31:0] id;
    reg_read(R_ID, id);
    if (id[15:0] != 16'(WINDOW)) begin
      $display("ID %h: the design has a window of %0d ticks, the testbench %0d", id, id[15:0], WINDOW);
      $display("BENCH FAIL");
      $fatal(1, "window of the design differs from the testbench");
    end
  endtask

  task automatic set_config(input longint base, input int band, input int limit, input int quiet);
    reg_write(R_WINDOW_BASE, base[31:0]);
    reg_write(R_BAND_TICKS, band);
    reg_write(R_ELECT_LIMIT, limit);
    reg_write(R_QUIET_CYCLES, quiet);
  endtask

  // ==========================================================================
  // Test: registers and TAP
  // ==========================================================================

  task automatic bypass_check(input logic [3:0] code);
    logic [3:0] ir;
    logic [63:0] d;
    logic [4:0] expected;
    tap_ir(code, ir);
    tap_dr(5, 64'h0D, 1'b0, d);
    expected = {4'hD, 1'b0};
    if (d[4:0] != expected) fail($sformatf("instruction %h: bypass shifted out %b, expected %b", code, d[4:0], expected));
  endtask

  // Every unlisted code selects BYPASS. The sweep runs beside the review cases, which
  // leave the TAP idle.
  task automatic bypass_sweep();
    for (int code = 5; code < 15; code++) bypass_check(4'(code));
    check_idcode();
  endtask

  // TAP instructions, run beside the APB checks
  task automatic registers_tap();
    logic [3:0] ir;
    logic [63:0] d;
    tap_dr(32, 64'h0, 1'b0, d);
    if (d[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE after trst_n %h", d[31:0]));
    check_idcode();
    bypass_check(I_BYPASS);
    bypass_check(4'h0);
    tap_reset_tms();
    tap_dr(32, 64'h0, 1'b0, d);
    if (d[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE after Test-Logic-Reset by TMS %h", d[31:0]));
    tap_ir(I_MBIST_STATUS, ir);
    tap_dr(STATUS_BITS, {64{1'b1}}, 1'b0, d);
    if (d[1:0] != 2'b00) fail($sformatf("MBIST_STATUS %h before any run", d[STATUS_BITS-1:0]));
    tap_dr(STATUS_BITS, 64'h0, 1'b0, d);
    if (d[1:0] != 2'b00) fail($sformatf("MBIST_STATUS %h is not capture-only", d[STATUS_BITS-1:0]));
    tap_ir(I_MBIST_RUN, ir);
    tap_dr(2, 64'h0, 1'b0, d);
    if (d[1:0] != 2'b00) fail($sformatf("MBIST_RUN captured %b after reset", d[1:0]));
    tap_dr(2, 64'h2, 1'b0, d);
    tap_dr(2, 64'h0, 1'b0, d);
    if (d[1:0] != 2'b10) fail($sformatf("MBIST_RUN captured %b, expected 10", d[1:0]));

    // trst_n alone brings back IDCODE
    @(negedge tck);
    trst_n = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;
    mbist_request = 1'b0;
    tap_idle();
    tap_dr(32, 64'h0, 1'b0, d);
    if (d[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE after trst_n %h", d[31:0]));
    registers_tap_states();
  endtask

  // The pause states, and captures that go straight to Exit1, on both the IR and DR paths.
  // An update with nothing shifted loads the captured value.
  task automatic registers_tap_states();
    logic [3:0] ir;
    logic [63:0] d;
    logic [31:0] id;
    logic [7:0] ir_bits;
    logic [7:0] ir_out;

    // Eight bits through the IR, paused after two. The capture comes out first, then the
    // pattern 1011, and IDCODE is left in the register.
    tap_ir(I_BYPASS, ir);
    ir_bits = {I_IDCODE, 4'b1011};
    free_step(1'b1, 1'b0);
    free_step(1'b1, 1'b0);
    free_step(1'b0, 1'b0);
    free_step(1'b0, 1'b0);
    free_step(1'b0, ir_bits[0]);
    free_step(1'b1, ir_bits[1]);
    free_step(1'b0, 1'b0);
    free_step(1'b0, 1'b0);
    free_step(1'b1, 1'b0);
    free_step(1'b0, 1'b0);
    for (int i = 2; i < 8; i++) free_step(i == 7, ir_bits[i]);
    free_step(1'b0, 1'b0);
    free_step(1'b1, 1'b0);
    free_step(1'b1, 1'b0);
    free_step(1'b0, 1'b0);
    tap_free(d);
    ir_out = {d[15:10], d[5:4]};
    if (ir_out != {4'b1011, 4'b0001}) fail($sformatf("paused IR scan shifted out %b, expected 1011 then 0001", ir_out));
    tap_dr(32, 64'h0, 1'b0, d);
    if (d[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE loaded by a paused IR scan: DR read %h", d[31:0]));

    // IDCODE shifted out in two parts around Pause-DR
    free_step(1'b1, 1'b0);
    free_step(1'b0, 1'b0);
    free_step(1'b0, 1'b0);
    for (int i = 0; i < 13; i++) free_step(i == 12, 1'b0);
    free_step(1'b0, 1'b0);
    free_step(1'b0, 1'b0);
    free_step(1'b0, 1'b0);
    free_step(1'b1, 1'b0);
    free_step(1'b0, 1'b0);
    for (int i = 0; i < 19; i++) free_step(i == 18, 1'b0);
    free_step(1'b1, 1'b0);
    free_step(1'b0, 1'b0);
    tap_free(d);
    id = {d[39:21], d[15:3]};
    if (id != IDCODE_VALUE) fail($sformatf("IDCODE read across Pause-DR %h, expected %h", id, IDCODE_VALUE));

    // Capture-IR to Exit1-IR and Update-IR selects the captured 0001, which is IDCODE
    tap_ir(I_BYPASS, ir);
    free_step(1'b1, 1'b0);
    free_step(1'b1, 1'b0);
    free_step(1'b0, 1'b0);
    free_step(1'b1, 1'b0);
    free_step(1'b1, 1'b0);
    free_step(1'b0, 1'b0);
    tap_free(d);
    tap_dr(32, 64'h0, 1'b0, d);
    if (d[31:0] != IDCODE_VALUE) fail($sformatf("IR updated with nothing shifted: DR read %h, expected IDCODE", d[31:0]));

    // MBIST_RUN through Capture-DR, Exit1-DR, Pause-DR, Exit2-DR and Update-DR keeps its value
    mbist_write(2'b10);
    free_step(1'b1, 1'b0);
    free_step(1'b0, 1'b0);
    free_step(1'b1, 1'b0);
    free_step(1'b0, 1'b0);
    free_step(1'b1, 1'b0);
    free_step(1'b1, 1'b0);
    free_step(1'b0, 1'b0);
    tap_free(d);
    tap_ir(I_MBIST_RUN, ir);
    tap_dr(2, 64'h0, 1'b0, d);
    if (d[1:0] != 2'b10) fail($sformatf("MBIST_RUN updated with nothing shifted captured %b, expected 10", d[1:0]));
    mbist_request = 1'b0;
  endtask

  // register map and the status registers, beside the TAP checks
  task automatic registers_apb();
    logic [31:0] v;
    logic [31:0] patterns[6];
    logic [11:0] ro[6];
    logic [11:0] bad[10];
    int cref[4];
    int t0;
    // reset values
    reg_expect(R_ID, ID_VALUE);
    reg_expect(R_WINDOW_BASE, 32'h0);
    reg_expect(R_BAND_TICKS, 32'h0);
    reg_expect(R_ELECT_LIMIT, 32'h0);
    reg_expect(R_QUIET_CYCLES, 32'd64);
    reg_expect(R_STATUS, 32'h30);
    reg_expect(R_HALT_CLEAR, 32'h0);
    reg_expect(R_FREE_ENTRIES, 32'd1024);
    reg_expect(R_TOMBSTONES, 32'h0);
    reg_expect(R_LAST_PRINT, 32'h0);
    reg_expect(R_CASCADE_ELECTIONS, 32'h0);

    // read-write registers, reserved bits read 0
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0000_0001, 32'h8000_0000, 32'h0000_0000};
    foreach (patterns[i]) begin
      reg_write(R_WINDOW_BASE, patterns[i]);
      reg_write(R_BAND_TICKS, ~patterns[i]);
      reg_write(R_ELECT_LIMIT, patterns[i] ^ 32'h0F0F_0F0F);
      reg_write(R_QUIET_CYCLES, patterns[i] ^ 32'h3333_CCCC);
      reg_expect(R_WINDOW_BASE, patterns[i]);
      reg_expect(R_BAND_TICKS, {16'h0, ~patterns[i][15:0]});
      reg_expect(R_ELECT_LIMIT, {16'h0, patterns[i][15:0] ^ 16'h0F0F});
      reg_expect(R_QUIET_CYCLES, {16'h0, patterns[i][15:0] ^ 16'hCCCC});
    end
    reg_write(R_BAND_TICKS, 32'h1234);
    reg_write(R_ELECT_LIMIT, 32'h0321);
    reg_write(R_QUIET_CYCLES, 32'h0180);
    reg_write(R_WINDOW_BASE, 32'd5000);

    // read-only registers refuse writes and keep their value
    ro = '{R_ID, R_STATUS, R_FREE_ENTRIES, R_TOMBSTONES, R_LAST_PRINT, R_CASCADE_ELECTIONS};
    foreach (ro[i]) reg_write(ro[i], 32'hFFFF_FFFF);
    reg_expect(R_ID, ID_VALUE);
    reg_expect(R_STATUS, 32'h30);
    reg_expect(R_FREE_ENTRIES, 32'd1024);
    reg_expect(R_TOMBSTONES, 32'h0);
    reg_expect(R_LAST_PRINT, 32'h0);
    reg_expect(R_CASCADE_ELECTIONS, 32'h0);

    // unmapped and misaligned addresses
    bad = '{12'h02C, 12'h030, 12'h100, 12'h800, 12'hFFC, 12'h005, 12'h006, 12'h007, 12'h009, 12'h012};
    foreach (bad[i]) begin
      reg_read(bad[i], v);
      reg_write(bad[i], 32'hFFFF_FFFF);
    end
    reg_expect(R_WINDOW_BASE, 32'd5000);
    reg_expect(R_BAND_TICKS, 32'h1234);
    reg_expect(R_ELECT_LIMIT, 32'h0321);
    reg_expect(R_QUIET_CYCLES, 32'h0180);

    // HALT_CLEAR is write-only and reads 0
    reg_write(R_HALT_CLEAR, 32'h1);
    reg_expect(R_HALT_CLEAR, 32'h0);
    reg_write(R_HALT_CLEAR, 32'h0);
    reg_write(R_BAND_TICKS, 32'h0);
    reg_write(R_ELECT_LIMIT, 32'h0);

    // status registers follow the engine
    print_at(5100);
    wait_cycles(40);
    reg_expect(R_LAST_PRINT, 32'd5100);
    cref[0] = insert_stop(0, 0, 10, 5200, 0);
    expect_ack(cref[0], INSERTED);
    reg_expect(R_FREE_ENTRIES, 32'd1023);
    reg_expect(R_STATUS, 32'h20);
    cref[1] = insert_stop(1, 1, 11, 5050, -3);
    expect_ack(cref[1], INSERTED);
    reg_expect(R_STATUS, 32'h00);
    reg_write(R_WINDOW_BASE, 32'd6000);
    reg_expect(R_WINDOW_BASE, 32'd5000);
    cref[2] = cancel_ref(cref[1]);
    expect_ack(cref[2], CANCELLED);
    check_quiet_registers();
    reg_expect(R_STATUS, 32'h20);
    for (int i = 0; i < 3; i++) void'(insert_stop(0, i & 1, 20 + i, 5300, i));
    wait_orders();
    print_at(5300);
    t0 = cyc;
    while (elections_seen < 4 && cyc - t0 < 2000) @(negedge clk);
    reg_expect(R_CASCADE_ELECTIONS, 32'd4);
    reg_read(R_STATUS, v);
    if (v != 32'h38) fail($sformatf("STATUS %h during the cascade, expected 38", v));
    wait_cycles(32'h0180 + 200);
    reg_expect(R_STATUS, 32'h30);
    reg_expect(R_CASCADE_ELECTIONS, 32'd4);
    reg_expect(R_LAST_PRINT, 32'd5300);
    reg_write(R_WINDOW_BASE, 32'd6000);
    reg_expect(R_WINDOW_BASE, 32'd6000);
  endtask

  // With SCAN_MODE set, an ID read must complete on clk while pclk is held high.
  task automatic apb_read_on_clk();
    int t0;
    pclk_hold = 1'b1;
    wait_cycles(4);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = R_ID;
    @(negedge clk);
    apb_penable = 1'b1;
    t0 = cyc;
    while (!apb_pready && cyc - t0 < 200) @(negedge clk);
    if (!apb_pready) fail("SCAN_MODE set: APB read not completed on clk with pclk stopped");
    else if (apb_prdata != ID_VALUE || apb_pslverr)
      fail($sformatf("SCAN_MODE set: ID read on clk returned %h, pslverr %b", apb_prdata, apb_pslverr));
    @(negedge clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    wait_cycles(8);
  endtask

  // A scan shift with SCAN_MODE set. The shift leaves the core and APB flip-flops in no
  // known state, so the ports are not judged until every domain has been reset, after
  // which the engine must start empty. SCAN_MODE is held through the shift.
  task automatic registers_scan();
    logic [3:0] ir;
    logic [63:0] d;
    tap_ir(I_SCAN_MODE, ir);
    tap_dr(1, 64'h1, 1'b0, d);
    wait_cycles(8);
    checking = 1'b0;
    scan_en = 1'b1;
    for (int i = 0; i < 300; i++) begin
      scan_in = 12'(rnd());
      @(negedge clk);
    end
    scan_en = 1'b0;
    scan_in = '0;
    wait_cycles(8);
    tap_dr(1, 64'h0, 1'b0, d);
    if (d[0] != 1'b1) fail("SCAN_MODE not held through the scan shift");
    init_bench();
    check_empty_engine();
    check_idcode();
  endtask

  task automatic test_registers();
    logic [3:0] ir;
    logic [63:0] d;
    cycle_limit = 60000;
    init_bench();

    // the two buses are independent, so their checks run together
    fork
      registers_tap();
      registers_apb();
    join

    // SCAN_MODE moves pclk onto clk, so it is checked with the APB idle
    tap_ir(I_SCAN_MODE, ir);
    tap_dr(1, 64'h1, 1'b0, d);
    if (d[0] != 1'b0) fail("SCAN_MODE captured 1 after reset");
    apb_read_on_clk();
    tap_dr(1, 64'h0, 1'b0, d);
    if (d[0] != 1'b1) fail("SCAN_MODE did not capture the 1 written");
    pclk_hold = 1'b0;
    tap_dr(1, 64'h0, 1'b0, d);
    if (d[0] != 1'b0) fail("SCAN_MODE did not capture the 0 written");
    fork
      begin
        quiesce(1'b1);
        check_quiet_registers();
      end
      check_idcode();
    join
    registers_scan();
  endtask

  // ==========================================================================
  // Test: sustained cascade workload
  // ==========================================================================

  task automatic wait_side_drained(input int side, input int timeout);
    int t0;
    t0 = cyc;
    while (side_live(side) > 0 || unacked.size() > 0 || mt_elect_valid) begin
      @(negedge clk);
      if (cyc - t0 > timeout) begin
        report_pending();
        fail($sformatf("%s ladder not drained: %0d stops left", side ? "sell" : "buy", side_live(side)));
        return;
      end
    end
  endtask

  task automatic test_workload();
    longint base;
    longint m;
    int crefs[$];
    cycle_limit = 40000;
    init_bench();
    base = 100000;
    set_config(base, 0, 0, 400);
    print_at(base + 50);
    wait_cycles(40);

    // buy ladder two stops a level, climbed by the matcher's prints
    for (int l = 100; l < 250; l++) begin
      void'(insert_stop(0, l & 1, rnd_range(1, 1048575), base + l, rand_offset()));
      void'(insert_stop(0, (l >> 1) & 1, rnd_range(1, 1048575), base + l, rand_offset()));
    end
    wait_orders();
    if (n_rest[0] != 300) fail($sformatf("%0d buy stops resting, expected 300", n_rest[0]));
    check_quiet_registers();
    matcher_on = 1'b1;
    matcher_dmin = 8;
    matcher_dmax = 14;
    matcher_jmin = 4;
    matcher_jmax = 6;
    $display("FIGURE cascade_start_ns %0d", $time);
    print_at(base + 130);
    wait_side_drained(0, 100000);
    $display("FIGURE cascade_end_ns %0d", $time);
    matcher_on = 1'b0;
    quiesce(1'b1);

    // sell ladder below the market, walked down
    for (int l = 249; l >= 100; l--) begin
      void'(insert_stop(1, l & 1, rnd_range(1, 1048575), base + l, rand_offset()));
      void'(insert_stop(1, (l >> 1) & 1, rnd_range(1, 1048575), base + l, rand_offset()));
    end
    wait_orders();
    matcher_on = 1'b1;
    print_at(base + 220);
    wait_side_drained(1, 100000);
    matcher_on = 1'b0;
    quiesce(1'b1);
    check_quiet_registers();

    // isolated prints, one level each, for the print-to-election latency
    m = market();
    for (int i = 0; i < 16; i++) begin
      crefs.push_back(insert_stop(0, i & 1, 100 + i, m + 20 + 12 * i, 2));
      if (i % 4 == 0) begin
        void'(insert_stop(0, 1, 200 + i, m + 20 + 12 * i, -2));
        void'(insert_stop(0, 0, 300 + i, m + 20 + 12 * i, 0));
      end
    end
    wait_orders();
    wait_cycles(40);
    for (int i = 0; i < 16; i++) begin
      print_at(m + 20 + 12 * i);
      wait_cycles(48);
    end
    quiesce(1'b1);
    m = market();
    for (int i = 0; i < 8; i++) void'(insert_stop(1, i & 1, 400 + i, m - 30 - 10 * i, 1));
    wait_orders();
    wait_cycles(40);
    for (int i = 0; i < 8; i++) begin
      print_at(m - 30 - 10 * i);
      wait_cycles(48);
    end
    quiesce(1'b1);
    foreach (crefs[i]) begin
      if (!elect_t_of.exists(crefs[i])) fail($sformatf("stop ref %0d not elected", crefs[i]));
    end
    check_quiet_registers();
    if (fig_p2e < 0 || fig_si < 0 || fig_ls < 0) fail("workload admitted no event for one of its figures");
  endtask

  // ==========================================================================
  // Test: MBIST through the TAP
  // ==========================================================================

  // MBIST_RUN updates on the falling tck edge in Update-DR
  task automatic mbist_update_edge();
    logic [3:0] ir;
    logic [STATUS_BITS-1:0] st;
    int up0;
    int fall_cyc;
    int cycles;

    // update edge to the start, the run then stopped by rst_n
    if (mbist_request) mbist_write(2'b00);
    tap_ir(I_MBIST_RUN, ir);
    up0 = tap_update_cyc;
    cycles = -1;
    fork
      mbist_write(2'b01);
      begin
        while (tap_update_cyc == up0) @(negedge clk);
        @(negedge tck);
        fall_cyc = cyc;
        while ((mt_print_ready || gw_order_ready) && cyc - fall_cyc < 100) @(negedge clk);
        if (!mt_print_ready && !gw_order_ready) cycles = cyc - fall_cyc;
      end
    join
    $display("MBIST start %0d clk cycles after the falling tck edge in Update-DR", cycles);
    if (cycles < 0) fail("MBIST_RUN written 01: no run started");
    else if (cycles > 6)
      fail($sformatf("MBIST started %0d clk cycles after the falling tck edge in Update-DR, expected at most 6", cycles));
    fork
      pulse_resets(1'b1, 1'b0, 1'b0);
      begin
        while (rst_n) @(negedge clk);
        while (!rst_n) @(negedge clk);
        repeat (14) @(negedge clk);
        mbist_window = 1'b0;
      end
    join
    mbist_write(2'b00);

    // trst_n 8 ns after the update edge, before the next tck rise
    up0 = tap_update_cyc;
    fork
      mbist_write(2'b11);
      begin
        while (tap_update_cyc == up0) @(negedge clk);
        @(negedge tck);
        #8;
        trst_n = 1'b0;
        #40;
        trst_n = 1'b1;
      end
    join
    mbist_request = 1'b0;
    tap_idle();
    wait_cycles(8);
    if (mt_print_ready) begin
      fail("trst_n 8 ns after the falling tck edge in Update-DR: no MBIST run started");
      mbist_window = 1'b0;
      mbist_solid_run();
      return;
    end
    mbist_wait_done(cycles, st);
    mbist_check_pass(st, cycles);
    $display("MBIST run started before trst_n: %0d clk cycles, status %h", cycles, st);
  endtask

  // solid background, with the request lowered during the run
  task automatic mbist_solid_run();
    logic [STATUS_BITS-1:0] st;
    int cycles;
    if (mbist_request) mbist_write(2'b00);
    mbist_write(2'b11);
    mbist_write(2'b00);
    mbist_wait_done(cycles, st);
    mbist_check_pass(st, cycles);
  endtask

  // rst_n falls offset ns from the first tck rise of a status scan (TMS 1, 0, then the
  // capture at the third rise), after a passed run. The status is loaded once, so the
  // capture shows the passed run or zero, never done without its bits. The scan is queued
  // at a tck fall, and the TAP process takes TMS 1 at the second rise after it.
  task automatic mbist_status_reset(input int offset, inout int kept, inout int cleared);
    logic [STATUS_BITS-1:0] passed;
    logic [3:0] ir;
    logic [63:0] d;
    passed = {{MACROS{1'b0}}, {MACROS{1'b1}}, 2'b10};
    tap_ir(I_MBIST_STATUS, ir);
    @(negedge tck);
    fork
      tap_dr(STATUS_BITS, 64'h0, 1'b0, d);
      begin
        #(60 + offset);
        rst_n = 1'b0;
        #(4.0 * clk_period_ns);
        rst_n = 1'b1;
      end
    join
    if (d[STATUS_BITS-1:0] == passed) kept++;
    else if (d[STATUS_BITS-1:0] == 0) cleared++;
    else fail($sformatf("MBIST_STATUS captured %h with rst_n falling %0d ns from the scan's first tck rise, expected %h or 0",
                        d[STATUS_BITS-1:0], offset, passed));
  endtask

  task automatic test_mbist();
    int cycles_full;
    int cycles_solid;
    int kept;
    int cleared;
    logic [STATUS_BITS-1:0] st;
    logic [31:0] v;
    int done_cyc;
    cycle_limit = 60000;
    init_bench();
    set_config(20000, 33, 7, 321);
    print_at(20500);
    for (int i = 0; i < 20; i++) begin
      void'(insert_stop(0, i & 1, 5 + i, 20600 + i, i));
      void'(insert_stop(1, i & 1, 50 + i, 20300 + i, -i));
    end
    wait_orders();

    // full run; an APB read issued meanwhile stalls until the run ends
    $display("FIGURE mbist_start_ns %0d", $time);
    mbist_write(2'b01);
    while (mt_print_ready) @(negedge clk);
    apb_limit = 4000;
    fork
      begin
        reg_read(R_ID, v);
        done_cyc = cyc;
        if (v != ID_VALUE) fail($sformatf("ID read across MBIST returned %h", v));
        if (!mt_print_ready) fail("APB read completed while the core was held for MBIST");
      end
      mbist_wait_done(cycles_full, st);
    join
    $display("FIGURE mbist_end_ns %0d", $time);
    apb_limit = 400;
    mbist_check_pass(st, cycles_full);
    fig_mbist = cycles_full;
    $display("MBIST full run: %0d clk cycles, status %h", cycles_full, st);
    for (int i = 0; i < MACROS; i++)
      $display("MBIST macro %0d %s: pass %b, fail %b", i, macro_label(i), st[2 + i], st[MACROS + 2 + i]);

    // a request that does not rise starts nothing, with the engine in use meanwhile
    fork
      check_empty_engine();
      begin
        mbist_write(2'b01);
        wait_cycles(300);
      end
    join

    // solid background only
    mbist_write(2'b00);
    mbist_write(2'b11);
    mbist_wait_done(cycles_solid, st);
    mbist_check_pass(st, cycles_solid);
    $display("MBIST solid-only run: %0d clk cycles", cycles_solid);
    if (cycles_solid >= cycles_full) fail("MBIST with the solid background only is not shorter than the full run");
    if (cycles_solid > fig_mbist) fig_mbist = cycles_solid;
    mbist_write(2'b00);
    fork
      check_empty_engine();
      check_idcode();
    join

    // Update edge, then rst_n in each of the four tck cycles before a status capture. The
    // first capture follows the run that the update edge case leaves.
    mbist_update_edge();
    kept = 0;
    cleared = 0;
    for (int offset = -48; offset <= 48; offset += 32) begin
      if (offset > -48) mbist_solid_run();
      mbist_status_reset(offset, kept, cleared);
    end
    $display("rst_n around an MBIST_STATUS capture: %0d captures kept the passed status, %0d read 0", kept, cleared);
  endtask

  function automatic bit contains(string text, string part);
    if (part.len() == 0) return 1'b0;
    for (int j = 0; j + part.len() <= text.len(); j++) begin
      if (text.substr(j, j + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Each name of +macro_fault plants a fault in every SRAM model whose instance path
  // contains it, so the expected fail bits are found the same way.
  function automatic logic [MACROS-1:0] planted_faults(string list);
    logic [MACROS-1:0] faulty;
    string name;
    int start;
    bit found;
    faulty = '0;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        name = list.substr(start, i - 1);
        found = 1'b0;
        for (int m = 0; m < MACROS; m++) begin
          if (contains($sformatf("ste_tb.dut.u_engine.%s.u_sram.u_macro", macro_label(m)), name)) begin
            faulty[m] = 1'b1;
            found = 1'b1;
          end
        end
        if (!found) fail($sformatf("+macro_fault name '%s' is in no macro path", name));
        start = i + 1;
      end
    end
    return faulty;
  endfunction

  task automatic test_mbist_fault();
    int cycles;
    logic [STATUS_BITS-1:0] st;
    logic [MACROS-1:0] faulty;
    string list;
    cycle_limit = 20000;
    init_bench();
    faulty = '0;
    if ($value$plusargs("macro_fault=%s", list)) faulty = planted_faults(list);
    if (faulty == 0) fail("MBIST fault run without a macro in +macro_fault");
    mbist_write(2'b11);
    mbist_wait_done(cycles, st);
    if (st[MACROS+1:2] != ~faulty || st[STATUS_BITS-1:MACROS+2] != faulty)
      fail($sformatf("MBIST with faults in %b: pass %b, fail %b", faulty, st[MACROS+1:2], st[STATUS_BITS-1:MACROS+2]));
    $display("MBIST with faults in %b: %0d clk cycles, status %h", faulty, cycles, st);
    for (int i = 0; i < MACROS; i++)
      $display("MBIST macro %0d %s: planted %b, pass %b, fail %b", i, macro_label(i), faulty[i], st[2 + i],
               st[MACROS + 2 + i]);
    mbist_write(2'b00);
    check_idcode();
  endtask

  // ==========================================================================
  // Test: random traffic with the matcher loop
  // ==========================================================================

  task automatic staircase(input int side, input int count);
    longint m;
    m = market();
    for (int i = 0; i < count; i++) begin
      if (side == 0) void'(insert_stop(0, rnd_range(0, 1), rnd_range(1, 1000), clamp_window(m + 3 + i), rand_offset()));
      else void'(insert_stop(1, rnd_range(0, 1), rnd_range(1, 1000), clamp_window(m - 3 - i), rand_offset()));
    end
  endtask

  task automatic fill_and_empty();
    longint m;
    int level;
    int need;
    int cref;
    int crefs[$];
    int victims[$];
    quiesce(1'b1);

    // no acknowledgment back-pressure while filling, which keeps the fill short
    ack_ready_pct = 100;
    m = market() - reg_base;
    need = ENTRIES - live_total();
    for (int i = 0; i < need; i++) begin
      if ((chance(50) && m < WINDOW - 40) || m < 40) level = rnd_range(int'(m) + 3, WINDOW - 1);
      else level = rnd_range(0, int'(m) - 3);
      cref = insert_stop(level > m ? 0 : 1, rnd_range(0, 1), rnd_range(1, 1000), reg_base + level, rand_offset());
      expect_of[cref] = INSERTED;
    end
    wait_orders();
    if (live_total() != ENTRIES) fail($sformatf("store holds %0d live stops, expected 1024", live_total()));

    // a full store rejects, and accepts again once entries are cancelled
    cref = insert_stop(0, 0, 5, reg_base + WINDOW - 1, 0);
    expect_ack(cref, REJECT_FULL);
    check_quiet_registers();
    reg_expect(R_FREE_ENTRIES, 32'd0);
    for (int i = 0; i < 3; i++) victims.push_back(live[(live.size() / 3) * i + rnd_range(0, live.size() / 3 - 1)]);
    foreach (victims[i]) void'(cancel_stop(o_tag[victims[i]], o_handle[victims[i]]));
    for (int i = 0; i < 3; i++) begin
      if (m < WINDOW - 3) cref = insert_stop(0, 1, 6, reg_base + WINDOW - 1, 0);
      else cref = insert_stop(1, 1, 6, reg_base, 0);
      expect_of[cref] = INSERTED;
    end
    wait_orders();

    // Empty the store, the buy side by a print above the window and the sell side by
    // cancels. The cancels and reclaim outlast the quiet time, so the cascade has closed.
    reg_write(R_BAND_TICKS, 32'h0);
    reg_write(R_ELECT_LIMIT, 32'h0);
    print_at(reg_base + WINDOW + 5);
    quiesce(1'b1);
    foreach (live[i]) crefs.push_back(live[i]);
    foreach (crefs[i]) void'(cancel_stop(o_tag[crefs[i]], o_handle[crefs[i]]));
    wait_orders();
    check_quiet_registers();
    reg_expect(R_FREE_ENTRIES, 32'd1024);
    reg_expect(R_STATUS, {26'd0, 2'b11, 1'b0, 2'b00, mt_halt});
  endtask

  task automatic test_random();
    longint base;
    int band;
    int limit;
    int mode;
    int falls0;
    cycle_limit = (seed % 4 == 3) ? 80000 : 30000;
    init_bench();
    mode = seed % 4;
    base = 1000000 + seed * 4096;
    band = (mode == 1 || mode == 3) ? rnd_range(40, 160) : 0;
    limit = (mode == 2 || mode == 3) ? rnd_range(6, 30) : 0;
    set_config(base, band, limit, rnd_range(300, 600));
    $display("random seed %0d: base %0d band %0d limit %0d quiet %0d", seed, base, band, limit, reg_quiet);
    print_at(base + WINDOW / 2);
    wait_cycles(20);
    ack_ready_pct = (mode == 3) ? rnd_range(35, 60) : rnd_range(60, 90);
    elect_ready_pct = (mode == 3) ? rnd_range(35, 60) : rnd_range(50, 90);
    traffic_rate = (mode == 0) ? 50 : rnd_range(25, 40);
    matcher_on = 1'b1;
    matcher_dmin = 6;
    matcher_dmax = rnd_range(20, 60);
    matcher_jmin = 0;
    matcher_jmax = rnd_range(2, 4);
    falls0 = halt_falls;
    for (int round = 0; round < 2; round++) begin
      staircase(round & 1, rnd_range(40, 120));
      start_traffic();
      run_with_halt_clears(rnd_range(1000, 1600));
      traffic_on = 1'b0;
      quiesce(1'b1);
      check_quiet_registers();
      if (round == 0) begin
        band = (mode == 1 || mode == 3) ? rnd_range(30, 200) : 0;
        limit = (mode == 2 || mode == 3) ? rnd_range(4, 40) : 0;
        reg_write(R_BAND_TICKS, band);
        reg_write(R_ELECT_LIMIT, limit);
      end
    end
    $display("random seed %0d: %0d orders, %0d prints, %0d elections, %0d halts cleared (%0d band, %0d count)", seed,
             n_orders, n_prints, elections_seen, halt_falls - falls0, band_halts, count_halts);
    if (mode != 0 && halt_falls == falls0) fail("no halt reached in a run with a band or count limit");
    if (band != 0 && band_halts == 0) fail("no band halt cleared in a run with BAND_TICKS set");
    if (limit != 0 && count_halts == 0) fail("no count halt cleared in a run with ELECT_LIMIT set");
    matcher_on = 1'b0;

    // the seed with both limits also fills and empties the store
    if (mode == 3) fill_and_empty();
  endtask

  // ==========================================================================
  // Test: directed cases of the plan review
  // ==========================================================================

  // cancel every live stop and let reclaim free them
  task automatic empty_ladders_body();
    int victims[$];
    quiesce_body(1'b1, 300000);
    foreach (live[i]) victims.push_back(live[i]);
    foreach (victims[i]) void'(cancel_stop(o_tag[victims[i]], o_handle[victims[i]]));
    wait_orders();
    check_quiet_body();
  endtask

  // inserts committing in each cycle around a crossing print, same level and bank
  task automatic case_r1();
    longint base;
    int a;
    int b;
    int c;
    int accepted;
    int rejected;
    base = 300000;
    empty_ladders();
    set_config(base, 0, 0, 200);
    accepted = 0;
    rejected = 0;
    for (int side = 0; side < 2; side++) begin
      print_at(side ? base + 600 : base + 400);
      wait_cycles(40);
      c = insert_stop(side, 1, 7, side ? base + 499 : base + 501, 3);
      expect_ack(c, INSERTED);
      for (int d = -RACE_CYCLES; d <= RACE_CYCLES; d++) begin
        print_at(side ? base + 600 : base + 400);
        wait_cycles(24);
        a = insert_stop(side, 0, 5, base + 500, 0);
        expect_ack(a, INSERTED);
        b = insert_stop(side, 1, 9, base + 500, -4, 12);
        queue_print(base + 500, cyc + 12 + d);
        wait_ack(b);
        quiesce(1'b1);
        if (!elect_t_of.exists(a)) fail($sformatf("R1 offset %0d: resting stop at the crossed level not elected", d));
        if (ack_status_of[b] == INSERTED) begin
          accepted++;
          if (!elect_t_of.exists(b)) fail($sformatf("R1 offset %0d: insert accepted at the crossed level not elected", d));
        end else if (ack_status_of[b] == REJECT_CROSSED) rejected++;
        else fail($sformatf("R1 offset %0d: racing insert got status %0d", d, ack_status_of[b]));
        if (elect_t_of.exists(c)) fail($sformatf("R1 offset %0d: uncrossed stop in the same bank elected", d));
      end
      expect_ack(cancel_ref(c), CANCELLED);
    end
    $display("R1: %0d racing inserts accepted and elected, %0d rejected as crossed", accepted, rejected);
    if (accepted == 0 || rejected == 0) fail("R1 sweep did not reach both orders of insert and print");
  endtask

  // Over 1,024 cancel-and-replace pairs at an uncrossed level. Two chains keep the gateway
  // busy and leave reclaim no idle cycle, as in S6 outside a halt. The entries they take
  // pass over the freed entry of an elected stop (R4).
  task automatic case_r3_r4();
    longint base;
    int a;
    int ha;
    int ta;
    int cur[2];
    int pairs;
    int j;
    int found;
    int stale;
    int sent;
    int batch[$];
    int keep[$];
    base = 310000;
    empty_ladders();
    set_config(base, 0, 0, 200);
    print_at(base + 100);
    wait_cycles(40);

    // stop A is elected, which frees its entry
    a = insert_stop(0, 0, 44, base + 160, 0);
    expect_ack(a, INSERTED);
    ha = ack_handle_of[a];
    ta = ack_tag_of[a];
    print_at(base + 160);
    quiesce(1'b1);
    if (!elect_t_of.exists(a)) fail("R4: stop A not elected");
    print_at(base + 100);
    wait_cycles(40);

    // pairs, and a stale cancel for the order that reuses A's entry, which is kept
    found = -1;
    pairs = 0;
    cur[0] = insert_stop(0, 1, 1, base + 150, 1);
    cur[1] = insert_stop(0, 0, 2, base + 150, 2);
    expect_of[cur[0]] = INSERTED;
    expect_of[cur[1]] = INSERTED;
    while (pairs < 1030) begin
      j = pairs & 1;
      wait_ack(cur[j]);
      if (found < 0 && ack_handle_of[cur[j]] == ha) begin
        found = cur[j];
        keep.push_back(found);
        stale = cancel_stop(ta, ha);
        expect_ack(stale, NOT_FOUND);
      end else begin
        expect_of[cancel_ref(cur[j])] = CANCELLED;
        pairs++;
      end
      cur[j] = insert_stop(0, pairs & 1, 2 + (pairs % 50), base + 150, pairs % 7);
      expect_of[cur[j]] = INSERTED;
    end
    wait_orders();
    keep.push_back(cur[0]);
    keep.push_back(cur[1]);
    for (int i = 0; i < 5; i++) keep.push_back(insert_stop(0, 0, 70 + i, base + 150, 0));
    for (int i = 0; i < 3; i++) keep.push_back(insert_stop(0, 1, 80 + i, base + 152, 0));
    foreach (keep[i]) expect_of[keep[i]] = INSERTED;
    wait_orders();
    print_at(base + 155);
    quiesce(1'b1);
    foreach (keep[i]) if (!elect_t_of.exists(keep[i])) fail($sformatf("R3: live stop ref %0d not elected", keep[i]));
    check_quiet_registers();
    if (found >= 0) begin
      $display("R3: %0d pairs; R4: handle %0d reused by ref %0d", pairs, ha, found);
      return;
    end

    // the pairs did not reach A's entry, so the store is filled until they do
    $display("R3: %0d pairs; R4: handle %0d not reused by them, the store is filled", pairs, ha);
    sent = 0;
    while (found < 0 && sent < ENTRIES) begin
      batch.delete();
      for (int i = 0; i < 64 && sent < ENTRIES; i++) begin
        batch.push_back(insert_stop(0, i & 1, 1 + i, base + rnd_range(200, WINDOW - 1), 0));
        expect_of[batch[i]] = INSERTED;
        sent++;
      end
      foreach (batch[i]) wait_ack(batch[i]);
      foreach (batch[i]) if (found < 0 && ack_handle_of[batch[i]] == ha) found = batch[i];
    end
    if (found < 0) begin
      fail("R4: handle of the elected stop not reused with the store full");
      return;
    end
    $display("R4: handle %0d reused by ref %0d after %0d inserts", ha, found, sent);
    stale = cancel_stop(ta, ha);
    expect_ack(stale, NOT_FOUND);
    print_at(o_price[tag_owner[ack_tag_of[found]]]);
    quiesce(1'b1);
    if (!elect_t_of.exists(found)) fail("R4: order that reused the handle was not elected");
    empty_ladders();
  endtask

  // rise, fall, and an insert between the last print and the old high
  task automatic case_r6();
    longint base;
    int a;
    int b;
    int c;
    int s[4];
    base = 330000;
    empty_ladders();
    set_config(base, 0, 0, 200);
    print_at(base + 100);
    wait_cycles(40);
    a = insert_stop(0, 0, 1, base + 105, 0);
    b = insert_stop(0, 0, 2, base + 110, 0);
    expect_ack(a, INSERTED);
    expect_ack(b, INSERTED);
    print_at(base + 106);
    quiesce(1'b1);
    print_at(base + 95);
    wait_cycles(100);
    c = insert_stop(0, 1, 3, base + 104, 0);
    expect_ack(c, INSERTED);
    print_at(base + 104);
    quiesce(1'b1);
    if (!elect_t_of.exists(a) || !elect_t_of.exists(c) || elect_t_of.exists(b)) fail("R6: buy side elections wrong");
    print_at(base + 120);
    quiesce(1'b1);

    // the same on the sell side
    print_at(base + 700);
    wait_cycles(40);
    a = insert_stop(1, 0, 4, base + 695, 0);
    b = insert_stop(1, 0, 5, base + 690, 0);
    expect_ack(a, INSERTED);
    expect_ack(b, INSERTED);
    print_at(base + 694);
    quiesce(1'b1);
    print_at(base + 705);
    wait_cycles(100);
    c = insert_stop(1, 1, 6, base + 696, 0);
    expect_ack(c, INSERTED);
    print_at(base + 696);
    quiesce(1'b1);
    if (!elect_t_of.exists(a) || !elect_t_of.exists(c) || elect_t_of.exists(b)) fail("R6: sell side elections wrong");
    print_at(base + 680);
    quiesce(1'b1);

    // while a crossed level is pending the watermark holds the high print
    wait_cycles(300);
    reg_write(R_ELECT_LIMIT, 1);
    print_at(base + 150);
    wait_cycles(40);
    for (int i = 0; i < 3; i++) void'(insert_stop(0, 0, 10 + i, base + 200, 0));
    void'(insert_stop(0, 0, 20, base + 210, 0));
    wait_orders();
    print_at(base + 212);
    wait_cycles(100);
    if (!mt_halt) fail("R6: count halt with ELECT_LIMIT 1 not reached");
    print_at(base + 150);
    wait_cycles(40);
    s[0] = insert_stop(0, 0, 30, base + 205, 0);
    s[1] = insert_stop(0, 0, 31, base + 215, 0);
    expect_ack(s[0], REJECT_CROSSED);
    expect_ack(s[1], INSERTED);
    reg_write(R_ELECT_LIMIT, 0);
    quiesce(1'b1);
    expect_ack(cancel_ref(s[1]), CANCELLED);
  endtask

  // prints beyond both window edges, and base writes
  task automatic case_r9();
    int c[12];
    empty_ladders();
    set_config(10000, 0, 0, 200);
    print_at(9000);
    wait_cycles(100);
    c[0] = insert_stop(0, 0, 1, 10000, 0);
    c[1] = insert_stop(0, 1, 2, 10000 + WINDOW - 1, 7);
    c[2] = insert_stop(0, 0, 3, 9999, 0);
    c[3] = insert_stop(0, 0, 4, 10000 + WINDOW, 0);
    c[4] = insert_stop(1, 0, 5, 10500, 0);
    expect_ack(c[0], INSERTED);
    expect_ack(c[1], INSERTED);
    expect_ack(c[2], REJECT_WINDOW);
    expect_ack(c[3], REJECT_WINDOW);
    expect_ack(c[4], REJECT_CROSSED);
    reg_write(R_WINDOW_BASE, 10200);
    reg_expect(R_WINDOW_BASE, 10000);
    print_at(10000 + WINDOW - 2);
    quiesce(1'b1);
    if (!elect_t_of.exists(c[0]) || elect_t_of.exists(c[1])) fail("R9: print one below the edge level");
    print_at(10000 + WINDOW + 76);
    quiesce(1'b1);
    if (!elect_t_of.exists(c[1])) fail("R9: print above the window did not elect the edge buy stop");

    // sell side: edge stops and a print below the window
    c[5] = insert_stop(1, 0, 6, 10000, 0);
    c[6] = insert_stop(1, 1, 7, 10000 + WINDOW - 1, -9);
    c[7] = insert_stop(1, 0, 8, 9999, 0);
    c[8] = insert_stop(1, 0, 9, 10000 + WINDOW, 0);
    expect_ack(c[5], INSERTED);
    expect_ack(c[6], INSERTED);
    expect_ack(c[7], REJECT_WINDOW);
    expect_ack(c[8], REJECT_WINDOW);
    print_at(10000 + WINDOW);
    wait_cycles(60);
    print_at(10001);
    quiesce(1'b1);
    if (!elect_t_of.exists(c[6]) || elect_t_of.exists(c[5])) fail("R9: sell prints near the edges");
    print_at(9000);
    quiesce(1'b1);
    if (!elect_t_of.exists(c[5])) fail("R9: print below the window did not elect the edge sell stop");

    // base write refused with stops resting, accepted without
    c[9] = insert_stop(0, 0, 10, 10400, 0);
    expect_ack(c[9], INSERTED);
    reg_write(R_WINDOW_BASE, 32'(64'h1_0000_0000 - WINDOW));
    reg_expect(R_WINDOW_BASE, 10000);
    expect_ack(cancel_ref(c[9]), CANCELLED);
    check_quiet_registers();
    reg_write(R_WINDOW_BASE, 32'(64'h1_0000_0000 - WINDOW));
    reg_expect(R_WINDOW_BASE, 32'(64'h1_0000_0000 - WINDOW));

    // a window that ends at the top of the price range
    print_at(32'hFFFF_FFFF);
    wait_cycles(100);
    c[10] = insert_stop(1, 0, 11, 64'hFFFF_FFF0, 0);
    c[11] = insert_stop(1, 0, 12, 64'h0000_0010, 0);
    expect_ack(c[10], INSERTED);
    expect_ack(c[11], REJECT_WINDOW);
    print_at(64'hFFFF_F000);
    quiesce(1'b1);
    if (!elect_t_of.exists(c[10])) fail("R9: print below the window did not elect the sell stop at the top of the range");
    check_quiet_registers();
  endtask

  // Inserts and prints at level 0, at the top level and one tick beyond each edge
  task automatic case_edges();
    longint base;
    longint top;
    int c[14];
    base = 350000;
    top = base + WINDOW - 1;
    empty_ladders();
    set_config(base, 0, 0, 200);
    print_at(base + WINDOW / 2);
    wait_cycles(40);

    // upper edge
    c[0] = insert_stop(0, 0, 1, top, 0);
    c[1] = insert_stop(0, 1, 2, top, -3);
    c[2] = insert_stop(0, 0, 3, top + 1, 0);
    c[3] = insert_stop(1, 0, 4, base, 0);
    c[4] = insert_stop(1, 1, 5, base - 1, 2);
    expect_ack(c[0], INSERTED);
    expect_ack(c[1], INSERTED);
    expect_ack(c[2], REJECT_WINDOW);
    expect_ack(c[3], INSERTED);
    expect_ack(c[4], REJECT_WINDOW);
    print_at(top - 1);
    quiesce(1'b1);
    none_elected("edges, print one below the top level", '{c[0], c[1]});
    print_at(top + 1);
    quiesce(1'b1);
    elected_in_order("edges, print one above the window", '{c[0], c[1]});
    none_elected("edges, print one above the window", '{c[3]});

    // top level of the sell side with the market above the window
    c[5] = insert_stop(0, 0, 6, top, 0);
    c[6] = insert_stop(1, 1, 7, top, 4);
    c[7] = insert_stop(1, 0, 8, top, 0);
    c[8] = insert_stop(1, 0, 9, top + 1, 0);
    expect_ack(c[5], REJECT_CROSSED);
    expect_ack(c[6], INSERTED);
    expect_ack(c[7], INSERTED);
    expect_ack(c[8], REJECT_WINDOW);
    print_at(top);
    quiesce(1'b1);
    elected_in_order("edges, sell print at the top level", '{c[6], c[7]});

    // lower edge
    c[9] = insert_stop(0, 0, 10, base, 0);
    expect_ack(c[9], REJECT_CROSSED);
    print_at(base + 1);
    quiesce(1'b1);
    none_elected("edges, print one above level 0", '{c[3]});
    print_at(base - 1);
    quiesce(1'b1);
    elected_in_order("edges, print one below the window", '{c[3]});

    // level 0 of the buy side with the market below the window
    c[10] = insert_stop(1, 0, 11, base, 0);
    c[11] = insert_stop(0, 0, 12, base, 0);
    c[12] = insert_stop(0, 1, 13, base, -6);
    c[13] = insert_stop(0, 0, 14, base - 1, 0);
    expect_ack(c[10], REJECT_CROSSED);
    expect_ack(c[11], INSERTED);
    expect_ack(c[12], INSERTED);
    expect_ack(c[13], REJECT_WINDOW);
    print_at(base);
    quiesce(1'b1);
    elected_in_order("edges, buy print at level 0", '{c[11], c[12]});
    check_quiet_registers();
  endtask

  // Stops at both ends of every level-table bank of both sides. Each side is walked
  // once with ELECT_LIMIT 2 and three stops a level, which puts a count halt inside
  // every level, and once with no limit, for the level step across each bank edge.
  task automatic case_banks();
    longint base;
    int levels[$];
    int buy[$];
    int sell[$];
    int late[2];
    int t0;
    base = 360000;
    empty_ladders();
    for (int b = 0; b < BANKS; b++) begin
      levels.push_back(b * TABLE_WORDS);
      levels.push_back(b * TABLE_WORDS + TABLE_WORDS - 1);
    end
    set_config(base, 0, 2, 200);
    print_at(base - 1);
    wait_cycles(40);
    foreach (levels[i]) begin
      for (int k = 0; k < 3; k++) begin
        buy.push_back(insert_stop(0, k & 1, 100 + 3 * i + k, base + levels[i], k - 1));
        expect_of[buy[buy.size() - 1]] = INSERTED;
      end
    end
    wait_orders();

    // The sell stops are inserted while the first halt holds the buy walk in level 0.
    print_at(base + WINDOW);
    t0 = cyc;
    while (!mt_halt && cyc - t0 < 200) @(negedge clk);
    if (!mt_halt) fail("banks: no count halt in the buy walk");
    late[0] = insert_stop(0, 0, 90, base, 0);
    late[1] = insert_stop(0, 0, 91, base + WINDOW - 1, 0);
    expect_of[late[0]] = REJECT_CROSSED;
    expect_of[late[1]] = REJECT_CROSSED;
    for (int i = levels.size() - 1; i >= 0; i--) begin
      for (int k = 0; k < 3; k++) begin
        sell.push_back(insert_stop(1, k & 1, 200 + 3 * i + k, base + levels[i], 1 - k));
        expect_of[sell[sell.size() - 1]] = INSERTED;
      end
    end
    wait_orders();
    quiesce(1'b1);
    elected_in_order("banks, buy walk with count halts", buy);
    none_elected("banks, buy walk with count halts", sell);
    print_at(base - 1);
    quiesce(1'b1);
    elected_in_order("banks, sell walk with count halts", sell);

    // no limit
    reg_write(R_ELECT_LIMIT, 0);
    wait_cycles(250);
    buy.delete();
    sell.delete();
    foreach (levels[i]) begin
      for (int k = 0; k < 2; k++) begin
        buy.push_back(insert_stop(0, k, 300 + 2 * i + k, base + levels[i], 0));
        expect_of[buy[buy.size() - 1]] = INSERTED;
      end
    end
    wait_orders();
    print_at(base + WINDOW);
    quiesce(1'b1);
    elected_in_order("banks, buy walk", buy);
    for (int i = levels.size() - 1; i >= 0; i--) begin
      for (int k = 0; k < 2; k++) begin
        sell.push_back(insert_stop(1, k, 400 + 2 * i + k, base + levels[i], 0));
        expect_of[sell[sell.size() - 1]] = INSERTED;
      end
    end
    wait_orders();
    print_at(base - 1);
    quiesce(1'b1);
    elected_in_order("banks, sell walk", sell);
    check_quiet_registers();
  endtask

  // MBIST started in mid-traffic
  task automatic case_r8();
    int cycles;
    logic [STATUS_BITS-1:0] st;
    empty_ladders();
    set_config(340000, 0, 0, 300);
    print_at(340000 + WINDOW / 2);
    matcher_on = 1'b1;
    matcher_dmin = 6;
    matcher_dmax = 30;
    matcher_jmin = 0;
    matcher_jmax = 3;
    ack_ready_pct = 70;
    elect_ready_pct = 70;
    staircase(0, 60);
    start_traffic();
    wait_cycles(600);
    mbist_write(2'b01);
    while (mt_print_ready) @(negedge clk);
    wait_cycles(200);
    traffic_on = 1'b0;
    mbist_wait_done(cycles, st);
    mbist_check_pass(st, cycles);
    if (cycles > fig_mbist) fig_mbist = cycles;
    matcher_on = 1'b0;
    ack_ready_pct = 100;
    elect_ready_pct = 100;
    quiesce(1'b1);
    reg_expect(R_WINDOW_BASE, 32'h0);
    reg_expect(R_QUIET_CYCLES, 32'd64);
    check_quiet_registers();
    print_at(64'h0001_0000);
    print_at(64'h0, 4);
    quiesce(1'b1);
    mbist_write(2'b00);
    empty_ladders();
  endtask

  // Prices more than 2^31 from the base, whose level is the exact 33-bit difference. The
  // case stops at its first miss, so that its leftovers raise no further mismatches.
  function automatic bit wide_missed(int errors_before, string step);
    if (errors == errors_before) return 1'b0;
    $display("wide prices: %0d mismatches at %s", errors - errors_before, step);
    return 1'b1;
  endfunction

  task automatic case_wide();
    longint high;
    int c[12];
    int e0;
    e0 = errors;
    empty_ladders();

    // base near the top of the range and a print at 0, below the window
    high = 64'hFFFF_FC00;
    set_config(high, 0, 0, 200);
    print_at(high + WINDOW / 2);
    wait_cycles(40);
    c[0] = insert_stop(0, 0, 1, high + WINDOW - 128, 0);
    c[1] = insert_stop(1, 0, 2, high + 256, 0);
    c[2] = insert_stop(1, 1, 3, high, 5);
    expect_ack(c[0], INSERTED);
    expect_ack(c[1], INSERTED);
    expect_ack(c[2], INSERTED);
    print_at(0);
    quiesce(1'b1, 3000);
    if (elect_t_of.exists(c[0]) || !elect_t_of.exists(c[1]) || !elect_t_of.exists(c[2]))
      fail("wide prices: a print at 0 with WINDOW_BASE FFFFFC00 must elect every sell stop and no buy stop");
    if (wide_missed(e0, "the print at 0 with WINDOW_BASE FFFFFC00")) return;
    c[3] = insert_stop(0, 0, 4, high, 0);
    c[4] = insert_stop(1, 0, 5, high + WINDOW - 1, 0);
    expect_ack(c[3], INSERTED);
    expect_ack(c[4], REJECT_CROSSED);
    if (wide_missed(e0, "inserts after the print at 0 with WINDOW_BASE FFFFFC00")) return;
    print_at(64'hFFFF_FFFF);
    quiesce(1'b1, 3000);
    if (!elect_t_of.exists(c[0]) || !elect_t_of.exists(c[3])) fail("wide prices: buy stops not elected by a print at FFFFFFFF");
    if (wide_missed(e0, "the print at FFFFFFFF with WINDOW_BASE FFFFFC00")) return;

    // base 0 after a print at FFFFFFFF, above the window
    reg_write(R_WINDOW_BASE, 32'h0);
    reg_expect(R_WINDOW_BASE, 32'h0);
    c[5] = insert_stop(0, 0, 6, 100, 0);
    c[6] = insert_stop(1, 0, 7, 100, 0);
    expect_ack(c[5], REJECT_CROSSED);
    expect_ack(c[6], INSERTED);
    if (wide_missed(e0, "inserts after WINDOW_BASE 0 was written with the last print at FFFFFFFF")) return;
    print_at(500);
    wait_cycles(40);
    c[7] = insert_stop(0, 1, 8, 600, -3);
    expect_ack(c[7], INSERTED);
    print_at(64'hFFFF_FFFF);
    quiesce(1'b1, 3000);
    if (!elect_t_of.exists(c[7]) || elect_t_of.exists(c[6]))
      fail("wide prices: a print at FFFFFFFF with WINDOW_BASE 0 must elect every buy stop and no sell stop");
    if (wide_missed(e0, "the print at FFFFFFFF with WINDOW_BASE 0")) return;
    print_at(50);
    quiesce(1'b1, 3000);
    if (wide_missed(e0, "the print at 50 with WINDOW_BASE 0")) return;

    // a 32-bit difference would put the last two inside the window
    reg_write(R_WINDOW_BASE, 32'hFFFF_FE00);
    reg_expect(R_WINDOW_BASE, 32'hFFFF_FE00);
    c[8] = insert_stop(1, 0, 9, 64'hFFFF_FF00, 0);
    c[9] = insert_stop(0, 0, 10, 64'hFFFF_FE80, 0);
    c[10] = insert_stop(0, 0, 11, 64'h0000_0080, 0);
    c[11] = insert_stop(1, 0, 12, 64'h0000_00FF, 0);
    expect_ack(c[8], REJECT_CROSSED);
    expect_ack(c[9], INSERTED);
    expect_ack(c[10], REJECT_WINDOW);
    expect_ack(c[11], REJECT_WINDOW);
    if (wide_missed(e0, "inserts with WINDOW_BASE FFFFFE00 and the last print at 50")) return;
    print_at(64'hFFFF_FFFF);
    quiesce(1'b1, 3000);
    if (!elect_t_of.exists(c[9])) fail("wide prices: buy stop not elected by a print at FFFFFFFF");
    if (wide_missed(e0, "the last print at FFFFFFFF with WINDOW_BASE FFFFFE00")) return;
    check_quiet_registers();
    if (wide_missed(e0, "the registers after the case")) return;
    $display("wide prices: passed");
  endtask

  // A print 10 ticks from the reference (BAND_TICKS 3) is taken offset cycles after the
  // only election of the cascade, in each of the last eight cycles of the quiet time. A
  // print taken up to quiet - 4 cycles after the election is compared in the open cascade
  // and halts it, and a later one is not compared.
  task automatic quiet_end_sweep(input int quiet, inout int margin);
    logic [31:0] v;
    int cref;
    int t0;
    int accepted;
    int taken;
    int last_halt;
    bit halted;
    last_halt = -1;
    for (int offset = quiet - 8; offset < quiet; offset++) begin
      phase_reset();
      reg_write(R_QUIET_CYCLES, quiet);
      reg_write(R_BAND_TICKS, 3);
      print_at(10);
      cref = insert_stop(0, 0, 1, 20, 0, 8);
      expect_ack(cref, INSERTED);
      print_at(25);
      t0 = cyc;
      while (!elect_t_of.exists(cref) && cyc - t0 < 100) @(negedge clk);
      if (!elect_t_of.exists(cref)) begin
        fail($sformatf("quiet %0d offset %0d: stop at 20 not elected by the print at 25", quiet, offset));
        continue;
      end
      accepted = elect_t_of[cref];
      queue_print(15, accepted + offset);
      while (cyc < accepted + quiet + 16) @(negedge clk);
      taken = pr_t[(n_prints - 1) % PRINT_LOG];
      if (taken != accepted + offset)
        fail($sformatf("quiet %0d offset %0d: print at 15 taken %0d cycles after the election", quiet, offset,
                       taken - accepted));
      halted = mt_halt;
      reg_read(R_STATUS, v);
      if (halted) begin
        if (v != 32'h3B) fail($sformatf("quiet %0d offset %0d: STATUS %h after the band halt, expected 3B", quiet, offset, v));
        if (last_halt != offset - 1 && offset != quiet - 8)
          fail($sformatf("quiet %0d offset %0d: band halt, but none at offset %0d", quiet, offset, offset - 1));
        if (offset > quiet - 4) fail($sformatf("quiet %0d offset %0d: band halt after the quiet time", quiet, offset));
        last_halt = offset;
        reg_write(R_HALT_CLEAR, 32'h1);
        reg_expect(R_STATUS, 32'h30);
      end else begin
        if (v != 32'h30) fail($sformatf("quiet %0d offset %0d: STATUS %h with no halt, expected 30", quiet, offset, v));
        if (offset <= quiet - 4) fail($sformatf("quiet %0d offset %0d: no band halt within the quiet time", quiet, offset));
      end
    end
    if (margin < 0) margin = quiet - last_halt;
    else if (quiet - last_halt != margin)
      fail($sformatf("quiet %0d: last band halt at quiet - %0d, at quiet - %0d before", quiet, quiet - last_halt, margin));
    $display("quiet %0d: band halt up to offset %0d", quiet, last_halt);
  endtask

  task automatic test_directed();
    int margin;
    cycle_limit = 90000;
    init_bench();
    case_r1();
    case_r3_r4();
    case_r6();
    case_r9();
    case_edges();
    case_banks();
    case_r8();

    // Last, so that a miss here hides none of the cases above. The TAP check runs beside it.
    $display("directed cases R1 to R9, window edges and banks: %0d mismatches", errors);
    fork
      case_wide();
      check_idcode();
    join

    // band halt in the last cycles of the quiet time
    margin = -1;
    quiet_end_sweep(28, margin);
    quiet_end_sweep(16, margin);
    quiet_end_sweep(64, margin);
  endtask

  // ==========================================================================
  // Test: cases of the second review
  // ==========================================================================

  // reclaim must not free an entry that its level still points to
  task automatic review_reclaim();
    longint base;
    int m;
    int t;
    int b;
    int n;
    int ct;
    int level;
    base = 400000;
    empty_ladders();
    set_config(base, 0, 0, 200);
    print_at(base + 100);
    wait_cycles(40);
    for (int i = live_total(); i < ENTRIES - 3; i++) void'(insert_stop(0, 0, 1, base + rnd_range(WINDOW - 200, WINDOW - 1), 0));
    wait_orders();
    check_quiet_registers();
    for (int i = 0; i < 4; i++) begin
      level = 200 + 80 * i;
      m = insert_stop(0, 0, 100 + i, base + level, 0);
      t = insert_stop(0, 1, 200 + i, base + level + 10, 1);
      b = insert_stop(0, 0, 300 + i, base + level + 10, 2);
      expect_ack(m, INSERTED);
      expect_ack(t, INSERTED);
      expect_ack(b, INSERTED);
      ct = cancel_ref(t);
      expect_ack(ct, CANCELLED);
      if (i % 2 == 0) print_at(base + level, 3 * i);
      n = insert_stop(0, 1, 400 + i, base + level + 20, 3, 3 * i);
      expect_ack(n, INSERTED);
      print_at(base + level + 10, 40);
      quiesce(1'b1);
      if (!elect_t_of.exists(b)) fail($sformatf("reclaim case %0d: live stop behind the cancelled head not elected", i));
      if (elect_t_of.exists(n)) fail($sformatf("reclaim case %0d: stop of another level elected", i));
      print_at(base + level + 20);
      quiesce(1'b1);
      if (!elect_t_of.exists(n)) fail($sformatf("reclaim case %0d: stop inserted during reclaim lost", i));
    end

    // the filler stops leave by election, which is quicker than cancelling them
    print_at(base + WINDOW + 10);
    quiesce(1'b1);
    check_quiet_registers();
  endtask

  // ELECT_LIMIT 8 with 44 stops on one level
  task automatic review_halt_resume();
    longint base;
    int e0;
    int remaining;
    int t0;
    int tombs[4];
    base = 410000;
    empty_ladders();
    set_config(base, 0, 8, 250);
    print_at(base + 100);
    wait_cycles(40);
    for (int i = 0; i < 44; i++) void'(insert_stop(0, i & 1, 1 + i, base + 105, i - 22));
    wait_orders();
    remaining = 44;
    e0 = elections_seen;
    print_at(base + 105);
    while (remaining > 0) begin
      t0 = cyc;
      while (elections_seen - e0 < (remaining > 8 ? 8 : remaining) && cyc - t0 < 3000) @(negedge clk);
      wait_cycles(80);
      if (elections_seen - e0 != (remaining > 8 ? 8 : remaining))
        fail($sformatf("halt resume: %0d elections in a cascade, expected %0d", elections_seen - e0,
                       remaining > 8 ? 8 : remaining));
      if (remaining >= 8) begin
        if (!mt_halt) fail("halt resume: no count halt after 8 elections");
        reg_expect(R_STATUS, {26'd0, 1'b1, remaining == 8, 1'b1, 1'b1, 1'b0, 1'b1});
        reg_expect(R_CASCADE_ELECTIONS, 32'd8);
      end
      remaining -= elections_seen - e0;
      e0 = elections_seen;
      if (mt_halt) reg_write(R_HALT_CLEAR, 32'h1);
    end
    quiesce(1'b1);

    // a count halt at the end of a level, with another crossed level pending; in the
    // second pass prints arrive during the halt between the two levels, in the third a
    // level of cancelled entries lies between them
    for (int pass = 0; pass < 3; pass++) begin
      wait_cycles(350);
      print_at(base + 100);
      wait_cycles(40);
      for (int i = 0; i < 8; i++) void'(insert_stop(0, i & 1, 200 + i, base + 105, 0));
      for (int i = 0; i < 3; i++) void'(insert_stop(0, 0, 300 + i, base + 130, 0));
      if (pass == 2) for (int i = 0; i < 4; i++) tombs[i] = insert_stop(0, 1, 500 + i, base + 118 + (i & 1), 0);
      wait_orders();
      if (pass == 2) begin
        for (int i = 0; i < 4; i++) void'(cancel_ref(tombs[i]));
        wait_orders();
      end
      e0 = elections_seen;
      print_at(base + 140);
      wait_cycles(120);
      if (elections_seen - e0 != 8 || !mt_halt)
        fail($sformatf("level-end halt pass %0d: %0d elections, halt %b", pass, elections_seen - e0, mt_halt));
      if (pass == 1) begin
        print_at(base + 106);
        print_at(base + 110, 9);
        print_at(base + 120, 21);
        print_at(base + 104, 40);
        wait_cycles(80);
      end
      print_at(base + 101);
      wait_cycles(40);
      remaining = insert_stop(0, 0, 400, base + 112, 0);
      expect_ack(remaining, REJECT_CROSSED);
      reg_write(R_HALT_CLEAR, 32'h1);
      t0 = cyc;
      while (elections_seen - e0 < 11 && cyc - t0 < 300) @(negedge clk);
      if (elections_seen - e0 != 11)
        fail($sformatf("level-end halt pass %0d: %0d of 3 pending stops elected in 300 cycles after HALT_CLEAR, with no new print",
                       pass, elections_seen - e0 - 8));
      quiesce(1'b1);
      print_at(base + 90);
      wait_cycles(100);
    end
    quiesce(1'b1);
    reg_write(R_ELECT_LIMIT, 0);
  endtask

  // matcher back-pressure and tombstone runs must not close the cascade
  task automatic review_backpressure();
    longint base;
    int e0;
    int t0;
    int keep[$];
    int all[$];
    base = 420000;
    empty_ladders();
    set_config(base, 0, 100, 120);
    print_at(base + 100);
    wait_cycles(40);
    for (int l = 105; l < 120; l++) for (int i = 0; i < 10; i++) void'(insert_stop(0, i & 1, l * 10 + i, base + l, 0));
    wait_orders();
    e0 = elections_seen;
    print_at(base + 119);
    t0 = cyc;
    while (elections_seen - e0 < 90 && cyc - t0 < 5000) @(negedge clk);
    elect_hold_low = 1'b1;
    mt_elect_ready = 1'b0;
    wait_cycles(200);
    if (elections_seen - e0 != 90) fail($sformatf("back-pressure: %0d elections while ready was low", elections_seen - e0));
    elect_hold_low = 1'b0;
    t0 = cyc;
    while (!mt_halt && cyc - t0 < 2000) @(negedge clk);
    wait_cycles(100);
    if (elections_seen - e0 != 100) fail($sformatf("back-pressure: %0d elections before the count halt, expected 100",
                                                     elections_seen - e0));
    reg_expect(R_CASCADE_ELECTIONS, 32'd100);
    reg_write(R_HALT_CLEAR, 32'h1);
    quiesce(1'b1);
    if (elections_seen - e0 != 150) fail($sformatf("back-pressure: %0d elections in all, expected 150", elections_seen - e0));

    // a long run of cancelled entries between live ones
    reg_write(R_ELECT_LIMIT, 20);
    print_at(base + 200);
    wait_cycles(40);
    for (int i = 0; i < 10; i++) void'(insert_stop(0, 0, 1 + i, base + 205, 0));
    for (int i = 0; i < 190; i++) all.push_back(insert_stop(0, 1, 100 + i, base + 206, 0));
    wait_orders();
    for (int i = 0; i < 180; i++) void'(cancel_ref(all[i]));
    wait_orders();
    e0 = elections_seen;
    print_at(base + 206);
    t0 = cyc;
    while (!mt_halt && cyc - t0 < 3000) @(negedge clk);
    wait_cycles(100);
    if (elections_seen - e0 != 20) fail($sformatf("tombstone run: %0d elections before the count halt, expected 20",
                                                    elections_seen - e0));
    reg_write(R_ELECT_LIMIT, 0);
    quiesce(1'b1);
  endtask

  // cancels need no level; reclaim finds every cancelled entry
  task automatic review_cancel_levels();
    longint base;
    int refs[$];
    int lvl[5];
    base = 430000;
    empty_ladders();
    set_config(base, 0, 0, 200);
    print_at(base + 500);
    wait_cycles(40);
    for (int i = 0; i < 60; i++) refs.push_back(insert_stop(i & 1, 0, 1 + i, (i & 1) ? base + 500 - 5 - i : base + 500 + 5 + i, 0));
    wait_orders();
    for (int i = 0; i < 60; i++) begin
      int j;
      int tmp;
      j = rnd_range(i, 59);
      tmp = refs[i];
      refs[i] = refs[j];
      refs[j] = tmp;
    end
    foreach (refs[i]) expect_of[cancel_ref(refs[i])] = CANCELLED;
    wait_orders();
    check_quiet_registers();
    reg_expect(R_FREE_ENTRIES, 32'd1024);
    reg_expect(R_STATUS, 32'h30);
    reg_write(R_WINDOW_BASE, base + 8);
    reg_expect(R_WINDOW_BASE, base + 8);
    reg_write(R_WINDOW_BASE, base);

    // cancelled entries inside a level are skipped in time order
    for (int i = 0; i < 5; i++) lvl[i] = insert_stop(0, i & 1, 900 + i, base + 520, i);
    wait_orders();
    expect_ack(cancel_ref(lvl[1]), CANCELLED);
    expect_ack(cancel_ref(lvl[3]), CANCELLED);
    print_at(base + 520);
    quiesce(1'b1);
    if (!elect_t_of.exists(lvl[0]) || !elect_t_of.exists(lvl[2]) || !elect_t_of.exists(lvl[4]) ||
        elect_t_of.exists(lvl[1]) || elect_t_of.exists(lvl[3]))
      fail("cancelled entries inside a level: wrong elections");
    check_quiet_registers();
  endtask

  // moving the window keeps the last print's full price
  task automatic review_window_move();
    int c[8];
    empty_ladders();
    set_config(1000, 0, 0, 200);
    print_at(2100);
    wait_cycles(100);
    reg_write(R_WINDOW_BASE, 1600);
    reg_expect(R_WINDOW_BASE, 1600);
    c[0] = insert_stop(0, 0, 1, 2200, 0);
    c[1] = insert_stop(1, 0, 2, 2300, 0);
    c[2] = insert_stop(1, 1, 3, 2000, 5);
    c[3] = insert_stop(0, 1, 4, 2050, -5);
    c[4] = insert_stop(0, 0, 7, 2100, 0);
    c[5] = insert_stop(1, 0, 8, 2097, 0);
    expect_ack(c[0], INSERTED);
    expect_ack(c[1], REJECT_CROSSED);
    expect_ack(c[2], INSERTED);
    expect_ack(c[3], REJECT_CROSSED);
    expect_ack(c[4], REJECT_CROSSED);
    expect_ack(c[5], INSERTED);
    reg_expect(R_LAST_PRINT, 2100);
    print_at(2150);
    quiesce(1'b1);
    if (elect_t_of.exists(c[0]) || elect_t_of.exists(c[2])) fail("window move: a print between the stops elected one");
    print_at(2200);
    quiesce(1'b1);
    print_at(1990);
    quiesce(1'b1);
    if (!elect_t_of.exists(c[0]) || !elect_t_of.exists(c[2]) || !elect_t_of.exists(c[5]))
      fail("window move: stops not elected");

    // and the same from below the window
    print_at(500);
    wait_cycles(100);
    reg_write(R_WINDOW_BASE, 200);
    c[6] = insert_stop(0, 0, 5, 600, 0);
    c[7] = insert_stop(1, 0, 6, 600, 0);
    expect_ack(c[6], INSERTED);
    expect_ack(c[7], REJECT_CROSSED);
    print_at(600);
    quiesce(1'b1);
    if (!elect_t_of.exists(c[6])) fail("window move: buy stop above the market not elected");
    check_quiet_registers();
  endtask

  // WINDOW_BASE writes meet a stream of inserts, and each insert is checked against one
  // base. The stops are crossed under every base used, so all of them must be
  // REJECT_CROSSED. The core refuses a write while an insert is in flight, so refusals
  // are allowed until the stream ends.
  task automatic review_base_race();
    int c[48];
    logic [31:0] rd;
    logic [31:0] base;
    bit err;
    bit done;
    empty_ladders();
    set_config(1000, 0, 0, 200);
    print_at(1500);
    wait_cycles(100);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 48; i++) c[i] = insert_stop(round, 0, 1 + i, round ? 1600 + i : 1400 - i, 0);
      for (int attempt = 0; attempt < 40; attempt++) begin
        base = 1100 - 10 * (attempt & 7);
        apb_do(1'b1, R_WINDOW_BASE, base, rd, err, done);
        if (done && !err) reg_base = base;
        if (ack_status_of.exists(c[47])) break;
        @(negedge clk);
      end
      for (int i = 0; i < 48; i++) expect_ack(c[i], REJECT_CROSSED);
      reg_write(R_WINDOW_BASE, 1000);
      reg_expect(R_WINDOW_BASE, 1000);
    end
    check_quiet_registers();
  endtask

  // WINDOW_BASE writes meet a stream of inserts that are crossed under the old base and
  // outside the window of the new one. Each insert is checked against one base, so in
  // acceptance order the acknowledgments are REJECT_CROSSED up to the write and
  // REJECT_WINDOW after it, and REJECT_WINDOW only once the write has been accepted. A
  // write is refused while an insert runs, so the stream is long enough for about a dozen
  // attempts.
  task automatic review_base_outside();
    localparam int STREAM = 160;
    int c[STREAM];
    int attempts;
    int status;
    int crossed;
    int outside;
    bit moved;
    bit order_ok;
    logic [31:0] rd;
    logic [31:0] base;
    bit err;
    bit done;
    empty_ladders();
    set_config(1000, 0, 0, 200);
    print_at(1500);
    wait_cycles(100);
    for (int round = 0; round < 2; round++) begin
      base = round ? 32'd500 : 32'd1450;
      for (int i = 0; i < STREAM; i++) c[i] = insert_stop(round, i & 1, 1 + i, round ? 1600 + i : 1400 - i, i);
      moved = 1'b0;
      base_other = base;
      attempts = 0;
      while (attempts < 40 && !moved && !ack_status_of.exists(c[STREAM-1])) begin
        apb_do(1'b1, R_WINDOW_BASE, base, rd, err, done);
        attempts++;
        if (done && !err) moved = 1'b1;
        @(negedge clk);
      end
      if (moved) begin
        base_other = reg_base;
        reg_base = base;
      end
      for (int i = 0; i < STREAM; i++) wait_ack(c[i]);
      base_other = -1;
      crossed = 0;
      outside = 0;
      order_ok = 1'b1;
      for (int i = 0; i < STREAM; i++) begin
        status = ack_status_of[c[i]];
        if (status == REJECT_CROSSED && outside > 0) order_ok = 1'b0;
        if (status == REJECT_CROSSED) crossed++;
        else if (status == REJECT_WINDOW) outside++;
        else fail($sformatf("base move round %0d: insert %0d acknowledged with status %0d", round, i, status));
      end
      if (!order_ok) fail($sformatf("base move round %0d: REJECT_CROSSED after REJECT_WINDOW", round));
      if (outside > 0 && !moved) fail($sformatf("base move round %0d: REJECT_WINDOW with the write refused", round));
      $display("base move round %0d: write accepted %b after %0d attempts, %0d crossed, %0d outside", round, moved,
               attempts, crossed, outside);
      reg_expect(R_WINDOW_BASE, moved ? base : 32'd1000);
      reg_write(R_WINDOW_BASE, 1000);
    end
    check_quiet_registers();
  endtask

  // Cancelled orders must not fill the store during a halt. Back to back outside a halt,
  // the same pairs are the R3 chains of the directed run.
  task automatic review_tombstone_fill();
    longint base;
    int cur[2];
    int nxt;
    int j;
    base = 440000;
    empty_ladders();
    set_config(base, 0, 2, 300);
    print_at(base + 100);
    wait_cycles(40);
    for (int i = 0; i < 5; i++) void'(insert_stop(0, 0, 1 + i, base + 105, 0));
    wait_orders();
    print_at(base + 105);
    wait_cycles(200);
    if (!mt_halt) fail("tombstone fill: no count halt");

    // two chains of pairs keep the gateway busy
    cur[0] = insert_stop(0, 1, 9, base + 300, 0);
    cur[1] = insert_stop(0, 0, 8, base + 301, 0);
    expect_of[cur[0]] = INSERTED;
    expect_of[cur[1]] = INSERTED;
    for (int i = 0; i < 1030; i++) begin
      j = i & 1;
      wait_ack(cur[j]);
      nxt = insert_stop(0, i & 1, 10 + (i % 99), base + 300 + (i % 200), 0);
      expect_of[nxt] = INSERTED;
      expect_of[cancel_ref(cur[j])] = CANCELLED;
      cur[j] = nxt;
    end
    wait_orders();
    if (!mt_halt) fail("tombstone fill: halt lost");
    reg_write(R_ELECT_LIMIT, 0);
    quiesce(1'b1);
    expect_ack(cancel_ref(cur[0]), CANCELLED);
    expect_ack(cancel_ref(cur[1]), CANCELLED);
    check_quiet_registers();
  endtask

  task automatic test_review();
    cycle_limit = 120000;
    init_bench();
    fork
      bypass_sweep();
      begin
        review_halt_resume();
        review_backpressure();
        review_cancel_levels();
        review_window_move();
        review_base_race();
        review_base_outside();
        review_tombstone_fill();
        review_reclaim();
      end
    join
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  task automatic pulse_resets(input bit core, input bit apb, input bit tap);
    fork
      begin
        if (core) begin
          @(negedge clk);
          rst_n = 1'b0;
          repeat (4) @(negedge clk);
          rst_n = 1'b1;
        end
      end
      begin
        if (apb) begin
          @(negedge pclk);
          presetn = 1'b0;
          repeat (4) @(negedge pclk);
          presetn = 1'b1;
        end
      end
      begin
        if (tap) begin
          @(negedge tck);
          trst_n = 1'b0;
          @(negedge tck);
          trst_n = 1'b1;
          mbist_request = 1'b0;
        end
      end
    join
  endtask

  // a reset combination in mid-traffic from a random state, then an access at once
  task automatic reset_scenario(input bit core, input bit apb, input bit tap);
    int band;
    int limit;
    logic [31:0] v;
    logic [63:0] d;
    int e0;
    band = rnd_range(60, 400);
    limit = rnd_range(0, 1) ? rnd_range(10, 40) : 0;
    if (live.size() == 0 && unacked.size() == 0 && gq_msg.size() == 0 && !gw_order_valid)
      reg_write(R_WINDOW_BASE, rnd_range(1000, 900000));
    reg_write(R_BAND_TICKS, band);
    reg_write(R_ELECT_LIMIT, limit);
    reg_write(R_QUIET_CYCLES, 300);
    matcher_on = 1'b1;
    matcher_dmin = 6;
    matcher_dmax = 30;
    matcher_jmin = 0;
    matcher_jmax = 3;
    ack_ready_pct = 75;
    elect_ready_pct = 75;
    staircase(rnd_range(0, 1), 30);
    start_traffic();
    run_with_halt_clears(rnd_range(150, 400));
    e0 = elections_seen;
    pulse_resets(core, apb, tap);
    fork
      begin
        reg_read(R_BAND_TICKS, v);
        if (v != (core ? 0 : band)) fail($sformatf("BAND_TICKS %0d after reset, expected %0d", v, core ? 0 : band));
      end
      begin
        if (tap) begin
          tap_idle();
          tap_dr(32, 64'h0, 1'b0, d);
          if (d[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE %h in the first scan after trst_n", d[31:0]));
        end
      end
      run_with_halt_clears(rnd_range(150, 400));
    join
    traffic_on = 1'b0;
    matcher_on = 1'b0;
    quiesce(1'b1);
    check_quiet_registers();
    reg_expect(R_ELECT_LIMIT, core ? 0 : limit);
    reg_expect(R_QUIET_CYCLES, core ? 64 : 300);
    if (!core && elections_seen == e0 && live.size() > 0) $display("note: no elections after the reset");
  endtask

  // rst_n at every third clk offset of an APB write and every fifth of a read, up to
  // well past the end of the transfer
  task automatic reset_during_apb();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rd;
    logic [31:0] v;
    bit err;
    bit done;
    int mid;
    mid = 0;
    for (int write = 1; write >= 0; write--) begin
      for (int off = 0; off < 75; off += write ? 3 : 5) begin
        old_value = rnd_range(1, 65535);
        new_value = rnd_range(1, 65535);
        reg_write(R_BAND_TICKS, old_value);
        fork
          apb_do(write[0], R_BAND_TICKS, new_value, rd, err, done);
          begin
            while (!apb_psel) @(negedge clk);
            repeat (off) @(negedge clk);
            rst_n = 1'b0;
            repeat (4) @(negedge clk);
            rst_n = 1'b1;
          end
        join
        if (!done || err) fail($sformatf("APB %s with rst_n at clk offset %0d: done %b pslverr %b", write ? "write" : "read",
                                         off, done, err));
        if (!write && rd != old_value && rd != 0)
          fail($sformatf("APB read with rst_n at offset %0d returned %h, expected %h or 0", off, rd, old_value));
        reg_read(R_BAND_TICKS, v);
        if (write && v != new_value && v != 0)
          fail($sformatf("APB write with rst_n at offset %0d left %h, expected %h or 0", off, v, new_value));
        if (!write && v != 0) fail($sformatf("BAND_TICKS %h after rst_n", v));
        reg_band = v;
        if (write && v == new_value) mid++;
      end
    end
    $display("rst_n across APB transfers: %0d writes landed after the reset", mid);
  endtask

  // presetn in each of the first eight pclk cycles of an APB write, then every third
  task automatic presetn_during_apb();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rd;
    logic [31:0] v;
    bit err;
    bit done;
    for (int off = 0; off < 16; off += (off < 8) ? 1 : 3) begin
      old_value = rnd_range(1, 65535);
      new_value = rnd_range(1, 65535);
      reg_write(R_BAND_TICKS, old_value);
      fork
        apb_do(1'b1, R_BAND_TICKS, new_value, rd, err, done);
        begin
          while (!apb_psel) @(negedge pclk);
          repeat (off) @(negedge pclk);
          presetn = 1'b0;
          repeat (4) @(negedge pclk);
          presetn = 1'b1;
        end
      join
      reg_read(R_BAND_TICKS, v);
      if (done && !err && v != new_value) fail($sformatf("write completed before presetn at offset %0d, then read %h", off, v));
      if (v != old_value && v != new_value) fail($sformatf("presetn at offset %0d: BAND_TICKS %h, expected %h or %h", off, v,
                                                    old_value, new_value));
      reg_band = v;
      reg_read(R_BAND_TICKS, v);
      if (v != reg_band) fail("a write abandoned by presetn landed later");
    end
  endtask

  // rst_n or trst_n in each cycle of the MBIST start crossing
  task automatic mbist_start_race(input bit use_trst, output int ran);
    logic [3:0] ir;
    logic [63:0] d;
    logic [STATUS_BITS-1:0] st;
    int cycles;
    int up0;
    int offsets[4];
    int off;
    // clk cycles after Update-DR is entered, with the update near +17. The runs use the
    // solid background alone, which is enough for a reset case.
    offsets = '{15, 17, 19, 34};
    ran = 0;
    foreach (offsets[k]) begin
      off = offsets[k];
      if (mbist_request) mbist_write(2'b00);
      up0 = tap_update_cyc;
      fork
        mbist_write(2'b11);
        begin
          while (tap_update_cyc == up0) @(negedge clk);
          repeat (off) @(negedge clk);
          if (use_trst) begin
            trst_n = 1'b0;
            #40;
            trst_n = 1'b1;
          end else begin
            rst_n = 1'b0;
            repeat (4) @(negedge clk);
            rst_n = 1'b1;
          end
        end
      join
      if (use_trst) begin
        mbist_request = 1'b0;
        tap_reset_tms();
      end
      wait_cycles(200);
      if (!mt_print_ready && use_trst) begin
        // trst_n during MBIST, after which the run finishes, its status stays readable
        // and the engine restarts empty
        mbist_wait_done(cycles, st);
        mbist_check_pass(st, cycles);
        check_empty_engine();
        ran++;
      end else if (!mt_print_ready) begin
        // rst_n during MBIST, as a second reset stops the run that started after the first
        fork
          pulse_resets(1'b1, 1'b0, 1'b0);
          begin
            while (rst_n) @(negedge clk);
            while (!rst_n) @(negedge clk);
            repeat (14) @(negedge clk);
            mbist_window = 1'b0;
          end
        join
        wait_cycles(200);
        tap_ir(I_MBIST_STATUS, ir);
        tap_dr(STATUS_BITS, 64'h0, 1'b0, d);
        if (d[0] || d[STATUS_BITS-1:2] != 0) fail($sformatf("MBIST_STATUS %h after rst_n stopped the run", d[STATUS_BITS-1:0]));
        ran++;
      end else begin
        // Nothing may start from here on. After trst_n only the busy bit is shifted out.
        mbist_window = 1'b0;
        wait_cycles(200);
        tap_ir(I_MBIST_STATUS, ir);
        tap_dr(use_trst ? 2 : STATUS_BITS, 64'h0, 1'b0, d);
        if (d[0]) fail($sformatf("MBIST busy with the ports up after %s at offset %0d", use_trst ? "trst_n" : "rst_n", off));
        if (!use_trst && d[STATUS_BITS-1:2] != 0)
          fail($sformatf("MBIST_STATUS %h: pass and fail bits not cleared by rst_n at offset %0d", d[STATUS_BITS-1:0], off));
      end
    end
    $display("%s across the MBIST start: a run started at %0d of 4 offsets", use_trst ? "trst_n" : "rst_n", ran);
    if (mbist_request) mbist_write(2'b00);
  endtask

  function automatic logic [31:0] reset_value(logic [11:0] addr);
    case (addr)
      R_ID:           return ID_VALUE;
      R_QUIET_CYCLES: return 32'd64;
      R_STATUS:       return 32'h30;
      R_FREE_ENTRIES: return ENTRIES;
      default:        return 32'h0;
    endcase
  endfunction

  // An APB write waits in the bridge while MBIST holds the core, and rst_n, presetn and
  // trst_n fall together, lag clk cycles after a pclk rise. The master drops psel and
  // penable with presetn. The falls are placed 250 ps after a clk fall, which keeps every
  // edge of the three resets off the edges of all three clocks.
  task automatic stale_apb_write(input logic [11:0] addr, input logic [31:0] value, input int lag);
    logic [31:0] rd;
    logic [31:0] v;
    bit err;
    bit done;
    int t0;
    mbist_write(2'b11);
    t0 = cyc;
    while (mt_print_ready && cyc - t0 < 100) @(negedge clk);
    if (mt_print_ready) begin
      fail("stale APB write: MBIST did not start");
      mbist_window = 1'b0;
      return;
    end

    fork
      apb_do(1'b1, addr, value, rd, err, done);
      begin
        while (!apb_penable) @(posedge pclk);
        repeat (2) @(posedge pclk);
        repeat (lag + 1) @(negedge clk);
        #0.25;
        rst_n = 1'b0;
        presetn = 1'b0;
        trst_n = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        fork
          begin
            #(4.0 * clk_period_ns);
            rst_n = 1'b1;
          end
          begin
            #40;
            presetn = 1'b1;
          end
          begin
            #80;
            trst_n = 1'b1;
          end
        join
      end
    join
    mbist_request = 1'b0;
    if (done) fail($sformatf("stale APB write of %h: completed across presetn", addr));

    // ports back, then every register at its reset value
    t0 = cyc;
    while (!mt_print_ready && cyc - t0 < 200) @(negedge clk);
    wait_cycles(4);
    mbist_window = 1'b0;
    tap_idle();
    for (int a = 0; a <= R_CASCADE_ELECTIONS; a += 4) begin
      reg_read(12'(a), v);
      if (v !== reset_value(12'(a)))
        fail($sformatf("write of %h to %h pending across all three resets at clk lag %0d: register %h reads %h, expected %h",
                       value, addr, lag, a, v, reset_value(12'(a))));
    end
  endtask

  task automatic test_resets();
    int ran;
    int cycles;
    logic [STATUS_BITS-1:0] st;
    logic [3:0] ir;
    logic [63:0] d;
    int s[40];
    cycle_limit = 120000;
    init_bench();
    set_config(200000, 0, 0, 300);
    print_at(200000 + WINDOW / 2);

    // each reset alone and together, at its minimum length, in mid-traffic
    reset_scenario(1'b1, 1'b0, 1'b0);
    reset_scenario(1'b0, 1'b1, 1'b0);
    reset_scenario(1'b0, 1'b0, 1'b1);
    reset_scenario(1'b1, 1'b1, 1'b1);
    reset_scenario(1'b1, 1'b1, 1'b0);
    reset_scenario(1'b0, 1'b1, 1'b1);
    reset_scenario(1'b1, 1'b0, 1'b1);

    // resets across the transfers between clocks
    $display("resets: mid-traffic cases done at cycle %0d", cyc);
    reset_during_apb();
    $display("resets: rst_n across APB done at cycle %0d", cyc);
    presetn_during_apb();
    $display("resets: presetn across APB done at cycle %0d", cyc);
    mbist_start_race(1'b0, ran);
    mbist_start_race(1'b1, ran);
    $display("resets: MBIST start races done at cycle %0d", cyc);

    // trst_n during MBIST, unless a late offset of its race above started a run
    if (ran == 0) begin
      mbist_write(2'b11);
      wait_cycles(800);
      pulse_resets(1'b0, 1'b0, 1'b1);
      tap_idle();
      mbist_wait_done(cycles, st);
      mbist_check_pass(st, cycles);
      check_empty_engine();
    end

    // The runs below use the solid background alone, which is enough for these reset
    // cases. The full run has its own test.

    // after an MBIST run: trst_n alone writes no macro and starts nothing
    mbist_write(2'b00);
    mbist_write(2'b11);
    mbist_wait_done(cycles, st);
    mbist_check_pass(st, cycles);
    set_config(250000, 0, 0, 300);
    print_at(250000 + 500);
    for (int i = 0; i < 20; i++) s[i] = insert_stop(i & 1, i % 3 == 0, 10 + i, 250000 + ((i & 1) ? 480 - i : 520 + i), i);
    wait_orders();
    pulse_resets(1'b0, 1'b0, 1'b1);
    tap_idle();
    wait_cycles(300);
    tap_ir(I_MBIST_STATUS, ir);
    tap_dr(STATUS_BITS, 64'h0, 1'b0, d);
    if (d[1:0] != 2'b10 || d[MACROS+1:2] != {MACROS{1'b1}} || d[STATUS_BITS-1:MACROS+2] != 0)
      fail($sformatf("MBIST_STATUS %h after trst_n alone, expected done and all passed", d[STATUS_BITS-1:0]));
    check_quiet_registers();
    print_at(250000 + 600);
    print_at(250000 + 400, 40);
    quiesce(1'b1);
    for (int i = 0; i < 20; i++) if (!elect_t_of.exists(s[i])) fail($sformatf("stop %0d lost after trst_n alone", i));

    // rst_n alone after an MBIST run, with the request still high
    mbist_write(2'b11);
    mbist_wait_done(cycles, st);
    mbist_check_pass(st, cycles);
    pulse_resets(1'b1, 1'b0, 1'b0);
    wait_cycles(300);
    check_empty_engine();

    // rst_n in the middle of an MBIST run, which stops it and clears the status. The
    // request, still high, starts nothing.
    mbist_write(2'b00);
    mbist_write(2'b11);
    wait_cycles(600);
    fork
      pulse_resets(1'b1, 1'b0, 1'b0);
      begin
        while (rst_n) @(negedge clk);
        while (!rst_n) @(negedge clk);
        repeat (14) @(negedge clk);
        mbist_window = 1'b0;
      end
    join
    wait_cycles(200);
    tap_ir(I_MBIST_STATUS, ir);
    tap_dr(STATUS_BITS, 64'h0, 1'b0, d);
    if (d[0] || d[STATUS_BITS-1:2] != 0) fail($sformatf("MBIST_STATUS %h after rst_n stopped the run", d[STATUS_BITS-1:0]));
    mbist_write(2'b11);
    wait_cycles(400);
    mbist_write(2'b00);
    check_empty_engine();

    // an APB write left in the bridge by MBIST, then all three resets together
    stale_apb_write(R_ELECT_LIMIT, 32'd2, 0);
    stale_apb_write(R_ELECT_LIMIT, 32'd2, 3);
    stale_apb_write(R_ELECT_LIMIT, 32'd2, 7);
    stale_apb_write(R_WINDOW_BASE, 32'd7000, 2);
    stale_apb_write(R_BAND_TICKS, 32'd5, 4);
    stale_apb_write(R_QUIET_CYCLES, 32'd99, 6);
    $display("resets: stale APB writes done at cycle %0d", cyc);
  endtask

  // ==========================================================================
  // Test: HALT_CLEAR against the phase of a limit
  // ==========================================================================

  localparam int PHASE_LEVEL = 310;
  localparam int PHASE_BAND  = 20;
  localparam int PHASE_LIMIT = 4;
  localparam int PHASE_STOPS = PHASE_LIMIT + 2;
  localparam int PCLK_PS     = 10000;

  // kinds of pass
  localparam int PHASE_PENDING = 0;
  localparam int PHASE_QUIET   = 1;
  localparam int PHASE_COUNT   = 2;

  // the pass in progress
  int phase_anchor;
  int phase_taken;
  int phase_rise;
  int phase_fall;
  int phase_crefs[$];
  int phase_lands = -1;

  // cyc after the first clk rise later than t_ps
  function automatic int cycle_after(longint t_ps);
    longint period_ps;
    period_ps = longint'(clk_period_ns * 1000.0);
    return cyc + int'((t_ps - clk_rise_ps) / period_ps) + 1;
  endfunction

  function automatic string phase_name(int kind);
    case (kind)
      PHASE_PENDING: return "band sweep, stops pending";
      PHASE_QUIET:   return "band sweep, quiet time";
      default:       return "count sweep";
    endcase
  endfunction

  function automatic string phase_when(int kind, int clear_at);
    string cycles;
    cycles = (clear_at == 1 || clear_at == -1) ? "cycle" : "cycles";
    if (clear_at == 0) return $sformatf("%s, clear in the cycle of the print", phase_name(kind));
    if (clear_at < 0) return $sformatf("%s, clear %0d %s before the print", phase_name(kind), -clear_at, cycles);
    return $sformatf("%s, clear %0d %s after the print", phase_name(kind), clear_at, cycles);
  endfunction

  function automatic int phase_elected_by(int t);
    int n;
    n = 0;
    foreach (phase_crefs[i]) begin
      if (elect_t_of.exists(phase_crefs[i]) && elect_t_of[phase_crefs[i]] <= t) n++;
    end
    return n;
  endfunction

  task automatic phase_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    while (!mt_print_ready) @(negedge clk);
    wait_cycles(2);
  endtask

  // The clear is queued at a pclk fall, and the bridge takes it at the pclk rise one and
  // a half periods later. The cycles of a pass are counted from the first clk rise after
  // that (the anchor), so the clear arrives in the same cycle of every pass whatever the
  // phase of the two clocks. The prints are placed against the anchor before the write
  // starts, lead pclk periods ahead of it.
  task automatic phase_plan(input int lead, output longint push_ps);
    @(negedge pclk);
    push_ps = now_ps() + 64'(lead * PCLK_PS);
    phase_anchor = cycle_after(push_ps + 64'(PCLK_PS * 3 / 2));
  endtask

  // One pass. The print beyond the band (band sweeps) or the print whose elections
  // reach ELECT_LIMIT (count sweep) is taken at cycle anchor + offset.
  task automatic phase_pass(input int kind, input int offset);
    longint push_ps;
    int rise0;
    int falls0;
    phase_reset();
    rise0 = halt_rise_t;
    falls0 = halt_falls;
    if (kind == PHASE_COUNT) reg_write(R_ELECT_LIMIT, PHASE_LIMIT);
    else reg_write(R_BAND_TICKS, PHASE_BAND);
    phase_crefs.delete();
    for (int i = 0; i < (kind == PHASE_QUIET ? 2 : PHASE_STOPS); i++)
      phase_crefs.push_back(insert_stop(0, i & 1, 10 + i, PHASE_LEVEL, i - 2));
    wait_orders();
    elect_hold_low = (kind == PHASE_PENDING);
    phase_plan(offset < -20 ? 12 : 5, push_ps);

    // the crossing print opens the cascade 24 cycles ahead of the one beyond the band
    case (kind)
      PHASE_PENDING: begin
        queue_print(PHASE_LEVEL, phase_anchor + offset - 24);
        queue_print(PHASE_LEVEL + PHASE_BAND + 1, phase_anchor + offset);
      end
      PHASE_QUIET: begin
        queue_print(PHASE_LEVEL, phase_anchor + offset - 24);
        queue_print(PHASE_LEVEL - PHASE_BAND - 1, phase_anchor + offset);
      end
      default: queue_print(PHASE_LEVEL, phase_anchor + offset);
    endcase

    while (now_ps() < push_ps) @(negedge pclk);
    if (apb_busy || apbq_addr.size() > 0) fail("clear phase: APB not idle when the clear is due");
    reg_write(R_HALT_CLEAR, 32'h1);
    while (cyc < phase_anchor + offset + 40) @(negedge clk);
    phase_taken = pr_t[(n_prints - 1) % PRINT_LOG];
    phase_rise = (halt_rise_t != rise0) ? halt_rise_t : -1;
    phase_fall = (halt_falls != falls0) ? halt_fall_t : -1;
  endtask

  // the rest of the pass, once the clear has been judged
  task automatic phase_finish(input int kind, input bit stood);
    int t0;
    if (stood) reg_write(R_HALT_CLEAR, 32'h1);
    elect_hold_low = 1'b0;
    t0 = cyc;
    while (phase_elected_by(cyc) < phase_crefs.size() && cyc - t0 < 200) @(negedge clk);
    if (phase_elected_by(cyc) != phase_crefs.size())
      fail($sformatf("%s: %0d of %0d stops elected after the halt", phase_name(kind), phase_elected_by(cyc),
                     phase_crefs.size()));
  endtask

  task automatic phase_sweep(input int kind);
    string name;
    int delay;
    int lands;
    int clear_at;
    int stood;
    int lowered;
    int e_fall;
    logic [31:0] v;
    logic [31:0] status;
    name = phase_name(kind);

    // The clear first meets a halt that has stood for a while and lowers it. This gives
    // the halt's delay from its print and the clear's cycle from the anchor. The pass
    // needs the longer lead of phase_pass, because its prints come well before the clear.
    phase_pass(kind, -60);
    if (phase_rise < 0 || phase_fall < 0 || phase_fall <= phase_rise) begin
      fail($sformatf("%s: reference pass saw halt rise %0d fall %0d, print at %0d", name, phase_rise, phase_fall,
                     phase_taken));
      return;
    end
    delay = phase_rise - phase_taken;
    lands = phase_fall - phase_anchor;
    if (phase_lands >= 0 && lands != phase_lands)
      fail($sformatf("%s: clear lowers the halt %0d cycles after its anchor, %0d in the sweep before", name, lands,
                     phase_lands));
    phase_lands = lands;
    phase_finish(kind, 1'b0);

    // from 9 cycles before the print to 8 cycles after the halt
    stood = 0;
    lowered = 0;
    for (int offset = lands + 8; offset >= lands - delay - 9; offset--) begin
      phase_pass(kind, offset);
      clear_at = phase_anchor + lands - 1 - phase_taken;
      if (phase_taken != phase_anchor + offset) begin
        fail($sformatf("%s: print taken at cycle %0d, placed at %0d", name, phase_taken, phase_anchor + offset));
        continue;
      end

      // a clear that arrives before the halt, or in its cycle, has no effect
      if (phase_rise < 0) begin
        fail($sformatf("%s: mt_halt did not rise", phase_when(kind, clear_at)));
        phase_finish(kind, 1'b0);
        continue;
      end
      if (phase_rise != phase_taken + delay)
        fail($sformatf("%s: mt_halt rose %0d cycles after the print, expected %0d", phase_when(kind, clear_at),
                       phase_rise - phase_taken, delay));
      if (phase_rise >= phase_anchor + lands) begin
        stood++;
        if (phase_fall >= 0)
          fail($sformatf("%s: halt lowered at cycle %0d by a clear that met no halt", phase_when(kind, clear_at),
                         phase_fall));
        status = {26'd0, 1'b1, kind == PHASE_QUIET, 1'b1, kind == PHASE_COUNT, kind != PHASE_COUNT, 1'b1};
        reg_read(R_STATUS, v);
        if (v != status)
          fail($sformatf("%s: STATUS %h while halted, expected %h", phase_when(kind, clear_at), v, status));
        if (kind == PHASE_COUNT) begin
          reg_expect(R_CASCADE_ELECTIONS, PHASE_LIMIT);
          if (phase_elected_by(cyc) != PHASE_LIMIT)
            fail($sformatf("%s: %0d elections in the halted cascade, expected %0d", phase_when(kind, clear_at),
                           phase_elected_by(cyc), PHASE_LIMIT));
        end
        phase_finish(kind, 1'b1);
        if (kind == PHASE_QUIET) reg_expect(R_STATUS, 32'h30);
        if (kind == PHASE_COUNT) reg_expect(R_CASCADE_ELECTIONS, PHASE_STOPS - PHASE_LIMIT);
      end else begin
        lowered++;

        // the halt was raised before the clear arrived, which lowers it in its own cycle
        if (phase_fall != phase_anchor + lands)
          fail($sformatf("%s: mt_halt fell at cycle %0d, expected %0d", phase_when(kind, clear_at), phase_fall,
                         phase_anchor + lands));
        if (kind == PHASE_COUNT) begin
          e_fall = phase_elected_by(phase_fall);
          if (e_fall != PHASE_LIMIT)
            fail($sformatf("%s: %0d elections by the end of the halt, expected %0d", phase_when(kind, clear_at),
                           e_fall, PHASE_LIMIT));

          // the stops left over are counted in the cascade that the clear opened, which
          // then closes by quiet time
          phase_finish(kind, 1'b0);
          reg_expect(R_CASCADE_ELECTIONS, PHASE_STOPS - PHASE_LIMIT);
          wait_cycles(80);
        end
        status = {26'd0, 1'b1, kind != PHASE_PENDING, kind == PHASE_PENDING, 3'b000};
        reg_read(R_STATUS, v);
        if (v != status)
          fail($sformatf("%s: STATUS %h after the clear, expected %h", phase_when(kind, clear_at), v, status));
        if (kind != PHASE_COUNT) phase_finish(kind, 1'b0);
      end
    end
    $display("%s: halt %0d cycles after the print, clear lowers it %0d cycles after the anchor, %0d passes (halt stood in %0d, lowered in %0d)",
             name, delay, lands, stood + lowered, stood, lowered);
  endtask

  function automatic void phase_in_order(string what, int crefs[$]);
    elected_in_order($sformatf("sell write-back, %s", what), crefs);
  endfunction

  // A count halt in the second crossed sell level, which the walk takes from the sweep's
  // read-ahead copy. While halted, the level written back refuses inserts as crossed,
  // reclaim unlinks a cancelled entry of it, and an insert below the print rests. After
  // the clear the rest of the level follows in time priority, and once the market has
  // moved above it the level takes new stops and a print that crosses it again.
  task automatic phase_sell_writeback();
    int upper[8];
    int lower[6];
    int fresh[2];
    int below;
    int cref;
    int t0;
    int e0;
    int order[$];
    phase_reset();
    reg_write(R_ELECT_LIMIT, 10);
    for (int i = 0; i < 8; i++) upper[i] = insert_stop(1, i & 1, 20 + i, PHASE_LEVEL + 2, i);
    for (int i = 0; i < 6; i++) lower[i] = insert_stop(1, i & 1, 30 + i, PHASE_LEVEL, -i);
    wait_orders();
    e0 = elections_seen;
    print_at(PHASE_LEVEL - 10);
    t0 = cyc;
    while (!mt_halt && cyc - t0 < 200) @(negedge clk);
    wait_cycles(20);
    if (!mt_halt || elections_seen - e0 != 10)
      fail($sformatf("sell write-back: halt %b after %0d elections, expected a count halt after 10", mt_halt,
                     elections_seen - e0));

    cref = insert_stop(1, 0, 40, PHASE_LEVEL, 0);
    expect_ack(cref, REJECT_CROSSED);
    below = insert_stop(1, 1, 41, PHASE_LEVEL - 11, 0);
    expect_ack(below, INSERTED);
    cref = cancel_ref(lower[3]);
    expect_ack(cref, CANCELLED);
    check_quiet_registers();
    reg_write(R_HALT_CLEAR, 32'h1);
    quiesce(1'b0);
    foreach (upper[i]) order.push_back(upper[i]);
    foreach (lower[i]) if (i != 3) order.push_back(lower[i]);
    phase_in_order("the crossed levels", order);
    if (elect_t_of.exists(lower[3])) fail("sell write-back: cancelled stop elected");
    if (elect_t_of.exists(below)) fail("sell write-back: stop below the print elected");

    print_at(PHASE_LEVEL + 20);
    wait_cycles(40);
    for (int i = 0; i < 2; i++) fresh[i] = insert_stop(1, i, 50 + i, PHASE_LEVEL, 0);
    expect_of[fresh[0]] = INSERTED;
    expect_ack(fresh[1], INSERTED);
    print_at(PHASE_LEVEL - 1);
    quiesce(1'b0);
    order = '{fresh[0], fresh[1]};
    phase_in_order("the level filled again", order);
    check_quiet_registers();
  endtask

  task automatic test_clear_phase();
    cycle_limit = 60000;
    init_bench();
    phase_sweep(PHASE_PENDING);
    phase_sweep(PHASE_QUIET);
    phase_sweep(PHASE_COUNT);
    phase_sell_writeback();
    $display("clear phase: %0d mismatches", errors);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    rng = rng ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(rnd());
    next_cref = seed * 1000000;
    if (!(test_name inside {"workload", "mbist", "mbist_fault", "random", "directed", "review", "resets", "registers",
                             "clear_phase"})) begin
      fail($sformatf("unknown test '%s'", test_name));
      finish_bench();
    end
  end

  // each test is its own process, so that no generated function grows too large
  initial begin
    #1;
    if (test_name == "workload") begin
      test_workload();
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "mbist") begin
      test_mbist();
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "mbist_fault") begin
      test_mbist_fault();
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "random") begin
      test_random();
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "directed") begin
      test_directed();
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "review") begin
      test_review();
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "resets") begin
      test_resets();
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "registers") begin
      test_registers();
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "clear_phase") begin
      test_clear_phase();
      finish_bench();
    end
  end

endmodule

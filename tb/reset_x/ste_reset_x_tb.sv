// ============================================================================
// ste_reset_x_tb.sv : no unknown at the ste outputs after reset
// ============================================================================

`timescale 1ps / 1ps

module ste_reset_x_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam int CLK_PERIOD  = 1205;
  localparam int PCLK_PERIOD = 10000;
  localparam int TCK_PERIOD  = 40000;

  // Edges of clk fall on 0 and 3 modulo 5 ps, of pclk on 1 and of tck on 2, so
  // no two clocks share an edge and the samples at the falling clk edge never
  // race an update in another domain.
  localparam int PCLK_OFFSET = 311;
  localparam int TCK_OFFSET  = 7777;

  // check table
  localparam int CHECKS         = 12;
  localparam int GW_ORDER_READY = 0;
  localparam int GW_ACK_VALID   = 1;
  localparam int MT_PRINT_READY = 2;
  localparam int MT_ELECT_VALID = 3;
  localparam int MT_HALT        = 4;
  localparam int APB_PREADY     = 5;
  localparam int APB_PSLVERR    = 6;
  localparam int TAP_TDO        = 7;
  localparam int SCAN_OUT       = 8;
  localparam int GW_ACK_DATA    = 9;
  localparam int MT_ELECT_DATA  = 10;
  localparam int APB_PRDATA     = 11;
  localparam int ALWAYS_CHECKED = 9;

  localparam int RST_N   = 0;
  localparam int PRESETN = 1;
  localparam int TRST_N  = 2;

  // register read after the resets, margin and timeout in pclk cycles
  localparam logic [11:0] ELECT_LIMIT_ADDRESS = 12'h00C;
  localparam int          READ_MARGIN         = 10;
  localparam int          READ_TIMEOUT        = 64;

  logic         clk;
  logic         rst_n;
  logic         gw_order_valid;
  wire          gw_order_ready;
  logic [127:0] gw_order_data;
  wire          gw_ack_valid;
  logic         gw_ack_ready;
  wire  [63:0]  gw_ack_data;
  logic         mt_print_valid;
  wire          mt_print_ready;
  logic [63:0]  mt_print_data;
  wire          mt_elect_valid;
  logic         mt_elect_ready;
  wire  [127:0] mt_elect_data;
  wire          mt_halt;
  logic         pclk;
  logic         presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         tck;
  logic         trst_n;
  logic         tap_tms;
  logic         tap_tdi;
  wire          tap_tdo;
  logic         scan_en;
  logic [11:0]  scan_in;
  wire  [11:0]  scan_out;

  ste u_ste (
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
  // Power-up deposit
  // ==========================================================================

  // deposit_bridge() is written by run_reset_x.sh for the view being run.
  `include "reset_x_deposit.svh"

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string  skip_reset;
  string  power_up;
  int     rst_n_cycles;
  int     presetn_cycles;
  int     presetn_delay;
  longint presetn_fall;
  int     trst_n_cycles;
  int     reset_cycles [3];
  longint release_time [3];
  longint last_release;
  int     check_cycles;
  longint check_end;
  int     sink_ready;
  int     tms_idle;

  initial begin
    rst_n_cycles   = 4;
    presetn_cycles = 4;
    presetn_delay  = 0;
    trst_n_cycles  = 1;
    check_cycles   = 2000;
    sink_ready     = 1;
    tms_idle       = 1;
    skip_reset     = "";
    power_up       = "";
    void'($value$plusargs("rst_n_cycles=%d", rst_n_cycles));
    void'($value$plusargs("presetn_cycles=%d", presetn_cycles));
    void'($value$plusargs("presetn_delay=%d", presetn_delay));
    void'($value$plusargs("trst_n_cycles=%d", trst_n_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    void'($value$plusargs("skip_reset=%s", skip_reset));
    void'($value$plusargs("power_up=%s", power_up));
    void'($value$plusargs("sink_ready=%d", sink_ready));
    void'($value$plusargs("tms=%d", tms_idle));
    reset_cycles[RST_N]   = rst_n_cycles;
    reset_cycles[PRESETN] = presetn_cycles;
    reset_cycles[TRST_N]  = trst_n_cycles;

    if (skip_reset != "" && skip_reset != "rst_n" && skip_reset != "presetn" && skip_reset != "trst_n") begin
      $fatal(1, "reset-x: unknown +skip_reset=%s", skip_reset);
    end
    if (power_up != "" && power_up != "stale_write") begin
      $fatal(1, "reset-x: unknown +power_up=%s", power_up);
    end
    if (reset_cycles[RST_N] < 1 || reset_cycles[PRESETN] < 1 || reset_cycles[TRST_N] < 1 || check_cycles < 1) begin
      $fatal(1, "reset-x: reset and check lengths must be at least one cycle");
    end
    if (presetn_delay < 0 || (presetn_delay > 0 && skip_reset == "presetn")) begin
      $fatal(1, "reset-x: +presetn_delay=%0d does not fit this run", presetn_delay);
    end

    release_time[RST_N]   = longint'(reset_cycles[RST_N]) * CLK_PERIOD;
    presetn_fall          = longint'(presetn_delay) * PCLK_PERIOD;
    release_time[PRESETN] = presetn_fall + longint'(reset_cycles[PRESETN]) * PCLK_PERIOD;
    release_time[TRST_N]  = longint'(reset_cycles[TRST_N]) * TCK_PERIOD;
    last_release = release_time[RST_N];
    for (int i = 1; i < 3; i++) begin
      if (release_time[i] > last_release) begin
        last_release = release_time[i];
      end
    end
    check_end = last_release + longint'(check_cycles) * CLK_PERIOD;

    // idle inputs
    // By default the sinks are ready and the TAP is parked in Test-Logic-Reset.
    gw_order_valid = 1'b0;
    gw_order_data  = '0;
    gw_ack_ready   = (sink_ready != 0);
    mt_print_valid = 1'b0;
    mt_print_data  = '0;
    mt_elect_ready = (sink_ready != 0);
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'b0;
    apb_paddr      = '0;
    apb_pwdata     = '0;
    tap_tms        = (tms_idle != 0);
    tap_tdi        = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;

    // reset pins
    rst_n   = (skip_reset == "rst_n") ? 1'b1 : 1'b0;
    presetn = (skip_reset == "presetn" || presetn_delay > 0) ? 1'b1 : 1'b0;
    trst_n  = (skip_reset == "trst_n") ? 1'b1 : 1'b0;

    // power-up state
    // A write of 2 to ELECT_LIMIT is left pending in the bridge, as a
    // request that the core has not yet acknowledged. Every other flop stays
    // unknown.
    if (power_up == "stale_write") begin
      deposit_bridge(1'b1, 1'b1, ELECT_LIMIT_ADDRESS, 32'd2, 1'b0);
    end

    $display("reset-x: rst_n low %0d clk, presetn low %0d pclk, trst_n low %0d tck, %0d clk cycles checked",
             reset_cycles[RST_N], reset_cycles[PRESETN], reset_cycles[TRST_N], check_cycles);
    if (skip_reset != "") begin
      $display("reset-x: %s is never asserted", skip_reset);
    end
    if (presetn_delay > 0) begin
      $display("reset-x: presetn falls after %0d pclk", presetn_delay);
    end
    if (power_up == "stale_write") begin
      $display("reset-x: bridge holds a write of 2 to ELECT_LIMIT at power-up, every other flop unknown");
    end
    $display("reset-x: gw_ack_ready and mt_elect_ready %0d, tap_tms %0d", sink_ready != 0, tms_idle != 0);
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD - CLK_PERIOD / 2) clk = 1'b1;
      #(CLK_PERIOD / 2) clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET);
    forever begin
      #(PCLK_PERIOD / 2) pclk = ~pclk;
    end
  end

  initial begin
    tck = 1'b0;
    #(TCK_OFFSET);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2) tck = 1'b0;
      #(TCK_PERIOD / 2);
    end
  end

  // reset release
  // The low time of each pin is counted in its own clock.
  initial begin
    #1;
    #(release_time[RST_N] - 1) rst_n = 1'b1;
  end

  initial begin
    #1;
    if (presetn_delay > 0) begin
      #(presetn_fall - 1) presetn = 1'b0;
      #(release_time[PRESETN] - presetn_fall) presetn = 1'b1;
    end else begin
      #(release_time[PRESETN] - 1) presetn = 1'b1;
    end
  end

  initial begin
    #1;
    #(release_time[TRST_N] - 1) trst_n = 1'b1;
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  logic        read_done;
  logic [31:0] read_data;
  logic        read_error;
  longint      read_time;

  initial begin
    read_done = 1'b0;
    #1;
    #(last_release - 1 + longint'(READ_MARGIN) * PCLK_PERIOD);

    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = ELECT_LIMIT_ADDRESS;
    @(negedge pclk);
    apb_penable = 1'b1;

    for (int cycle = 0; cycle < READ_TIMEOUT && !read_done; cycle++) begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        read_data  = apb_prdata;
        read_error = apb_pslverr;
        read_time  = $time;
        read_done  = 1'b1;
      end
    end

    // The transfer ends at the next rising pclk edge.
    if (read_done) begin
      @(negedge pclk);
    end else begin
      $display("reset-x: no apb_pready within %0d pclk of the ELECT_LIMIT read", READ_TIMEOUT);
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = '0;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  longint clk_edges;
  int     samples [CHECKS];
  int     failures [CHECKS];
  longint known_from [CHECKS];
  logic   [CHECKS-1:0] unknown;
  logic   [CHECKS-1:0] qualified;

  initial begin
    clk_edges = 0;
    for (int k = 0; k < CHECKS; k++) begin
      samples[k]    = 0;
      failures[k]   = 0;
      known_from[k] = -1;
    end
  end

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
  end

  function automatic string check_name(int k);
    case (k)
      GW_ORDER_READY : return "gw_order_ready";
      GW_ACK_VALID   : return "gw_ack_valid";
      MT_PRINT_READY : return "mt_print_ready";
      MT_ELECT_VALID : return "mt_elect_valid";
      MT_HALT        : return "mt_halt";
      APB_PREADY     : return "apb_pready";
      APB_PSLVERR    : return "apb_pslverr";
      TAP_TDO        : return "tap_tdo";
      SCAN_OUT       : return "scan_out";
      GW_ACK_DATA    : return "gw_ack_data";
      MT_ELECT_DATA  : return "mt_elect_data";
      default        : return "apb_prdata";
    endcase
  endfunction

  function automatic int check_reset(int k);
    case (k)
      APB_PREADY, APB_PSLVERR, APB_PRDATA : return PRESETN;
      TAP_TDO                             : return TRST_N;
      default                             : return RST_N;
    endcase
  endfunction

  function automatic string reset_name(int r);
    case (r)
      RST_N   : return "rst_n";
      PRESETN : return "presetn";
      default : return "trst_n";
    endcase
  endfunction

  function automatic string check_value(int k);
    case (k)
      GW_ORDER_READY : return $sformatf("%b", gw_order_ready);
      GW_ACK_VALID   : return $sformatf("%b", gw_ack_valid);
      MT_PRINT_READY : return $sformatf("%b", mt_print_ready);
      MT_ELECT_VALID : return $sformatf("%b", mt_elect_valid);
      MT_HALT        : return $sformatf("%b", mt_halt);
      APB_PREADY     : return $sformatf("%b", apb_pready);
      APB_PSLVERR    : return $sformatf("%b", apb_pslverr);
      TAP_TDO        : return $sformatf("%b", tap_tdo);
      SCAN_OUT       : return $sformatf("%h", scan_out);
      GW_ACK_DATA    : return $sformatf("%h", gw_ack_data);
      MT_ELECT_DATA  : return $sformatf("%h", mt_elect_data);
      default        : return $sformatf("%h", apb_prdata);
    endcase
  endfunction

  // A data bus counts only while its valid is high, every other output always.
  task automatic sample();
    longint start;

    unknown[GW_ORDER_READY] = $isunknown(gw_order_ready);
    unknown[GW_ACK_VALID]   = $isunknown(gw_ack_valid);
    unknown[MT_PRINT_READY] = $isunknown(mt_print_ready);
    unknown[MT_ELECT_VALID] = $isunknown(mt_elect_valid);
    unknown[MT_HALT]        = $isunknown(mt_halt);
    unknown[APB_PREADY]     = $isunknown(apb_pready);
    unknown[APB_PSLVERR]    = $isunknown(apb_pslverr);
    unknown[TAP_TDO]        = $isunknown(tap_tdo);
    unknown[SCAN_OUT]       = $isunknown(scan_out);
    unknown[GW_ACK_DATA]    = $isunknown(gw_ack_data);
    unknown[MT_ELECT_DATA]  = $isunknown(mt_elect_data);
    unknown[APB_PRDATA]     = $isunknown(apb_prdata);

    qualified                = '1;
    qualified[GW_ACK_DATA]   = (gw_ack_valid === 1'b1);
    qualified[MT_ELECT_DATA] = (mt_elect_valid === 1'b1);
    qualified[APB_PRDATA]    = (apb_pready === 1'b1) && apb_psel && apb_penable && !apb_pwrite;

    for (int k = 0; k < CHECKS; k++) begin
      if (qualified[k]) begin
        if (unknown[k]) begin
          known_from[k] = -1;
        end else if (known_from[k] < 0) begin
          known_from[k] = clk_edges;
        end

        start = release_time[check_reset(k)];
        if ($time > start) begin
          samples[k]++;
          if (unknown[k]) begin
            failures[k]++;
            if (failures[k] == 1) begin
              $display("reset-x: FAIL %s = %s at %0t ps (clk edge %0d), %0t ps after the %s release",
                       check_name(k), check_value(k), $time, clk_edges,
                       $time - start, reset_name(check_reset(k)));
            end
          end
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if ($time < check_end) begin
      sample();
    end
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  int passed;
  int failed;
  int skipped;
  string known_text;

  initial begin
    #1;
    #(check_end - 1);
    @(negedge clk);
    sample();

    passed  = 0;
    failed  = 0;
    skipped = 0;
    $display("reset-x: %-15s %-8s %12s %8s %8s  %s", "output", "reset", "known from", "samples", "unknown", "final");
    for (int k = 0; k < CHECKS; k++) begin
      known_text = "never";
      if (known_from[k] >= 0) begin
        known_text = $sformatf("clk edge %0d", known_from[k]);
      end
      $display("reset-x: %-15s %-8s %12s %8d %8d  %s", check_name(k), reset_name(check_reset(k)),
               known_text, samples[k], failures[k], check_value(k));
      if (failures[k] > 0) begin
        failed++;
      end else if (samples[k] == 0 && k < ALWAYS_CHECKED) begin
        $display("reset-x: FAIL %s was never sampled", check_name(k));
        failed++;
      end else if (samples[k] == 0) begin
        skipped++;
      end else begin
        passed++;
      end
    end

    if (!read_done) begin
      $display("reset-x: FAIL ELECT_LIMIT read did not complete");
      failed++;
    end else if (read_data !== 32'd0 || read_error !== 1'b0) begin
      $display("reset-x: FAIL ELECT_LIMIT = %h (apb_pslverr %b) at %0t ps, reset value 00000000",
               read_data, read_error, read_time);
      failed++;
    end else begin
      $display("reset-x: ELECT_LIMIT read %h (apb_pslverr %b) at %0t ps", read_data, read_error, read_time);
      passed++;
    end

    $display("reset-x: %0d passed, %0d failed, %0d skipped", passed, failed, skipped);
    if (failed > 0) begin
      $fatal(1, "reset-x: unknown output or register off its reset value after reset");
    end
    $finish;
  end

endmodule

// ============================================================================
// svf_replay_tb.sv : TAP vectors from SVF on the gate-level ste netlist
// ============================================================================

`timescale 1ps/1ps

module svf_replay_tb;

  `include "svf_probe.svh"

  localparam int CHAINS      = 12;
  localparam int CLK_HIGH    = 603;
  localparam int CLK_LOW     = 602;
  localparam int PCLK_HALF   = 5000;
  localparam int RESET_COUNT = 32;

  logic              clk      = 1'b0;
  logic              pclk     = 1'b0;
  logic              tck      = 1'b0;
  logic              rst_n    = 1'b0;
  logic              presetn  = 1'b0;
  logic              trst_n   = 1'b1;
  logic              tms      = 1'b1;
  logic              tdi      = 1'b0;
  wire               tdo;
  wire  [CHAINS-1:0] scan_out;

  int unsigned       cycle    = 0;
  int                result;

  // ==========================================================================
  // Design
  // ==========================================================================

  ste u_ste (
    .clk            (clk),
    .rst_n          (rst_n),
    .gw_order_valid (1'b0),
    .gw_order_ready (),
    .gw_order_data  (128'b0),
    .gw_ack_valid   (),
    .gw_ack_ready   (1'b0),
    .gw_ack_data    (),
    .mt_print_valid (1'b0),
    .mt_print_ready (),
    .mt_print_data  (64'b0),
    .mt_elect_valid (),
    .mt_elect_ready (1'b0),
    .mt_elect_data  (),
    .mt_halt        (),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'b0),
    .apb_pwdata     (32'b0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .tck            (tck),
    .trst_n         (trst_n),
    .tap_tms        (tms),
    .tap_tdi        (tdi),
    .tap_tdo        (tdo),
    .scan_en        (1'b0),
    .scan_in        ({CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  // Icarus only, for runs with delays from the layout
`ifdef SDF_FILE
  initial $sdf_annotate(`SDF_FILE, u_ste);
`endif

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always begin
    #CLK_LOW clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  always #PCLK_HALF pclk = ~pclk;

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Core done
  // ==========================================================================

  // Sampled on the falling edge, half a period after the flop is loaded, so
  // the recorded cycle is the edge that set done.
  logic done_last = 1'b0;

  always @(negedge clk) begin
    if (result != 0) begin
      if ((`MBIST_DONE_QN === 1'b0) && !done_last) $fdisplay(result, "done %0d", cycle);
      done_last <= (`MBIST_DONE_QN === 1'b0);
    end
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  initial begin : replay
    string vectors_path;
    string result_path;
    int    vectors;
    int    count;
    int    tck_half;
    int    step_trst;
    int    step_tms;
    int    step_tdi;

    result = 0;
    if (!$value$plusargs("vectors=%s", vectors_path) || !$value$plusargs("result=%s", result_path) ||
        !$value$plusargs("tck_half=%d", tck_half)) begin
      $display("svf_replay_tb: ERROR needs +vectors, +result and +tck_half");
      $finish;
    end
    vectors = $fopen(vectors_path, "r");
    result  = $fopen(result_path, "w");
    if (vectors == 0 || result == 0) begin
      $display("svf_replay_tb: ERROR cannot open %s or %s", vectors_path, result_path);
      $finish;
    end

    // core and APB reset
    repeat (RESET_COUNT) @(negedge clk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (4) @(negedge clk);

    // one TAP step per line: trst_n, tms, tdi
    // TMS and TDI change in the low phase and TDO is strobed just before the
    // rising edge, as in the test protocol.
    count = 0;
    while ($fscanf(vectors, "%d %d %d\n", step_trst, step_tms, step_tdi) == 3) begin
      trst_n = step_trst[0];
      tms    = step_tms[0];
      tdi    = step_tdi[0];
      #(tck_half);
      $fdisplay(result, "step %0d %b %0d", count, tdo, cycle);
      tck = 1'b1;
      #(tck_half);
      tck = 1'b0;
      count++;
    end
    $fdisplay(result, "end %0d %0d", count, cycle);
    $fclose(vectors);
    $fclose(result);
    $display("svf_replay_tb: %0d steps replayed, %0d clk cycles", count, cycle);
    $finish;
  end

endmodule

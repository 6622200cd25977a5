// ============================================================================
// scan_capture_tb.sv : load, capture and unload of the gate-level ste netlist
// ============================================================================

`timescale 1ps/1ps

module scan_capture_tb;

  localparam int          CHAINS       = 12;
  localparam logic [31:0] IDCODE_VALUE = 32'h15E7_0001;
  localparam logic [3:0]  IR_SCAN_MODE = 4'h2;

  // The TAP is zero-delay here, so tck runs at four clk periods to keep the
  // run short instead of at its 40 ns.
  localparam int CLK_HIGH  = 602;
  localparam int CLK_LOW   = 603;
  localparam int TCK_HALF  = 2410;
  localparam int PCLK_HALF = 5000;
  localparam int SETTLE    = 100;

  logic              clk      = 1'b0;
  logic              pclk     = 1'b0;
  logic              tck      = 1'b0;
  logic              rst_n    = 1'b0;
  logic              presetn  = 1'b0;
  logic              trst_n   = 1'b0;
  logic              tms      = 1'b1;
  logic              tdi      = 1'b0;
  logic              scan_en  = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire               tdo;
  wire  [CHAINS-1:0] scan_out;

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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Pin probes of every scan flop in chain order and of every macro, written
  // by scan_capture.py for the netlist under test
  `include "scan_capture_probes.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always begin
    #CLK_LOW clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  always #PCLK_HALF pclk = ~pclk;

  // ==========================================================================
  // TAP access
  // ==========================================================================

  task automatic tap_step(input logic step_tms, input logic step_tdi, output logic step_tdo);
    tms = step_tms;
    tdi = step_tdi;
    #TCK_HALF;
    step_tdo = tdo;
    tck = 1'b1;
    #TCK_HALF;
    tck = 1'b0;
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_dr(input int length, input logic [31:0] data, output logic [31:0] captured);
    logic bit_out;
    captured = '0;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // ==========================================================================
  // Load, capture, unload
  // ==========================================================================

  int          shift_cycles;
  int          dump;
  string       dump_name;
  logic [31:0] pattern_state [CHAINS];
  logic [3:0]  ir_captured;
  logic [31:0] dr_captured;
  logic        tap_error = 1'b0;
  logic        tdo_ignored;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic next_scan_in();
    for (int i = 0; i < CHAINS; i++) begin
      pattern_state[i] = xorshift(pattern_state[i]);
      scan_in[i]       = pattern_state[i][31];
    end
  endtask

  initial begin
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) begin
      $display("SCAN TB ERROR: +shift_cycles=<n> missing");
      $finish;
    end
    if (!$value$plusargs("dump=%s", dump_name)) begin
      $display("SCAN TB ERROR: +dump=<file> missing");
      $finish;
    end
    dump = $fopen(dump_name, "w");
    for (int i = 0; i < CHAINS; i++) begin
      pattern_state[i] = 32'h7F4A_7C15 * (i + 1);
    end

    // resets, long enough for four pclk periods
    repeat (2) begin
      #TCK_HALF tck = 1'b1;
      #TCK_HALF tck = 1'b0;
    end
    trst_n = 1'b1;
    repeat (48) @(posedge clk);
    rst_n   = 1'b1;
    presetn = 1'b1;

    // TAP to Run-Test/Idle, IDCODE, then SCAN_MODE set and read back
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, tdo_ignored);
    end
    tap_step(1'b0, 1'b0, tdo_ignored);
    tap_dr(32, 32'b0, dr_captured);
    $fdisplay(dump, "idcode %08x", dr_captured);
    if (dr_captured !== IDCODE_VALUE) begin
      tap_error = 1'b1;
    end
    tap_ir(IR_SCAN_MODE, ir_captured);
    $fdisplay(dump, "ir_capture %b", ir_captured);
    if (ir_captured !== 4'b0001) begin
      tap_error = 1'b1;
    end
    tap_dr(1, 32'b1, dr_captured);
    tap_dr(1, 32'b1, dr_captured);
    $fdisplay(dump, "scan_mode %b", dr_captured[0]);
    if (dr_captured[0] !== 1'b1) begin
      tap_error = 1'b1;
    end
    $fdisplay(dump, "tap %s", tap_error ? "error" : "ok");
    $fdisplay(dump, "flops %0d", FLOPS);

    // load
    @(negedge clk);
    scan_en = 1'b1;
    repeat (4) @(negedge clk);
    for (int k = 0; k < shift_cycles; k++) begin
      next_scan_in();
      @(negedge clk);
    end

    // capture
    // Clock pins are sampled on both sides of the edge, so a flop whose
    // clock is gated off in capture is expected to hold its loaded value.
    scan_en = 1'b0;
    #(CLK_LOW - SETTLE);
    write_flop_d(dump, "d");
    write_flop_qn(dump, "qn");
    write_flop_clk(dump, "clk_before");
    write_macro_inputs(dump);
    @(posedge clk);
    #SETTLE;
    write_flop_clk(dump, "clk_after");

    // unload
    @(negedge clk);
    scan_en = 1'b1;
    $fdisplay(dump, "unload %0d", shift_cycles);
    for (int k = 0; k < shift_cycles; k++) begin
      next_scan_in();
      #(CLK_LOW - SETTLE);
      $fdisplay(dump, "%03x %b", scan_in, scan_out);
      @(negedge clk);
    end
    $fdisplay(dump, "end");
    $fclose(dump);
    $finish;
  end

endmodule

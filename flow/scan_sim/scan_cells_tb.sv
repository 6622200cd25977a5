// ============================================================================
// scan_cells_tb.sv : checks of the sequential and tie cell models
// ============================================================================

`timescale 1ps/1ps

module scan_cells_tb;

  logic clk    = 1'b0;
  logic d      = 1'b0;
  logic si     = 1'b0;
  logic se     = 1'b0;
  logic ena    = 1'b0;
  logic setn   = 1'b1;
  logic resetn = 1'b1;
  wire  tie_high;
  wire  tie_low;
  wire  latch_q;
  wire  gated_clk;
  wire  scan_qn;
  wire  async_qn;
  int   errors = 0;
  int   gated_edges = 0;

  TIEHIx1_ASAP7_75t_L u_tie_high (.H (tie_high));
  TIELOx1_ASAP7_75t_L u_tie_low  (.L (tie_low));

  DLLx1_ASAP7_75t_L u_lockup (
    .CLK (clk),
    .D   (d),
    .Q   (latch_q)
  );

  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (ena),
    .SE   (se),
    .GCLK (gated_clk)
  );

  SDFHx1_ASAP7_75t_L u_scan (
    .CLK (clk),
    .D   (d),
    .SI  (si),
    .SE  (se),
    .QN  (scan_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_async (
    .CLK    (clk),
    .D      (d),
    .SETN   (setn),
    .RESETN (resetn),
    .QN     (async_qn)
  );

  always @(posedge gated_clk) gated_edges++;

  task automatic expect_bit(input string what, input logic seen, input logic wanted);
    if (seen !== wanted) begin
      $display("CELL CHECK ERROR: %s is %b, expected %b", what, seen, wanted);
      errors++;
    end
  endtask

  task automatic clock_pulse();
    #100 clk = 1'b1;
    #100 clk = 1'b0;
  endtask

  initial begin
    // tie cells
    #10;
    expect_bit("TIEHI H", tie_high, 1'b1);
    expect_bit("TIELO L", tie_low, 1'b0);

    // lockup latch, transparent while CLK is low
    d = 1'b1;
    #10 expect_bit("DLL Q with CLK low, D 1", latch_q, 1'b1);
    d = 1'b0;
    #10 expect_bit("DLL Q with CLK low, D 0", latch_q, 1'b0);
    d = 1'b1;
    #10 clk = 1'b1;
    #10 d = 1'b0;
    #10 expect_bit("DLL Q held with CLK high", latch_q, 1'b1);
    #10 clk = 1'b0;
    #10 expect_bit("DLL Q after CLK falls", latch_q, 1'b0);

    // scan flop, QN only
    se = 1'b1;
    si = 1'b1;
    d  = 1'b0;
    clock_pulse();
    expect_bit("SDFH QN after SI 1 with SE", scan_qn, 1'b0);
    si = 1'b0;
    d  = 1'b1;
    clock_pulse();
    expect_bit("SDFH QN after SI 0 with SE", scan_qn, 1'b1);
`ifndef VERILATOR
    si = 1'bx;
    clock_pulse();
    expect_bit("SDFH QN after SI X with SE", scan_qn, 1'bx);
`endif
    se = 1'b0;
    si = 1'b0;
    d  = 1'b1;
    clock_pulse();
    expect_bit("SDFH QN after D 1 without SE", scan_qn, 1'b0);
    se = 1'b1;
`ifndef VERILATOR
    si = 1'b1;
    d  = 1'bx;
    clock_pulse();
    expect_bit("SDFH QN after SI 1, D X with SE", scan_qn, 1'b0);
`endif

    // clock gate
    se  = 1'b0;
    ena = 1'b0;
    gated_edges = 0;
    clock_pulse();
    expect_bit("ICG disabled", gated_edges == 0, 1'b1);
    ena = 1'b1;
    clock_pulse();
    expect_bit("ICG enabled by ENA", gated_edges == 1, 1'b1);
    ena = 1'b0;
    se  = 1'b1;
    clock_pulse();
    expect_bit("ICG enabled by SE", gated_edges == 2, 1'b1);
    se = 1'b0;
    clock_pulse();
    expect_bit("ICG disabled again", gated_edges == 2, 1'b1);
    #50 clk = 1'b1;
    #10 ena = 1'b1;
    #10 expect_bit("ICG GCLK with ENA rising while CLK high", gated_clk, 1'b0);
    #30 clk = 1'b0;
    #10 ena = 1'b0;
    #10 expect_bit("ICG GCLK low while CLK low", gated_clk, 1'b0);
    #50 clk = 1'b1;
    #10 expect_bit("ICG GCLK after ENA fell in low phase", gated_clk, 1'b0);
    #40 clk = 1'b0;

    // asynchronous set and reset flop (TAP)
    d = 1'b1;
    clock_pulse();
    expect_bit("DFFASRHQN QN after D 1", async_qn, 1'b0);
    #10 resetn = 1'b0;
    #10 expect_bit("DFFASRHQN QN in reset", async_qn, 1'b1);
    clock_pulse();
    expect_bit("DFFASRHQN QN held in reset", async_qn, 1'b1);
    #10 resetn = 1'b1;
    #10 setn = 1'b0;
    #10 expect_bit("DFFASRHQN QN in set", async_qn, 1'b0);
    #10 setn = 1'b1;

    if (errors == 0) begin
      $display("CELL CHECK PASS");
    end else begin
      $display("CELL CHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

// ============================================================================
// ste_mbist_collar.sv : MBIST collar beside one SRAM macro
// ============================================================================

module ste_mbist_collar #(
  parameter int WIDTH          = 32,
  parameter bit MERGED_ADDRESS = 1'b0
) (
  input  logic             test_clk,
  input  logic             test_active,
  input  logic             test_ce,
  input  logic             test_we,
  input  logic [7:0]       test_addr,
  input  logic             test_invert,
  input  logic             test_checker,
  input  logic             test_compare,
  input  logic             test_clear,
  input  logic             func_ce,
  input  logic             func_we,
  input  logic [7:0]       func_addr,
  input  logic [WIDTH-1:0] func_wdata,
  output logic             sram_ce,
  output logic             sram_we,
  output logic [7:0]       sram_addr,
  output logic [WIDTH-1:0] sram_wdata,
  input  logic [WIDTH-1:0] sram_rdata,
  output logic             test_active_q,
  output logic [7:0]       test_addr_q,
  output logic             fail
);

  localparam logic [WIDTH-1:0] CHECKER = {(WIDTH / 2){2'b01}};

  logic             ce_q;
  logic             we_q;
  logic             invert_q;
  logic             checker_q;
  logic             compare_q;
  logic             clear_q;
  logic             compare_late;
  logic             invert_late;
  logic             checker_late;
  logic             odd_late;
  logic [WIDTH-1:0] pattern;
  logic [WIDTH-1:0] expected;
  logic             mismatch;

  // broadcast register next to the macro
  always_ff @(posedge test_clk) begin
    test_active_q <= test_active;
    ce_q          <= test_ce;
    we_q          <= test_we;
    test_addr_q   <= test_addr;
    invert_q      <= test_invert;
    checker_q     <= test_checker;
    compare_q     <= test_compare;
    clear_q       <= test_clear;
  end

  // write data and macro port select
  assign pattern    = ({WIDTH{checker_q}} & (CHECKER ^ {WIDTH{test_addr_q[0]}})) ^ {WIDTH{invert_q}};
  assign sram_ce    = test_active_q ? ce_q : func_ce;
  assign sram_we    = test_active_q ? we_q : func_we;
  assign sram_wdata = test_active_q ? pattern : func_wdata;

  generate
    if (MERGED_ADDRESS) begin : g_merged
      assign sram_addr = func_addr;
    end else begin : g_own
      assign sram_addr = test_active_q ? test_addr_q : func_addr;
    end
  endgenerate

  // expected value follows the read by one cycle
  always_ff @(posedge test_clk) begin
    compare_late <= compare_q & ce_q & ~we_q;
    invert_late  <= invert_q;
    checker_late <= checker_q;
    odd_late     <= test_addr_q[0];
  end

  assign expected = ({WIDTH{checker_late}} & (CHECKER ^ {WIDTH{odd_late}})) ^ {WIDTH{invert_late}};
  assign mismatch = compare_late & (sram_rdata != expected);

  // sticky fail, cleared by the controller while the core is in reset and at each start
  always_ff @(posedge test_clk) begin
    if (clear_q) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule

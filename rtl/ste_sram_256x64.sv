// ============================================================================
// ste_sram_256x64.sv : 256x64 single-port SRAM wrapper with test bypass
// ============================================================================

module ste_sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  localparam logic [63:0] EVEN_BITS = 64'h5555_5555_5555_5555;

  logic [63:0] macro_rdata;
  logic [63:0] observe_next;
  logic [63:0] observe;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // observe register
  // The macro is in no scan chain, so in test mode its inputs are folded
  // into a scanned register, which also stands in for the read data. Each
  // bit is the XOR of one write-data bit, one address bit and the chip or
  // write enable. Outside test mode the register holds zero to save power.
  assign observe_next = wdata ^ {8{addr}} ^ ({64{ce}} & EVEN_BITS) ^ ({64{we}} & ~EVEN_BITS);

  always_ff @(posedge clk) begin
    observe <= observe_next & {64{test_mode}};
  end

  assign rdata = test_mode ? observe : macro_rdata;

endmodule

// ============================================================================
// macro_cones_pass.v : SRAM with observe register and read bypass
// ============================================================================

module macro_cones_top (clk, a, b, bypass, captured, observed);

  input  clk;
  input  a;
  input  b;
  input  bypass;
  output captured;
  output observed;

  wire        a_qn, b_qn, bypass_qn, bypass_q, read_mux, captured_qn, observed_qn;
  wire [7:0]  addr;
  wire [31:0] rdata;

  // launch
  DFFHQNx1_ASAP7_75t_L u_a      (.CLK(clk), .D(a),      .QN(a_qn));
  DFFHQNx1_ASAP7_75t_L u_b      (.CLK(clk), .D(b),      .QN(b_qn));
  DFFHQNx1_ASAP7_75t_L u_bypass (.CLK(clk), .D(bypass), .QN(bypass_qn));
  INVx1_ASAP7_75t_L    u_bypass_inv (.A(bypass_qn), .Y(bypass_q));

  // address also captured by the observe register
  NAND2x1_ASAP7_75t_L  u_address (.A(a_qn), .B(b_qn), .Y(addr[0]));
  DFFHQNx1_ASAP7_75t_L u_observe (.CLK(clk), .D(addr[0]), .QN(observed_qn));
  INVx1_ASAP7_75t_L    u_observe_out (.A(observed_qn), .Y(observed));

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (a_qn),
    .we_in   (b_qn),
    .addr_in (addr),
    .wd_in   (),
    .rd_out  (rdata)
  );

  // read data or bypass from a flop
  AO22x1_ASAP7_75t_L   u_read_mux (.A1(rdata[0]), .A2(bypass_qn), .B1(b_qn), .B2(bypass_q), .Y(read_mux));
  DFFHQNx1_ASAP7_75t_L u_capture (.CLK(clk), .D(read_mux), .QN(captured_qn));
  INVx1_ASAP7_75t_L    u_capture_out (.A(captured_qn), .Y(captured));

endmodule

// ============================================================================
// ICGx1_ASAP7_75t_R.sv : four-state model of the kit clock gate
// ============================================================================

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  // The latch is open while CLK is low. With CLK unknown it keeps its value
  // only when the new enable agrees with it, so an unknown clock is never hidden.
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch = ENA | SE;
    end else if (CLK !== 1'b1 && enable_latch !== (ENA | SE)) begin
      enable_latch = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

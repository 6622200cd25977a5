// ============================================================================
// ste_skid.sv : two-entry skid buffer
// ============================================================================

module ste_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             output_free;
  logic             skid_valid_next;

  assign accept      = in_valid & in_ready;
  assign output_free = ~out_valid | out_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (output_free) begin
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      in_ready   <= 1'b0;
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      in_ready   <= ~skid_valid_next;
      skid_valid <= skid_valid_next;
      if (output_free) begin
        out_valid <= skid_valid | accept;
      end
    end
  end

  // output register, cleared so the port shows no unknown after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      out_data <= '0;
    end else if (output_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (accept) begin
        out_data <= in_data;
      end
    end
  end

  // skid entry
  always_ff @(posedge clk) begin
    if (~output_free & accept) begin
      skid_data <= in_data;
    end
  end

endmodule

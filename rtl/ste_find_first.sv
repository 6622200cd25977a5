// ============================================================================
// ste_find_first.sv : tree priority encoder, lowest or highest
// ============================================================================

module ste_find_first #(
  parameter int WIDTH   = 32,
  parameter bit HIGHEST = 1'b0
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int INDEX_BITS = $clog2(WIDTH);
  localparam int SPAN       = 1 << INDEX_BITS;

  logic [SPAN-1:0]       valid    [INDEX_BITS+1];
  logic [INDEX_BITS-1:0] position [INDEX_BITS+1][SPAN];
  logic                  lower_valid;
  logic                  upper_valid;
  logic                  take_upper;

  // Each tree level halves the candidates. The preferred child is the lower
  // one for lowest-first and the upper one for highest-first.
  always_comb begin
    for (int l = 0; l <= INDEX_BITS; l++) begin
      valid[l] = '0;
      for (int n = 0; n < SPAN; n++) begin
        position[l][n] = '0;
      end
    end
    lower_valid = 1'b0;
    upper_valid = 1'b0;
    take_upper  = 1'b0;

    valid[0][WIDTH-1:0] = bits;

    for (int l = 0; l < INDEX_BITS; l++) begin
      for (int n = 0; n < SPAN / 2; n++) begin
        lower_valid = valid[l][2*n];
        upper_valid = valid[l][2*n+1];
        take_upper  = HIGHEST ? upper_valid : !lower_valid;
        valid[l+1][n] = lower_valid | upper_valid;
        if (take_upper) begin
          position[l+1][n] = position[l][2*n+1] | INDEX_BITS'(1 << l);
        end else begin
          position[l+1][n] = position[l][2*n];
        end
      end
    end
  end

  assign found = valid[INDEX_BITS][0];
  assign index = position[INDEX_BITS][0];

endmodule

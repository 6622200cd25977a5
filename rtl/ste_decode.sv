// ============================================================================
// ste_decode.sv : two-level one-hot decoder
// ============================================================================

module ste_decode #(
  parameter  int WIDTH      = 1024,
  localparam int INDEX_BITS = $clog2(WIDTH),
  localparam int GROUPS     = WIDTH / 32
) (
  input  logic                  valid,
  input  logic [INDEX_BITS-1:0] index,
  output logic [WIDTH-1:0]      one_hot
);

  logic [GROUPS-1:0] group_line;
  logic [31:0]       bit_line;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_line[g] = valid & (index[INDEX_BITS-1:5] == (INDEX_BITS-5)'(g));
    end
    for (int b = 0; b < 32; b++) begin
      bit_line[b] = (index[4:0] == 5'(b));
    end
    for (int g = 0; g < GROUPS; g++) begin
      one_hot[g*32 +: 32] = {32{group_line[g]}} & bit_line;
    end
  end

endmodule

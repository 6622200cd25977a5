// ============================================================================
// fakeram_256x64_model.v : 256x64 SRAM model with a fault on request
// ============================================================================

// A write replaces the word. Read data is valid only in the cycle after a read
// (ce_in high, we_in low) and is X otherwise. +macro_fault=<list> holds data
// bit FAULT_BIT stuck at 1 in every instance whose path contains one of the
// comma-separated names of the list.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS       = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;
  parameter FAULT_BIT  = 5;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  reg [BITS-1:0] stuck_mask;

  // fault selection
  initial begin : select_fault
    string path;
    string list;
    string name;
    int    start;
    stuck_mask = {BITS{1'b0}};
    path = $sformatf("%m");
    if ($value$plusargs("macro_fault=%s", list)) begin
      start = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list[i] == ",") begin
          name = list.substr(start, i - 1);
          for (int j = 0; name.len() > 0 && j + name.len() <= path.len(); j++) begin
            if (path.substr(j, j + name.len() - 1) == name) stuck_mask[FAULT_BIT] = 1'b1;
          end
          start = i + 1;
        end
      end
      if (stuck_mask != 0) $display("%m: data bit %0d stuck at 1", FAULT_BIT);
    end
  end

  // single port
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in | stuck_mask;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in] | stuck_mask;
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule

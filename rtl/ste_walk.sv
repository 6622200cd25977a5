// ============================================================================
// ste_walk.sv : ladder walk and order-store address loop
// ============================================================================

module ste_walk #(
  parameter  int WINDOW_TICKS = 1024,
  localparam int LEVEL_BITS   = $clog2(WINDOW_TICKS)
) (
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        walk_grant,
  input  logic                        halted,
  input  logic                        credit_ok,

  // levels offered by the sweeps (0 buy, 1 sell)
  input  logic [1:0]                  offer_valid,
  input  logic [1:0][LEVEL_BITS-1:0]  offer_level,
  input  logic [1:0][9:0]             offer_head,
  input  logic [1:0][9:0]             offer_tail,
  input  logic [1:0][10:0]            offer_count,
  output logic [1:0]                  offer_take,
  output logic                        issue,

  // sequence access
  input  logic                        seq_ce,
  input  logic                        seq_we,
  input  logic [3:0][9:0]             seq_addr,
  input  logic [63:0]                 seq_wdata,
  output logic [63:0]                 store_rdata,

  // order-store banks, with the collars' test address merged here
  input  logic [3:0]                  test_active_q,
  input  logic [3:0][7:0]             test_addr_q,
  output logic [3:0]                  bank_ce,
  output logic [3:0]                  bank_we,
  output logic [3:0][7:0]             bank_addr,
  output logic [63:0]                 bank_wdata,
  input  logic [3:0][63:0]            bank_rdata,

  // entry in its data cycle
  output logic                        entry_valid,
  output logic                        entry_tombstone,
  output logic [9:0]                  entry_handle,
  output logic                        entry_side,
  output logic [LEVEL_BITS-1:0]       entry_level,
  output logic                        level_done,
  output logic                        level_done_side,
  output logic [LEVEL_BITS-1:0]       level_done_level,

  // halt
  output logic                        halt_entry,
  output logic                        writeback,
  output logic                        writeback_side,
  output logic [LEVEL_BITS-1:0]       writeback_level,
  output logic [31:0]                 writeback_word,

  output logic                        read_active,
  output logic                        busy,
  output logic [1:0]                  busy_side
);

  // level in progress
  logic                   context_valid;
  logic                   context_side;
  logic [LEVEL_BITS-1:0]  context_level;
  logic [9:0]             context_tail;
  logic [10:0]            remaining;
  logic                   remaining_nonzero;
  logic [10:0]            unconsumed;
  logic                   unconsumed_nonzero;
  logic [9:0]             held_pointer;
  logic                   last_side;

  // read in flight
  logic                   read_valid;
  logic                   read_side;
  logic                   read_last;
  logic [LEVEL_BITS-1:0]  read_level;
  logic [9:0]             read_pointer;
  logic [1:0]             read_bank;
  logic                   halted_q;

  // --------------------------------------------------------------------------
  // Issue decision, from flip-flops only
  // --------------------------------------------------------------------------
  logic                   continuing;
  logic                   can_issue;
  logic                   start_side;
  logic                   start;
  logic                   take_next;
  logic                   take_held;

  assign continuing = context_valid & remaining_nonzero;
  assign can_issue  = walk_grant & !halted & credit_ok;

  // alternate sides when both have a level ready
  assign start_side = (offer_valid == 2'b11) ? !last_side : offer_valid[1];
  assign start      = can_issue & !continuing & (offer_valid != 2'b00);
  assign take_next  = can_issue & continuing & read_valid;
  assign take_held  = can_issue & continuing & !read_valid;
  assign issue      = start | take_next | take_held;

  assign offer_take[0] = start & !start_side;
  assign offer_take[1] = start & start_side;

  // --------------------------------------------------------------------------
  // Pointer loop: read data, bank select, one address mux, next address
  // --------------------------------------------------------------------------
  logic [63:0]            read_word;
  logic [9:0]             next_pointer;
  logic [9:0]             start_head;
  logic [9:0]             walk_pointer;

  assign read_word    = bank_rdata[read_bank];
  assign next_pointer = read_word[63:54];
  assign start_head   = start_side ? offer_head[1] : offer_head[0];

  assign walk_pointer = ({10{take_next}} & next_pointer)
                      | ({10{take_held}} & held_pointer)
                      | ({10{start}}     & start_head);

  logic [3:0]             functional;

  assign functional = ~test_active_q;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_addr[b] = ({8{functional[b] & take_next}} & next_pointer[7:0])
                   | ({8{functional[b] & take_held}} & held_pointer[7:0])
                   | ({8{functional[b] & start}}     & start_head[7:0])
                   | ({8{functional[b] & seq_ce}}    & seq_addr[b][7:0])
                   | ({8{test_active_q[b]}}          & test_addr_q[b]);
      bank_ce[b]   = (issue & (walk_pointer[9:8] == 2'(b))) | (seq_ce & (seq_addr[b][9:8] == 2'(b)));
      bank_we[b]   = seq_ce & seq_we & (seq_addr[b][9:8] == 2'(b));
    end
  end

  assign bank_wdata  = seq_wdata;
  assign store_rdata = read_word;

  always_ff @(posedge clk) begin
    if (issue) begin
      read_bank <= walk_pointer[9:8];
    end else if (seq_ce & !seq_we) begin
      read_bank <= seq_addr[0][9:8];
    end
  end

  // --------------------------------------------------------------------------
  // Level context and read in flight
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      context_valid     <= 1'b0;
      remaining         <= '0;
      remaining_nonzero <= 1'b0;
      last_side         <= 1'b1;
    end else if (halt_entry) begin
      context_valid     <= 1'b0;
      remaining         <= '0;
      remaining_nonzero <= 1'b0;
    end else if (start) begin
      context_valid     <= 1'b1;
      remaining         <= offer_count[start_side] - 11'd1;
      remaining_nonzero <= (offer_count[start_side] != 11'd1);
      last_side         <= start_side;
    end else if (issue) begin
      remaining         <= remaining - 11'd1;
      remaining_nonzero <= (remaining != 11'd1);
    end else if (!continuing & !read_valid) begin
      context_valid     <= 1'b0;
    end
  end

  // Remaining plus the read in flight, kept in registers of its own so that
  // no adder or zero test sits in front of the halt write-back's enables.
  always_ff @(posedge clk) begin
    if (reset | halt_entry) begin
      unconsumed         <= '0;
      unconsumed_nonzero <= 1'b0;
    end else if (start) begin
      unconsumed         <= offer_count[start_side];
      unconsumed_nonzero <= (offer_count[start_side] != '0);
    end else begin
      unconsumed         <= remaining;
      unconsumed_nonzero <= remaining_nonzero;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      context_side  <= start_side;
      context_level <= offer_level[start_side];
      context_tail  <= offer_tail[start_side];
    end
  end

  // A stall keeps its own copy of the next pointer and never gates the loop.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      held_pointer <= next_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      halted_q   <= 1'b0;
    end else begin
      read_valid <= issue;
      halted_q   <= halted;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_side  <= start_side;
      read_level <= offer_level[start_side];
      read_last  <= (offer_count[start_side] == 11'd1);
    end else if (issue) begin
      read_side  <= context_side;
      read_level <= context_level;
      read_last  <= (remaining == 11'd1);
    end
    if (issue) begin
      read_pointer <= walk_pointer;
    end
  end

  // --------------------------------------------------------------------------
  // Entry in its data cycle; a halt drops the entry still in flight
  // --------------------------------------------------------------------------
  assign entry_valid      = read_valid & !halted;
  assign entry_tombstone  = read_word[53];
  assign entry_handle     = read_pointer;
  assign entry_side       = read_side;
  assign entry_level      = read_level;
  assign level_done       = entry_valid & read_last;
  assign level_done_side  = read_side;
  assign level_done_level = read_level;

  // --------------------------------------------------------------------------
  // Halt: write the rest of the level back to its table
  // --------------------------------------------------------------------------
  assign halt_entry      = halted & !halted_q;
  assign writeback       = halt_entry & context_valid & unconsumed_nonzero;
  assign writeback_side  = context_side;
  assign writeback_level = context_level;
  assign writeback_word  = {1'b0, read_valid ? read_pointer : held_pointer, context_tail, unconsumed};

  assign read_active  = read_valid;
  assign busy         = context_valid | read_valid;
  assign busy_side[0] = (context_valid & !context_side) | (read_valid & !read_side);
  assign busy_side[1] = (context_valid & context_side) | (read_valid & read_side);

endmodule

// ============================================================================
// ste_elect.sv : election message build and output queue
// ============================================================================

module ste_elect #(
  parameter  int WINDOW_TICKS = 1024,
  parameter  int QUEUE_DEPTH  = 1,
  localparam int LEVEL_BITS   = $clog2(WINDOW_TICKS)
) (
  input  logic         clk,
  input  logic         reset,

  // walk
  input  logic         issue,
  input  logic         read_active,
  input  logic         build,
  input  logic         side,
  input  logic [LEVEL_BITS-1:0] level,
  input  logic [31:0]  window_base,
  input  logic [9:0]   handle,
  input  logic [63:0]  word,
  output logic         credit_ok,
  output logic         waiting,

  // election skid buffer
  output logic         push_valid,
  output logic [127:0] push_data,
  input  logic         push_ready,
  input  logic         accepted
);

  // The skid buffer holds two messages and accepts whenever it holds fewer.
  localparam int CAPACITY   = QUEUE_DEPTH + 2;
  localparam int COUNT_BITS = $clog2(CAPACITY + 1);
  localparam int SLOT_BITS  = (QUEUE_DEPTH > 1) ? $clog2(QUEUE_DEPTH) : 1;

  logic [COUNT_BITS-1:0] committed;
  logic [COUNT_BITS-1:0] held;
  logic [15:0]           sequence_number;

  // --------------------------------------------------------------------------
  // Message
  // --------------------------------------------------------------------------
  logic [31:0]  price;
  logic [15:0]  offset;
  logic [31:0]  limit_price;
  logic [127:0] message;

  // The stop price is formed while the order store is read. The base cannot
  // change while any level is occupied.
  assign price       = window_base + 32'(level);
  assign offset      = word[31:16];
  assign limit_price = price + {{16{offset[15]}}, offset};

  assign message = {side,
                    word[52],
                    handle,
                    word[51:32],
                    price,
                    limit_price,
                    word[15:0],
                    sequence_number};

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_number <= '0;
    end else if (build) begin
      sequence_number <= sequence_number + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Queue in front of the skid buffer, bypassed when empty
  // --------------------------------------------------------------------------
  logic [127:0]          queue [QUEUE_DEPTH];
  logic [SLOT_BITS-1:0]  queue_read;
  logic [SLOT_BITS-1:0]  queue_write;
  logic [SLOT_BITS:0]    queue_count;
  logic                  queue_empty;
  logic                  queue_pop;
  logic                  queue_push;

  assign queue_empty = (queue_count == '0);
  assign push_valid  = queue_empty ? build : 1'b1;
  assign push_data   = queue_empty ? message : queue[queue_read];
  assign queue_pop   = !queue_empty & push_ready;
  assign queue_push  = build & !(queue_empty & push_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (queue_pop) begin
        queue_read <= (queue_read == SLOT_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_read + 1'b1;
      end
      if (queue_push) begin
        queue_write <= (queue_write == SLOT_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_write + 1'b1;
      end
      queue_count <= queue_count + (SLOT_BITS+1)'(queue_push) - (SLOT_BITS+1)'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= message;
    end
  end

  // --------------------------------------------------------------------------
  // Credit: every read in flight may become a message
  // --------------------------------------------------------------------------
  logic read_dropped;

  assign read_dropped = read_active & !build;

  always_ff @(posedge clk) begin
    if (reset) begin
      committed <= '0;
      held      <= '0;
    end else begin
      committed <= committed + COUNT_BITS'(issue) - COUNT_BITS'(accepted) - COUNT_BITS'(read_dropped);
      held      <= held + COUNT_BITS'(build) - COUNT_BITS'(accepted);
    end
  end

  assign credit_ok = (committed < COUNT_BITS'(CAPACITY));
  assign waiting   = (held != '0);

endmodule

// ============================================================================
// ste_insert.sv : insert and cancel sequences, acknowledgment
// ============================================================================

module ste_insert #(
  parameter  int WINDOW_TICKS = 1024,
  localparam int LEVEL_BITS   = $clog2(WINDOW_TICKS)
) (
  input  logic                  clk,
  input  logic                  reset,

  // order skid buffer and arbiter
  input  logic                  order_valid,
  input  logic [127:0]          order_data,
  input  logic                  start,
  output logic                  order_ready,
  output logic                  blocked,
  output logic                  busy,
  output logic                  inserting,

  input  logic [31:0]           window_base,
  input  logic                  print_valid,
  input  logic [31:0]           print_price,
  input  logic                  base_write,
  input  logic                  rebase_busy,

  // free map
  input  logic                  free_valid,
  input  logic [9:0]            free_handle,
  input  logic [10:0]           free_count,
  input  logic [10:0]           tombstones,
  output logic                  alloc,
  output logic [9:0]            alloc_handle,
  output logic [9:0]            probe_handle,
  input  logic                  probe_free,

  // level of the insert, its side's checks and table
  output logic                  side,
  output logic [LEVEL_BITS-1:0] level,
  input  logic                  probe_crossed,
  input  logic                  probe_occupied,
  output logic                  set_valid,
  output logic                  table_ce,
  output logic                  table_we,
  output logic [31:0]           table_wdata,
  input  logic [31:0]           table_rdata,

  // order store
  output logic                  store_ce,
  output logic                  store_we,
  output logic [3:0][9:0]       store_addr,
  output logic [63:0]           store_wdata,
  input  logic [63:0]           store_rdata,
  output logic                  tombstone_add,

  // acknowledgment
  output logic                  ack_valid,
  output logic [63:0]           ack_data
);

  localparam logic [3:0] OPCODE_INSERT = 4'h1;
  localparam logic [3:0] OPCODE_CANCEL = 4'h2;

  localparam logic [3:0] INSERTED         = 4'd0;
  localparam logic [3:0] CANCELLED        = 4'd1;
  localparam logic [3:0] REJECT_CROSSED   = 4'd2;
  localparam logic [3:0] REJECT_WINDOW    = 4'd3;
  localparam logic [3:0] REJECT_FULL      = 4'd4;
  localparam logic [3:0] NOT_FOUND        = 4'd5;
  localparam logic [3:0] REJECT_MALFORMED = 4'd6;

  typedef enum logic [3:0] {
    IDLE,
    RECOMPUTE,
    ENTRY,
    LEVEL,
    TAIL,
    COMMIT,
    CHECK,
    FETCH,
    MARK,
    ACK
  } state_t;

  state_t state;

  // Order held for the sequence. Bits 63:48 are the limit offset of an
  // insert and the tag of a cancel.
  logic                  is_insert;
  logic                  kind;
  logic [19:0]           quantity;
  logic [31:0]           stop_price;
  logic [15:0]           tag_or_offset;
  logic [9:0]            order_handle;
  logic [3:0][9:0]       store_handle;
  logic [31:0]           client_reference;

  // sequence state
  logic [9:0]            entry;
  logic                  occupied;
  logic [9:0]            level_head;
  logic [9:0]            level_tail;
  logic [10:0]           level_count;
  logic [63:0]           cancel_word;
  logic                  cancel_match;
  logic [15:0]           insert_count;
  logic [3:0]            status;
  logic                  alloc_pending;
  logic                  level_write;
  logic [9:0]            ack_handle;
  logic [15:0]           ack_tag;

  // --------------------------------------------------------------------------
  // Decode at the skid output
  // --------------------------------------------------------------------------
  logic [3:0]  opcode;
  logic [32:0] order_offset;
  logic        order_in_window;
  logic        order_malformed;
  logic        order_is_insert;

  assign opcode          = order_data[127:124];
  assign order_is_insert = (opcode == OPCODE_INSERT);
  assign order_offset    = {1'b0, order_data[95:64]} - {1'b0, window_base};
  assign order_in_window = !order_offset[32] & (order_offset < 33'(WINDOW_TICKS));
  assign order_malformed = !(order_is_insert | (opcode == OPCODE_CANCEL))
                         | (order_is_insert & (order_data[115:96] == '0));

  // The decode is registered, so a message can start once it has been at the
  // skid output for a cycle without being taken.
  logic                  head_fresh;
  logic                  head_is_insert;
  logic                  head_malformed;
  logic                  head_in_window;
  logic [LEVEL_BITS-1:0] head_level;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_fresh <= 1'b0;
    end else begin
      head_fresh <= order_valid & !start;
    end
  end

  always_ff @(posedge clk) begin
    head_is_insert <= order_is_insert;
    head_malformed <= order_malformed;
    head_in_window <= order_in_window;
    head_level     <= order_offset[LEVEL_BITS-1:0];
  end

  assign order_ready = order_valid & head_fresh;

  // An insert that finds no free entry while cancelled ones remain waits for
  // reclaim instead of being rejected.
  assign blocked = head_is_insert & !head_malformed & head_in_window
                 & (free_count == '0) & (tombstones != '0);

  // recompute after a window base write
  logic [32:0] held_offset;
  logic        held_in_window;

  assign held_offset    = {1'b0, stop_price} - {1'b0, window_base};
  assign held_in_window = !held_offset[32] & (held_offset < 33'(WINDOW_TICKS));

  // --------------------------------------------------------------------------
  // Prices that cross the stop
  // --------------------------------------------------------------------------
  // Levels keep the order of exact prices, sentinels included, so the commit
  // cycle compares the print price with the stop price directly.
  logic above_stop;
  logic below_stop;
  logic print_crosses;

  assign above_stop    = (print_price >= stop_price);
  assign below_stop    = (print_price <= stop_price);
  assign print_crosses = side ? below_stop : above_stop;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic restart;
  logic accept;

  assign restart = is_insert & (base_write | rebase_busy)
                 & ((state == ENTRY) | (state == LEVEL) | (state == TAIL) | (state == COMMIT));
  assign accept  = (state == COMMIT) & !restart & !probe_crossed & !(print_valid & print_crosses);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else if (restart) begin
      state <= RECOMPUTE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (head_malformed) begin
              state <= ACK;
            end else if (!head_is_insert) begin
              state <= CHECK;
            end else if (!head_in_window | (free_count == '0)) begin
              state <= ACK;
            end else begin
              state <= ENTRY;
            end
          end
        end
        RECOMPUTE: begin
          if (rebase_busy) begin
            state <= RECOMPUTE;
          end else if (held_in_window) begin
            state <= ENTRY;
          end else begin
            state <= ACK;
          end
        end
        ENTRY: begin
          if (free_valid & probe_occupied) begin
            state <= LEVEL;
          end else if (free_valid) begin
            state <= COMMIT;
          end
        end
        LEVEL: begin
          state <= TAIL;
        end
        TAIL: begin
          state <= COMMIT;
        end
        COMMIT: begin
          state <= ACK;
        end
        CHECK: begin
          if (probe_free) begin
            state <= ACK;
          end else begin
            state <= FETCH;
          end
        end
        FETCH: begin
          state <= MARK;
        end
        MARK: begin
          state <= ACK;
        end
        ACK: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // order fields
  always_ff @(posedge clk) begin
    if (start) begin
      is_insert        <= head_is_insert;
      side             <= order_data[123];
      kind             <= order_data[122];
      quantity         <= order_data[115:96];
      stop_price       <= order_data[95:64];
      tag_or_offset    <= order_data[63:48];
      client_reference <= order_data[31:0];
      level            <= head_level;
    end else if ((state == RECOMPUTE) & !rebase_busy) begin
      level            <= held_offset[LEVEL_BITS-1:0];
    end
  end

  // The cancel's handle is held in five copies, one for the free-map probe
  // and the acknowledgment and one for each order-store bank, because one
  // register with all these loads limited capture timing. keep stops
  // synthesis from merging them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (start) begin
      order_handle <= order_data[41:32];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_store_handle
    logic [9:0] handle;

    (* keep *)
    always_ff @(posedge clk) begin
      if (start) begin
        handle <= order_data[41:32];
      end
    end

    assign store_handle[b] = handle;
  end

  always_ff @(posedge clk) begin
    if ((state == ENTRY) & free_valid) begin
      entry    <= free_handle;
      occupied <= probe_occupied;
    end
    if (state == LEVEL) begin
      level_head  <= table_rdata[30:21];
      level_tail  <= table_rdata[20:11];
      level_count <= table_rdata[10:0];
    end
    if (state == FETCH) begin
      cancel_word  <= store_rdata;
      cancel_match <= !store_rdata[53] & (store_rdata[15:0] == tag_or_offset);
    end
  end

  // The free map takes the allocation one cycle after the commit, which is
  // before the next insert can reach its entry step.
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_pending <= 1'b0;
    end else begin
      alloc_pending <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      alloc_handle <= entry;
    end
  end

  assign alloc = alloc_pending;

  // The level word of an accepted insert is written in the acknowledge step,
  // a cycle after the commit, so that the crossing check ends in a register
  // and not at the level-table enables. No other unit can reach the tables
  // before the sequence ends, and the occupancy bit is still set at the
  // commit.
  always_ff @(posedge clk) begin
    if (reset) begin
      level_write <= 1'b0;
    end else begin
      level_write <= accept;
    end
  end

  // The tag is the count of accepted inserts.
  always_ff @(posedge clk) begin
    if (reset) begin
      insert_count <= '0;
    end else if (accept) begin
      insert_count <= insert_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Memory accesses of each step
  // --------------------------------------------------------------------------
  logic [63:0] new_word;

  assign new_word = {10'd0, 1'b0, kind, quantity, tag_or_offset, insert_count};

  always_comb begin
    store_ce      = 1'b0;
    store_we      = 1'b0;
    store_addr    = {4{entry}};
    store_wdata   = new_word;
    table_ce      = 1'b0;
    table_we      = 1'b0;
    table_wdata   = {1'b0, entry, entry, 11'd1};
    set_valid     = 1'b0;
    tombstone_add = 1'b0;
    case (state)
      // The level word is read here whether or not the level is occupied,
      // so that the occupancy probe stays off the table enables. The word
      // of an empty level is never used.
      ENTRY: begin
        store_ce   = free_valid & !restart;
        store_we   = 1'b1;
        store_addr = {4{free_handle}};
        table_ce   = free_valid & !restart;
      end
      TAIL: begin
        store_ce   = !restart;
        store_addr = {4{level_tail}};
      end
      COMMIT: begin
        set_valid = accept;
        if (occupied) begin
          store_ce    = accept;
          store_we    = 1'b1;
          store_addr  = {4{level_tail}};
          store_wdata = {entry, store_rdata[53:0]};
        end
      end
      CHECK: begin
        store_ce   = !probe_free;
        store_addr = store_handle;
      end
      MARK: begin
        store_ce      = cancel_match;
        store_we      = 1'b1;
        store_addr    = store_handle;
        store_wdata   = {cancel_word[63:54], 1'b1, cancel_word[52:0]};
        tombstone_add = cancel_match;
      end
      ACK: begin
        table_ce = level_write;
        table_we = 1'b1;
        if (occupied) begin
          table_wdata = {1'b0, level_head, entry, level_count + 11'd1};
        end
      end
      default: begin
      end
    endcase
  end

  assign probe_handle = order_handle;

  // --------------------------------------------------------------------------
  // Acknowledgment
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if ((state == IDLE) & start) begin
      ack_handle <= '0;
      ack_tag    <= '0;
      if (head_malformed) begin
        status <= REJECT_MALFORMED;
      end else if (head_is_insert & !head_in_window) begin
        status <= REJECT_WINDOW;
      end else begin
        status <= REJECT_FULL;
      end
    end
    if ((state == RECOMPUTE) & !rebase_busy) begin
      status <= REJECT_WINDOW;
    end
    if (state == COMMIT) begin
      if (accept) begin
        status     <= INSERTED;
        ack_handle <= entry;
        ack_tag    <= insert_count;
      end else if (!restart) begin
        status     <= REJECT_CROSSED;
      end
    end
    if (state == CHECK) begin
      status <= NOT_FOUND;
    end
    if (state == MARK) begin
      if (cancel_match) begin
        status     <= CANCELLED;
        ack_handle <= order_handle;
        ack_tag    <= tag_or_offset;
      end
    end
  end

  assign ack_valid = (state == ACK);
  assign ack_data  = {status, 2'b00, ack_handle, ack_tag, client_reference};

  assign busy      = (state != IDLE);
  assign inserting = busy & is_insert;

endmodule

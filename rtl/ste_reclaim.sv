// ============================================================================
// ste_reclaim.sv : unlinks and frees cancelled entries
// ============================================================================

module ste_reclaim #(
  parameter  int WINDOW_TICKS = 1024,
  localparam int LEVEL_BITS   = $clog2(WINDOW_TICKS),
  localparam int GROUPS       = WINDOW_TICKS / 32,
  localparam int GROUP_BITS   = $clog2(GROUPS)
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic [10:0]           tombstones,
  output logic                  request,
  input  logic                  grant,
  output logic                  busy,
  input  logic                  foreign,
  input  logic                  bitmap_clear,

  // occupancy scan, one group of one side per cycle
  output logic                  side,
  output logic [GROUP_BITS-1:0] scan_group,
  input  logic [1:0][31:0]      scan_bits,

  // level table of the side
  output logic                  table_ce,
  output logic                  table_we,
  output logic [LEVEL_BITS-1:0] level,
  output logic [31:0]           table_wdata,
  input  logic [31:0]           table_rdata,

  // order store
  output logic                  store_ce,
  output logic                  store_we,
  output logic [9:0]            store_addr,
  output logic [63:0]           store_wdata,
  input  logic [63:0]           store_rdata,

  output logic                  release_valid,
  output logic [9:0]            release_handle,
  output logic                  tombstone_remove,
  output logic                  clear_valid
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    WAIT,
    LEVEL_READ,
    LEVEL_DATA,
    ENTRY_READ,
    ENTRY_DATA,
    UPDATE
  } state_t;

  state_t state;

  // The context of a level is kept between steps only while no other
  // sequence or walk has touched the tables in between.
  logic                  context_valid;
  logic [9:0]            head;
  logic [9:0]            tail;
  logic [10:0]           count;
  logic [10:0]           left;
  logic [9:0]            current;
  logic                  previous_valid;
  logic [9:0]            previous;
  logic [63:0]           previous_word;
  logic [63:0]           word;

  // --------------------------------------------------------------------------
  // Scan for the next occupied level, both sides in turn
  // --------------------------------------------------------------------------
  // The group at the scan position is registered. The copy is trusted only
  // when neither the position nor any occupancy bit was cleared at the edge
  // that loaded it, so a level emptied meanwhile is never read.
  logic [31:0]           group_bits;
  logic                  group_fresh;
  logic                  move;
  logic [31:0]           from_level;
  logic [31:0]           candidates;
  logic                  found;
  logic [4:0]            found_index;
  logic                  last_group;
  logic                  still_occupied;
  logic                  last_level;

  assign scan_group = level[LEVEL_BITS-1:5];

  always_ff @(posedge clk) begin
    group_bits <= scan_bits[side];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_fresh <= 1'b0;
    end else begin
      group_fresh <= !move & !bitmap_clear;
    end
  end
  assign last_group = (scan_group == GROUP_BITS'(GROUPS - 1));
  assign last_level = (level == LEVEL_BITS'(WINDOW_TICKS - 1));

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      from_level[b] = (5'(b) >= level[4:0]);
    end
  end

  assign candidates     = group_bits & from_level;
  assign still_occupied = group_bits[level[4:0]];

  ste_find_first #(.WIDTH(32), .HIGHEST(1'b0)) u_find (
    .bits  (candidates),
    .found (found),
    .index (found_index)
  );

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------
  logic                  tombstone;
  logic [9:0]            next;
  logic [9:0]            new_head;
  logic [9:0]            new_tail;
  logic [10:0]           new_count;
  logic                  level_end;

  assign tombstone = word[53];
  assign next      = word[63:54];
  assign new_head  = previous_valid ? head : next;
  assign new_tail  = (left == 11'd1) ? previous : tail;
  assign new_count = count - 11'd1;
  assign level_end = (left == 11'd1);

  assign request = (state == WAIT) & group_fresh & still_occupied & (tombstones != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (tombstones != '0) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (tombstones == '0) begin
            state <= IDLE;
          end else if (group_fresh & found) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (tombstones == '0) begin
            state <= IDLE;
          end else if (!group_fresh) begin
            state <= WAIT;
          end else if (!still_occupied) begin
            state <= SCAN;
          end else if (grant & context_valid) begin
            state <= ENTRY_READ;
          end else if (grant) begin
            state <= LEVEL_READ;
          end
        end
        LEVEL_READ: begin
          state <= LEVEL_DATA;
        end
        LEVEL_DATA: begin
          state <= ENTRY_READ;
        end
        ENTRY_READ: begin
          state <= ENTRY_DATA;
        end
        ENTRY_DATA: begin
          state <= UPDATE;
        end
        UPDATE: begin
          if (level_end) begin
            state <= SCAN;
          end else begin
            state <= WAIT;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // scan position
  logic step_level;
  logic step_group;

  assign step_level = ((state == WAIT) & group_fresh & !still_occupied) | ((state == UPDATE) & level_end);
  assign step_group = (state == SCAN) & group_fresh;
  assign move       = step_level | step_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      side  <= 1'b0;
      level <= '0;
    end else if (step_level) begin
      side  <= side ^ last_level;
      level <= last_level ? '0 : level + 1'b1;
    end else if (step_group) begin
      if (found) begin
        level <= {scan_group, found_index};
      end else begin
        side  <= side ^ last_group;
        level <= last_group ? '0 : {scan_group + 1'b1, 5'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      context_valid <= 1'b0;
    end else if (foreign | (state == IDLE) | (state == SCAN)) begin
      context_valid <= 1'b0;
    end else if ((state == WAIT) & group_fresh & !still_occupied) begin
      context_valid <= 1'b0;
    end else if (state == LEVEL_DATA) begin
      context_valid <= 1'b1;
    end else if ((state == UPDATE) & level_end) begin
      context_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == LEVEL_DATA) begin
      head           <= table_rdata[30:21];
      tail           <= table_rdata[20:11];
      count          <= table_rdata[10:0];
      left           <= table_rdata[10:0];
      current        <= table_rdata[30:21];
      previous_valid <= 1'b0;
    end
    if (state == ENTRY_DATA) begin
      word <= store_rdata;
    end
    if (state == UPDATE) begin
      left    <= left - 11'd1;
      current <= next;
      if (tombstone) begin
        head  <= new_head;
        tail  <= new_tail;
        count <= new_count;
      end else begin
        previous_valid <= 1'b1;
        previous       <= current;
        previous_word  <= word;
      end
    end
  end

  // Each unlink writes the level word and the previous entry in the same
  // step that frees the entry.
  always_comb begin
    table_ce         = 1'b0;
    table_we         = 1'b0;
    table_wdata      = {1'b0, new_head, new_tail, new_count};
    store_ce         = 1'b0;
    store_we         = 1'b0;
    store_addr       = current;
    store_wdata      = {next, previous_word[53:0]};
    release_valid    = 1'b0;
    tombstone_remove = 1'b0;
    clear_valid      = 1'b0;
    case (state)
      LEVEL_READ: begin
        table_ce = 1'b1;
      end
      ENTRY_READ: begin
        store_ce = 1'b1;
      end
      UPDATE: begin
        table_ce         = tombstone;
        table_we         = 1'b1;
        store_ce         = tombstone & previous_valid;
        store_we         = 1'b1;
        store_addr       = previous;
        release_valid    = tombstone;
        tombstone_remove = tombstone;
        clear_valid      = tombstone & (new_count == '0);
      end
      default: begin
      end
    endcase
  end

  assign release_handle = current;

  assign busy = (state == LEVEL_READ) | (state == LEVEL_DATA) | (state == ENTRY_READ)
              | (state == ENTRY_DATA) | (state == UPDATE);

endmodule

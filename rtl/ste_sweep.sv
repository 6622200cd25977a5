// ============================================================================
// ste_sweep.sv : watermark, occupancy bitmap and level search
// ============================================================================

module ste_sweep #(
  parameter  int WINDOW_TICKS = 1024,
  parameter  bit SELL         = 1'b0,
  localparam int LEVEL_BITS   = $clog2(WINDOW_TICKS),
  localparam int MARK_BITS    = $clog2(WINDOW_TICKS + 2),
  localparam int GROUPS       = WINDOW_TICKS / 32,
  localparam int GROUP_BITS   = $clog2(GROUPS),
  localparam int BANKS        = WINDOW_TICKS / 256
) (
  input  logic                    clk,
  input  logic                    reset,

  // print, decoded once for both sides
  input  logic                    print_valid,
  input  logic [31:0]             print_price,
  input  logic                    print_below,
  input  logic                    print_above,
  input  logic [LEVEL_BITS-1:0]   print_offset,
  input  logic [MARK_BITS-1:0]    print_mark,
  input  logic                    last_valid,
  input  logic [MARK_BITS-1:0]    last_mark,
  input  logic                    rebase,

  // bitmap updates
  input  logic                    set_valid,
  input  logic [LEVEL_BITS-1:0]   set_level,
  input  logic                    clear_valid,
  input  logic [LEVEL_BITS-1:0]   clear_level,
  input  logic                    clear_by_reclaim,

  // insert checks
  input  logic [LEVEL_BITS-1:0]   probe_level,
  output logic                    probe_crossed,
  output logic                    probe_occupied,

  // reclaim scan
  input  logic [GROUP_BITS-1:0]   scan_group,
  output logic [31:0]             scan_bits,

  // walk and halt
  input  logic                    walk_grant,
  input  logic                    walk_busy,
  input  logic                    halted,
  input  logic                    halt_entry,
  input  logic                    walk_restore,
  input  logic [LEVEL_BITS-1:0]   walk_restore_level,

  // level offered to the walk
  output logic                    offer_valid,
  output logic [LEVEL_BITS-1:0]   offer_level,
  output logic [9:0]              offer_head,
  output logic [9:0]              offer_tail,
  output logic [10:0]             offer_count,
  input  logic                    offer_take,
  output logic                    claim,

  // sequence access to the level table
  input  logic                    access_ce,
  input  logic                    access_we,
  input  logic [LEVEL_BITS-1:0]   access_level,
  input  logic [31:0]             access_wdata,
  output logic [31:0]             table_rdata,

  // level-table banks
  output logic [BANKS-1:0]        bank_ce,
  output logic [BANKS-1:0]        bank_we,
  output logic [7:0]              bank_addr,
  output logic [31:0]             bank_wdata,
  input  logic [BANKS-1:0][31:0]  bank_rdata,

  // state seen by the arbiter and cascade control
  output logic                    crossing_valid,
  output logic [31:0]             crossing_price,
  output logic                    pending,
  output logic                    settled,
  output logic                    empty
);

  localparam int BANK_BITS = LEVEL_BITS - 8;
  localparam logic [MARK_BITS-1:0] MARK_TOP   = MARK_BITS'(WINDOW_TICKS + 1);
  localparam logic [MARK_BITS-1:0] MARK_RESET = SELL ? MARK_TOP : '0;

  // Levels are held as marks, offset by one, so that the sentinel -1 is mark 0
  // and the sentinel WINDOW_TICKS is mark WINDOW_TICKS + 1.
  logic [WINDOW_TICKS-1:0] occupancy;
  logic [MARK_BITS-1:0]    watermark;
  logic [MARK_BITS-1:0]    cursor;
  logic [31:0]             watermark_price;

  logic [GROUPS-1:0]       group_flag;
  logic [GROUPS-1:0][4:0]  group_index;
  logic                    group_usable;
  logic                    group_settled;
  logic [31:0]             group_price;

  logic                    found_valid;
  logic [LEVEL_BITS-1:0]   found_level;
  logic                    found_settled;
  logic [31:0]             found_price;

  logic                    table_pending;
  logic [LEVEL_BITS-1:0]   table_level;
  logic [BANK_BITS-1:0]    read_bank;

  logic                    ahead_valid;
  logic [LEVEL_BITS-1:0]   ahead_level;
  logic [9:0]              ahead_head;
  logic [9:0]              ahead_tail;
  logic [10:0]             ahead_count;

  // --------------------------------------------------------------------------
  // Watermark and cursor
  // --------------------------------------------------------------------------
  logic                    side_busy;
  logic                    idle_reset;
  logic [MARK_BITS-1:0]    base_watermark;
  logic [MARK_BITS-1:0]    base_cursor;
  logic                    raise;
  logic [MARK_BITS-1:0]    watermark_next;
  logic                    restore;
  logic [LEVEL_BITS-1:0]   restore_level;
  logic [MARK_BITS-1:0]    restore_mark;
  logic [MARK_BITS-1:0]    cursor_next;
  logic                    slot_free;
  logic                    invalidate;
  logic                    change;

  assign side_busy = found_valid | table_pending | ahead_valid | walk_busy;

  // A side with nothing crossed follows the last print. The comparison with
  // the last print is a cycle old, so the reset can come a cycle late or be
  // repeated once, which changes nothing.
  logic away_from_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      away_from_last <= 1'b0;
    end else begin
      away_from_last <= (watermark != last_mark) | (cursor != last_mark);
    end
  end

  assign idle_reset = last_valid & found_settled & !side_busy & away_from_last;

  always_comb begin
    base_watermark = watermark;
    base_cursor    = cursor;
    if ((rebase | idle_reset) & last_valid) begin
      base_watermark = last_mark;
      base_cursor    = last_mark;
    end
  end

  // Compare the raw offset rather than the mark, to keep the increment off
  // the print path.
  logic [MARK_BITS-1:0] offset_extended;
  logic [MARK_BITS-1:0] watermark_less_one;

  assign offset_extended    = MARK_BITS'(print_offset);
  assign watermark_less_one = base_watermark - MARK_BITS'(1);

  always_comb begin
    if (SELL) begin
      raise = print_valid & !print_above
            & (base_watermark != '0)
            & (print_below | (offset_extended < watermark_less_one));
    end else begin
      raise = print_valid & !print_below
            & (base_watermark != MARK_TOP)
            & (print_above | (offset_extended >= base_watermark));
    end
  end

  assign watermark_next = raise ? print_mark : base_watermark;

  // claim the found level
  assign slot_free = (!ahead_valid & !table_pending) | offer_take;
  assign claim     = found_valid & walk_grant & !halted & slot_free;

  // On a halt, levels claimed and not finished are searched again later.
  assign restore = halt_entry & (walk_restore | ahead_valid | table_pending);

  always_comb begin
    if (walk_restore) begin
      restore_level = walk_restore_level;
    end else if (ahead_valid) begin
      restore_level = ahead_level;
    end else begin
      restore_level = table_level;
    end
  end

  assign restore_mark = SELL ? MARK_BITS'(restore_level) + MARK_BITS'(2) : MARK_BITS'(restore_level);

  always_comb begin
    if (restore) begin
      cursor_next = restore_mark;
    end else if (claim) begin
      cursor_next = MARK_BITS'(found_level) + MARK_BITS'(1);
    end else begin
      cursor_next = base_cursor;
    end
  end

  assign invalidate = claim | restore | idle_reset | rebase | clear_by_reclaim;
  assign change     = invalidate | raise;

  always_ff @(posedge clk) begin
    if (reset) begin
      watermark <= MARK_RESET;
      cursor    <= MARK_RESET;
    end else begin
      watermark <= watermark_next;
      cursor    <= cursor_next;
    end
  end

  // Search bounds by bit index. Buy searches [cursor, watermark). Sell
  // searches [watermark - 1, cursor - 1), clipped at zero. The sell bounds
  // are kept in registers of their own, built case by case, so that no
  // decrement sits in front of the search.
  logic [MARK_BITS-1:0] range_low;
  logic [MARK_BITS-1:0] range_high;

  if (SELL) begin : g_sell_bounds
    logic [MARK_BITS-1:0] last_low;
    logic [MARK_BITS-1:0] base_low;
    logic [MARK_BITS-1:0] base_high;
    logic [MARK_BITS-1:0] low_next;
    logic [MARK_BITS-1:0] high_next;

    assign last_low = (last_mark == '0) ? '0 : last_mark - MARK_BITS'(1);

    always_comb begin
      base_low  = range_low;
      base_high = range_high;
      if ((rebase | idle_reset) & last_valid) begin
        base_low  = last_low;
        base_high = last_low;
      end
      if (raise) begin
        low_next = print_below ? '0 : MARK_BITS'(print_offset);
      end else begin
        low_next = base_low;
      end
      if (restore) begin
        high_next = MARK_BITS'(restore_level) + MARK_BITS'(1);
      end else if (claim) begin
        high_next = MARK_BITS'(found_level);
      end else begin
        high_next = base_high;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        range_low  <= MARK_BITS'(WINDOW_TICKS);
        range_high <= MARK_BITS'(WINDOW_TICKS);
      end else begin
        range_low  <= low_next;
        range_high <= high_next;
      end
    end
  end else begin : g_buy_bounds
    assign range_low  = cursor;
    assign range_high = watermark;
  end

  always_ff @(posedge clk) begin
    if (raise) begin
      watermark_price <= print_price;
    end
  end

  // --------------------------------------------------------------------------
  // Search stage 1: range mask and find-first in each group of 32
  // --------------------------------------------------------------------------
  logic [MARK_BITS-6:0]    low_group;
  logic [MARK_BITS-6:0]    high_group;
  logic [31:0]             from_low;
  logic [31:0]             under_high;
  logic [GROUPS-1:0]       flag;
  logic [GROUPS-1:0][4:0]  index;

  assign low_group  = range_low[MARK_BITS-1:5];
  assign high_group = range_high[MARK_BITS-1:5];

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      from_low[b]   = (5'(b) >= range_low[4:0]);
      under_high[b] = (5'(b) < range_high[4:0]);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [31:0] low_mask;
    logic [31:0] high_mask;
    logic [31:0] masked;

    always_comb begin
      if (g > low_group) begin
        low_mask = '1;
      end else if (g == low_group) begin
        low_mask = from_low;
      end else begin
        low_mask = '0;
      end
      if (g < high_group) begin
        high_mask = '1;
      end else if (g == high_group) begin
        high_mask = under_high;
      end else begin
        high_mask = '0;
      end
    end

    assign masked = occupancy[g*32 +: 32] & low_mask & high_mask;

    ste_find_first #(.WIDTH(32), .HIGHEST(SELL)) u_find (
      .bits  (masked),
      .found (flag[g]),
      .index (index[g])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_flag    <= '0;
      group_usable  <= 1'b0;
      group_settled <= 1'b0;
    end else begin
      group_flag    <= flag;
      group_usable  <= !invalidate;
      group_settled <= !change;
    end
  end

  always_ff @(posedge clk) begin
    group_index <= index;
    group_price <= watermark_price;
  end

  // --------------------------------------------------------------------------
  // Search stage 2: find-first over the group flags, index select
  // --------------------------------------------------------------------------
  logic                    any_group;
  logic [GROUP_BITS-1:0]   group_pick;

  ste_find_first #(.WIDTH(GROUPS), .HIGHEST(SELL)) u_group_find (
    .bits  (group_flag),
    .found (any_group),
    .index (group_pick)
  );

  // A result stays usable while the range only grows, because growth at the
  // far end never changes the first level in price priority.
  always_ff @(posedge clk) begin
    if (reset) begin
      found_valid   <= 1'b0;
      found_settled <= 1'b0;
    end else begin
      found_valid   <= any_group & group_usable & !invalidate;
      found_settled <= group_settled & !change;
    end
  end

  always_ff @(posedge clk) begin
    found_level <= {group_pick, group_index[group_pick]};
    found_price <= group_price;
  end

  // --------------------------------------------------------------------------
  // Level-table port
  // --------------------------------------------------------------------------
  logic                    use_access;
  logic [LEVEL_BITS-1:0]   port_level;
  logic                    port_ce;
  logic                    port_we;

  // A claim needs the walk granted and the block running, while every other
  // access comes from a running sequence or the halt write-back. The address
  // and the bank decode are therefore chosen by those two flags and not by
  // the late claim, which only enables the chosen bank.
  assign use_access = !walk_grant | halted;
  assign port_level = use_access ? access_level : found_level;
  assign port_ce    = claim | access_ce;
  assign port_we    = access_we;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ce[b] = port_ce & (port_level[LEVEL_BITS-1:8] == BANK_BITS'(b));
      bank_we[b] = port_we & (port_level[LEVEL_BITS-1:8] == BANK_BITS'(b));
    end
  end

  assign bank_addr  = port_level[7:0];
  assign bank_wdata = access_wdata;

  always_ff @(posedge clk) begin
    if (port_ce & !port_we) begin
      read_bank <= port_level[LEVEL_BITS-1:8];
    end
  end

  assign table_rdata = bank_rdata[read_bank];

  always_ff @(posedge clk) begin
    if (reset) begin
      table_pending <= 1'b0;
    end else begin
      table_pending <= claim;
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      table_level <= found_level;
    end
  end

  // --------------------------------------------------------------------------
  // Offer to the walk, straight from the table or from the read-ahead copy
  // --------------------------------------------------------------------------
  logic direct;

  assign direct      = table_pending & !halted;
  assign offer_valid = ahead_valid | direct;

  always_comb begin
    if (ahead_valid) begin
      offer_level = ahead_level;
      offer_head  = ahead_head;
      offer_tail  = ahead_tail;
      offer_count = ahead_count;
    end else begin
      offer_level = table_level;
      offer_head  = table_rdata[30:21];
      offer_tail  = table_rdata[20:11];
      offer_count = table_rdata[10:0];
    end
  end

  // Words read ahead are dropped on a halt, because reclaim may rewrite them.
  always_ff @(posedge clk) begin
    if (reset) begin
      ahead_valid <= 1'b0;
    end else if (halted | offer_take) begin
      ahead_valid <= 1'b0;
    end else if (direct) begin
      ahead_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (direct) begin
      ahead_level <= table_level;
      ahead_head  <= table_rdata[30:21];
      ahead_tail  <= table_rdata[20:11];
      ahead_count <= table_rdata[10:0];
    end
  end

  // --------------------------------------------------------------------------
  // Occupancy bitmap
  // --------------------------------------------------------------------------
  logic [WINDOW_TICKS-1:0] set_vector;
  logic [WINDOW_TICKS-1:0] clear_vector;

  ste_decode #(.WIDTH(WINDOW_TICKS)) u_set_decode (
    .valid   (set_valid),
    .index   (set_level),
    .one_hot (set_vector)
  );

  ste_decode #(.WIDTH(WINDOW_TICKS)) u_clear_decode (
    .valid   (clear_valid),
    .index   (clear_level),
    .one_hot (clear_vector)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= '0;
      empty     <= 1'b1;
    end else begin
      occupancy <= (occupancy | set_vector) & ~clear_vector;
      empty     <= (occupancy == '0);
    end
  end

  // --------------------------------------------------------------------------
  // Insert probe and reclaim scan
  // --------------------------------------------------------------------------
  logic [MARK_BITS-1:0] probe_mark;

  // The insert checks a print taken in the same cycle itself. The registered
  // watermark is never below the last print for buy (above it for sell), so
  // checking against it, and not against the value after an idle reset, can
  // only reject in that one cycle.
  assign probe_mark     = MARK_BITS'(probe_level) + MARK_BITS'(1);
  assign probe_occupied = occupancy[probe_level];
  assign probe_crossed  = SELL ? (probe_mark >= watermark) : (probe_mark <= watermark);

  // The group is picked by an index into the bitmap, padded with empty
  // groups to a power of two, so that synthesis builds a mux tree and not a
  // chain of one compare and mux for each group.
  logic [(1 << GROUP_BITS)-1:0][31:0] scan_groups;

  assign scan_groups = ((1 << GROUP_BITS) * 32)'(occupancy);
  assign scan_bits   = scan_groups[scan_group];

  // --------------------------------------------------------------------------
  // State for the arbiter and cascade control
  // --------------------------------------------------------------------------
  assign crossing_valid = found_valid;
  assign crossing_price = found_price;
  assign pending        = found_valid | table_pending | ahead_valid;
  assign settled        = found_settled & !side_busy;

endmodule

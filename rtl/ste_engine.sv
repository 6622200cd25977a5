// ============================================================================
// ste_engine.sv : functional units, memories and their collars
// ============================================================================

module ste_engine #(
  parameter int WINDOW_TICKS = 1024
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  logic                            test_mode,

  // gateway
  input  logic                            gw_order_valid,
  output logic                            gw_order_ready,
  input  logic [127:0]                    gw_order_data,
  output logic                            gw_ack_valid,
  input  logic                            gw_ack_ready,
  output logic [63:0]                     gw_ack_data,

  // matcher
  input  logic                            mt_print_valid,
  output logic                            mt_print_ready,
  input  logic [63:0]                     mt_print_data,
  output logic                            mt_elect_valid,
  input  logic                            mt_elect_ready,
  output logic [127:0]                    mt_elect_data,
  output logic                            mt_halt,

  // configuration
  input  logic [31:0]                     window_base,
  input  logic                            window_base_write,
  input  logic [15:0]                     band_ticks,
  input  logic [15:0]                     elect_limit,
  input  logic [15:0]                     quiet_cycles,
  input  logic                            halt_clear,

  // status
  output logic                            status_halted,
  output logic                            status_band_halt,
  output logic                            status_count_halt,
  output logic                            status_cascade_open,
  output logic                            status_buy_empty,
  output logic                            status_sell_empty,
  output logic [10:0]                     free_entries,
  output logic [10:0]                     tombstones,
  output logic [31:0]                     last_print,
  output logic [15:0]                     cascade_elections,

  // MBIST broadcast
  input  logic                            test_clk,
  input  logic                            test_active,
  input  logic                            test_ce,
  input  logic                            test_we,
  input  logic [7:0]                      test_addr,
  input  logic                            test_invert,
  input  logic                            test_checker,
  input  logic                            test_compare,
  input  logic                            test_clear,
  output logic [2*(WINDOW_TICKS/256)+3:0] macro_fail
);

  localparam int BANKS      = WINDOW_TICKS / 256;
  localparam int LEVEL_BITS = $clog2(WINDOW_TICKS);
  localparam int MARK_BITS  = $clog2(WINDOW_TICKS + 2);
  localparam int GROUP_BITS = $clog2(WINDOW_TICKS / 32);

  // ==========================================================================
  // Port skid buffers
  // ==========================================================================
  logic         order_valid;
  logic [127:0] order_data;
  logic         order_start;
  logic         ack_valid;
  logic         ack_room;
  logic [63:0]  ack_data;
  logic         print_valid;
  logic [63:0]  print_data;
  logic         elect_push_valid;
  logic         elect_push_ready;
  logic [127:0] elect_push_data;

  ste_skid #(.WIDTH(128)) u_order_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (gw_order_valid),
    .in_ready  (gw_order_ready),
    .in_data   (gw_order_data),
    .out_valid (order_valid),
    .out_ready (order_start),
    .out_data  (order_data)
  );

  ste_skid #(.WIDTH(64)) u_ack_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (ack_valid),
    .in_ready  (ack_room),
    .in_data   (ack_data),
    .out_valid (gw_ack_valid),
    .out_ready (gw_ack_ready),
    .out_data  (gw_ack_data)
  );

  // prints are never back-pressured
  ste_skid #(.WIDTH(64)) u_print_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (mt_print_valid),
    .in_ready  (mt_print_ready),
    .in_data   (mt_print_data),
    .out_valid (print_valid),
    .out_ready (1'b1),
    .out_data  (print_data)
  );

  ste_skid #(.WIDTH(128)) u_elect_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (elect_push_valid),
    .in_ready  (elect_push_ready),
    .in_data   (elect_push_data),
    .out_valid (mt_elect_valid),
    .out_ready (mt_elect_ready),
    .out_data  (mt_elect_data)
  );

  // ==========================================================================
  // Print level and last print
  // ==========================================================================
  logic [31:0]           print_price;
  logic [32:0]           print_distance;
  logic                  print_below;
  logic                  print_above;
  logic [LEVEL_BITS-1:0] print_offset;
  logic [MARK_BITS-1:0]  print_mark;
  logic [32:0]           rebase_distance;
  logic [MARK_BITS-1:0]  rebase_mark;
  logic                  last_valid;
  logic [MARK_BITS-1:0]  last_mark;
  logic                  rebase_step;
  logic                  rebase_apply;
  logic                  rebase_busy;

  // Distances are exact 33-bit differences, so a price never wraps into the window.
  function automatic logic [MARK_BITS-1:0] mark_of(input logic [32:0] distance);
    if (distance[32]) begin
      return '0;
    end else if (distance >= 33'(WINDOW_TICKS)) begin
      return MARK_BITS'(WINDOW_TICKS + 1);
    end else begin
      return MARK_BITS'(distance[LEVEL_BITS-1:0]) + MARK_BITS'(1);
    end
  endfunction

  assign print_price    = print_data[63:32];
  assign print_distance = {1'b0, print_price} - {1'b0, window_base};
  assign print_below    = print_distance[32];
  assign print_above    = !print_below & (print_distance >= 33'(WINDOW_TICKS));
  assign print_offset   = print_distance[LEVEL_BITS-1:0];
  assign print_mark     = mark_of(print_distance);

  // A window base write decodes the last print again against the new base.
  assign rebase_distance = {1'b0, last_print} - {1'b0, window_base};
  assign rebase_mark     = mark_of(rebase_distance);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_print   <= '0;
      last_valid   <= 1'b0;
      last_mark    <= '0;
      rebase_step  <= 1'b0;
      rebase_apply <= 1'b0;
    end else begin
      rebase_step  <= window_base_write;
      rebase_apply <= rebase_step;
      if (print_valid) begin
        last_print <= print_price;
        last_valid <= 1'b1;
        last_mark  <= print_mark;
      end else if (rebase_step) begin
        last_mark  <= rebase_mark;
      end
    end
  end

  assign rebase_busy = window_base_write | rebase_step | rebase_apply;

  // ==========================================================================
  // Sweeps, buy (0) and sell (1)
  // ==========================================================================
  logic                             walk_grant;
  logic                             halted;
  logic                             halt_entry;

  logic [1:0]                       offer_valid;
  logic [1:0][LEVEL_BITS-1:0]       offer_level;
  logic [1:0][9:0]                  offer_head;
  logic [1:0][9:0]                  offer_tail;
  logic [1:0][10:0]                 offer_count;
  logic [1:0]                       offer_take;
  logic [1:0]                       sweep_claim;
  logic [1:0]                       sweep_pending;
  logic [1:0]                       sweep_settled;
  logic [1:0]                       sweep_empty;
  logic [1:0]                       crossing_valid;
  logic [1:0][31:0]                 crossing_price;

  logic [1:0]                       set_valid;
  logic [1:0]                       clear_valid;
  logic [1:0]                       clear_by_reclaim;
  logic [LEVEL_BITS-1:0]            clear_level;
  logic [1:0]                       probe_crossed;
  logic [1:0]                       probe_occupied;
  logic [1:0][31:0]                 scan_bits;
  logic [1:0]                       walk_restore;

  logic [1:0]                       access_ce;
  logic [1:0]                       access_we;
  logic [1:0][LEVEL_BITS-1:0]       access_level;
  logic [1:0][31:0]                 access_wdata;
  logic [1:0][31:0]                 table_rdata;

  logic [1:0][BANKS-1:0]            table_bank_ce;
  logic [1:0][BANKS-1:0]            table_bank_we;
  logic [1:0][7:0]                  table_bank_addr;
  logic [1:0][31:0]                 table_bank_wdata;
  logic [1:0][BANKS-1:0][31:0]      table_bank_rdata;

  // walk, insert and reclaim signals used by the sweeps
  logic                             walk_busy;
  logic [1:0]                       walk_busy_side;
  logic                             walk_writeback;
  logic                             walk_writeback_side;
  logic [LEVEL_BITS-1:0]            walk_writeback_level;
  logic [31:0]                      walk_writeback_word;
  logic                             walk_level_done;
  logic                             walk_level_done_side;
  logic [LEVEL_BITS-1:0]            walk_level_done_level;

  logic                             insert_busy;
  logic                             insert_side;
  logic [LEVEL_BITS-1:0]            insert_level;
  logic                             insert_set;
  logic                             insert_table_ce;
  logic                             insert_table_we;
  logic [31:0]                      insert_table_wdata;

  logic                             reclaim_side;
  logic [GROUP_BITS-1:0]            reclaim_group;
  logic [LEVEL_BITS-1:0]            reclaim_level;
  logic                             reclaim_table_ce;
  logic                             reclaim_table_we;
  logic [31:0]                      reclaim_table_wdata;
  logic                             reclaim_clear;

  // level-table requests: halt write-back, insert or reclaim, never together
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      access_ce[s]    = (walk_writeback & (walk_writeback_side == 1'(s)))
                      | (insert_table_ce & (insert_side == 1'(s)))
                      | (reclaim_table_ce & (reclaim_side == 1'(s)));
      access_we[s]    = (walk_writeback & (walk_writeback_side == 1'(s)))
                      | (insert_table_ce & insert_table_we & (insert_side == 1'(s)))
                      | (reclaim_table_ce & reclaim_table_we & (reclaim_side == 1'(s)));
      if (walk_writeback) begin
        access_level[s] = walk_writeback_level;
        access_wdata[s] = walk_writeback_word;
      end else if (insert_busy) begin
        access_level[s] = insert_level;
        access_wdata[s] = insert_table_wdata;
      end else begin
        access_level[s] = reclaim_level;
        access_wdata[s] = reclaim_table_wdata;
      end
      set_valid[s]        = insert_set & (insert_side == 1'(s));
      clear_valid[s]      = (walk_level_done & (walk_level_done_side == 1'(s)))
                          | (reclaim_clear & (reclaim_side == 1'(s)));
      clear_by_reclaim[s] = reclaim_clear & (reclaim_side == 1'(s));
      walk_restore[s]     = walk_writeback & (walk_writeback_side == 1'(s));
    end
  end

  assign clear_level = walk_level_done ? walk_level_done_level : reclaim_level;

  for (genvar s = 0; s < 2; s++) begin : g_side
    ste_sweep #(
      .WINDOW_TICKS (WINDOW_TICKS),
      .SELL         (s == 1)
    ) u_sweep (
      .clk                (clk),
      .reset              (reset),
      .print_valid        (print_valid),
      .print_price        (print_price),
      .print_below        (print_below),
      .print_above        (print_above),
      .print_offset       (print_offset),
      .print_mark         (print_mark),
      .last_valid         (last_valid),
      .last_mark          (last_mark),
      .rebase             (rebase_apply),
      .set_valid          (set_valid[s]),
      .set_level          (insert_level),
      .clear_valid        (clear_valid[s]),
      .clear_level        (clear_level),
      .clear_by_reclaim   (clear_by_reclaim[s]),
      .probe_level        (insert_level),
      .probe_crossed      (probe_crossed[s]),
      .probe_occupied     (probe_occupied[s]),
      .scan_group         (reclaim_group),
      .scan_bits          (scan_bits[s]),
      .walk_grant         (walk_grant),
      .walk_busy          (walk_busy_side[s]),
      .halted             (halted),
      .halt_entry         (halt_entry),
      .walk_restore       (walk_restore[s]),
      .walk_restore_level (walk_writeback_level),
      .offer_valid        (offer_valid[s]),
      .offer_level        (offer_level[s]),
      .offer_head         (offer_head[s]),
      .offer_tail         (offer_tail[s]),
      .offer_count        (offer_count[s]),
      .offer_take         (offer_take[s]),
      .claim              (sweep_claim[s]),
      .access_ce          (access_ce[s]),
      .access_we          (access_we[s]),
      .access_level       (access_level[s]),
      .access_wdata       (access_wdata[s]),
      .table_rdata        (table_rdata[s]),
      .bank_ce            (table_bank_ce[s]),
      .bank_we            (table_bank_we[s]),
      .bank_addr          (table_bank_addr[s]),
      .bank_wdata         (table_bank_wdata[s]),
      .bank_rdata         (table_bank_rdata[s]),
      .crossing_valid     (crossing_valid[s]),
      .crossing_price     (crossing_price[s]),
      .pending            (sweep_pending[s]),
      .settled            (sweep_settled[s]),
      .empty              (sweep_empty[s])
    );
  end

  // ==========================================================================
  // Ladder walk and order-store port
  // ==========================================================================
  logic                   credit_ok;
  logic                   walk_issue;
  logic                   walk_read_active;
  logic                   seq_ce;
  logic                   seq_we;
  logic [3:0][9:0]        seq_addr;
  logic [63:0]            seq_wdata;
  logic [63:0]            store_rdata;
  logic [3:0]             store_test_active;
  logic [3:0][7:0]        store_test_addr;
  logic [3:0]             store_bank_ce;
  logic [3:0]             store_bank_we;
  logic [3:0][7:0]        store_bank_addr;
  logic [63:0]            store_bank_wdata;
  logic [3:0][63:0]       store_bank_rdata;
  logic                   entry_valid;
  logic                   entry_tombstone;
  logic [9:0]             entry_handle;
  logic                   entry_side;
  logic [LEVEL_BITS-1:0]  entry_level;

  ste_walk #(.WINDOW_TICKS(WINDOW_TICKS)) u_walk (
    .clk              (clk),
    .reset            (reset),
    .walk_grant       (walk_grant),
    .halted           (halted),
    .credit_ok        (credit_ok),
    .offer_valid      (offer_valid),
    .offer_level      (offer_level),
    .offer_head       (offer_head),
    .offer_tail       (offer_tail),
    .offer_count      (offer_count),
    .offer_take       (offer_take),
    .issue            (walk_issue),
    .seq_ce           (seq_ce),
    .seq_we           (seq_we),
    .seq_addr         (seq_addr),
    .seq_wdata        (seq_wdata),
    .store_rdata      (store_rdata),
    .test_active_q    (store_test_active),
    .test_addr_q      (store_test_addr),
    .bank_ce          (store_bank_ce),
    .bank_we          (store_bank_we),
    .bank_addr        (store_bank_addr),
    .bank_wdata       (store_bank_wdata),
    .bank_rdata       (store_bank_rdata),
    .entry_valid      (entry_valid),
    .entry_tombstone  (entry_tombstone),
    .entry_handle     (entry_handle),
    .entry_side       (entry_side),
    .entry_level      (entry_level),
    .level_done       (walk_level_done),
    .level_done_side  (walk_level_done_side),
    .level_done_level (walk_level_done_level),
    .halt_entry       (halt_entry),
    .writeback        (walk_writeback),
    .writeback_side   (walk_writeback_side),
    .writeback_level  (walk_writeback_level),
    .writeback_word   (walk_writeback_word),
    .read_active      (walk_read_active),
    .busy             (walk_busy),
    .busy_side        (walk_busy_side)
  );

  // ==========================================================================
  // Elections and cascade control
  // ==========================================================================
  logic elect_build;
  logic elect_waiting;
  logic elect_accepted;

  assign elect_build    = entry_valid & !entry_tombstone;
  assign elect_accepted = mt_elect_valid & mt_elect_ready;

  ste_elect #(.WINDOW_TICKS(WINDOW_TICKS)) u_elect (
    .clk         (clk),
    .reset       (reset),
    .issue       (walk_issue),
    .read_active (walk_read_active),
    .build       (elect_build),
    .side        (entry_side),
    .level       (entry_level),
    .window_base (window_base),
    .handle      (entry_handle),
    .word        (store_rdata),
    .credit_ok   (credit_ok),
    .waiting     (elect_waiting),
    .push_valid  (elect_push_valid),
    .push_data   (elect_push_data),
    .push_ready  (elect_push_ready),
    .accepted    (elect_accepted)
  );

  logic levels_pending;

  assign levels_pending = (sweep_pending != 2'b00) | walk_busy;

  ste_cascade u_cascade (
    .clk            (clk),
    .reset          (reset),
    .print_valid    (print_valid),
    .print_price    (print_price),
    .last_price     (last_print),
    .crossing_valid (crossing_valid),
    .crossing_price (crossing_price),
    .levels_pending (levels_pending),
    .busy           (levels_pending | elect_waiting),
    .settled        ((sweep_settled == 2'b11) & !walk_busy),
    .elect_built    (elect_build),
    .elect_accepted (elect_accepted),
    .halt_clear     (halt_clear),
    .band_ticks     (band_ticks),
    .elect_limit    (elect_limit),
    .quiet_cycles   (quiet_cycles),
    .halted         (halted),
    .band_halt      (status_band_halt),
    .count_halt     (status_count_halt),
    .cascade_open   (status_cascade_open),
    .elections      (cascade_elections)
  );

  assign mt_halt       = halted;
  assign status_halted = halted;

  // ==========================================================================
  // Free map and tombstone count
  // ==========================================================================
  logic        alloc;
  logic [9:0]  alloc_handle;
  logic        release_valid;
  logic [9:0]  release_handle;
  logic [9:0]  probe_handle;
  logic        probe_free;
  logic        free_valid;
  logic [9:0]  free_handle;
  logic        reclaim_release;
  logic [9:0]  reclaim_release_handle;
  logic        tombstone_add;
  logic        tombstone_remove;

  assign release_valid  = entry_valid | reclaim_release;
  assign release_handle = entry_valid ? entry_handle : reclaim_release_handle;

  ste_freemap u_freemap (
    .clk            (clk),
    .reset          (reset),
    .alloc          (alloc),
    .alloc_handle   (alloc_handle),
    .release_valid  (release_valid),
    .release_handle (release_handle),
    .probe_handle   (probe_handle),
    .probe_free     (probe_free),
    .next_valid     (free_valid),
    .next_handle    (free_handle),
    .free_count     (free_entries)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      tombstones <= '0;
    end else begin
      tombstones <= tombstones
                  + 11'(tombstone_add)
                  - 11'(entry_valid & entry_tombstone)
                  - 11'(tombstone_remove);
    end
  end

  // ==========================================================================
  // Sequences: insert and cancel, reclaim, and their arbiter
  // ==========================================================================
  logic            order_blocked;
  logic            order_ready;
  logic            inserting;
  logic            insert_store_ce;
  logic            insert_store_we;
  logic [3:0][9:0] insert_store_addr;
  logic [63:0]     insert_store_wdata;
  logic            reclaim_request;
  logic            reclaim_grant;
  logic            reclaim_busy;
  logic            reclaim_store_ce;
  logic            reclaim_store_we;
  logic [9:0]      reclaim_store_addr;
  logic [63:0]     reclaim_store_wdata;
  logic            foreign;

  ste_arbiter u_arbiter (
    .sequence_active (insert_busy | reclaim_busy),
    .crossing_busy   (levels_pending),
    .halted          (halted),
    .walk_quiet      (!walk_busy),
    .rebase_busy     (rebase_busy),
    .order_valid     (order_ready),
    .order_blocked   (order_blocked),
    .ack_room        (ack_room),
    .reclaim_request (reclaim_request),
    .order_start     (order_start),
    .reclaim_grant   (reclaim_grant),
    .walk_grant      (walk_grant)
  );

  ste_insert #(.WINDOW_TICKS(WINDOW_TICKS)) u_insert (
    .clk            (clk),
    .reset          (reset),
    .order_valid    (order_valid),
    .order_data     (order_data),
    .start          (order_start),
    .order_ready    (order_ready),
    .blocked        (order_blocked),
    .busy           (insert_busy),
    .inserting      (inserting),
    .window_base    (window_base),
    .print_valid    (print_valid),
    .print_price    (print_price),
    .base_write     (window_base_write),
    .rebase_busy    (rebase_busy),
    .free_valid     (free_valid),
    .free_handle    (free_handle),
    .free_count     (free_entries),
    .tombstones     (tombstones),
    .alloc          (alloc),
    .alloc_handle   (alloc_handle),
    .probe_handle   (probe_handle),
    .probe_free     (probe_free),
    .side           (insert_side),
    .level          (insert_level),
    .probe_crossed  (probe_crossed[insert_side]),
    .probe_occupied (probe_occupied[insert_side]),
    .set_valid      (insert_set),
    .table_ce       (insert_table_ce),
    .table_we       (insert_table_we),
    .table_wdata    (insert_table_wdata),
    .table_rdata    (table_rdata[insert_side]),
    .store_ce       (insert_store_ce),
    .store_we       (insert_store_we),
    .store_addr     (insert_store_addr),
    .store_wdata    (insert_store_wdata),
    .store_rdata    (store_rdata),
    .tombstone_add  (tombstone_add),
    .ack_valid      (ack_valid),
    .ack_data       (ack_data)
  );

  // Any other use of the tables makes reclaim read its level again.
  assign foreign = order_start | (sweep_claim != 2'b00) | walk_writeback;

  ste_reclaim #(.WINDOW_TICKS(WINDOW_TICKS)) u_reclaim (
    .clk              (clk),
    .reset            (reset),
    .tombstones       (tombstones),
    .request          (reclaim_request),
    .grant            (reclaim_grant),
    .busy             (reclaim_busy),
    .foreign          (foreign),
    .bitmap_clear     (clear_valid != 2'b00),
    .side             (reclaim_side),
    .scan_group       (reclaim_group),
    .scan_bits        (scan_bits),
    .table_ce         (reclaim_table_ce),
    .table_we         (reclaim_table_we),
    .level            (reclaim_level),
    .table_wdata      (reclaim_table_wdata),
    .table_rdata      (table_rdata[reclaim_side]),
    .store_ce         (reclaim_store_ce),
    .store_we         (reclaim_store_we),
    .store_addr       (reclaim_store_addr),
    .store_wdata      (reclaim_store_wdata),
    .store_rdata      (store_rdata),
    .release_valid    (reclaim_release),
    .release_handle   (reclaim_release_handle),
    .tombstone_remove (tombstone_remove),
    .clear_valid      (reclaim_clear)
  );

  // order-store sequence port, one sequence at a time
  assign seq_ce    = insert_store_ce | reclaim_store_ce;
  assign seq_we    = (insert_store_ce & insert_store_we) | (reclaim_store_ce & reclaim_store_we);
  assign seq_addr  = insert_busy ? insert_store_addr : {4{reclaim_store_addr}};
  assign seq_wdata = insert_busy ? insert_store_wdata : reclaim_store_wdata;

  assign status_buy_empty  = sweep_empty[0] & !inserting;
  assign status_sell_empty = sweep_empty[1] & !inserting;

  // ==========================================================================
  // Memories and MBIST collars
  // ==========================================================================
  for (genvar b = 0; b < BANKS; b++) begin : u_buy_table
    logic        sram_ce;
    logic        sram_we;
    logic [7:0]  sram_addr;
    logic [31:0] sram_wdata;

    ste_mbist_collar #(.WIDTH(32), .MERGED_ADDRESS(1'b0)) u_collar (
      .test_clk      (test_clk),
      .test_active   (test_active),
      .test_ce       (test_ce),
      .test_we       (test_we),
      .test_addr     (test_addr),
      .test_invert   (test_invert),
      .test_checker  (test_checker),
      .test_compare  (test_compare),
      .test_clear    (test_clear),
      .func_ce       (table_bank_ce[0][b]),
      .func_we       (table_bank_we[0][b]),
      .func_addr     (table_bank_addr[0]),
      .func_wdata    (table_bank_wdata[0]),
      .sram_ce       (sram_ce),
      .sram_we       (sram_we),
      .sram_addr     (sram_addr),
      .sram_wdata    (sram_wdata),
      .sram_rdata    (table_bank_rdata[0][b]),
      .test_active_q (),
      .test_addr_q   (),
      .fail          (macro_fail[b])
    );

    ste_sram_256x32 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (sram_ce),
      .we        (sram_we),
      .addr      (sram_addr),
      .wdata     (sram_wdata),
      .rdata     (table_bank_rdata[0][b])
    );
  end

  for (genvar b = 0; b < BANKS; b++) begin : u_sell_table
    logic        sram_ce;
    logic        sram_we;
    logic [7:0]  sram_addr;
    logic [31:0] sram_wdata;

    ste_mbist_collar #(.WIDTH(32), .MERGED_ADDRESS(1'b0)) u_collar (
      .test_clk      (test_clk),
      .test_active   (test_active),
      .test_ce       (test_ce),
      .test_we       (test_we),
      .test_addr     (test_addr),
      .test_invert   (test_invert),
      .test_checker  (test_checker),
      .test_compare  (test_compare),
      .test_clear    (test_clear),
      .func_ce       (table_bank_ce[1][b]),
      .func_we       (table_bank_we[1][b]),
      .func_addr     (table_bank_addr[1]),
      .func_wdata    (table_bank_wdata[1]),
      .sram_ce       (sram_ce),
      .sram_we       (sram_we),
      .sram_addr     (sram_addr),
      .sram_wdata    (sram_wdata),
      .sram_rdata    (table_bank_rdata[1][b]),
      .test_active_q (),
      .test_addr_q   (),
      .fail          (macro_fail[BANKS + b])
    );

    ste_sram_256x32 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (sram_ce),
      .we        (sram_we),
      .addr      (sram_addr),
      .wdata     (sram_wdata),
      .rdata     (table_bank_rdata[1][b])
    );
  end

  // The order-store collars pass the address through, because the walk's own
  // address mux already carries the test address.
  for (genvar b = 0; b < 4; b++) begin : u_order_store
    logic        sram_ce;
    logic        sram_we;
    logic [7:0]  sram_addr;
    logic [63:0] sram_wdata;

    ste_mbist_collar #(.WIDTH(64), .MERGED_ADDRESS(1'b1)) u_collar (
      .test_clk      (test_clk),
      .test_active   (test_active),
      .test_ce       (test_ce),
      .test_we       (test_we),
      .test_addr     (test_addr),
      .test_invert   (test_invert),
      .test_checker  (test_checker),
      .test_compare  (test_compare),
      .test_clear    (test_clear),
      .func_ce       (store_bank_ce[b]),
      .func_we       (store_bank_we[b]),
      .func_addr     (store_bank_addr[b]),
      .func_wdata    (store_bank_wdata),
      .sram_ce       (sram_ce),
      .sram_we       (sram_we),
      .sram_addr     (sram_addr),
      .sram_wdata    (sram_wdata),
      .sram_rdata    (store_bank_rdata[b]),
      .test_active_q (store_test_active[b]),
      .test_addr_q   (store_test_addr[b]),
      .fail          (macro_fail[2*BANKS + b])
    );

    ste_sram_256x64 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (sram_ce),
      .we        (sram_we),
      .addr      (sram_addr),
      .wdata     (sram_wdata),
      .rdata     (store_bank_rdata[b])
    );
  end

endmodule

// ============================================================================
// ste.sv : Goosefish-STE stop-order trigger engine top
// ============================================================================

module ste #(
  parameter int WINDOW_TICKS = 1024
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         gw_order_valid,
  output logic         gw_order_ready,
  input  logic [127:0] gw_order_data,
  output logic         gw_ack_valid,
  input  logic         gw_ack_ready,
  output logic [63:0]  gw_ack_data,

  input  logic         mt_print_valid,
  output logic         mt_print_ready,
  input  logic [63:0]  mt_print_data,
  output logic         mt_elect_valid,
  input  logic         mt_elect_ready,
  output logic [127:0] mt_elect_data,
  output logic         mt_halt,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,

  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam int BANKS  = WINDOW_TICKS / 256;
  localparam int MACROS = 2 * BANKS + 4;

  logic              core_reset_n_sync;
  logic              core_reset;
  logic              apb_reset_n_sync;
  logic              apb_reset;
  logic              apb_reset_n_core;
  logic              apb_held;
  logic              functional_reset;
  logic              pclk_tree;
  logic              test_mode;
  logic              mbist_request;
  logic              mbist_solid_only;
  logic              mbist_clock_enable;
  logic              mbist_clk;
  logic              mbist_active;
  logic              mbist_busy;
  logic              mbist_done;
  logic [MACROS-1:0] mbist_pass;
  logic [MACROS-1:0] mbist_fail;
  logic [MACROS-1:0] macro_fail;
  logic              test_active;
  logic              test_ce;
  logic              test_we;
  logic [7:0]        test_addr;
  logic              test_invert;
  logic              test_checker;
  logic              test_compare;
  logic              test_clear;
  logic [31:0]       window_base;
  logic              window_base_write;
  logic [15:0]       band_ticks;
  logic [15:0]       elect_limit;
  logic [15:0]       quiet_cycles;
  logic              halt_clear;
  logic              status_halted;
  logic              status_band_halt;
  logic              status_count_halt;
  logic              status_cascade_open;
  logic              status_buy_empty;
  logic              status_sell_empty;
  logic [10:0]       free_entries;
  logic [10:0]       tombstones;
  logic [31:0]       last_print;
  logic [15:0]       cascade_elections;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  ste_sync u_core_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n_sync)
  );

  assign core_reset       = ~core_reset_n_sync;
  assign functional_reset = core_reset | mbist_active;

  ste_clock_mux u_pclk_mux (
    .clk_functional (pclk),
    .clk_test       (clk),
    .select_test    (test_mode),
    .clk_out        (pclk_tree)
  );

  ste_sync u_apb_reset (
    .clk (pclk_tree),
    .d   (presetn),
    .q   (apb_reset_n_sync)
  );

  assign apb_reset = ~apb_reset_n_sync;

  // presetn also enters a synchronizer of clk, so that the core performs no register access while the
  // bridge is being reset, and a request left over from before it is never taken.
  ste_sync u_apb_reset_core (
    .clk (clk),
    .d   (presetn),
    .q   (apb_reset_n_core)
  );

  assign apb_held = ~apb_reset_n_core;

  // ==========================================================================
  // Test access and MBIST
  // ==========================================================================

  ste_tap #(
    .MACROS (MACROS)
  ) u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tap_tms),
    .tdi              (tap_tdi),
    .tdo              (tap_tdo),
    .test_mode        (test_mode),
    .mbist_request    (mbist_request),
    .mbist_solid_only (mbist_solid_only),
    .mbist_busy       (mbist_busy),
    .mbist_done       (mbist_done),
    .mbist_pass       (mbist_pass),
    .mbist_fail       (mbist_fail)
  );

  ste_clock_gate u_mbist_gate (
    .clk         (clk),
    .enable      (mbist_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (mbist_clk)
  );

  ste_mbist #(
    .MACROS (MACROS)
  ) u_mbist (
    .clk          (clk),
    .test_clk     (mbist_clk),
    .reset        (core_reset),
    .request      (mbist_request),
    .solid_only   (mbist_solid_only),
    .clock_enable (mbist_clock_enable),
    .mbist_active (mbist_active),
    .busy         (mbist_busy),
    .done         (mbist_done),
    .pass         (mbist_pass),
    .fail         (mbist_fail),
    .test_active  (test_active),
    .test_ce      (test_ce),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_invert  (test_invert),
    .test_checker (test_checker),
    .test_compare (test_compare),
    .test_clear   (test_clear),
    .macro_fail   (macro_fail)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  ste_apb #(
    .WINDOW_TICKS (WINDOW_TICKS)
  ) u_apb (
    .pclk                (pclk_tree),
    .preset              (apb_reset),
    .psel                (apb_psel),
    .penable             (apb_penable),
    .pwrite              (apb_pwrite),
    .paddr               (apb_paddr),
    .pwdata              (apb_pwdata),
    .prdata              (apb_prdata),
    .pready              (apb_pready),
    .pslverr             (apb_pslverr),
    .clk                 (clk),
    .reset               (functional_reset),
    .bridge_reset        (apb_held),
    .window_base         (window_base),
    .window_base_write   (window_base_write),
    .band_ticks          (band_ticks),
    .elect_limit         (elect_limit),
    .quiet_cycles        (quiet_cycles),
    .halt_clear          (halt_clear),
    .status_halted       (status_halted),
    .status_band_halt    (status_band_halt),
    .status_count_halt   (status_count_halt),
    .status_cascade_open (status_cascade_open),
    .status_buy_empty    (status_buy_empty),
    .status_sell_empty   (status_sell_empty),
    .free_entries        (free_entries),
    .tombstones          (tombstones),
    .last_print          (last_print),
    .cascade_elections   (cascade_elections)
  );

  // ==========================================================================
  // Engine
  // ==========================================================================

  ste_engine #(
    .WINDOW_TICKS (WINDOW_TICKS)
  ) u_engine (
    .clk                 (clk),
    .reset               (functional_reset),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .gw_order_valid      (gw_order_valid),
    .gw_order_ready      (gw_order_ready),
    .gw_order_data       (gw_order_data),
    .gw_ack_valid        (gw_ack_valid),
    .gw_ack_ready        (gw_ack_ready),
    .gw_ack_data         (gw_ack_data),
    .mt_print_valid      (mt_print_valid),
    .mt_print_ready      (mt_print_ready),
    .mt_print_data       (mt_print_data),
    .mt_elect_valid      (mt_elect_valid),
    .mt_elect_ready      (mt_elect_ready),
    .mt_elect_data       (mt_elect_data),
    .mt_halt             (mt_halt),
    .window_base         (window_base),
    .window_base_write   (window_base_write),
    .band_ticks          (band_ticks),
    .elect_limit         (elect_limit),
    .quiet_cycles        (quiet_cycles),
    .halt_clear          (halt_clear),
    .status_halted       (status_halted),
    .status_band_halt    (status_band_halt),
    .status_count_halt   (status_count_halt),
    .status_cascade_open (status_cascade_open),
    .status_buy_empty    (status_buy_empty),
    .status_sell_empty   (status_sell_empty),
    .free_entries        (free_entries),
    .tombstones          (tombstones),
    .last_print          (last_print),
    .cascade_elections   (cascade_elections),
    .test_clk            (mbist_clk),
    .test_active         (test_active),
    .test_ce             (test_ce),
    .test_we             (test_we),
    .test_addr           (test_addr),
    .test_invert         (test_invert),
    .test_checker        (test_checker),
    .test_compare        (test_compare),
    .test_clear          (test_clear),
    .macro_fail          (macro_fail)
  );

  // Chains are stitched after synthesis.
  assign scan_out = 12'b0;

endmodule

// ============================================================================
// ste_apb.sv : APB bridge and core register file
// ============================================================================

module ste_apb #(
  parameter int WINDOW_TICKS = 1024
) (
  // APB side
  input  logic        pclk,
  input  logic        preset,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // core side
  input  logic        clk,
  input  logic        reset,
  input  logic        bridge_reset,
  output logic [31:0] window_base,
  output logic        window_base_write,
  output logic [15:0] band_ticks,
  output logic [15:0] elect_limit,
  output logic [15:0] quiet_cycles,
  output logic        halt_clear,
  input  logic        status_halted,
  input  logic        status_band_halt,
  input  logic        status_count_halt,
  input  logic        status_cascade_open,
  input  logic        status_buy_empty,
  input  logic        status_sell_empty,
  input  logic [10:0] free_entries,
  input  logic [10:0] tombstones,
  input  logic [31:0] last_print,
  input  logic [15:0] cascade_elections
);

  localparam logic [9:0] WORD_ID                = 10'h000;
  localparam logic [9:0] WORD_WINDOW_BASE       = 10'h001;
  localparam logic [9:0] WORD_BAND_TICKS        = 10'h002;
  localparam logic [9:0] WORD_ELECT_LIMIT       = 10'h003;
  localparam logic [9:0] WORD_QUIET_CYCLES      = 10'h004;
  localparam logic [9:0] WORD_STATUS            = 10'h005;
  localparam logic [9:0] WORD_HALT_CLEAR        = 10'h006;
  localparam logic [9:0] WORD_FREE_ENTRIES      = 10'h007;
  localparam logic [9:0] WORD_TOMBSTONES        = 10'h008;
  localparam logic [9:0] WORD_LAST_PRINT        = 10'h009;
  localparam logic [9:0] WORD_CASCADE_ELECTIONS = 10'h00A;

  localparam logic [15:0] ID_TAG        = 16'h5354;
  localparam logic [15:0] ID_WINDOW     = 16'(WINDOW_TICKS);
  localparam logic [15:0] QUIET_DEFAULT = 16'd64;

  // ==========================================================================
  // pclk side
  // ==========================================================================

  logic        request;
  logic        start_request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge_sync;
  logic        core_held_sync;
  logic        acknowledge;
  logic        core_held;
  logic [31:0] read_hold;
  logic        error_hold;

  ste_sync #(
    .WIDTH (2)
  ) u_pclk_sync (
    .clk (pclk),
    .d   ({core_held, acknowledge}),
    .q   ({core_held_sync, acknowledge_sync})
  );

  assign start_request = psel & ~request & ~pready & ~acknowledge_sync;

  // Address, data and direction stay unreset so that a bridge reset cannot change them under a request
  // that the core may still be taking.
  always_ff @(posedge pclk) begin
    if (start_request && !preset) begin
      request_write   <= pwrite;
      request_address <= paddr;
      request_data    <= pwdata;
    end
  end

  // The next request waits for the acknowledge of the last one to drop, including one abandoned by preset.
  always_ff @(posedge pclk) begin
    if (preset) begin
      request <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      if (start_request) begin
        request <= 1'b1;
      end else if (request && acknowledge_sync && !core_held_sync && psel && penable) begin
        request <= 1'b0;
        pready  <= 1'b1;
        pslverr <= error_hold;
        prdata  <= read_hold;
      end
    end
  end

  // ==========================================================================
  // clk side
  // ==========================================================================

  logic        request_sync;
  logic        reset_late;
  logic        perform;
  logic [9:0]  word;
  logic        aligned;
  logic        base_allowed;
  logic        write_error;
  logic [31:0] read_value;
  logic        read_error;
  logic [31:0] status_word;

  ste_sync u_clk_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // No access is performed while the bridge is in reset or for one cycle after the core's reset ends.
  // bridge_reset comes from presetn through a synchronizer as long as the core's own, and reset_late adds
  // the stage by which a core reset ending as presetn falls is sure to overlap it. With presetn falling no
  // later than rst_n rises, each at its minimum length, the request that the bridge held before its reset
  // is cleared and its synchronized copy is low before bridge_reset ends.
  always_ff @(posedge clk) begin
    reset_late <= reset;
  end

  assign perform      = request_sync & ~acknowledge & ~reset & ~reset_late & ~bridge_reset;
  assign word         = request_address[11:2];
  assign aligned      = (request_address[1:0] == 2'b00);
  assign base_allowed = status_buy_empty & status_sell_empty;

  assign status_word = {26'd0, status_sell_empty, status_buy_empty, status_cascade_open,
                        status_count_halt, status_band_halt, status_halted};

  // read decode
  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    if (!aligned) begin
      read_error = 1'b1;
    end else begin
      case (word)
        WORD_ID                : read_value = {ID_TAG, ID_WINDOW};
        WORD_WINDOW_BASE       : read_value = window_base;
        WORD_BAND_TICKS        : read_value = {16'd0, band_ticks};
        WORD_ELECT_LIMIT       : read_value = {16'd0, elect_limit};
        WORD_QUIET_CYCLES      : read_value = {16'd0, quiet_cycles};
        WORD_STATUS            : read_value = status_word;
        WORD_HALT_CLEAR        : read_value = 32'd0;
        WORD_FREE_ENTRIES      : read_value = {21'd0, free_entries};
        WORD_TOMBSTONES        : read_value = {21'd0, tombstones};
        WORD_LAST_PRINT        : read_value = last_print;
        WORD_CASCADE_ELECTIONS : read_value = {16'd0, cascade_elections};
        default                : read_error = 1'b1;
      endcase
    end
  end

  // write decode
  always_comb begin
    write_error = 1'b0;
    if (!aligned) begin
      write_error = 1'b1;
    end else begin
      case (word)
        WORD_WINDOW_BASE  : write_error = ~base_allowed;
        WORD_BAND_TICKS   : write_error = 1'b0;
        WORD_ELECT_LIMIT  : write_error = 1'b0;
        WORD_QUIET_CYCLES : write_error = 1'b0;
        WORD_HALT_CLEAR   : write_error = 1'b0;
        default           : write_error = 1'b1;
      endcase
    end
  end

  // register file
  always_ff @(posedge clk) begin
    if (reset) begin
      window_base       <= 32'd0;
      window_base_write <= 1'b0;
      band_ticks        <= 16'd0;
      elect_limit       <= 16'd0;
      quiet_cycles      <= QUIET_DEFAULT;
      halt_clear        <= 1'b0;
    end else begin
      window_base_write <= 1'b0;
      halt_clear        <= 1'b0;
      if (perform && request_write && !write_error) begin
        case (word)
          WORD_WINDOW_BASE : begin
            window_base       <= request_data;
            window_base_write <= 1'b1;
          end
          WORD_BAND_TICKS   : band_ticks   <= request_data[15:0];
          WORD_ELECT_LIMIT  : elect_limit  <= request_data[15:0];
          WORD_QUIET_CYCLES : quiet_cycles <= request_data[15:0];
          WORD_HALT_CLEAR   : halt_clear   <= request_data[0];
          default           : ;
        endcase
      end
    end
  end

  // acknowledge
  // During a core reset the acknowledge can only fall, so a transfer taken before the reset is
  // completed once and never performed again.
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= acknowledge & request_sync;
    end else if (perform) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Read data and error are held until the next transfer and read by pclk only behind the acknowledge.
  always_ff @(posedge clk) begin
    if (perform) begin
      error_hold <= request_write ? write_error : read_error;
      read_hold  <= (request_write || read_error) ? 32'd0 : read_value;
    end
  end

  // core reset or MBIST, for the bridge
  always_ff @(posedge clk) begin
    core_held <= reset;
  end

endmodule

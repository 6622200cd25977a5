// ============================================================================
// ste_tap.sv : IEEE 1149.1 TAP controller and data registers
// ============================================================================

module ste_tap #(
  parameter int MACROS = 12
) (
  input  logic              tck,
  input  logic              trst_n,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,
  output logic              test_mode,
  output logic              mbist_request,
  output logic              mbist_solid_only,
  input  logic              mbist_busy,
  input  logic              mbist_done,
  input  logic [MACROS-1:0] mbist_pass,
  input  logic [MACROS-1:0] mbist_fail
);

  localparam int STATUS_BITS = 2 * MACROS + 2;
  localparam int DR_BITS     = (STATUS_BITS > 32) ? STATUS_BITS : 32;

  localparam logic [31:0] IDCODE_VALUE = 32'h15E7_0001;

  localparam logic [3:0] IR_IDCODE       = 4'h1;
  localparam logic [3:0] IR_SCAN_MODE    = 4'h2;
  localparam logic [3:0] IR_MBIST_RUN    = 4'h3;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h4;

  // IEEE 1149.1 state codes
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  logic [3:0]             state;
  logic [3:0]             state_next;
  logic [3:0]             instruction;
  logic [3:0]             ir_shift;
  logic [DR_BITS-1:0]     dr_shift;
  logic [DR_BITS-1:0]     dr_capture;
  logic [DR_BITS-1:0]     dr_shifted;
  logic                   bypass;
  logic [1:0]             status_sync;
  logic [2*MACROS-1:0]    status_hold;
  logic                   done_hold;
  int                     dr_length;
  logic                   tdo_next;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET : state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE    : state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN   : state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR       : state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR         : state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR         : state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR         : state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR         : state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR        : state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN   : state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR       : state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR         : state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR         : state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR         : state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR         : state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR        : state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default          : state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // IEEE 1149.1 latches the instruction on the falling tck edge in Update-IR and Test-Logic-Reset.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // MBIST status from clk
  // Done and busy pass through synchronizers. Pass and fail are held in the core from done until the
  // next start, so they are loaded only while the synchronized done is high.
  ste_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk (tck),
    .d   ({mbist_done, mbist_busy}),
    .q   (status_sync)
  );

  // Done is reported from its own hold flop, loaded with the pass and fail bits, so a capture never
  // shows done a cycle before the bits that it qualifies. The bits are loaded once, at the tck edge at
  // which the synchronized done rises, and held while it stays high: a reset or a start clears done,
  // pass and fail in the core together, and the synchronized done stays high for up to two tck edges
  // after it. Done is taken only with a pass or fail bit for every macro, so a reset that clears the
  // bits before that edge leaves the status at zero until the synchronized done falls.
  logic status_complete;

  assign status_complete = &(mbist_pass | mbist_fail);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_hold <= '0;
      done_hold   <= 1'b0;
    end else if (!status_sync[1]) begin
      status_hold <= '0;
      done_hold   <= 1'b0;
    end else if (!done_hold) begin
      status_hold <= status_complete ? {mbist_fail, mbist_pass} : '0;
      done_hold   <= status_complete;
    end
  end

  // data register select
  always_comb begin
    dr_capture = '0;
    dr_length  = 1;
    case (instruction)
      IR_IDCODE : begin
        dr_capture[31:0] = IDCODE_VALUE;
        dr_length        = 32;
      end
      IR_SCAN_MODE : begin
        dr_capture[0] = test_mode;
        dr_length     = 1;
      end
      IR_MBIST_RUN : begin
        dr_capture[1:0] = {mbist_solid_only, mbist_request};
        dr_length       = 2;
      end
      IR_MBIST_STATUS : begin
        dr_capture[STATUS_BITS-1:0] = {status_hold, done_hold, status_sync[0]};
        dr_length                   = STATUS_BITS;
      end
      default : begin
        dr_capture = '0;
        dr_length  = 1;
      end
    endcase
  end

  // TDI enters at the top bit of the selected register
  always_comb begin
    for (int i = 0; i < DR_BITS; i++) begin
      if (i == dr_length - 1) begin
        dr_shifted[i] = tdi;
      end else if (i < DR_BITS - 1) begin
        dr_shifted[i] = dr_shift[i+1];
      end else begin
        dr_shifted[i] = 1'b0;
      end
    end
  end

  // data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
      bypass   <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
      bypass   <= 1'b0;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
      bypass   <= tdi;
    end
  end

  // test mode and MBIST request
  // Loaded on the falling tck edge in Update-DR, as IEEE 1149.1 updates a data register's parallel
  // output. Only trst_n clears these, so a pass through Test-Logic-Reset by TMS leaves a running test
  // alone.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode        <= 1'b0;
      mbist_request    <= 1'b0;
      mbist_solid_only <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (instruction == IR_SCAN_MODE) begin
        test_mode <= dr_shift[0];
      end
      if (instruction == IR_MBIST_RUN) begin
        mbist_request    <= dr_shift[0];
        mbist_solid_only <= dr_shift[1];
      end
    end
  end

  // TDO on the falling edge
  always_comb begin
    tdo_next = 1'b0;
    if (state == SHIFT_IR) begin
      tdo_next = ir_shift[0];
    end else if (state == SHIFT_DR) begin
      if ((instruction == IR_IDCODE) || (instruction == IR_SCAN_MODE) ||
          (instruction == IR_MBIST_RUN) || (instruction == IR_MBIST_STATUS)) begin
        tdo_next = dr_shift[0];
      end else begin
        tdo_next = bypass;
      end
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= tdo_next;
    end
  end

endmodule

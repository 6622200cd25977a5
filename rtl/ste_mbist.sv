// ============================================================================
// ste_mbist.sv : March C- controller for every SRAM macro
// ============================================================================

module ste_mbist #(
  parameter int MACROS = 12
) (
  input  logic              clk,
  input  logic              test_clk,
  input  logic              reset,
  input  logic              request,
  input  logic              solid_only,
  output logic              clock_enable,
  output logic              mbist_active,
  output logic              busy,
  output logic              done,
  output logic [MACROS-1:0] pass,
  output logic [MACROS-1:0] fail,
  output logic              test_active,
  output logic              test_ce,
  output logic              test_we,
  output logic [7:0]        test_addr,
  output logic              test_invert,
  output logic              test_checker,
  output logic              test_compare,
  output logic              test_clear,
  input  logic [MACROS-1:0] macro_fail
);

  // The last read reaches its sticky fail flag four edges after it leaves the sequencer. Six leave a margin.
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       request_sync;
  logic       request_history;
  logic       start;
  logic       running;
  logic       checker_pass;
  logic       solid_only_run;
  logic [2:0] element;
  logic       phase;
  logic [7:0] address;
  logic [2:0] drain;
  logic       element_down;
  logic       last_phase;
  logic       last_address;
  logic       op_write;
  logic       op_invert;
  logic [2:0] element_next;
  logic       next_down;

  // start request from tck
  ste_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // The history flop follows the request during reset too, so a reset of either side never starts a run.
  always_ff @(posedge clk) begin
    request_history <= request_sync;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
    end else begin
      start <= request_sync & ~request_history;
    end
  end

  // Gated flops need edges while the core reset clears them.
  assign clock_enable = reset | start | busy;
  assign mbist_active = busy;

  // march element decode
  // {up w0} {up r0,w1} {up r1,w0} {down r0,w1} {down r1,w0} {up r0}
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign last_phase   = (element == 3'd0) || (element == LAST_ELEMENT) || phase;
  assign last_address = element_down ? (address == 8'd0) : (address == 8'd255);
  assign op_write     = (element == 3'd0) || phase;
  assign op_invert    = (((element == 3'd2) || (element == 3'd4)) ^ phase) & (element != 3'd0) & (element != LAST_ELEMENT);
  assign element_next = element + 3'd1;
  assign next_down    = (element_next == 3'd3) || (element_next == 3'd4);

  // sequencer
  always_ff @(posedge test_clk) begin
    if (reset) begin
      running        <= 1'b0;
      busy           <= 1'b0;
      done           <= 1'b0;
      pass           <= '0;
      fail           <= '0;
      checker_pass   <= 1'b0;
      solid_only_run <= 1'b0;
      element        <= 3'd0;
      phase          <= 1'b0;
      address        <= 8'd0;
      drain          <= 3'd0;
    end else if (start) begin
      running        <= 1'b1;
      busy           <= 1'b1;
      done           <= 1'b0;
      pass           <= '0;
      fail           <= '0;
      checker_pass   <= 1'b0;
      solid_only_run <= solid_only;
      element        <= 3'd0;
      phase          <= 1'b0;
      address        <= 8'd0;
      drain          <= 3'd0;
    end else if (running) begin
      if (!last_phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (!last_address) begin
          address <= element_down ? address - 8'd1 : address + 8'd1;
        end else if (element != LAST_ELEMENT) begin
          element <= element_next;
          address <= next_down ? 8'd255 : 8'd0;
        end else if (!checker_pass && !solid_only_run) begin
          checker_pass <= 1'b1;
          element      <= 3'd0;
          address      <= 8'd0;
        end else begin
          running <= 1'b0;
          drain   <= DRAIN_CYCLES;
        end
      end
    end else if (drain != 3'd0) begin
      drain <= drain - 3'd1;
      if (drain == 3'd1) begin
        busy <= 1'b0;
        done <= 1'b1;
        pass <= ~macro_fail;
        fail <= macro_fail;
      end
    end
  end

  // broadcast register
  always_ff @(posedge test_clk) begin
    if (reset) begin
      test_active  <= 1'b0;
      test_ce      <= 1'b0;
      test_we      <= 1'b0;
      test_addr    <= 8'd0;
      test_invert  <= 1'b0;
      test_checker <= 1'b0;
      test_compare <= 1'b0;
      test_clear   <= 1'b1;
    end else begin
      test_active  <= running;
      test_ce      <= running;
      test_we      <= running & op_write;
      test_addr    <= address;
      test_invert  <= op_invert;
      test_checker <= checker_pass;
      test_compare <= running & ~op_write;
      test_clear   <= start;
    end
  end

endmodule

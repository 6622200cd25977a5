// ============================================================================
// ste_cascade.sv : cascade tracking, band and count halts
// ============================================================================

module ste_cascade (
  input  logic             clk,
  input  logic             reset,

  // print as it is taken by the sweeps
  input  logic             print_valid,
  input  logic [31:0]      print_price,
  input  logic [31:0]      last_price,

  // search results, two cycles behind the print
  input  logic [1:0]       crossing_valid,
  input  logic [1:0][31:0] crossing_price,
  input  logic             levels_pending,
  input  logic             busy,
  input  logic             settled,

  input  logic             elect_built,
  input  logic             elect_accepted,

  input  logic             halt_clear,
  input  logic [15:0]      band_ticks,
  input  logic [15:0]      elect_limit,
  input  logic [15:0]      quiet_cycles,

  output logic             halted,
  output logic             band_halt,
  output logic             count_halt,
  output logic             cascade_open,
  output logic [15:0]      elections
);

  logic [31:0] reference;
  logic [15:0] quiet_timer;
  logic        reopen;

  // A clear acts only on a halted block. While the cascade runs it would
  // drop a limit reached in its cycle and the comparison due in the next.
  logic        clear;

  assign clear = halt_clear & halted;

  // --------------------------------------------------------------------------
  // Print delayed to line up with the search result of its own range
  // --------------------------------------------------------------------------
  logic [2:0]  print_stage_valid;
  logic [31:0] print_stage_price [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      print_stage_valid <= '0;
    end else begin
      print_stage_valid <= {print_stage_valid[1:0], print_valid};
    end
  end

  always_ff @(posedge clk) begin
    print_stage_price[0] <= print_price;
    print_stage_price[1] <= print_stage_price[0];
    print_stage_price[2] <= print_stage_price[1];
  end

  // --------------------------------------------------------------------------
  // Open, band and count
  // --------------------------------------------------------------------------
  logic        open_now;
  logic [31:0] new_reference;
  logic        band_check;
  logic [32:0] difference;
  logic        band_hit;
  logic        count_hit;
  logic        close;
  logic        reload;

  assign open_now = !cascade_open & ((crossing_valid != 2'b00) | (reopen & levels_pending));

  // After a halt is cleared with stops still crossed, the new cascade takes
  // the last print as its reference.
  always_comb begin
    if (reopen) begin
      new_reference = last_price;
    end else if (crossing_valid[0]) begin
      new_reference = crossing_price[0];
    end else begin
      new_reference = crossing_price[1];
    end
  end

  // The distance from the reference is registered and compared with the band
  // one cycle later, to keep a subtraction and a comparison out of one cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      band_check <= 1'b0;
    end else begin
      band_check <= print_stage_valid[2] & (cascade_open | open_now) & !clear;
    end
  end

  // Both candidate distances are registered, and the open decision selects
  // between them in the comparing cycle.
  logic [32:0] open_difference;
  logic [32:0] held_difference;
  logic        opened;

  always_ff @(posedge clk) begin
    open_difference <= {1'b0, print_stage_price[2]} - {1'b0, new_reference};
    held_difference <= {1'b0, print_stage_price[2]} - {1'b0, reference};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      opened <= 1'b0;
    end else begin
      opened <= open_now;
    end
  end

  assign difference = opened ? open_difference : held_difference;

  assign band_hit  = band_check & cascade_open & !halted & (band_ticks != '0)
                   & (($signed(difference) > $signed({17'd0, band_ticks}))
                    | ($signed(difference) < -$signed({17'd0, band_ticks})));
  assign count_hit = elect_built & cascade_open & !halted
                   & (elect_limit != '0) & ((17'(elections) + 17'd1) >= 17'(elect_limit));

  // quiet time
  assign reload = busy | elect_accepted;
  // A limit reached in the cycle that the quiet time ends halts the cascade, which then stays open.
  assign close  = cascade_open & !halted & !band_hit & !count_hit & !reload & (quiet_timer == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_timer <= '0;
    end else if (reload) begin
      quiet_timer <= quiet_cycles;
    end else if (quiet_timer != '0) begin
      quiet_timer <= quiet_timer - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      halted       <= 1'b0;
      band_halt    <= 1'b0;
      count_halt   <= 1'b0;
      cascade_open <= 1'b0;
      reopen       <= 1'b0;
      elections    <= '0;
    end else if (clear) begin
      halted       <= 1'b0;
      band_halt    <= 1'b0;
      count_halt   <= 1'b0;
      cascade_open <= 1'b0;
      reopen       <= 1'b1;
    end else begin
      if (band_hit | count_hit) begin
        halted <= 1'b1;
      end
      if (band_hit) begin
        band_halt <= 1'b1;
      end
      if (count_hit) begin
        count_halt <= 1'b1;
      end
      if (open_now) begin
        cascade_open <= 1'b1;
        reopen       <= 1'b0;
        elections    <= '0;
      end else begin
        if (close) begin
          cascade_open <= 1'b0;
        end
        if (settled) begin
          reopen <= 1'b0;
        end
        if (elect_built & cascade_open) begin
          elections <= elections + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_now) begin
      reference <= new_reference;
    end
  end

endmodule

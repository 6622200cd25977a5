// ============================================================================
// ste_freemap.sv : order-store free map with rotating search
// ============================================================================

module ste_freemap (
  input  logic        clk,
  input  logic        reset,

  input  logic        alloc,
  input  logic [9:0]  alloc_handle,
  input  logic        release_valid,
  input  logic [9:0]  release_handle,

  input  logic [9:0]  probe_handle,
  output logic        probe_free,

  output logic        next_valid,
  output logic [9:0]  next_handle,
  output logic [10:0] free_count
);

  logic [1023:0] free_map;
  logic [9:0]    start;
  logic          wrap;

  // --------------------------------------------------------------------------
  // Map, start and count
  // --------------------------------------------------------------------------
  logic [1023:0] alloc_vector;
  logic [1023:0] release_vector;

  ste_decode #(.WIDTH(1024)) u_alloc_decode (
    .valid   (alloc),
    .index   (alloc_handle),
    .one_hot (alloc_vector)
  );

  ste_decode #(.WIDTH(1024)) u_release_decode (
    .valid   (release_valid),
    .index   (release_handle),
    .one_hot (release_vector)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map   <= '1;
      start      <= '0;
      free_count <= 11'd1024;
    end else begin
      free_map   <= (free_map & ~alloc_vector) | release_vector;
      free_count <= free_count + 11'(release_valid) - 11'(alloc);
      if (alloc) begin
        start <= alloc_handle + 10'd1;
      end else if (wrap) begin
        start <= '0;
      end
    end
  end

  assign probe_free = free_map[probe_handle];

  // --------------------------------------------------------------------------
  // Search stage 1: first free entry at or above the start in each group
  // --------------------------------------------------------------------------
  logic [31:0]      from_start;
  logic [31:0]      upper_flag;
  logic [31:0][4:0] upper_index;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      from_start[b] = (5'(b) >= start[4:0]);
    end
  end

  for (genvar g = 0; g < 32; g++) begin : g_group
    logic [31:0] start_mask;
    logic [31:0] upper_bits;

    always_comb begin
      if (5'(g) > start[9:5]) begin
        start_mask = '1;
      end else if (5'(g) == start[9:5]) begin
        start_mask = from_start;
      end else begin
        start_mask = '0;
      end
    end

    assign upper_bits = free_map[g*32 +: 32] & start_mask;

    ste_find_first #(.WIDTH(32), .HIGHEST(1'b0)) u_upper (
      .bits  (upper_bits),
      .found (upper_flag[g]),
      .index (upper_index[g])
    );
  end

  logic [31:0]      group_flag;
  logic [31:0][4:0] group_index;
  logic             group_usable;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_flag   <= '0;
      group_usable <= 1'b0;
    end else begin
      group_flag   <= upper_flag;
      group_usable <= !alloc & !wrap;
    end
  end

  always_ff @(posedge clk) begin
    group_index <= upper_index;
  end

  // --------------------------------------------------------------------------
  // Search stage 2: find-first over the groups
  // --------------------------------------------------------------------------
  logic       found;
  logic [4:0] group;

  ste_find_first #(.WIDTH(32), .HIGHEST(1'b0)) u_group (
    .bits  (group_flag),
    .found (found),
    .index (group)
  );

  // With nothing free above the start, the search starts again from entry 0.
  // An allocation or a wrap makes the two results behind it stale. A release
  // never does.
  assign wrap = group_usable & !found & (start != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= found & group_usable & !alloc;
    end
  end

  always_ff @(posedge clk) begin
    next_handle <= {group, group_index[group]};
  end

endmodule

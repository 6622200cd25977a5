// ============================================================================
// ste_arbiter.sv : grants the memories to the walk or a sequence
// ============================================================================

module ste_arbiter (
  input  logic sequence_active,
  input  logic crossing_busy,
  input  logic halted,
  input  logic walk_quiet,
  input  logic rebase_busy,

  input  logic order_valid,
  input  logic order_blocked,
  input  logic ack_room,
  input  logic reclaim_request,

  output logic order_start,
  output logic reclaim_grant,
  output logic walk_grant
);

  logic allow;

  // A sequence starts only when no crossed level is pending or being walked,
  // or, during a halt, once the walk has written its level back.
  assign allow = !sequence_active & !rebase_busy & (halted ? walk_quiet : !crossing_busy);

  assign order_start   = allow & order_valid & ack_room & !order_blocked;
  assign reclaim_grant = allow & reclaim_request & !order_start;

  // a running sequence finishes first
  assign walk_grant = !sequence_active;

endmodule

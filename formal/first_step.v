// ============================================================================
// first_step.v    Flag of the first step of a formal trace
// ============================================================================

// The SystemVerilog front end has no $initstate, so it comes from here.
module first_step (
  output wire active
);

  assign active = $initstate;

endmodule

// the first difference ends the run, so the log names the cycle where the two forms part
`define LOCKSTEP_SAME(name, released, gated) \
  if ((released) !== (gated)) begin \
    $error("cycle %0d: %s differs, released %0h, gated %0h", cycle, name, released, gated); \
    $finish; \
  end

// a reset now and then, also in mid-run. The reset pipeline holds rst_n low for at least 7 edges,
// and the unconstrained runs also take shorter pulses
`define LOCKSTEP_RESET \
  if (reset_left == 0 && $urandom_range(RESET_ODDS - 1) == 0) begin \
    reset_left = unconstrained ? $urandom_range(4, 1) : $urandom_range(12, 7); \
    resets++; \
  end \
  rst_n = (reset_left == 0); \
  if (reset_left > 0) reset_left--;

# targets of a round on the flow's own extraction, setup at SS and hold at FF; hold keeps the room
# that flat timing takes from a block (Flat timing across the levels)
set eco_setup_target 15
set eco_hold_target 15

# sizing, threshold swaps and buffering may touch at most 3% of the instances of a level. Release 1.3
# is a new netlist and not a round of the revision, so its rounds run with ECO_CHANGE_LIMIT=none
set eco_change_limit_pct 3.0
if {[info exists ::env(ECO_CHANGE_LIMIT)] && $::env(ECO_CHANGE_LIMIT) eq "none"} {
  set eco_change_limit_pct 100.0
}

# the repair itself uses commands that only the layout tool has
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}

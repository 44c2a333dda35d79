# repair on extracted wires, route the touched nets again and extract, and take back a round that
# loses; no logic is rebuilt, no pin swapped and no register copied, so the frozen logic stays provable
proc eco_repair_routed {setup_target hold_target} {
  global extraction_rules
  set_opt_config -keep_logic 1 -copy_registers off
  repair_routed_timing -rounds 3 -setup_margin $setup_target -hold_margin $hold_target \
    -extract_args [list -ext_model_file $extraction_rules] \
    -repair_args {-skip_remap -skip_gate_cloning -skip_last_gasp -skip_pin_swap} \
    -route_args {-droute_time_limit 1800}
}

# a functional change: the routed level takes on the new netlist, keeping every cell and wire that
# still serves; the tool pairs registers by name and places the new cells next to their pins
proc eco_take_netlist {netlist} {
  global extraction_rules
  extract_parasitics -ext_model_file $extraction_rules
  follow_edits -detailed
  return [update_netlist $netlist]
}

# legal places for the changed cells and incremental routing of the changed nets only
proc eco_route_changes {} {
  return [follow_edits -detailed -route_args {-droute_time_limit 1800}]
}

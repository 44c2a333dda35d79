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

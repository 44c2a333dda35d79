# opens an edit of a routed level on its extracted wires, before cells are added by hand; the edit's
# cells are placed and its nets routed by eco_route_changes
proc eco_begin_edits {} {
  global extraction_rules
  extract_parasitics -ext_model_file $extraction_rules
  follow_edits -detailed
}

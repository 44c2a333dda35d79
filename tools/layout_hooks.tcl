# laypnr spends skew on timing unless a limit bounds it; options of a release's stage come first
lappend clock_tree_options -max_skew $clock_max_skew

# a route that has not closed in half an hour will not, so it ends with its violations
set detailed_route_options {-droute_time_limit 1800}

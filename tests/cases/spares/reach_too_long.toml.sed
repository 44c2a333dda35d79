s/^reach_um = .*/reach_um = 43.0/

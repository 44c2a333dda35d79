s/^set_clock_uncertainty -hold 8 /set_clock_uncertainty -hold 4 /

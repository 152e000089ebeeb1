# keighley-trc options of laypnr's own

# Stop a detailed route that has not closed in the time given
set detailed_route_options [list -droute_time_limit $route_time_limit]

# Keep an ECO's repairs to sizes and buffers: no rebuilt logic, no moved cells, no new placement
set eco_repair_options [list -skip_remap -skip_cell_moves -skip_placing_again]

# Pad only the ends that miss the hold margin in an ECO
set eco_hold_options [list -hold_missed_only]

# Repair setup in an ECO first by sizing alone
set eco_sizing_options [list -sequence size]

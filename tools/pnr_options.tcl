# keighley-trc options of laypnr's own

# Bound the skew that laypnr's tree builder would otherwise spend on timing
set cts_options [list -max_skew $clock_max_skew]

# Stop a detailed route that has not closed in the time given
set detailed_route_options [list -droute_time_limit $route_time_limit]

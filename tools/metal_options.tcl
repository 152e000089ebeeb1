# keighley-trc options of laypnr's own for the metal-only change

# Cure antennas with metal bridges alone, and route without timing, so that no repeater or diode is added
set metal_route_options [list -bridge_antennas -no_timing]

# Check the spliced layout's wires against the rules, routing nothing
set metal_check_options [list -check_only]

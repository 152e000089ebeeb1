include = "signoff/keighley_trc.limits.toml"
name = "keighley_trc_metal_eco"
design = "design_metal_eco.json"

# clk_cfg is clk_core divided by two outside the block and rises with every other clk_core edge, so the
# two are timed together and paths between them are single-cycle (keighley-trc plan, Clocks and modes).
related_clocks = [["clk_core", "clk_cfg"]]

# Version 2 on the base layers of the 83.2 MHz revision: the netlist is the synthesis of the patched RTL,
# against which sign-off's equivalence holds the routed change
[files]
synth = "build/metal_eco/synth/keighley_trc.v"
def = "build/metal_eco/keighley_trc.def"
gds = "build/metal_eco/keighley_trc.gds"

# The flow's copy of the kit's LEF with a gate area on every input pin, so that antenna repair protects them
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = "model/sky130_sram_2kbyte_1rw1r_32x512_8.v"

# The constraints derive clk_cfg as twice the clk_core period, so both clocks move to 12.02 and 24.04 ns.
[[mode]]
name = "func"
sdc = ["constraints/keighley_trc.sdc"]
vars = { CLK_CORE_PERIOD = "12.02" }

[[mode]]
name = "shift"
sdc = ["constraints/keighley_trc.sdc"]
vars = { CLK_CORE_PERIOD = "12.02" }

# The power check wants the workload at the signed-off period, so the bench gets the ECO's clk_core period
# ahead of the design's 12.5 ns, which it then ignores.
[power]
workload = "test=workload,seed=1 +period_ns=12.02"

# The SRAMs' address and mask pins carry a 0.04 ns slew limit that no sky130hd cell meets at the slow
# corner; a buffer placed beside each pin holds them to the reachable limit of the flow's SRAM view.
[[timing.macro_pin]]
name = ["u_buffer.g_bank*.u_sram.u_macro/addr0*", "u_buffer.g_bank*.u_sram.u_macro/addr1*", "u_buffer.g_bank*.u_sram.u_macro/wmask0*"]
reason = "the Liberty limit of 0.04 ns is below what any sky130hd driver gives at ss_100C_1v60"

# The scan ports have no function in func mode. The SDC keeps their paths timed at 40% of the clk_core
# period, the share that shift mode gives them, so that the chain ends stay short.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset pin is asynchronous to the block and passes through two flops of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "in shift mode scan_mode passes each reset pin around its synchronizer, and the tester holds it steady"

# keighley-trc interface, section Ports: address bits [1:0] are ignored
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the specification ignores AXI4-Lite address bits [1:0], since every access is a whole word"

# Only metal and vias change: every cell, decap and fill cell keeps its master and place, and the change
# reconnects spare cells. The start is the 83.2 MHz routed database as make metal-eco writes it again for
# sign-off's reader. The supply wiring and macros are compared by make metal-eco-check.
[frozen]
start = "build/metal_eco/start/keighley_trc.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

# keighley-trc plan, Clocks and modes: 83.2 MHz
[[goal]]
figure = "period_clk_core_ns"
max = 12.02

[[goal]]
figure = "period_clk_cfg_ns"
max = 24.04

# keighley-trc plan, Release 1.2: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Every net that the table changes is routed again, so the count of rerouted nets, kept in runs/signoff.csv,
# is at least the 50 nets that the table generated for this stepping changes (build/metal_eco/connections.tsv;
# build/metal_eco/rerouted.txt lists them beside the nets that the router moved aside, whose count follows the
# layout)
[[goal]]
figure = "metal_nets_rerouted"
value = "nets_rerouted"
min = 50

include = "signoff/keighley_trc_100mhz.limits.toml"
name = "keighley_trc_100mhz"
design = "design_100mhz.json"

# clk_cfg is clk_core divided by two outside the block and rises with every other clk_core edge, so the
# two are timed together and paths between them are single-cycle (keighley-trc plan, Clocks and modes).
related_clocks = [["clk_core", "clk_cfg"]]

# The 100 MHz speed grade, implemented from synthesis up at 10 ns in the 80 MHz block's outline, in a build
# folder of its own (keighley-trc plan, Release 1.4)
[files]
synth = "build/100mhz/synth/keighley_trc.v"
def = "build/100mhz/route/keighley_trc.def"
gds = "build/100mhz/gds/keighley_trc.gds"

# The flow's copy of the kit's LEF with a gate area on every input pin, so that antenna repair protects them
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/100mhz/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = "model/sky130_sram_2kbyte_1rw1r_32x512_8.v"

# The constraints derive clk_cfg as twice the clk_core period, so the clocks are 10 and 20 ns, each with
# setup uncertainty at 3% of its period
[[mode]]
name = "func"
sdc = ["constraints/keighley_trc.sdc"]
vars = { CLK_CORE_PERIOD = "10.0", CLK_CORE_SETUP_UNCERTAINTY = "0.30", CLK_CFG_SETUP_UNCERTAINTY = "0.60" }

[[mode]]
name = "shift"
sdc = ["constraints/keighley_trc.sdc"]
vars = { CLK_CORE_PERIOD = "10.0", CLK_CORE_SETUP_UNCERTAINTY = "0.30", CLK_CFG_SETUP_UNCERTAINTY = "0.60" }

# The power check wants the workload at the signed-off period, so the bench gets the grade's clk_core period
# ahead of the design's default, which it then ignores.
[power]
workload = "test=workload,seed=1 +period_ns=10"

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

# keighley-trc plan, Release 1.4: clk_core at 100 MHz and clk_cfg at 50 MHz
[[goal]]
figure = "period_clk_core_ns"
max = 10.0

[[goal]]
figure = "period_clk_cfg_ns"
max = 20.0

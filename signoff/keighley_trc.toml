include = "signoff/keighley_trc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/keighley_trc.v"
def = "build/place/keighley_trc.def"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/keighley_trc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/keighley_trc.sdc"]

# The SRAMs' address and mask pins carry a 0.04 ns slew limit that no sky130hd cell meets at the slow
# corner; a buffer placed beside each pin holds them to the reachable limit of the flow's SRAM view.
[[timing.macro_pin]]
name = ["u_buffer.g_bank*.u_sram.u_macro/addr0*", "u_buffer.g_bank*.u_sram.u_macro/addr1*", "u_buffer.g_bank*.u_sram.u_macro/wmask0*"]
reason = "the Liberty limit of 0.04 ns is below what any sky130hd driver gives at ss_100C_1v60"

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

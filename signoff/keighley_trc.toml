include = "signoff/keighley_trc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/keighley_trc.v"
def = "build/place/keighley_trc.def"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

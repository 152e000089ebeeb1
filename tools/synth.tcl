# keighley-trc synthesis

source flow/settings.tcl
set out_dir $::env(SYNTH_DIR)
set rtl_files $::env(RTL_FILES)
set_thread_count 4

# Read the libraries, the slow corner first for its units and the SRAM last
read_liberty $slow_lib
read_liberty $sram_lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set_dont_use [concat $dont_use_cells $synth_dont_use_cells]

# Read the design with the RTL's own NUM_COMPARATORS, unless a sizing run gives another
set parameters {}
if {[info exists ::env(NUM_COMPARATORS)] && $::env(NUM_COMPARATORS) ne ""} {
    lappend parameters -parameter NUM_COMPARATORS=$::env(NUM_COMPARATORS)
}
read_rtl -top $design_name {*}$parameters $rtl_files

# Keep every register as written, with its stored polarity
# Equivalence and scan need the registers of the RTL, and the two capture copies and the replicated
# packer pointers must not be merged into one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep module borders for the cell count by module; logic is still optimised across them
set_keep_hierarchy -all -across

# Read the constraints
read_sdc -read_dir /opt/signoff constraints/keighley_trc.sdc

# Keep every instantiated clock gate, also one whose enable synthesis finds constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*"]

# Build, report and write a flat netlist whose names carry their module's path
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_estimate > $out_dir/estimate.txt
write_netlist -flat -paths $out_dir/$design_name.v

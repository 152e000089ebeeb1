# keighley-trc decap in every plain site, for an ECO trial

source flow/settings.tcl
source flow/common.tcl
set start_db $::env(TRIAL_START_DB)
set out_prefix $::env(TRIAL_OUT_PREFIX)
file mkdir [file dirname $out_prefix]

read_corner_libraries
read_db $start_db

# Put decap where the rows hold fill, so that an ECO cell finds no plain site of six or more
# Gaps too narrow for the smallest decap keep their fill.
remove_fillers
set decap_masters [dict keys $decap_cells]
filler_placement -prefix ${decap_prefix}trial_ [concat $decap_masters $fill_cells]
global_connect
check_placement

# Count the decap of the start and of the trial
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $decap_masters} {
        dict incr counts [expr {[string match ${decap_prefix}trial_* [$inst getName]] ? "trial" : "start"}]
    }
}
stage_banner "trial decap: [dict get $counts start] decap cells of the start and [dict get $counts trial] added in the plain sites"

write_db $out_prefix.odb
write_def $out_prefix.def

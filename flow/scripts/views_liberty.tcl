# Timing model of the final database at one corner

source [file join [file dirname [info script]] common.tcl]

set views $::env(SFA_VIEWS)
set corner $::env(SFA_VIEW_CORNER)

# Only this corner's Liberty is read. With both corners loaded the fast
# model takes the slow clock-to-output and hides hold misses at the top
# level.
suppress_message STA 1212
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::build/final.odb

# Parasitics and constraints
# The SPEF is read again after the SDC, as in the flow's extraction: the
# port budgets need it first, and a load set after it is timed wrongly
# until it is read again.
set ::clock_tree_built 1
set ::env(SFA_SDC_FUNC) $views/sfa_model.sdc
foreach pass {1 2} {
    read_spef $views/sfa.spef
    if {$pass == 1} { read_constraints func 0 }
}

write_timing_model -library_name sfa_$corner -cell_name sfa $views/sfa_$corner.lib

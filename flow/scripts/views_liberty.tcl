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

# Constraints and parasitics
# The SPEF is read after the SDC, because a load set after it is timed
# wrongly until the SPEF is read again.
set ::env(SFA_SDC_FUNC) $views/sfa_model.sdc
read_constraints func 0
read_spef $views/sfa.spef

write_timing_model -library_name sfa_$corner -cell_name sfa $views/sfa_$corner.lib

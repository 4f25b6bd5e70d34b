# Setup and hold slack of each group of outputs, counted from the mean clock
# arrival as the ECO's constraints count them, at one corner

source [file join [file dirname [info script]] .. flow scripts common.tcl]

set corner $::env(SFA_OUTPUTS_CORNER)
suppress_message STA 1212
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(SFA_OUTPUTS_DB)
set ::clock_tree_built 1

# The SDC measures the clock arrivals as it is read, so the parasitics come
# first. They are read again after it, because a load set after them is
# timed wrongly until then.
read_spef $::env(SFA_OUTPUTS_SPEF)
read_constraints $::env(SFA_OUTPUTS_MODE) 0
read_spef $::env(SFA_OUTPUTS_SPEF)

set out [open $::env(SFA_OUTPUTS_REPORT) a]
foreach {group pattern} {snap_ready snap_ready rpt {rpt_data[*] rpt_valid} ring_out {ring_out_*} \
                         scan_out {scan_out[*]}} {
    set figures {}
    foreach side {max min} {
        set path [lindex [find_timing_paths -to [get_ports $pattern] -path_delay $side] 0]
        if {$path eq ""} { fail "no $side path to $pattern" }
        lappend figures [get_property $path slack] [get_full_name [get_property $path endpoint]]
    }
    puts $out [format "%s %s %s: setup %.1f ps at %s, hold %.1f ps at %s" \
        $::env(SFA_OUTPUTS_MODE) $corner $group {*}$figures]
}
close $out

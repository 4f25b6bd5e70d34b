# Worst paths of the scan enable into each clock domain, at one corner

source [file join [file dirname [info script]] .. flow scripts common.tcl]

set corner $::env(SFA_ENABLE_CORNER)
suppress_message STA 1212
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(SFA_ENABLE_DB)
set ::clock_tree_built 1

# The SDC measures the clock arrivals as it is read, so the parasitics come
# first. They are read again after it, because a load set after them is
# timed wrongly until then.
read_spef $::env(SFA_ENABLE_SPEF)
read_constraints shift 0
read_spef $::env(SFA_ENABLE_SPEF)

set out [open $::env(SFA_ENABLE_REPORT) a]
set paths [open $::env(SFA_ENABLE_REPORT).paths a]
foreach clock {core_clk ring_clk} {
    foreach side {max min} {
        set path [lindex [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $side] 0]
        if {$path eq ""} { fail "no $side path from scan_en to $clock" }
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        puts $out [format "scan_en %s %s %s slack %.1f ps at %s, launched by %s" $clock $check $corner \
            [get_property $path slack] [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint_clock]]]
        report_checks -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $side -digits 1 >> $::env(SFA_ENABLE_REPORT).paths
    }
}
close $out
close $paths

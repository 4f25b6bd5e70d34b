# Vt shares by instance and leakage at the typical corner of one database
#
# Counts the standard cells that have a logic function (fill, tap and decap
# cells and macros are left out) by threshold flavor, and reports the
# typical-corner leakage from OpenSTA. Fails when the limits of the
# specification are not met: at most 28% SLVT and at least 35% RVT.

source $::env(SFA_VARS)
set_thread_count $::env(NUM_CORES)

set database $::env(SFA_VT_DATABASE)
set report $::env(SFA_VT_REPORT)

if {![file exists $database]} {
    puts "ERROR: $database does not exist"
    exit 1
}

# Typical libraries for every flavor in use
foreach lib $::env(TC_NLDM_LIB_FILES) {
    read_liberty $lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
}
read_db $database

# Count by flavor
set counts [dict create R 0 L 0 SL 0]
set other {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP|FILLERxp)} $name]} {
        continue
    }
    if {[$master getType] ne "CORE"} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
        lappend other $name
        continue
    }
    dict incr counts $flavor
}
if {[llength $other] > 0} {
    puts "ERROR: cells of no known flavor: [lsort -unique $other]"
    exit 1
}

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
    puts "ERROR: no standard cells counted in $database"
    exit 1
}
set rvt [expr {100.0 * [dict get $counts R] / $total}]
set lvt [expr {100.0 * [dict get $counts L] / $total}]
set slvt [expr {100.0 * [dict get $counts SL] / $total}]

# Leakage at the typical corner, in total and split into the macros and
# the standard cells by flavor. The split must add up to the total.
set leakage ""
sta::redirect_string_begin
report_power
set power_text [sta::redirect_string_end]
foreach line [split $power_text "\n"] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leak sum]} {
        set leakage $leak
    }
}
if {$leakage eq ""} {
    puts "ERROR: no total line in the power report"
    exit 1
}
set parts [dict create macros 0.0 R 0.0 L 0.0 SL 0.0 other 0.0]
set scene [sta::cmd_scene]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set part macros
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] ||
              ![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> part]} {
        set part other
    }
    set power [sta::instance_power [sta::find_instance [$inst getName]] $scene]
    dict set parts $part [expr {[dict get $parts $part] + [lindex $power 2]}]
}
set split 0.0
dict for {part value} $parts { set split [expr {$split + $value}] }
# report_power prints three digits, so the total is good to about 0.5%.
if {abs($split - $leakage) > 0.01 * $leakage} {
    puts [format "ERROR: leakage split %.4g W does not add up to the total %.4g W" $split $leakage]
    exit 1
}

set out [open $report w]
puts $out "database        $database"
puts $out "cells           $total"
puts $out [format "RVT             %d (%.1f%%)" [dict get $counts R] $rvt]
puts $out [format "LVT             %d (%.1f%%)" [dict get $counts L] $lvt]
puts $out [format "SLVT            %d (%.1f%%)" [dict get $counts SL] $slvt]
puts $out [format "leakage TT      %.4g mW" [expr {$split * 1e3}]]
foreach {part label} {macros "  macros      " R "  RVT cells   " L "  LVT cells   " SL "  SLVT cells  " other "  other cells "} {
    puts $out [format "%s  %.4g mW" $label [expr {[dict get $parts $part] * 1e3}]]
}
close $out
puts [exec cat $report]

set failed 0
if {$slvt > 28.0} {
    puts [format "FAIL SLVT share %.1f%% is over 28%%" $slvt]
    set failed 1
}
if {$rvt < 35.0} {
    puts [format "FAIL RVT share %.1f%% is under 35%%" $rvt]
    set failed 1
}
if {$failed} {
    exit 1
}
puts "PASS Vt mix"

# The swaps of vt_plan.tcl on the routed database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

load_clocked_stage 5_3_eco

set stream [open $::build/5_4_vt.swaps]
set count 0
while {[gets $stream line] >= 0} {
    lassign $line name to from
    set inst [[block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
        fail "swap list does not match the database at $name"
    }
    set master [[ord::get_db] findMaster $to]
    if {$master eq "NULL"} { fail "no master $to" }
    $inst swapMaster $master
    incr count
}
close $stream
puts "cells swapped: $count"

save_stage 5_4_vt
report_stage vt
extract_routed 5_4_vt
report_backend 5_4_vt

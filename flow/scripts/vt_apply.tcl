# A list of threshold-voltage swaps on a routed database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

set stage $::env(SFA_SWAP_STAGE)
load_clocked_stage $::env(SFA_SWAP_SOURCE)

set stream [open $::env(SFA_SWAP_LIST)]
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

save_stage $stage
report_stage $stage
extract_routed $stage
report_backend $stage

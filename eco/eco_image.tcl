# Outlines of the die, the macros and the standard cells for the ECO picture, with the ECO's cells apart

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

proc is_physical {master} {
    return [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]
}

set start $::env(SFA_ECO_IMAGE_START)
set database $::env(SFA_ECO_IMAGE_DB)
foreach path [list $start $database] {
    if {![file isfile $path]} { fail "no database at $path" }
}

# Masters before the ECO
# A second read_db in one session fails, so the start database goes into a
# database object of its own, which is freed before the ECO's is read.
set before [odb::dbDatabase_create]
odb::read_db $before $start
if {[$before getChip] eq "NULL"} { fail "no design in $start" }
set masters [dict create]
foreach inst [[[$before getChip] getBlock] getInsts] {
    if {[is_physical [$inst getMaster]]} continue
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
odb::dbDatabase_destroy $before

read_db $database
set block [ord::get_db_block]

# Cells by class
set macros {}
set cells {}
set added {}
set resized {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[is_physical $master]} continue
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend added $inst
    } elseif {[dict get $masters $name] ne [$master getName]} {
        lappend resized $inst
        puts "resized $name: [dict get $masters $name] -> [$master getName]"
    } else {
        lappend cells $inst
    }
}
puts "cells: [llength $cells] unchanged, [llength $added] added, [llength $resized] resized"
puts "macros: [join [lmap inst $macros {$inst getName}] {, }]"

if {![llength $added] && ![llength $resized]} { fail "no cell of $database is added or resized against $start" }
if {![llength $macros]} { fail "no macro in $database" }

# Boxes
set out [open $::env(SFA_ECO_IMAGE_BOXES) w]
proc emit {kind name box} {
    puts $::out "$kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
puts $out "scale [$block getDbUnitsPerMicron]"
emit die sfa [$block getDieArea]
foreach inst $macros { emit macro [$inst getName] [$inst getBBox] }
foreach inst $cells { emit cell - [$inst getBBox] }
foreach inst $added { emit added [$inst getName] [$inst getBBox] }
foreach inst $resized { emit resized [$inst getName] [$inst getBBox] }
close $out

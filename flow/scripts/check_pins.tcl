# Outline, pins and macros of a grade's database against sfa's pin file

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] plan.tcl]

set checked_odb $::env(SFA_CHECK_ODB)
if {![file exists $checked_odb]} { fail "$checked_odb does not exist" }
if {[pin_file] eq ""} { fail "no pin file is set for this grade" }
load_lefs
read_db $checked_odb

# What the database holds, in the pin file's terms
set found {}
foreach kind {die core} box [list [[block] getDieArea] [[block] getCoreArea]] {
    dict set found $kind [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend found "pin [$bterm getName]" [list [$bterm getIoType] [$bterm getSigType] \
                [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach inst [macros] {
    dict set found "macro [$inst getName]" [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# What sfa's final database held
set expected {}
foreach entry [pin_file_entries] {
    switch -- [lindex $entry 0] {
        die - core { dict set expected [lindex $entry 0] [lrange $entry 1 end] }
        pin { dict lappend expected "pin [lindex $entry 1]" [lrange $entry 2 end] }
        macro { dict set expected "macro [lindex $entry 1]" [lrange $entry 2 end] }
    }
}

set errors {}
set shapes 0
set macros 0
dict for {key value} $expected {
    if {![dict exists $found $key]} {
        lappend errors "$key is missing"
        continue
    }
    set have [dict get $found $key]
    if {[string match "pin *" $key]} {
        set value [lsort $value]
        set have [lsort $have]
        incr shapes [llength $value]
    }
    if {[string match "macro *" $key]} { incr macros }
    if {$have ne $value} { lappend errors "$key is {$have}, sfa has {$value}" }
}
dict for {key value} $found {
    if {![dict exists $expected $key]} { lappend errors "$key is not in sfa" }
}

foreach error [lrange $errors 0 19] { puts "  $error" }
if {[llength $errors]} {
    puts "FAIL pins and macros: [llength $errors] differences from sfa ([file tail [pin_file]])"
    exit 1
}
puts "PASS pins and macros: outline, $shapes pin shapes and $macros macros equal sfa's ([file tail [pin_file]])"

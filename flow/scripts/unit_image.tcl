# Outlines of the die, the macros and every standard cell by unit for the unit picture

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

set database $::env(SFA_UNIT_DB)
if {![file isfile $database]} { fail "no database at $database" }

# Units
# The units are the top-level instances of the RTL.
set stream [open $::env(SFA_UNIT_RTL)]
set units {}
foreach unit [regexp -all -inline {\mu_[a-z0-9_]+(?=\s*\()} [read $stream]] {
    if {$unit ni $units} { lappend units $unit }
}
close $stream
if {![llength $units]} { fail "no u_* instance in $::env(SFA_UNIT_RTL)" }

read_db $database
set block [ord::get_db_block]

proc is_physical {master} {
    return [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]
}

# Named cells and the clock tree
# Synthesis is flat, so only registers, clock gates and a few other cells
# keep their unit's name. Other cells on a clock net are the clock tree.
set unit_of [dict create]
set macro_unit [dict create]
set open {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[regexp {^(u_[a-z0-9_]+)\.} [$inst getName] -> unit]} { dict set macro_unit $inst $unit }
        continue
    }
    if {[is_physical $master]} continue
    if {[regexp {^(u_[a-z0-9_]+)\.} [$inst getName] -> unit] && $unit in $units} {
        dict set unit_of $inst $unit
        continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {$clocked} {
        dict set unit_of $inst clock
    } else {
        lappend open $inst
    }
}

# Unnamed logic
# A cell belongs to the unit of the nearest register or macro that it
# drives, as the leakage stage counts them, so the units grow backwards one
# level of drivers at a time.
set frontier {}
dict for {inst unit} $unit_of {
    if {$unit ne "clock"} { lappend frontier $inst }
}
lappend frontier {*}[dict keys $macro_unit]
while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
        set unit [expr {[dict exists $unit_of $inst] ? [dict get $unit_of $inst] : [dict get $macro_unit $inst]}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {[dict exists $unit_of $source] || [[$source getMaster] isBlock]} continue
                if {[is_physical [$source getMaster]]} continue
                dict set unit_of $source $unit
                lappend next $source
            }
        }
    }
    set frontier $next
}

# Cells by unit
set counts [dict create]
foreach unit [concat $units clock] { dict set counts $unit 0 }
dict for {inst unit} $unit_of { dict incr counts $unit }
set top [lmap inst $open { expr {[dict exists $unit_of $inst] ? [continue] : $inst} }]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach unit $units {
    puts [format "%-18s %6d cells" $unit [dict get $counts $unit]]
}
puts [format "%-18s %6d cells" "clock tree" [dict get $counts clock]]
puts [format "%-18s %6d cells" "top level" [llength $top]]
puts "macros: [join [lmap inst $macros {$inst getName}] {, }]"

set empty [lmap unit $units { expr {[dict get $counts $unit] ? [continue] : $unit} }]
if {[llength $empty]} { fail "no cell found for [join $empty {, }] in $database" }
if {![llength $macros]} { fail "no macro in $database" }

# Boxes
set out [open $::env(SFA_UNIT_BOXES) w]
proc emit {kind name box} {
    puts $::out "$kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
puts $out "scale [$block getDbUnitsPerMicron]"
emit die sfa [$block getDieArea]
dict for {inst unit} $unit_of { emit cell $unit [$inst getBBox] }
foreach inst $top { emit cell top [$inst getBBox] }
foreach inst $macros { emit macro [$inst getName] [$inst getBBox] }
dict for {unit count} $counts { puts $out "unit $unit $count" }
puts $out "unit top [llength $top]"
close $out

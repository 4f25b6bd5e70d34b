# Nets whose wires differ from the frozen database, with the worst setup
# slack at SS through each

source [file join [file dirname [info script]] .. flow scripts common.tcl]

proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set decoder [odb::dbWireDecoder]
    set shapes {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE { lappend shapes [list path [[$decoder getLayer] getName]] } \
            $odb::dbWireDecoder_POINT { lappend shapes [$decoder getPoint] } \
            $odb::dbWireDecoder_POINT_EXT { lappend shapes [$decoder getPoint_ext] } \
            $odb::dbWireDecoder_TECH_VIA { lappend shapes [[$decoder getTechVia] getName] } \
            $odb::dbWireDecoder_VIA { lappend shapes [[$decoder getVia] getName] } \
            $odb::dbWireDecoder_RECT { lappend shapes rect }
    }
    return [lsort $shapes]
}

# Wires of the frozen database
set frozen [odb::dbDatabase_create]
odb::read_db $frozen $::env(SFA_REROUTED_START)
set before [dict create]
foreach net [[[$frozen getChip] getBlock] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before [$net getName] [wire_shapes $net]
}
odb::dbDatabase_destroy $frozen

# The ECO's database at SS, as sign-off reads it
suppress_message STA 1212
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(SFA_REROUTED_DB)
set ::clock_tree_built 1
read_constraints func 0
read_spef $::env(SFA_REROUTED_SPEF)

set out [open $::env(SFA_REROUTED_REPORT) w]
set counts [dict create new 0 changed 0 clock 0]
set worst 1e9
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $before $name]} {
        set kind new
    } elseif {[dict get $before $name] ne [wire_shapes $net]} {
        set kind changed
    } else {
        continue
    }
    dict incr counts $kind
    if {[$net getSigType] eq "CLOCK"} { dict incr counts clock }
    set slack ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slack [get_property $pin slack_max]
    }
    foreach bterm [$net getBTerms] {
        if {$slack eq "" && [$bterm getIoType] eq "INPUT"} { set slack [get_property [get_ports [$bterm getName]] slack_max] }
    }
    if {$slack ne "" && $slack < $worst} { set worst $slack }
    puts $out [format "%-8s %-9s %8s %s" $kind [$net getSigType] $slack $name]
}
close $out
puts [format "rerouted nets: %d new, %d changed, %d clock; worst setup slack at SS through them %.1f ps" \
    [dict get $counts new] [dict get $counts changed] [dict get $counts clock] $worst]

# ECO 1 on a grade's released final database: snap_ready from the mean,
# hold margin at FF and the scan enable, routed incrementally

set flow_scripts [file join [file dirname [info script]] .. flow scripts]
source [file join $flow_scripts common.tcl]
source [file join $flow_scripts backend.tcl]

set start [file join [file dirname $::build] $::env(SFA_ECO_FROZEN)]
load_libraries
read_db $start/final.odb
source $::env(SET_RC_TCL)
set_dont_use $::env(SFA_PLACE_DONT_USE)
keep_rvt_registers
set_clock_wires
set ::clock_tree_built 1
read_constraints func 0
read_routed_parasitics $start/final.spef {slow fast}

proc port_slack {port side corner} {
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $side -scenes $corner] 0]
    return [expr {[get_property $path slack]}]
}

proc report_eco {label} {
    puts [format "ECO1 %s: snap_ready setup SS %.1f hold FF %.1f, setup SS %.1f, hold FF %.1f SS %.1f ps" \
        $label [port_slack snap_ready max slow] [port_slack snap_ready min fast] \
        [scene_slack slow max] [scene_slack fast min] [scene_slack slow min]]
}
report_eco before

# The database as released
set masters [dict create]
set places [dict create]
foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getOrigin]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# The filler goes back in the finish stage, around the new cells.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# snap_ready
# The port buffer drives the west pin's 10 fF from a BUFx2 in RVT, the last
# 84 ps of the path at SS. A BUFx4f in SLVT takes about 40 ps off it at the
# same place, and the port keeps over 40 ps of hold at FF.
set port_net [[[block] findBTerm snap_ready] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] }
}
if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    fail "snap_ready is not driven by a buffer"
}
replace_cell [$port_buffer getName] $::env(SFA_ECO_PORT_BUFFER)
report_eco "port buffer [$port_buffer getName] $::env(SFA_ECO_PORT_BUFFER)"

# Hold at FF
# Sign-off's extraction has read hold up to 4.3 ps below the flow's at FF,
# so the repair aims above the 6 ps that sign-off must read. The functional
# paths go first, then with scan_en free the shift paths and the enable's
# own. The setup floor of the closed design is kept.
set hold_margin $::env(SFA_ECO_HOLD_MARGIN)
set setup_floor $::env(SFA_ECO_SETUP_FLOOR)
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_floor
report_eco "functional hold"
unset_case_analysis [get_ports scan_en]
relax_scan_enable
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_floor
puts [format "ECO1 shift hold: hold FF %.1f SS %.1f ps with scan_en free" \
    [scene_slack fast min] [scene_slack slow min]]
set_case_analysis 0 [get_ports scan_en]
report_eco "shift hold"

# Placement
# Only new and resized cells may move.
set changed {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend changed $name
        $inst setPlacementStatus PLACED
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $name
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
legalize
set moved 0
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [$inst getOrigin]} {
        puts "ECO1 moved [$inst getName] [[$inst getMaster] getName]"
        incr moved
    }
}
puts "ECO1 cells new or resized: [llength $changed], moved: $moved"
global_route -end_incremental -congestion_report_file $::build/eco1_route.congestion.rpt

# Routing
# Only the nets whose pins changed lose their wires: those of new cells,
# those that a buffer split, and those on a resized or moved cell, and the
# nets of pins that an earlier run left without an access point. The
# router may still move wires of other nets that its new wires meet.
set touched [dict create]
foreach name $changed { dict set touched $name 1 }
set access $::build/eco1_routed.access
set blocked [dict create]
if {[file exists $access]} {
    set stream [open $access]
    foreach pin [split [string trim [read $stream]] "\n"] {
        set inst [[block] findInst [file dirname $pin]]
        if {$inst eq "NULL"} { fail "no instance for pin $pin" }
        dict set blocked [[[$inst findITerm [file tail $pin]] getNet] getName] 1
    }
    close $stream
}
set routed 0
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins [net_pins $net]
    set redo [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    # The repair can take a net's wires away without changing its pins in
    # the end, as when it splits a net and joins it again.
    if {[$net getWire] eq "NULL" && [llength $pins] > 1} { set redo 1 }
    foreach iterm [$net getITerms] {
        if {[dict exists $touched [[$iterm getInst] getName]]} { set redo 1 }
    }
    if {[dict exists $blocked $name]} { set redo 1 }
    if {!$redo} continue
    if {[$net getSigType] eq "CLOCK"} { fail "clock net $name would be rerouted" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr routed
}
puts "ECO1 nets to route: $routed"

# A new cell can leave a neighbour's pin without an access point, which
# stops the router (DRT-1231) on a net that kept its wires. Routed again in
# the same session, such a database kept about a hundred markers, so the
# stage writes the pins to a file and stops, and its next run takes their
# nets' wires away with the others.
set markers $::build/eco1_routed.drc.rpt
if {[catch {detailed_route -output_drc $markers -droute_end_iter $::env(SFA_ROUTE_ITERATIONS) \
                -drc_report_iter_step 10 -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} { fail "detailed_route: $message" }
    set stream [open $::env(SFA_LOGS)/eco1_routed.log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
    close $stream
    set out [open $access a]
    foreach {match pin} $pins { puts $out $pin }
    close $out
    fail "pins without an access point, written to $access for the next run"
}
file delete $access
if {[report_markers $markers $::build/eco1_routed.drc.txt]} {
    fail "routing left markers, see $::build/eco1_routed.drc.txt"
}

save_stage eco1_routed
report_stage eco1_routed

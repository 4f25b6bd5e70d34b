# Repair on the routed database: slew, capacitance and hold on extracted
# parasitics, and a new route for the nets of the router's last markers

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

load_clocked_stage 5_2_detail_route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.25

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::build/5_3_eco.before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::build/5_3_eco.before.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# Cells and connections before the repair
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    return [lsort $pins]
}
set masters [dict create]
foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set connections [dict create]
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set connections [$net getName] [net_pins $net]
}

# Repairs
# Electrical repair in the functional mode, then hold with scan_en free so
# that the shift paths are repaired too.
global_route -start_incremental
read_constraints func 0
foreach corner {slow fast} {
    read_spef -corner $corner $::build/5_3_eco.before.spef
}
repair_design -slew_margin $::env(SFA_SLEW_MARGIN) -cap_margin $::env(SFA_SLEW_MARGIN)
read_constraints func 1
repair_timing -hold -hold_margin $::env(SFA_ECO_HOLD_MARGIN)

# Only new and resized cells may move, so the rest of the routing stands.
set changed {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $name
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set locations [dict create]
foreach inst [[block] getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
}
legalize
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
puts "ECO cells new or resized: [llength $changed]"

# Wires to redo: nets whose pins changed, nets on moved cells, and the
# nets of the router's markers
set redo [dict create]
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set redo $name 1
    }
}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set redo [$net getName] 1 }
    }
}
set stream [open $::build/5_2_detail_route.drc.rpt]
while {[gets $stream line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        dict set redo $name 1
    }
}
close $stream
set destroyed 0
foreach name [dict keys $redo] {
    # The router's report escapes the brackets of a bus bit.
    set net [[block] findNet $name]
    if {$net eq "NULL"} { set net [[block] findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { fail "ECO: net $name not found" }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "ECO nets to route: [dict size $redo], wires removed: $destroyed"
global_route -end_incremental -congestion_report_file $::build/5_3_eco.congestion.rpt

# Route
# The router takes up every net again from its guides, which costs as much
# as the first detailed route, so it runs only if something changed.
set markers $::build/5_3_eco.drc.rpt
if {[dict size $redo]} {
    detailed_route -output_drc $markers -droute_end_iter $::env(SFA_ROUTE_ITERATIONS) \
        -drc_report_iter_step 10 -verbose 1
} else {
    file copy -force $::build/5_2_detail_route.drc.rpt $markers
}

save_stage 5_3_eco
report_stage eco
report_markers $markers $::build/5_3_eco.drc.txt

extract_routed 5_3_eco
report_check_types -max_slew -max_capacitance -violators
report_backend 5_3_eco

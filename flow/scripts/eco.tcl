# Repair on the routed database: slew, capacitance and hold misses that the
# extracted parasitics show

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
read_routed_parasitics $::build/5_3_eco.before.spef {slow fast}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

set masters [dict create]
foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repairs
# Electrical repair in the functional mode, then hold with scan_en free so
# that the shift paths are repaired too. Only misses are repaired here; the
# margins belong to the stages before routing.
global_route -start_incremental
repair_design -slew_margin $::env(SFA_ECO_SLEW_MARGIN) -cap_margin $::env(SFA_ECO_SLEW_MARGIN)
unset_case_analysis [get_ports scan_en]
relax_scan_enable
repair_timing -hold -hold_margin $::env(SFA_ECO_HOLD_MARGIN)

# Surplus hold buffers
# Hold repair before routing works on estimated wires with a margin, so
# some paths end up with a buffer more than the routed wires need (the
# ingress capture paths had six, about 170 ps at SS). A buffer goes when
# every hold path through it, at both corners and with scan_en free, keeps
# the floor without its delay. Each removal is timed at once as a zero
# delay, so the next buffer on the same path sees it. The most critical
# setup paths go first.
set floor $::env(SFA_ECO_TRIM_FLOOR)
set candidates {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] || ![dict exists $masters $name]} continue
    lappend candidates [list $name [get_property [get_pins $name/Y] slack_max]]
}
set trimmed {}
set trim_report [open $::build/5_3_eco.trim.txt w]
puts $trim_report "buffer setup_ss hold_ff delay_ff hold_ss delay_ss (ps)"
foreach candidate [lsort -real -index 1 $candidates] {
    lassign $candidate name setup
    set figures {}
    foreach corner {fast slow} {
        set worst ""
        foreach path_end [find_timing_paths -through [get_pins $name/Y] -path_delay min -scenes $corner] {
            set slack [get_property $path_end slack]
            if {$worst ne "" && $slack >= $worst} continue
            set worst $slack
            foreach point [get_property $path_end points] {
                set arrival([get_full_name [get_property $point pin]]) [get_property $point arrival]
            }
            set delay [expr {$arrival($name/Y) - $arrival($name/A)}]
        }
        if {$worst eq "" || $worst - $delay < $floor} break
        lappend figures $worst $delay
    }
    if {[llength $figures] < 4} continue
    foreach scene {slow fast} {
        set_assigned_delay -cell -scene $scene -from [get_pins $name/A] -to [get_pins $name/Y] 0
    }
    lappend trimmed $name
    puts $trim_report [format "%s %.1f %.1f %.1f %.1f %.1f" $name $setup {*}$figures]
}
close $trim_report
set_case_analysis 0 [get_ports scan_en]
puts [format "hold buffers removed: %d of %d, setup %.1f ps at SS, hold %.1f ps at FF" \
    [llength $trimmed] [llength $candidates] [scene_slack slow max] [scene_slack fast min]]

# Each buffer's two nets are merged by hand. The resizer's remove_buffers
# would merge their global routes too, and on this database it stops with
# GRT-0703, as the routes taken from the guides miss the buffer's pins. A
# net with a port is the one kept.
foreach name $trimmed {
    set inst [[block] findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]]} {
        if {[llength [$input getBTerms]]} { fail "hold buffer $name joins two ports" }
        lassign [list $output $input] kept gone
    } else {
        lassign [list $input $output] kept gone
    }
    foreach iterm [$inst getITerms] { $iterm disconnect }
    odb::dbInst_destroy $inst
    foreach iterm [$gone getITerms] {
        $iterm disconnect
        $iterm connect $kept
    }
    if {[$gone getWire] ne "NULL"} { odb::dbWire_destroy [$gone getWire] }
    odb::dbNet_destroy $gone
}

# Only new and resized cells may move.
set changed $trimmed
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $name
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
legalize
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
global_route -end_incremental -congestion_report_file $::build/5_3_eco.congestion.rpt
puts "ECO cells new, resized or removed: [llength $changed]"

# Route
# On a routed database the router lays every net again over its old wires
# (1.4 million markers after its first pass in a trial), so after a change
# all signal wires are removed and the nets are routed afresh from their
# guides. Without a change the routed database stands as it is.
set markers $::build/5_3_eco.drc.rpt
if {[llength $changed]} {
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $markers -droute_end_iter $::env(SFA_ROUTE_ITERATIONS) \
        -drc_report_iter_step 10 -verbose 1
    save_stage 5_3_eco
} else {
    # The extraction drops the router's patches from the database in memory,
    # so the unchanged database is copied rather than written again.
    file copy -force $::build/5_2_detail_route.drc.rpt $markers
    file copy -force $::build/5_2_detail_route.odb $::build/5_3_eco.odb
}

report_stage eco
report_markers $markers $::build/5_3_eco.drc.txt

extract_routed 5_3_eco
report_check_types -max_slew -max_capacitance -violators
report_backend 5_3_eco

# Threshold-voltage swaps that bring setup on the ECO's routed database back
# to the floor

set flow_scripts [file join [file dirname [info script]] .. flow scripts]
source [file join $flow_scripts common.tcl]
source [file join $flow_scripts backend.tcl]

# A net that a hold buffer split can lie on a path near the setup floor and
# come out of its new route a little slower. Only threshold-voltage swaps
# repair it here, because they keep every pin and so every wire. The swaps
# are chosen as the frozen design's Vt stage chooses them. The resizer's
# own swaps crashed on an ECO database in a callback of the global router.
# The extraction changes the wiring in memory, so the swaps are applied to
# a fresh copy of the database by the frozen design's swap stage.
load_clocked_stage eco1_routed
extract_routed eco1_route

set target $::env(SFA_ECO_SETUP_FLOOR)
set hold_floor [expr {min($::env(SFA_ECO_HOLD_MARGIN), [scene_slack fast min])}]
puts [format "ECO1 routed: setup SS %.1f, hold FF %.1f SS %.1f ps, hold floor %.1f ps" \
    [scene_slack slow max] [scene_slack fast min] [scene_slack slow min] $hold_floor]

proc flavor_master {master flavor} {
    regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem
    return [[ord::get_db] findMaster ${stem}$flavor]
}

# Data-path cells of the worst path to an endpoint, longest delay first.
# Registers and clock cells keep their flavour.
proc path_cells {path_end} {
    set cells {}
    set last 0.0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set db_inst [sta::sta_to_db_inst [$pin instance]]
            set master [$db_inst getMaster]
            set net [[$db_inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet]
            if {![is_flop $master] && [$net getSigType] ne "CLOCK"
                && [regexp {_ASAP7_75t_(R|L)$} [$master getName]]} {
                lappend cells [list $db_inst [expr {$arrival - $last}]]
            }
        }
        set last $arrival
    }
    return [lmap item [lsort -real -decreasing -index 1 $cells] {lindex $item 0}]
}

set swaps {}
set endpoints [lmap path_end [find_timing_paths -path_delay max -group_path_count 1000 \
                                  -endpoint_path_count 1 -slack_max $target -sort_by_slack] {
    get_full_name [get_property $path_end endpoint]
}]
puts "ECO1 endpoints under the setup floor: [llength $endpoints]"
foreach endpoint $endpoints {
    set path_end [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max] 0]
    foreach inst [path_cells $path_end] {
        if {[get_property [sta::find_pin $endpoint] slack_max] >= $target} break
        set master [$inst getMaster]
        $inst swapMaster [flavor_master $master SL]
        if {[scene_slack fast min] < $hold_floor} {
            $inst swapMaster $master
            continue
        }
        lappend swaps [list [$inst getName] [[$inst getMaster] getName] [$master getName]]
    }
    puts [format "ECO1 %s: %.1f ps" $endpoint [get_property [sta::find_pin $endpoint] slack_max]]
}

set out [open $::build/eco1_route.swaps w]
foreach swap $swaps {
    puts $out $swap
}
close $out
puts [format "ECO1 swaps: %d, setup SS %.1f, hold FF %.1f ps" \
    [llength $swaps] [scene_slack slow max] [scene_slack fast min]]
if {[scene_slack slow max] < $target} {
    fail "setup is still under the floor after the swaps"
}

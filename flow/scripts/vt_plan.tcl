# Threshold-voltage swaps on the routed database, chosen on extracted
# parasitics: faster cells on the data paths that miss setup, where hold
# leaves room for them. A swap keeps the footprint and pins, so the routing
# stands, and the swaps are applied to a fresh copy of the database by
# vt_apply.tcl, because the extraction changes the wiring in memory.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

load_typical_stage 5_3_eco
extract_routed 5_4_vt {slow fast typical}

set hold_floor [expr {min($::env(SFA_VT_HOLD_FLOOR), [scene_slack fast min])}]
puts [format "start: setup %.1f ps at SS, hold %.1f ps at FF, hold floor %.1f ps" \
    [scene_slack slow max] [scene_slack fast min] $hold_floor]

proc flavor_master {master flavor} {
    regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem
    return [[ord::get_db] findMaster ${stem}$flavor]
}

# Clock pin slew at TT
# Sign-off limits the slew at every register clock pin at TT. A clock gate
# or buffer whose registers are spread out can pass that limit, so it goes
# one flavor faster, where hold at FF stays over the floor. The leakage
# stage keeps clock cells as they are.
set clock_slew_target $::env(SFA_VT_CLOCK_SLEW_TARGET)
proc clock_slew_misses {target} {
    set scene [sta::find_scene typical]
    set worst [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set slew 0.0
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $scene] max 0 3])}]
            }
        }
        if {$slew <= $target} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [$driver instance]]
            if {![dict exists $worst $inst] || [dict get $worst $inst] < $slew} { dict set worst $inst $slew }
        }
    }
    return [lmap {inst slew} $worst {list $inst $slew}]
}

set swaps {}
foreach flavor {L SL} {
    foreach miss [clock_slew_misses $clock_slew_target] {
        lassign $miss inst slew
        set master [$inst getMaster]
        if {![regexp {_ASAP7_75t_(R|L)$} [$master getName] -> from] || ($from eq "L" && $flavor eq "L")} continue
        $inst swapMaster [flavor_master $master $flavor]
        if {[scene_slack fast min] < $hold_floor} {
            $inst swapMaster $master
            continue
        }
        lappend swaps [list [$inst getName] [[$inst getMaster] getName] [$master getName]]
        puts [format "clock slew %.1f ps at TT: [$inst getName] [$master getName] -> [[$inst getMaster] getName]" $slew]
    }
}
puts [format "clock nets over %.1f ps at TT: %d" $clock_slew_target [llength [clock_slew_misses $clock_slew_target]]]

# Data-path cells of the worst path to an endpoint, longest delay first.
# Registers and clock cells keep their flavor.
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

# Sign-off read about 1 ps less setup slack than this extraction on the
# same database, so the endpoints are brought to a small positive target.
# Pin slacks are read in the SDC's unit (ps).
set target $::env(SFA_VT_SETUP_TARGET)
# A swap invalidates the paths found before it, so each endpoint's path is
# found again when its turn comes.
set endpoints [lmap path_end [find_timing_paths -path_delay max -group_path_count 1000 \
                                  -endpoint_path_count 1 -slack_max $target -sort_by_slack] {
    get_full_name [get_property $path_end endpoint]
}]
puts "endpoints under the target: [llength $endpoints]"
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
    puts [format "%s: %.1f ps" $endpoint [get_property [sta::find_pin $endpoint] slack_max]]
}

# Slew and capacitance
# The repair's last route can leave a pin just over its slew or capacitance
# limit once extracted. Its driver takes the next faster flavor, which keeps
# the routing, unless it is a register or clock cell or hold would drop
# under the floor.
proc electrical_misses {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+/\S+|\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

foreach flavor {L SL} {
    foreach pin [electrical_misses] {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [$driver instance]]
            set master [$inst getMaster]
            if {[is_flop $master] || [[[$inst findITerm [get_property $driver lib_pin_name]] getNet] getSigType] eq "CLOCK"} continue
            if {![regexp {_ASAP7_75t_(R|L)$} [$master getName] -> from] || ($from eq "L" && $flavor eq "L")} continue
            $inst swapMaster [flavor_master $master $flavor]
            if {[scene_slack fast min] < $hold_floor} {
                $inst swapMaster $master
                continue
            }
            lappend swaps [list [$inst getName] [[$inst getMaster] getName] [$master getName]]
            puts "$pin: driver [$inst getName] [$master getName] -> [[$inst getMaster] getName]"
        }
    }
}
set misses [llength [electrical_misses]]
puts "slew or capacitance misses left: $misses"

set out [open $::build/5_4_vt.swaps w]
foreach swap $swaps {
    puts $out [join $swap " "]
}
close $out
puts [format "end: %d cells swapped, setup %.1f ps at SS, hold %.1f ps at FF" \
    [llength $swaps] [scene_slack slow max] [scene_slack fast min]]
if {[scene_slack slow max] < $target} {
    puts "WARNING: setup is still under the target after the swaps"
}

# Leakage recovery on the routed database: LVT and SLVT cells go back
# toward RVT wherever the extracted timing leaves room. A swap keeps the
# footprint and pins, so the routing stands. The swaps are chosen here and
# applied to a fresh copy of the database by vt_apply.tcl.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

load_clocked_stage 5_4_vt
extract_routed 5_5_leakage

# Floors
# Setup is read in the functional mode at SS, hold at FF. Slack that is
# already under a floor may not fall further. A swap slows its own cell, but
# its inputs load their drivers a little differently, so the paths through
# those drivers can lose a fraction of a ps of hold. Hold therefore has
# 0.5 ps of give below its start, in total over all swaps.
set setup_floor [expr {min($::env(SFA_LEAKAGE_SETUP_FLOOR), [scene_slack slow max])}]
set hold_floor [expr {min($::env(SFA_LEAKAGE_HOLD_FLOOR), [scene_slack fast min] - 0.5)}]
set start_setup [scene_slack slow max]
set start_hold [scene_slack fast min]
puts [format "start: setup %.1f ps at SS, hold %.1f ps at FF, floors %.1f and %.1f ps" \
    $start_setup $start_hold $setup_floor $hold_floor]

# Typical-corner leakage of every master, the mean over its states (pW)
set leakage [dict create]
foreach lib $::env(TC_NLDM_LIB_FILES) {
    set text [expr {[string match *.gz $lib] ? [exec zcat $lib] : [exec cat $lib]}]
    set cell ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> found]} {
            set cell $found
            set sum 0.0
            set states 0
        } elseif {$cell ne "" && [regexp {^\s*value\s*:\s*([-0-9.eE+]+)} $line -> value]} {
            set sum [expr {$sum + $value}]
            incr states
            dict set leakage $cell [expr {$sum / $states}]
        }
    }
}

proc flavor_of {inst} {
    regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor
    return $flavor
}

proc swap_to {inst flavor} {
    regexp {^(.*_ASAP7_75t_)} [[$inst getMaster] getName] -> stem
    $inst swapMaster [[ord::get_db] findMaster ${stem}$flavor]
}

# The unit of a cell: synthesis is flat, so only registers keep their
# module's name. A cell belongs to the unit of the first register that it
# reaches forward, or to the top level.
proc unit_of {inst} {
    set queue [list $inst]
    set seen [dict create]
    while {[llength $queue] && [dict size $seen] < 2000} {
        set next [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$next getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set cell [$load getInst]
                if {[dict exists $seen [$cell getName]]} continue
                dict set seen [$cell getName] 1
                if {[is_flop [$cell getMaster]] || [[$cell getMaster] isBlock]} {
                    if {[regexp {^(u_[a-z_0-9]+)\.} [$cell getName] -> unit]} { return $unit }
                    return top
                }
                lappend queue $cell
            }
        }
    }
    return top
}

# Candidates
# Registers and clock-tree cells keep their flavor: the clocks check reads
# the clock pin slew at TT against a limit close to the tree's figure.
set original [dict create]
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[is_flop $master] || [$master isBlock]} continue
    if {![regexp {_ASAP7_75t_(L|SL)$} [$master getName]]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock} continue
    dict set original [$inst getName] [$master getName]
}
puts "candidates: [dict size $original]"

# Swapped cells of a path with their delay on it, the least leakage saved
# per ps first
proc path_swaps {path_end} {
    set found {}
    set last 0.0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set name [[sta::sta_to_db_inst [$pin instance]] getName]
            if {[dict exists $::step_masters $name]} {
                set delay [expr {$arrival - $last}]
                lappend found [list $name [expr {$delay / [dict get $::step_saved $name]}]]
            }
        }
        set last $arrival
    }
    return [lmap item [lsort -real -decreasing -index 1 $found] {lindex $item 0}]
}

# Swapped cells next to a path: the loads of its nets, whose input pins
# slow the path a little, and the drivers of its cells' other inputs, whose
# slower slews can set the slew at a path cell's output
proc side_swaps {path_end} {
    set found {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set name [[$other getInst] getName]
                if {[dict exists $::step_masters $name]} { lappend found $name }
            }
        }
    }
    return [lsort -unique $found]
}

proc endpoint_object {name} {
    set pin [sta::find_pin $name]
    if {$pin ne "" && $pin ne "NULL"} { return $pin }
    return [get_ports $name]
}

# Steps
# Each step swaps every candidate of one flavor at once. Then, endpoint by
# endpoint, the setup misses under the floor are mended by putting back the
# swapped cells of the worst path, the one that gives back the most ps per
# pW of leakage first, until the endpoint reaches the floor again. What
# stands is the set of swaps with the most leakage saved per ps spent that
# the paths allow.
set refused [dict create]
set start [clock seconds]
foreach {from to} {SL L L R} {
    set ::step_masters [dict create]
    set ::step_saved [dict create]
    dict for {name master_name} $original {
        set inst [[block] findInst $name]
        set master [$inst getMaster]
        if {[flavor_of $inst] ne $from} continue
        regexp {^(.*_ASAP7_75t_)} [$master getName] -> stem
        dict set ::step_masters $name $master
        dict set ::step_saved $name [expr {max([dict get $leakage [$master getName]] - [dict get $leakage ${stem}$to], 1e-3)}]
        swap_to $inst $to
    }
    set swapped [dict size $::step_masters]
    puts [format "%s to %s: %d cells, setup %.1f ps, hold %.1f ps" $from $to $swapped \
        [scene_slack slow max] [scene_slack fast min]]

    set reverted 0
    while {[scene_slack slow max] < $setup_floor} {
        # A swap invalidates the paths found before it, so only the
        # endpoints' names are kept.
        set endpoints [lmap path_end [find_timing_paths -path_delay max -scenes slow \
                                          -slack_max $setup_floor -group_path_count 200 \
                                          -endpoint_path_count 1 -sort_by_slack] {
            get_full_name [get_property $path_end endpoint]
        }]
        set progress 0
        foreach endpoint $endpoints {
            set object [endpoint_object $endpoint]
            while {[get_property $object slack_max] < $setup_floor} {
                set worst [lindex [find_timing_paths -to $object -path_delay max -scenes slow] 0]
                set names [path_swaps $worst]
                if {![llength $names]} {
                    set names [side_swaps $worst]
                    if {![llength $names]} break
                }
                set name [lindex $names 0]
                [[block] findInst $name] swapMaster [dict get $::step_masters $name]
                dict unset ::step_masters $name
                dict set refused $name [list [dict get $original $name] $from setup $endpoint]
                incr reverted
                incr progress
            }
        }
        if {!$progress} {
            fail [format "setup at %.1f ps stays under the floor with no swap left to put back" \
                [scene_slack slow max]]
        }
    }
    if {[scene_slack fast min] < $hold_floor} {
        fail [format "hold at FF fell to %.1f ps after the %s to %s swaps" [scene_slack fast min] $from $to]
    }
    puts [format "%s to %s: %d kept, %d put back, setup %.1f ps, hold %.1f ps, %d s" $from $to \
        [expr {$swapped - $reverted}] $reverted [scene_slack slow max] [scene_slack fast min] \
        [expr {[clock seconds] - $start}]]
}

# Slew and capacitance
# RVT drives less, so a swapped cell that now misses its slew or
# capacitance limit goes back, along with any swapped driver of a pin that
# misses.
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
set reverted 0
foreach pin [electrical_misses] {
    set pin_object [sta::find_pin $pin]
    if {$pin_object eq "NULL" || $pin_object eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [$driver instance]]
        set name [$inst getName]
        if {[dict exists $original $name] && [[$inst getMaster] getName] ne [dict get $original $name]} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $original $name]]
            dict set refused $name [list [dict get $original $name] [flavor_of $inst] slew $pin]
            incr reverted
        }
    }
}
set misses [llength [electrical_misses]]
puts "swaps reverted for slew or capacitance: $reverted, misses left: $misses"

# Shift mode
# scan_en at 1 with the functional clocks: the scan paths are timed at
# 889 ps rather than 5 ns, so setup here is pessimistic and hold is exact.
set_case_analysis 1 [get_ports scan_en]
set shift_setup [scene_slack slow max]
set shift_hold [scene_slack fast min]
set_case_analysis 0 [get_ports scan_en]

# Swap list and record
set out [open $::build/5_5_leakage.swaps.tmp w]
set steps [dict create]
set units [dict create]
set swapped 0
dict for {name from} $original {
    set to [[[[block] findInst $name] getMaster] getName]
    if {$to eq $from} continue
    puts $out "$name $to $from"
    incr swapped
    regexp {_(R|L|SL)$} $from -> flavor_from
    regexp {_(R|L|SL)$} $to -> flavor_to
    dict incr steps "$flavor_from to $flavor_to"
    dict incr units "[unit_of [[block] findInst $name]] $flavor_from to $flavor_to"
}
close $out

set report [open $::build/5_5_leakage.report.txt w]
puts $report [format "setup floor %.1f ps, hold floor %.1f ps" $setup_floor $hold_floor]
puts $report [format "functional setup at SS %.1f -> %.1f ps, hold at FF %.1f -> %.1f ps" \
    $start_setup [scene_slack slow max] $start_hold [scene_slack fast min]]
puts $report [format "shift (scan_en 1 at 889 ps) setup at SS %.1f ps, hold at FF %.1f ps" \
    $shift_setup $shift_hold]
puts $report "candidates [dict size $original], swapped $swapped, slew or capacitance misses $misses"
puts $report "\nswaps by step"
dict for {key count} $steps { puts $report "  $key: $count" }
puts $report "\nswaps by unit"
foreach key [lsort [dict keys $units]] { puts $report "  $key: [dict get $units $key]" }

set reasons [dict create]
set endpoints [dict create]
dict for {name refusal} $refused {
    lassign $refusal master flavor reason endpoint
    dict incr reasons "[unit_of [[block] findInst $name]] $flavor $reason"
    dict incr endpoints "$reason $endpoint"
}
puts $report "\nrefused steps by unit, flavor before the step and check"
foreach key [lsort [dict keys $reasons]] { puts $report "  $key: [dict get $reasons $key]" }
puts $report "\nendpoints that refused most steps"
foreach {endpoint count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $endpoints] 0 39] {
    puts $report "  $endpoint: $count"
}
close $report
puts [exec cat $::build/5_5_leakage.report.txt]

if {[scene_slack slow max] < $setup_floor || [scene_slack fast min] < $hold_floor || $misses > 0} {
    fail "leakage swaps left a floor or an electrical limit broken"
}
if {$shift_setup < 0 || $shift_hold < 0} {
    fail "leakage swaps left the shift mode failing"
}
file rename -force $::build/5_5_leakage.swaps.tmp $::build/5_5_leakage.swaps

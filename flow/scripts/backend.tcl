# Helpers of the stages from clock tree synthesis to the GDS

set ::sfa_clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

# Flops and clock buffers stay RVT, so repair may size them but not swap
# their threshold voltage.
proc keep_rvt_registers {} {
    set_dont_use {*DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL}
}

proc set_clock_wires {} {
    set_wire_rc -clock -layer M5
}

# A stage after the tree: the database, the wire models and the functional
# SDC with propagated clocks and scan_en free
proc load_clocked_stage {name} {
    load_stage $name
    keep_rvt_registers
    set_clock_wires
    set ::clock_tree_built 1
    read_constraints func 1
}

proc scene_slack {corner side} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}

proc scene_tns {corner side} {
    return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side] * 1e12}]
}

proc clock_tree_cells {} {
    set count 0
    foreach inst [[block] getInsts] {
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {[[$output getNet] getSigType] eq "CLOCK"} { incr count }
    }
    return $count
}

# Registers that a data port reaches through logic, found in the netlist
# so that scan paths count in every mode
proc port_registers {} {
    set found {}
    foreach bterm [[block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk ring_clk scan_en}} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set queue [list [$bterm getNet]]
        set seen {}
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {$input != [$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[is_flop $master]} {
                    dict set found [$inst getName] 1
                } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
                    foreach next [$inst getITerms] {
                        if {[$next getSigType] ne "SIGNAL" || [$next getNet] eq "NULL"} continue
                        if {$input ? [$next isOutputSignal] : [$next isInputSignal]} {
                            lappend queue [$next getNet]
                        }
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

# Insertion delay, skew and the spread of the port registers of each clock at
# both corners, counted as the sign-off rules count them
proc report_clock_tree {out} {
    set ports [port_registers]
    foreach clock {core_clk ring_clk} {
        lassign [::clock_arrival::measure $clock] name pins means
        foreach corner {slow fast} {
            set times {}
            set port_times {}
            dict for {pin corners} $pins {
                set time [dict get $corners $corner]
                lappend times $time
                if {[[sta::sta_to_db_inst [$pin instance]] getName] in $ports} {
                    lappend port_times $time
                }
            }
            set mean [dict get $means $corner]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set port_off 0
            foreach time $port_times {
                set port_off [expr {max($port_off, abs($time - $mean))}]
            }
            puts $out [format "clock %s %s registers %d mean %.1f min %.1f max %.1f skew %.1f port_registers %d port_offset %.1f ps" \
                $clock $corner [llength $times] [expr {$mean * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}] \
                [expr {($high - $low) * 1e12}] [llength $port_times] [expr {$port_off * 1e12}]]
        }
    }
}

# Clock arrival of one pin at a corner, in seconds
proc pin_arrival {name corner} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin $name]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [dict get [lindex [dict values $arrivals] 0] $corner]
}

# Timing at both corners, the clock tree and the hold buffers
proc report_backend {name} {
    set out [open $::build/$name.summary.txt w]
    puts $out [format "stage %s" $name]
    puts $out [format "cells %d clock_tree_cells %d utilization %.2f%%" \
        [llength [[block] getInsts]] [clock_tree_cells] [expr {100 * [utilization]}]]
    puts $out [format "setup slow wns %.1f tns %.1f ps" [scene_slack slow max] [scene_tns slow max]]
    puts $out [format "hold fast wns %.1f tns %.1f ps" [scene_slack fast min] [scene_tns fast min]]
    puts $out [format "hold slow wns %.1f ps" [scene_slack slow min]]
    report_clock_tree $out
    report_hold_buffers $out
    close $out
    puts [exec cat $::build/$name.summary.txt]
    report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
        > $::build/$name.paths.txt
    report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
        >> $::build/$name.paths.txt
}

# Hold buffers from repair, and those that drive a macro pin
proc report_hold_buffers {out} {
    set total 0
    set at_macros 0
    foreach inst [[block] getInsts] {
        if {![string match hold* [$inst getName]]} continue
        incr total
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} { incr at_macros; break }
        }
    }
    puts $out "hold buffers $total, at macro pins $at_macros"
}

# Markers of the router's report, counted by rule and layer
proc report_markers {report summary} {
    set counts [dict create]
    set rule ""
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[regexp {violation type:\s*(.+)$} $line -> found]} {
            set rule [string trim $found]
        } elseif {[regexp {on Layer (\S+)} $line -> layer]} {
            dict incr counts "$rule $layer"
        }
    }
    close $stream
    set total 0
    set out [open $summary w]
    dict for {key count} $counts {
        puts $out "$key $count"
        incr total $count
    }
    puts $out "total $total"
    close $out
    puts "STAGE markers $total"
    return $total
}

# Parasitics from the kit's extraction rules for each corner, and the
# functional SDC with scan_en held low, as sign-off reads them. The SPEF is
# read again after the SDC because a load set after it is timed wrongly
# until then.
proc extract_routed {name {corners {slow fast}}} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::build/$name.spef
    read_routed_parasitics $::build/$name.spef $corners
}

proc read_routed_parasitics {spef corners} {
    foreach pass {1 2} {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
        if {$pass == 1} { read_constraints func 0 }
    }
}

# The routed design with the typical corner as well, for the clock slew
# limit that sign-off sets there
proc load_typical_stage {name} {
    suppress_message STA 1212
    suppress_message STA 1140
    suppress_message STA 1111
    define_corners slow fast typical
    foreach corner {slow fast} {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
    foreach vt {R L SL} {
        foreach lib $::env(TC_NLDM_LIB_FILES_T) {
            read_liberty -corner typical [string map [list PLACEHOLDER $vt] $lib]
        }
    }
    foreach lib $::env(ADDITIONAL_LIBS) {
        read_liberty -corner typical $lib
    }
    read_db $::build/$name.odb
    source $::env(SET_RC_TCL)
    set_dont_use $::env(SFA_PLACE_DONT_USE)
    keep_rvt_registers
    set_clock_wires
    set ::clock_tree_built 1
    read_constraints func 0
}

# Every row site is taken by a cell, taps and filler included
proc check_filled {} {
    set rows 0
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + double([$box dx]) * [$box dy]}]
    }
    set cells 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
    if {abs($rows - $cells) > 1e-6 * $rows} {
        fail [format "rows are not filled: cells take %.4f%% of the row area" [expr {100 * $cells / $rows}]]
    }
}

# Worst clock pin slew of the registers and macros at a corner
proc report_clock_slew {corner summary} {
    set scene [sta::find_scene $corner]
    set worst 0
    set worst_pin ""
    foreach pin [sta::all_registers -clock_pins] {
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set slew [$vertex slew_scenes_string $edge [list $scene] max 0 3]
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin [sta::get_full_name $pin]
                }
            }
        }
    }
    set out [open $summary a]
    puts $out [format "clock pin slew %s worst %.1f ps at %s" $corner $worst $worst_pin]
    close $out
}

# Vias of the signal and clock wiring, by name, for the check of the GDS
proc write_signal_vias {path} {
    set counts [dict create]
    set decoder [odb::dbWireDecoder]
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                dict incr counts [[$decoder getTechVia] getName]
            } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                dict incr counts [[$decoder getVia] getName]
            }
        }
    }
    set out [open $path w]
    dict for {name count} $counts { puts $out "$name $count" }
    close $out
}

# Read the hand-off views back

source $::env(SFA_VARS)
set views $::env(SFA_VIEWS)
set failures 0

proc failed {message} {
    puts "FAIL $message"
    incr ::failures
}

proc readable {name} {
    set path $::views/$name
    return [expr {[file isfile $path] && [file size $path] > 0}]
}

# Ports of the netlist, bus bits one by one
proc netlist_ports {path} {
    set ports {}
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> high low name]} {
            if {$high eq ""} {
                lappend ports $name
            } else {
                for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                    lappend ports "$name\[$bit\]"
                }
            }
        } elseif {[regexp {^\s*(wire|endmodule)\y} $line]} {
            break
        }
    }
    close $stream
    return $ports
}

# Largest delay of the clock-to-output arcs of a timing model, in ps, and
# its pin
proc worst_clock_to_output {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    set scale 1.0
    if {[regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit] && $unit eq "ns"} { set scale 1000.0 }
    set worst -1
    set worst_pin ""
    set pin ""
    set edge 0
    set delay 0
    set values 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*timing\s*\(} $line]} {
            set edge 0
        } elseif {[regexp {timing_type\s*:\s*(rising_edge|falling_edge)\s*;} $line]} {
            set edge 1
        } elseif {[regexp {^\s*(\w+)\s*\(\s*\w*\s*\)\s*\{} $line -> group]} {
            set delay [expr {$edge && $group in {cell_rise cell_fall}}]
        }
        if {$delay && [regexp {^\s*values\s*\(} $line]} { set values 1 }
        if {$values} {
            foreach number [regexp -all -inline -- {-?\d+\.?\d*(?:[eE][-+]?\d+)?} [regsub {^\s*values} $line ""]] {
                if {$number * $scale > $worst} {
                    set worst [expr {$number * $scale}]
                    set worst_pin $pin
                }
            }
            if {[string match *) $line] || [string match *)\; $line]} {
                set values 0
                set delay 0
            }
        }
    }
    return [list $worst $worst_pin]
}

# Files
set names {sfa.gds sfa.v sfa.lef sfa.spef sfa_slow.lib sfa_fast.lib sfa.sdc sfa_model.sdc}
foreach name $names {
    if {![readable $name]} { failed "$name is missing or empty" }
}

# Abstract
# A fresh session, so the block is read from its LEF alone
set ports {}
if {[readable sfa.v]} { set ports [netlist_ports $views/sfa.v] }
if {![llength $ports]} { failed "sfa.v declares no ports" }
if {[readable sfa.lef]} {
    if {[catch {read_lef $::env(TECH_LEF); read_lef $views/sfa.lef} message]} {
        failed "sfa.lef does not read: $message"
    } elseif {[set master [[ord::get_db] findMaster sfa]] eq "NULL"} {
        failed "sfa.lef has no macro sfa"
    } else {
        set pins {}
        foreach mterm [$master getMTerms] { dict set pins [$mterm getName] [$mterm getSigType] }
        set missing {}
        foreach port $ports {
            if {![dict exists $pins $port]} { lappend missing $port }
        }
        if {[llength $missing]} {
            failed "sfa.lef lacks [llength $missing] of the netlist's ports: [lrange $missing 0 9]"
        }
        foreach {net type} {VDD POWER VSS GROUND} {
            if {![dict exists $pins $net] || [dict get $pins $net] ne $type} {
                failed "sfa.lef has no $type pin $net"
            }
        }
        puts "sfa.lef: [dict size $pins] pins, [llength $ports] ports in sfa.v"
    }
}

# Timing models
set delays {}
foreach corner {slow fast} {
    set name sfa_$corner.lib
    if {![readable $name]} continue
    if {[catch {read_liberty $views/$name} message]} {
        failed "$name does not read: $message"
        continue
    }
    lassign [worst_clock_to_output $views/$name] delay pin
    if {$delay < 0} {
        failed "$name has no clock-to-output arc"
        continue
    }
    dict set delays $corner $delay
    puts [format "clock-to-output %s worst %.1f ps at %s" $corner $delay $pin]
}
if {[dict size $delays] == 2 && [dict get $delays fast] >= [dict get $delays slow]} {
    failed [format "fast clock-to-output %.1f ps is not below the slow %.1f ps" \
        [dict get $delays fast] [dict get $delays slow]]
}

# Delivered constraints
# A fresh OpenSTA session reads sfa.sdc with only the netlist, the
# parasitics and the kit's Liberty, as the top level would.
if {[readable sfa.v] && [readable sfa.spef] && [readable sfa.sdc]} {
    if {[auto_execok sta] eq ""} {
        failed "sta is not installed, so sfa.sdc was not read back"
    } else {
        set script [file join [file dirname [info script]] check_views_sdc.tcl]
        set status [catch {exec sta -no_init -no_splash -exit -threads $::env(NUM_CORES) $script 2>@1} output]
        regsub {\n?child process exited abnormally$} $output "" output
        puts $output
        set found [regexp -all -line {^FAIL } $output]
        incr failures $found
        if {!$found && ($status || ![regexp -line {^PASS } $output])} {
            failed "the session reading sfa.sdc ended without a verdict"
        }
    }
}

if {$failures} {
    puts "FAIL views: $failures checks failed"
    exit 1
}
puts "PASS views: [llength $names] files, [llength $ports] ports, both timing models read, fast clock-to-output below slow, sfa.sdc read alone"

# Session setup and procedures common to the sfa flow stages

source $::env(SFA_VARS)
set ::build $::env(SFA_BUILD)
set_thread_count $::env(NUM_CORES)

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

proc load_libraries {} {
    suppress_message STA 1212
    # The macros' single view is read for both corners.
    suppress_message STA 1140
    # The FF and SS views of the XOR cells split their arcs differently.
    suppress_message STA 1111
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
}

proc load_lefs {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}

proc load_stage {name} {
    load_libraries
    read_db $::build/$name.odb
    source $::env(SET_RC_TCL)
    set_dont_use $::env(SFA_PLACE_DONT_USE)
}

proc save_stage {name} {
    write_db $::build/$name.odb.tmp
    file rename -force $::build/$name.odb.tmp $::build/$name.odb
}

# Read a mode's SDC and stop on any name that matches nothing.
proc read_constraints {{mode func} {scan_en_free 0}} {
    set ::sfa_scan_en_free $scan_en_free
    set path $::env(SFA_SDC_[string toupper $mode])
    sta::redirect_string_begin
    set status [catch {read_sdc $path} message]
    set warnings [sta::redirect_string_end]
    puts -nonewline $warnings
    if {$status} {
        fail "$path: $message"
    }
    foreach line [split $warnings "\n"] {
        if {[regexp {WARNING|ERROR} $line]} {
            fail "$path does not read cleanly: $line"
        }
    }
    if {$scan_en_free} { relax_scan_enable }
}

# The scan enable switches only in the shift mode, which sign-off times at
# 5 ns. With the enable left free at 800 ps its tree to about 8,200 flops
# missed by up to 490 ps and took the repair's effort, so where the grade
# sets SFA_SCAN_EN_CYCLES the flow gives its paths that many core_clk
# cycles for setup and keeps their hold check at the same edge.
proc relax_scan_enable {} {
    if {![info exists ::env(SFA_SCAN_EN_CYCLES)]} return
    set cycles $::env(SFA_SCAN_EN_CYCLES)
    set_multicycle_path -setup $cycles -from [get_ports scan_en]
    set_multicycle_path -hold [expr {$cycles - 1}] -from [get_ports scan_en]
}

# Follow a net back through buffers and inverters to the pin or port that
# drives it.
proc source_of {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return {} }
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return [list inst $driver] }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

proc check_constrained {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks
    set found [string trim [sta::redirect_string_end]]
    if {$found ne ""} {
        puts $found
        fail "check_setup found unconstrained or unclocked timing"
    }

    # check_setup passes a port whose delay is missing, so every data port
    # must start or end a timed path.
    set clocks [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set open {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clocks || $name in {VDD VSS}} continue
        if {[get_property $port direction] eq "input"} {
            set paths [find_timing_paths -from $port -path_delay max]
        } else {
            # Outputs that the RTL ties off carry no path.
            set bterm [[block] findBTerm $name]
            lassign [source_of [$bterm getNet]] kind driver
            if {$kind eq "inst" && [string match TIE* [[$driver getMaster] getName]]} continue
            set paths [find_timing_paths -to $port -path_delay max]
        }
        if {![llength $paths]} { lappend open $name }
    }
    if {[llength $open]} {
        fail "no timed path at [llength $open] ports: [lrange $open 0 9]"
    }
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[block] getDbUnitsPerMicron])}]
}

proc macros {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

proc is_flop {master} {
    return [regexp {^(DFF|SDF)} [$master getName]]
}

# Standard cell area in um2, with taps and fill counted apart
proc cell_area {{pattern *}} {
    set area 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![string match $pattern [$master getName]]} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc macro_area {} {
    set area 0
    foreach inst [macros] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc core_area {} {
    set core [[block] getCoreArea]
    return [expr {[microns [$core dx]] * [microns [$core dy]]}]
}

proc tap_master {} {
    return $::env(TAP_CELL_NAME)
}

proc utilization {} {
    return [expr {([cell_area] + [macro_area]) / [core_area]}]
}

proc report_stage {name} {
    set cells [llength [[block] getInsts]]
    set taps 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq [tap_master]} { incr taps }
    }
    puts [format "STAGE %s cells %d taps %d cell_area %.1f macro_area %.1f core_area %.1f utilization %.2f%%" \
        $name $cells $taps [cell_area] [macro_area] [core_area] [expr {100 * [utilization]}]]
}

# Clock domain of a register: follow its clock pin back through buffers,
# inverters and clock gates to a port.
proc clock_domain {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm clk] }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        foreach bterm $bterms {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set source [$driver getInst]
        set next "NULL"
        foreach pin {CLK A} {
            set input [$source findITerm $pin]
            if {$input ne "NULL"} { set next [$input getNet]; break }
        }
        set net $next
    }
    return ""
}

# Scan twin of a plain flop of the same drive and threshold voltage
proc scan_master {master} {
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
        return NULL
    }
    return [[ord::get_db] findMaster "SDFHx${drive}_$suffix"]
}

# Every supply pin on its net, and both nets whole
proc check_supplies {} {
    set open 0
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
                incr open
            }
        }
    }
    if {$open} { fail "$open supply pins are unconnected" }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            fail "$net: $message"
        }
    }
}

# Cells that global placement leaves over a macro next to a full channel
# must travel past the channel to find a row, so the displacement limit is
# raised well above the legalizer's default.
proc legalize {} {
    detailed_placement -max_displacement {200 200}
    check_placement
}

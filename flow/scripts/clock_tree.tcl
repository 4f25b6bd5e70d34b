# Clock gate cloning before the tree, and the macros' early clock after it

# Split a gate's registers into clusters of at most limit registers and span
# (half perimeter, DBU) by halving the wider side at the median
proc bisect {items limit span} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $limit && ($wide + $tall <= $span || [llength $items] == 1)} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [bisect [lrange $sorted $half end] $limit $span]]
}

# A gate that drives hundreds of registers sits at the top of a deep subtree
# of its own, so its clock arrives long before that of the registers that
# launch its enable, and the gating check fails. Each gate is therefore
# cloned once for every cluster of nearby registers, the clone placed among
# them and sized to drive them without buffers.
proc clone_clock_gates {limit span master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set clones 0
    foreach gate [[block] getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set output [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [iterm_point $iterm] x y
            lappend sinks [list $x $y $iterm]
        }
        $gate swapMaster $master
        set index 0
        foreach cluster [bisect $sinks $limit [dbu $span]] {
            set sx 0
            set sy 0
            foreach item $cluster {
                lassign $item x y
                incr sx $x
                incr sy $y
            }
            set count [llength $cluster]
            set x [expr {$sx / $count}]
            set y [expr {$sy / $count}]
            if {$index == 0} {
                $gate setLocation $x $y
                incr index
                continue
            }
            set clone [odb::dbInst_create [block] $master "[$gate getName]_clone$index"]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create [block] "[$output getName]_clone$index"]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach item $cluster {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $net
            }
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            incr index
            incr clones
        }
    }
    puts "clock gate clones: $clones"
}

# Registers on a clock port directly get a buffer for each cluster in the
# same way, so that the tree below the port sees only gates and buffers and
# balances the two kinds of branch against each other.
proc cluster_ungated {port limit span master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set net [[[block] findBTerm $port] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_flop [[$iterm getInst] getMaster]]} continue
        lassign [iterm_point $iterm] x y
        lappend sinks [list $x $y $iterm]
    }
    if {![llength $sinks]} return
    set index 0
    foreach cluster [bisect $sinks $limit [dbu $span]] {
        set sx 0
        set sy 0
        foreach item $cluster {
            lassign $item x y
            incr sx $x
            incr sy $y
        }
        set count [llength $cluster]
        # Instance and net need different names, or the netlist won't read.
        set buffer [odb::dbInst_create [block] $master "${port}_cluster${index}_buf"]
        [$buffer findITerm A] connect $net
        set output [odb::dbNet_create [block] "${port}_cluster$index"]
        $output setSigType CLOCK
        [$buffer findITerm Y] connect $output
        foreach item $cluster {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $output
        }
        $buffer setLocation [expr {$sx / $count}] [expr {$sy / $count}]
        $buffer setPlacementStatus PLACED
        incr index
    }
    puts "$port: $index register clusters"
}

# Cells that drive a clock net on RVT
proc clock_cells_to_rvt {} {
    set swapped 0
    foreach inst [[block] getInsts] {
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {[[$output getNet] getSigType] ne "CLOCK"} continue
        if {[regexp {^(.*_ASAP7_75t_)(L|SL)$} [[$inst getMaster] getName] -> stem]} {
            $inst swapMaster [[ord::get_db] findMaster ${stem}R]
            incr swapped
        }
    }
    puts "clock cells returned to RVT: $swapped"
}

# Each macro needs 50 ps of hold on every input. Rather than pad its inputs
# with hold buffers, we clock it a little before the registers that feed it.
# For each macro the buffered nets of the ungated core_clk tree are tried as
# taps, each through a buffer of its own beside the clock pin, and the tap
# whose fast-corner arrival lands nearest to the feeders' mean minus the lead
# is kept.

# Buffered nets of the ungated tree below a port, down to a depth of levels
proc ungated_tree_nets {port {levels 100}} {
    set nets {}
    set queue [list [list [[[block] findBTerm $port] getNet] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        lappend nets $net
        if {$depth == $levels} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} { lappend queue [list [$output getNet] [expr {$depth + 1}]] }
        }
    }
    return $nets
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers whose outputs reach the macro's inputs
proc macro_feeders {macro} {
    set inputs {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
            lappend inputs [get_pins [iterm_name $iterm]]
        }
    }
    set feeders {}
    foreach path [find_timing_paths -to $inputs -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 8 -unique_paths_to_endpoint] {
        set pin [get_property $path startpoint]
        if {[get_property $pin is_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[is_flop [$inst getMaster]]} { dict set feeders [$inst getName] 1 }
    }
    return [dict keys $feeders]
}

proc hang_macros {lead} {
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set taps [lmap net [ungated_tree_nets core_clk] {
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        list $net $driver [pin_arrival [iterm_name $driver] fast]
    }]

    foreach macro [macros] {
        set name [$macro getName]

        # Buffer beside the clock pin, first on the root net so that the
        # macro's checks are timed while its feeders are looked up
        set clock_pin [$macro findITerm clk]
        lassign [iterm_point $clock_pin] x y
        set buffer [odb::dbInst_create [block] $master ${name}_clkbuf]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create [block] ${name}_clk]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $clock_pin connect $net
        set input [$buffer findITerm A]
        $input connect [lindex $taps 0 0]

        set feeders [macro_feeders $macro]
        if {![llength $feeders]} { fail "$name: no register feeds the macro" }
        set sum 0.0
        foreach feeder $feeders {
            set sum [expr {$sum + [pin_arrival $feeder/CLK fast]}]
        }
        set target [expr {$sum / [llength $feeders] - $lead}]
        $input disconnect

        # Candidates ranked by the arrival at their driver, corrected by the
        # buffer and wire that the first trial measures
        set offset 20e-12
        set tried {}
        set best {}
        for {set trial 0} {$trial < 8} {incr trial} {
            set ranked {}
            foreach tap $taps {
                lassign $tap tap_net driver arrival
                if {[$tap_net getName] in $tried} continue
                lassign [iterm_point $driver] tx ty
                set distance [expr {(abs($tx - $x) + abs($ty - $y)) / 1000.0}]
                set error [expr {abs($arrival + $offset - $target)}]
                lappend ranked [list [expr {$error * 1e12 + 0.05 * $distance}] $tap_net $arrival]
            }
            if {![llength $ranked]} break
            lassign [lindex [lsort -real -index 0 $ranked] 0] score tap_net arrival
            lappend tried [$tap_net getName]
            $input connect $tap_net
            estimate_parasitics -placement
            set reached [pin_arrival $name/clk fast]
            set offset [expr {$reached - $arrival}]
            # A late tap eats into the hold margin, so it counts double.
            set miss [expr {$reached > $target ? 2 * ($reached - $target) : $target - $reached}]
            if {![llength $best] || $miss < [lindex $best 0]} {
                set best [list $miss $tap_net $reached]
            }
            $input disconnect
            if {$miss < 3e-12} break
        }
        lassign $best miss tap_net reached
        $input connect $tap_net
        puts [format "macro %s feeders %d target %.1f ps tap %s arrival %.1f ps" $name \
            [llength $feeders] [expr {$target * 1e12}] [$tap_net getName] [expr {$reached * 1e12}]]
    }
    estimate_parasitics -placement
}

# Gates and buffers differ in delay with their load, and the tree builder
# hangs a few of them on a branch above the leaves, so some registers are
# clocked early. Each such cell gets delay buffers ahead of its clock input
# until its registers are within a margin of the mean arrival of the port's
# registers at the slow corner, the reference of the port budgets.
proc pad_early_branches {port margin} {
    set cells {}
    foreach net [ungated_tree_nets $port] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set registers {}
            foreach sink [[$output getNet] getITerms] {
                if {[$sink isInputSignal] && [is_flop [[$sink getInst] getMaster]]} {
                    lappend registers [iterm_name $sink]
                }
            }
            if {[llength $registers]} { lappend cells [list [iterm_name $iterm] $registers] }
        }
    }
    set padded 0
    for {set round 0} {$round < 3} {incr round} {
        set means {}
        set sum 0.0
        set count 0
        foreach cell $cells {
            lassign $cell pin registers
            set mean [mean_arrival $registers slow]
            lappend means $mean
            set sum [expr {$sum + $mean * [llength $registers]}]
            incr count [llength $registers]
        }
        set all [expr {$sum / $count}]
        set early 0
        foreach cell $cells mean $means {
            if {$mean > $all - $margin} continue
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [lindex $cell 0]] \
                -buffer_name ${port}_pad
            incr early
        }
        puts [format "%s: round %d, %d branches more than %.0f ps before the mean" $port $round $early [expr {$margin * 1e12}]]
        if {!$early} break
        incr padded $early
        estimate_parasitics -placement
    }
    puts "$port: $padded delay buffers ahead of early branches"
}

proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [pin_arrival $pin $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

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

# Tree nets below a port with their driver and its arrival at a corner.
# Cluster nets, the port branches' delay buffers and the macros' own nets
# drive one branch, registers or a macro directly, so they are left out.
proc tree_taps {port corner} {
    set taps {}
    foreach net [ungated_tree_nets $port] {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [regexp {_cluster|_port_pad} [$net getName]]} continue
        set to_macro 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} { set to_macro 1 }
        }
        if {$to_macro} continue
        lappend taps [list $net $driver [pin_arrival [iterm_name $driver] $corner]]
    }
    return $taps
}

# Parasitics of the nets that a trial connection changed. Estimating the
# two nets alone gives the same arrivals as a full estimate in a thirtieth
# of the time.
proc estimate_nets {nets} {
    foreach net $nets {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
}

# Connect a clock input to the tap whose arrival, plus the offset of the
# buffer and wire behind the input, lands nearest the target. Candidates are
# ranked by their driver's arrival and tried in turn, each trial measured
# with the command in measure and correcting the offset. A late arrival
# costs late_weight times an early one. With a pad buffer given, each tap is
# also tried through it, and only taps within reach (um) are tried. With a
# load weight, the delay that the new wire adds to the tap's own sinks at
# the slow corner counts that many times as well.
proc best_tap {input taps target offset late_weight measure {pad NULL} {reach 1e9} {load_weight 0}} {
    lassign [iterm_point $input] x y
    set pad_delay 35e-12
    set modes [expr {$pad eq "NULL" ? {0} : {0 1}}]
    set tried {}
    set best {}
    for {set trial 0} {$trial < 8} {incr trial} {
        set ranked {}
        foreach tap $taps {
            lassign $tap tap_net driver arrival
            lassign [iterm_point $driver] tx ty
            set distance [expr {(abs($tx - $x) + abs($ty - $y)) / 1000.0}]
            if {$distance > $reach} continue
            foreach padded $modes {
                if {"[$tap_net getName] $padded" in $tried} continue
                set error [expr {abs($arrival + $offset + $padded * $pad_delay - $target)}]
                lappend ranked [list [expr {$error * 1e12 + 0.05 * $distance}] $tap_net $arrival $padded]
            }
        }
        if {![llength $ranked]} break
        lassign [lindex [lsort -real -index 0 $ranked] 0] score tap_net arrival padded
        lappend tried "[$tap_net getName] $padded"
        if {$load_weight} {
            set sink [tap_sink $tap_net]
            set unloaded [pin_arrival $sink slow]
        }
        set changed [connect_tap $input $tap_net $pad $padded]
        estimate_nets $changed
        set reached [{*}$measure]
        if {$padded} {
            set pad_delay [expr {$reached - $arrival - $offset}]
        } else {
            set offset [expr {$reached - $arrival}]
        }
        set miss [expr {$reached > $target ? $late_weight * ($reached - $target) : $target - $reached}]
        if {$load_weight} {
            set miss [expr {$miss + $load_weight * max(0.0, [pin_arrival $sink slow] - $unloaded)}]
        }
        if {![llength $best] || $miss < [lindex $best 0]} {
            set best [list $miss $tap_net $reached $padded]
        }
        disconnect_tap $input $pad $padded
        estimate_nets $changed
        if {$miss < 3e-12} break
    }
    lassign $best miss tap_net reached padded
    estimate_nets [connect_tap $input $tap_net $pad $padded]
    return [list $tap_net $reached $padded]
}

# One clock input that a tap net already drives
proc tap_sink {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return [iterm_name $iterm] }
    }
    fail "[$net getName] drives no clock input"
}

proc connect_tap {input tap_net pad padded} {
    if {!$padded} {
        $input connect $tap_net
        return [list $tap_net]
    }
    set pad_net [[$pad findITerm Y] getNet]
    [$pad findITerm A] connect $tap_net
    $input connect $pad_net
    return [list $tap_net $pad_net]
}

proc disconnect_tap {input pad padded} {
    $input disconnect
    if {$padded} { [$pad findITerm A] disconnect }
}

proc hang_macros {lead} {
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set taps [tree_taps core_clk fast]
    # A long wire from a tap deep in the tree delays that tap's whole subtree
    # (60 ps on the column FFT's in one trial at 800 ps), so the grade can
    # weigh that delay against the macro's own target.
    set load_weight [expr {[info exists ::env(SFA_MACRO_TAP_LOAD_WEIGHT)] ? $::env(SFA_MACRO_TAP_LOAD_WEIGHT) : 0}]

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
        estimate_nets [list $net [lindex $taps 0 0]]

        set feeders [macro_feeders $macro]
        if {![llength $feeders]} { fail "$name: no register feeds the macro" }
        set sum 0.0
        foreach feeder $feeders {
            set sum [expr {$sum + [pin_arrival $feeder/CLK fast]}]
        }
        set target [expr {$sum / [llength $feeders] - $lead}]
        $input disconnect
        estimate_nets [list [lindex $taps 0 0]]

        # A late tap eats into the hold margin, so it counts double.
        lassign [best_tap $input $taps $target 20e-12 2 [list pin_arrival $name/clk fast] NULL 1e9 $load_weight] \
            tap_net reached
        puts [format "macro %s feeders %d target %.1f ps tap %s arrival %.1f ps" $name \
            [llength $feeders] [expr {$target * 1e12}] [$tap_net getName] [expr {$reached * 1e12}]]
    }
    estimate_parasitics -placement
}

# Gates and buffers that drive the registers on a clock's port paths, each
# with the clock pins of those registers
proc port_branches {port} {
    set ports [port_registers]
    lassign [::clock_arrival::measure $port] name pins means
    set branches {}
    dict for {pin corners} $pins {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[$inst getName] ni $ports} continue
        set driver [net_driver [[$inst findITerm CLK] getNet]]
        if {$driver eq "NULL"} continue
        dict lappend branches [$driver getInst] [sta::get_full_name $pin]
    }
    return $branches
}

# Sign-off holds the registers on port paths to within a few percent of the
# period of the mean arrival at every corner. A delay buffer adds 30 to 45 ps,
# far more than that allows, so these branches are not padded. Each gate or
# buffer whose port registers arrive more than margin from the mean at the
# slow corner is moved to another tap of the tree instead.
proc tap_port_branches {port branches margin reach} {
    lassign [::clock_arrival::measure $port] name pins means
    set mean [dict get $means slow]
    set taps [tree_taps $port slow]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set moved 0
    dict for {cell registers} $branches {
        set offset [expr {[mean_arrival $registers slow] - $mean}]
        if {abs($offset) <= $margin} continue
        set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
        set old_net [$input getNet]
        set old_driver [net_driver $old_net]
        set delay [expr {$mean + $offset - [pin_arrival [iterm_name $old_driver] slow]}]
        $input disconnect

        # A delay buffer of an earlier pass goes, and the tap behind it is
        # the one left.
        set old_pad [$old_driver getInst]
        if {[string match ${port}_port_pad*_buf [$old_pad getName]]} {
            set old_pad_net [[$old_pad findITerm Y] getNet]
            set old_net [[$old_pad findITerm A] getNet]
            odb::dbInst_destroy $old_pad
            odb::dbNet_destroy $old_pad_net
        }
        estimate_nets [list $old_net]

        # A delay buffer beside the input, kept if the best tap needs it
        set index 0
        while {[[block] findInst ${port}_port_pad${index}_buf] ne "NULL"} { incr index }
        set pad [odb::dbInst_create [block] $master ${port}_port_pad${index}_buf]
        set pad_net [odb::dbNet_create [block] ${port}_port_pad${index}]
        $pad_net setSigType CLOCK
        [$pad findITerm Y] connect $pad_net
        lassign [iterm_point $input] x y
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED

        lassign [best_tap $input $taps $mean $delay 1 [list mean_arrival $registers slow] $pad $reach] \
            tap_net reached padded
        if {!$padded} {
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $pad_net
        }
        puts [format "%s: %d port registers at %+.1f ps, moved from %s to %s%s, now %+.1f ps" \
            [$cell getName] [llength $registers] [expr {$offset * 1e12}] [$old_net getName] \
            [$tap_net getName] [expr {$padded ? " through a delay buffer" : ""}] \
            [expr {($reached - $mean) * 1e12}]]
        incr moved
    }
    estimate_parasitics -placement
    puts "$port: $moved port branches moved to other taps"
    return $moved
}

# Gates and buffers differ in delay with their load, and the tree builder
# hangs a few of them on a branch above the leaves, so some registers are
# clocked early. Each such cell gets delay buffers ahead of its clock input
# until its registers are within a margin of the mean arrival of the port's
# registers at the slow corner, the reference of the port budgets.
proc pad_early_branches {port margin {skip {}}} {
    set cells {}
    foreach net [ungated_tree_nets $port] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {$inst in $skip} continue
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

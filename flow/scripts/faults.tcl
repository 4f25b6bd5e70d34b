# One deliberate fault on a copy of the placed design, for check_faults.sh

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] plan.tcl]

set fault $::env(SFA_FAULT)
set source_odb $::env(SFA_FAULT_SOURCE)
set faulty_odb $::env(SFA_FAULT_ODB)

load_libraries
load_lefs
read_db $source_odb
source $::env(SET_RC_TCL)

proc first_cell {} {
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getName] ne [tap_master]} { return $inst }
    }
}

switch -- $fault {
    utilization {
        # A history bank missing from the floorplan
        odb::dbInst_destroy [lindex [history_macros] end]
    }
    macros {
        # H1 turned with its pins away from channel A
        set bank [lindex [history_macros] 1]
        $bank setPlacementStatus PLACED
        $bank setOrient MY
        $bank setPlacementStatus FIRM
    }
    keep-outs {
        # A cell inside the halo east of H0
        set box [[lindex [history_macros] 0] getBBox]
        set cell [first_cell]
        $cell setLocation [expr {[$box xMax] + [dbu 0.5]}] [expr {[$box yMin] + [dbu 10]}]
    }
    pins {
        # An ingress pin on the south edge
        set die [[block] getDieArea]
        place_pin -pin_name {snap_data[0]} -layer M5 -pin_size {0.024 0.2} \
            -location [list [microns [expr {([$die xMin] + [$die xMax]) / 2}]] [microns [$die yMin]]] -force_to_die_boundary
    }
    scan-chains {
        # The first flop of chain 0 moved to the head of chain 1
        set head [lindex [[[[block] findBTerm {scan_in[0]}] getNet] getITerms] 0]
        foreach iterm [[[[block] findBTerm {scan_in[0]}] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { set head $iterm }
        }
        $head disconnect
        $head connect [[[block] findBTerm {scan_in[1]}] getNet]
    }
    sdc-names {
        # A constraint on a port that does not exist
        set bad [file join [file dirname $faulty_odb] bad_func.sdc]
        exec cp $::env(SFA_SDC_FUNC) $bad
        set handle [open $bad a]
        puts $handle {set_false_path -hold -from [get_ports snap_strobe]}
        close $handle
        set ::env(SFA_SDC_FUNC) $bad
        read_constraints func
        exit 0
    }
    unconstrained {
        # An output without its delay
        read_constraints func 1
        unset_output_delay -clock core_clk [get_ports rpt_valid]
        check_constrained
        exit 0
    }
    illegal-macro {
        # H1 moved onto H2
        set bank [lindex [history_macros] 1]
        $bank setPlacementStatus PLACED
        lassign [$bank getLocation] x y
        $bank setLocation [expr {$x + [dbu 5]}] $y
        $bank setPlacementStatus FIRM
        check_sfa_macros
        exit 0
    }
    supply {
        # A cell's VDD pin off the grid
        [[first_cell] findITerm VDD] disconnect
        check_supplies
        exit 0
    }
    vt-mix {
        # Every RVT logic cell that has an SLVT twin swapped to it
        set db [ord::get_db]
        foreach inst [[block] getInsts] {
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_R$} $name -> base] || [regexp {^(TAPCELL|SDF|DFF|ICG)} $name]} {
                continue
            }
            set twin [$db findMaster ${base}_ASAP7_75t_SL]
            if {$twin ne "NULL"} {
                $inst swapMaster $twin
            }
        }
    }
    moved-pin {
        # rpt_valid one M4 track (144 nm) north of sfa's place
        set bterm [[block] findBTerm rpt_valid]
        set bpin [lindex [$bterm getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x0 [expr {$y0 + 144}] $x1 [expr {$y1 + 144}]
        $bpin setPlacementStatus FIRM
    }
    default {
        fail "unknown fault $fault"
    }
}
write_db $faulty_odb

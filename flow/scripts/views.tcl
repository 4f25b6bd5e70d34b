# Hand-off views of the final database: layout, netlist, abstract, parasitics

source [file join [file dirname [info script]] common.tcl]

set views $::env(SFA_VIEWS)
read_db $::build/final.odb

# Layout and netlist
file copy -force $::build/final.gds $views/sfa.gds
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $views/sfa.v

# Abstract
# The writer obstructs the whole block on every occupied layer, M9 and the
# implant layers included, and an obstruction over the M9 supply pins would
# hide them from the top level. Only M1 to M7 for the signals and M8 for the
# supply mesh are kept.
write_abstract_lef -bloat_occupied_layers $views/sfa.full.lef
set in [open $views/sfa.full.lef]
set out [open $views/sfa.lef w]
set obstruction 0
set keep 1
foreach line [split [read -nonewline $in] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
        set obstruction 0
        set keep 1
    } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set keep [expr {$layer in {M1 M2 M3 M4 M5 M6 M7 M8}}]
    }
    if {$keep} { puts $out $line }
}
close $in
close $out
file delete $views/sfa.full.lef

# Parasitics
# The kit has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/sfa.spef

# Constraints
# The timing models are written from a copy without the driving cell. With
# it, every arc would carry the clock port's driver, about 27 ps at SS,
# which the top level adds again with its own.
file copy -force $::env(SFA_SDC_FUNC) $views/sfa.sdc
set in [open $::env(SFA_SDC_FUNC)]
set out [open $views/sfa_model.sdc w]
set dropped 0
foreach line [split [read -nonewline $in] "\n"] {
    if {[regexp {^\s*set_driving_cell\y} $line]} {
        incr dropped
        continue
    }
    puts $out $line
}
close $in
close $out
puts "dropped $dropped set_driving_cell lines from the model constraints"

# Contents
set readme [open $views/README w]
puts $readme {sfa hand-off views, written by make views from final.odb

sfa.gds        layout
sfa.v          routed netlist without filler, tap and decap cells
sfa.lef        abstract: signal pins, supply pins on M9, obstructions on M1 to M8
sfa.spef       parasitics from the kit's one set of extraction rules
sfa_slow.lib   timing model at SS
sfa_fast.lib   timing model at FF
sfa.sdc        functional constraints of the block
sfa_model.sdc  the constraints the timing models were written with

sfa.sdc sources /opt/signoff/sdc.tcl, the sign-off tool's procedures for
the port budgets (at_mean_arrival), so it reads only where that file exists.

Each timing model comes from a session with only its own corner's Liberty
loaded, the parasitics of sfa.spef, propagated clocks and scan_en held at 0.
sfa_model.sdc is sfa.sdc without its set_driving_cell line, so that the
arcs do not include the clock port's driver: give the ports the drivers of
the top level instead.}
close $readme

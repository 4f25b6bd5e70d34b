# Hand-off views of the final database: layout, netlist, abstract, parasitics

source [file join [file dirname [info script]] common.tcl]

set views $::env(SFA_VIEWS)
load_libraries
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
# The project's SDC takes its port budgets from the sign-off tool's
# procedures, which measure the mean clock arrival at the registers. It is
# read here on the routed database and the timer writes it out again, with
# the clocks propagated and every budget referenced to the clock pin that
# the procedures chose, so the delivered SDC needs no other file.
read_spef $views/sfa.spef
set ::clock_tree_built 1
read_constraints func 0
write_sdc -no_timestamp $views/sfa.written.sdc

# Both corners' Liberty is loaded, so the writer repeats the macros' derates
# once for each copy of their library. Repeated commands are dropped. The
# timing models are written from a copy without the driving cells. With
# them, every arc would carry the clock port's driver, about 27 ps at SS,
# which the top level adds again with its own.
set in [open $views/sfa.written.sdc]
set commands {}
set command ""
foreach line [split [read -nonewline $in] "\n"] {
    append command $line
    if {[string index $line end] eq "\\"} {
        append command "\n"
        continue
    }
    lappend commands $command
    set command ""
}
close $in
file delete $views/sfa.written.sdc

set out [open $views/sfa.sdc w]
puts $out "# sfa functional mode on the routed database (ps, fF)"
puts $out "# Port delays count from the clock arrival at their reference pin, the"
puts $out "# register clock pin nearest the mean arrival at SS and FF."
puts $out "set_units -time ps -capacitance fF"
set model [open $views/sfa_model.sdc w]
puts $model "# sfa functional mode for the timing models, sfa.sdc without the driving cells (ps, fF)"
puts $model "set_units -time ps -capacitance fF"
set written {}
set heading ""
set dropped 0
foreach command $commands {
    if {[regexp {^#+$} $command] || [regexp {^# Created by} $command]} continue
    if {[regexp {^#\s*(.+)$} $command -> heading]} continue
    if {[dict exists $written $command]} continue
    dict set written $command 1
    if {$heading ne ""} {
        foreach stream [list $out $model] { puts $stream "\n# $heading" }
        set heading ""
    }
    puts $out $command
    if {[regexp {^set_driving_cell\y} $command]} {
        incr dropped
        continue
    }
    puts $model $command
}
close $out
close $model
puts "wrote [dict size $written] commands, dropped $dropped set_driving_cell commands from the model constraints"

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

sfa.sdc is the project's functional SDC as the timer read it on the routed
database, written out again. Its clocks are propagated and every port delay
has the clock pin of the register nearest the mean clock arrival as its
reference pin, so it reads with sfa.v, sfa.spef and the kit's Liberty alone.

Each timing model comes from a session with only its own corner's Liberty
loaded, the parasitics of sfa.spef, propagated clocks and scan_en held at 0.
sfa_model.sdc is sfa.sdc without its set_driving_cell lines, so that the
arcs do not include the clock port's driver: give the ports the drivers of
the top level instead.}
close $readme

# Filler, the final database, DEF, netlist and GDS, and the final report

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

load_typical_stage 5_5_leakage

# Filler in every row
# Decap cells are left out because added after routing they can break the
# spacing to signal wires. The filler comes in each threshold voltage, as the
# placer fills every gap with that of its neighbours. The tap cells stay
# where they are.
set fillers [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
filler_placement $fillers
check_placement
check_filled
global_connect
check_supplies

save_stage final
write_def $::build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::build/final.v
report_stage finish

# GDS
# The technology file names its LEFs relative to the DEF's folder, as
# KLayout resolves them from there. Found elsewhere, the signal vias would
# be lost with only a warning.
set lyt [file dirname $::env(SFA_LOGS)]/final.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt --output $lyt \
    --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
    --reference-dir $::build
exec klayout -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=$::build/final.def \
    -rd in_files=$::env(GDS_FILES) -rd seal_file= -rd layer_map= \
    -rd out_file=$::build/final.unchecked.gds -rd tech_file=$lyt \
    -r $::env(FLOW_HOME)/util/def2stream.py > $::env(SFA_LOGS)/final_gds.log 2>@1
set vias [file dirname $::env(SFA_LOGS)]/final.vias
write_signal_vias $vias
exec klayout -zz -rd gds=$::build/final.unchecked.gds -rd vias=$vias -r [file join [file dirname [info script]] check_gds.py] >@stdout 2>@1

# Final timing on extracted parasitics
# The platform gives M8 and M9 no resistance. The values are those of the
# kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_routed final {slow fast typical}
report_backend final
report_clock_slew typical $::build/final.summary.txt

file rename -force $::build/final.unchecked.gds $::build/final.gds

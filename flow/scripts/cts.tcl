# Clock tree synthesis, the macros' early clock and timing repair

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

load_stage 3_4_detail_place
keep_rvt_registers
set_clock_wires

# Flops back to RVT
# Placement repair may have swapped a few flops to a faster threshold
# voltage. The masters share their footprint, so the swap needs no move.
set swapped 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[is_flop $master] && [regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> stem]} {
        $inst swapMaster [[ord::get_db] findMaster ${stem}R]
        incr swapped
    }
}
puts "flops returned to RVT: $swapped"

read_constraints func 1

# Macros off the tree
# The tree builder would put the six macros on a tree of their own and
# balance them against the registers. They are hung on the register tree
# below instead, so their clock pins are taken off before the build.
set macro_nets {}
foreach macro [macros] {
    set iterm [$macro findITerm clk]
    lappend macro_nets [$iterm getNet]
    $iterm disconnect
}

source [file join [file dirname [info script]] clock_tree.tcl]
clone_clock_gates $::env(SFA_GATE_FANOUT) $::env(SFA_GATE_SPAN) ICGx5_ASAP7_75t_R
foreach port {core_clk ring_clk} {
    cluster_ungated $port $::env(SFA_GATE_FANOUT) $::env(SFA_GATE_SPAN) BUFx8_ASAP7_75t_R
}

# Only the root nets get a tree, so the clones drive their registers directly.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list $::sfa_clock_buffers \
    -clk_nets {core_clk ring_clk} -sink_clustering_enable -repair_clock_nets -apply_ndr none
clock_cells_to_rvt

# Root trunk at double spacing, the port nets and the two levels of buffers
# below them. Double width is left out because the wide wires leave
# non-rectangular shapes where they land on vias, which the rect-only rule of
# M2 to M7 flags (51 of 53 markers in a trial route).
create_ndr -name clock_trunk -spacing {*2}
set trunk {}
foreach port {core_clk ring_clk} {
    foreach net [ungated_tree_nets $port 2] {
        assign_ndr -ndr clock_trunk -net [$net getName]
        lappend trunk [$net getName]
    }
}
puts "trunk nets with the double rule: $trunk"

legalize
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints func 1

set port_branches [port_branches core_clk]
pad_early_branches core_clk 10e-12 [dict keys $port_branches]
pad_early_branches ring_clk 10e-12
hang_macros [expr {$::env(SFA_MACRO_CLOCK_LEAD) * 1e-12}]

# The macros' buffers load the upper levels of the tree with long wires and
# delay whole subtrees, so the port branches are placed after them.
tap_port_branches core_clk $port_branches [expr {$::env(SFA_PORT_CLOCK_MARGIN) * 1e-12}] 60
legalize
estimate_parasitics -placement
read_constraints func 1

# Setup in the functional mode, then hold at the fast corner. Electrical
# repair and hold repair leave scan_en free, so that the clones' test enables
# are buffered and the shift paths are repaired too.
read_constraints func 1
repair_design -slew_margin $::env(SFA_SLEW_MARGIN) -cap_margin $::env(SFA_SLEW_MARGIN)
read_constraints func 0
repair_timing -setup -setup_margin $::env(SFA_SETUP_MARGIN) -skip_crit_vt_swap
read_constraints func 1
repair_timing -hold -hold_margin $::env(SFA_CTS_HOLD_MARGIN)

# The repairs move the mean arrival and load the tree again, by up to 20 ps
# at the port registers in trial runs, so the port branches get more passes.
# A move also shifts the branches that share its tap, hence up to three.
# Global routing repairs hold and setup again after them.
for {set pass 0} {$pass < 3} {incr pass} {
    if {![tap_port_branches core_clk [port_branches core_clk] \
              [expr {$::env(SFA_PORT_CLOCK_MARGIN) * 1e-12}] 60]} break
}
legalize
check_placement -verbose

save_stage 4_1_cts
report_stage cts
read_constraints func 0
report_backend 4_1_cts

# sfa_1g25 scan shift mode (ps, fF)

# Clocks
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift
# The scan enable is held high for the whole of this mode.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports snap_ready]
set_load 4 [get_ports {rpt_data[*] rpt_valid ring_out_data[*] ring_out_valid scan_out[*]}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have a typical view only, so they take twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Every port at 40% of its clock, from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

set core_in [get_ports {snap_data[*] snap_sos snap_valid rpt_ready}]
set core_out [get_ports {snap_ready rpt_data[*] rpt_valid}]
set ring_in [get_ports {ring_in_data[*] ring_in_valid scan_in[15]}]
set ring_out [get_ports {ring_out_data[*] ring_out_valid scan_out[15]}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_in [get_ports "scan_in\[$chain\]"]
    lappend core_out [get_ports "scan_out\[$chain\]"]
}

# core_clk
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out

# ring_clk
set_input_delay {*}$ring -max 2000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 2000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# The scan enable is held by case analysis here, and is given core_clk as
# in the functional mode.
set_input_delay {*}$core -max 2000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Crossings between core_clk and ring_clk
# The two clocks stay asynchronous in test, and no chain crosses between
# them. A functional crossing keeps the functional mode's bound, without a
# hold check.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The same bound in the other direction
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Asynchronous resets
# Each reset pin is sampled by a three-flop synchronizer in its own domain,
# and by a two-flop synchronizer in the other domain.
# The pins take a zero input delay on their own clock only so that the timer
# starts a path there. The wire to the first stage is bounded instead, and
# it has no hold check.
set_input_delay 0 {*}$core [get_ports core_rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# The ring reset pin, bounded the same way
set_input_delay 0 {*}$ring [get_ports ring_rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# sfa_1g25 functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode held off
# Scan shift is timed in the shift mode, so the functional mode holds the
# scan enable low. The flow can leave it free (::sfa_scan_en_free) so that
# timing repair also sees the shift paths.
if {!([info exists ::sfa_scan_en_free] && $::sfa_scan_en_free)} {
    set_case_analysis 0 [get_ports scan_en]
}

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

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Snapshot ingress on core_clk
set snap_in [get_ports {snap_data[*] snap_sos snap_valid}]
set_input_delay {*}$core -max 520 $snap_in
set_input_delay {*}$core -min 0 $snap_in
set_output_delay {*}$core -max 520 [get_ports snap_ready]
set_output_delay {*}$core -min 0 [get_ports snap_ready]

# Report egress on core_clk
set_input_delay {*}$core -max 360 [get_ports rpt_ready]
set_input_delay {*}$core -min 0 [get_ports rpt_ready]
set_output_delay {*}$core -max 360 [get_ports {rpt_data[*] rpt_valid}]
set_output_delay {*}$core -min 0 [get_ports {rpt_data[*] rpt_valid}]

# Register ring on ring_clk
set_input_delay {*}$ring -max 4500 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring -max 4500 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# Scan ports, 40% of their chain's clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 320 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 320 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# The scan enable reaches both domains but is timed on core_clk alone. With
# a ring_clk delay as well, its paths into core_clk would fall under the
# crossing bound below with the ring's 4 ns budget in front of them.
set_input_delay {*}$core -max 320 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Crossings between core_clk and ring_clk
# Every crossing goes through a two-flop synchronizer or is a held bus that
# a synchronized toggle qualifies. The path is bounded to one core_clk period
# so the bus settles before its toggle arrives, and it has no hold check.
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

# Offsets of a reference pin's clock arrival from the mean, for output delays

# {late early} in ps: the reference pin's late arrival less the mean, and
# the mean less its early arrival, the larger of any corner in the session.
# Both are zero before the tree.
proc output_offsets {reference} {
    if {[llength $reference] < 4} { return {0.0 0.0} }
    set clock [lindex $reference 1]
    set pin [lindex $reference 3]
    sta::worst_slack_cmd max
    set late 0.0
    set early 0.0
    foreach side {max min} {
        dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
            lassign $key name corner
            if {$name ne $clock} continue
            set offset [expr {[sta::time_sta_ui $seconds] - [mean_clock_arrival $clock $corner]}]
            if {$side eq "max"} {
                set late [expr {max($late, $offset)}]
            } else {
                set early [expr {max($early, -$offset)}]
            }
        }
    }
    puts [format "output delays on %s from the mean: -max %+.1f ps, -min %+.1f ps (reference %s)" \
        $clock $late [expr {-$early}] [sta::get_full_name $pin]]
    return [list $late $early]
}

# An output's -max and -min delay from the mean arrival (ps)
proc set_output_delay_from_mean {reference offsets max min ports} {
    lassign $offsets late early
    set_output_delay {*}$reference -max [expr {$max + $late}] $ports
    set_output_delay {*}$reference -min [expr {$min - $early}] $ports
}

# Read the delivered SDC back as the top level would, in an OpenSTA session
# with the netlist, the parasitics and the kit's Liberty only

source $::env(SFA_VARS)
set views $::env(SFA_VIEWS)
set failures 0

proc failed {message} {
    puts "FAIL $message"
    incr ::failures
}

# The SDC must not read any other file. A source command fails here as it
# would at a top level that lacks the file, the sign-off tool's procedures
# included.
proc source {args} {
    error "sources [lindex $args end], which the top level does not have"
}

# Liberty and netlist
suppress_msg 1212 1140 1111
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $views/sfa.v
link_design sfa

# Port delays as the SDC sets them
# check_setup passes a port that has only one of its two delays, and the
# timer has no query for them, so every delay command is recorded here.
set delays {}
proc record_delays {arguments} {
    set sides {}
    foreach side {max min} {
        if {"-$side" in $arguments} { lappend sides $side }
    }
    if {![llength $sides]} { set sides {max min} }
    foreach object [lindex $arguments end] {
        foreach side $sides { dict set ::delays [get_full_name $object] $side 1 }
    }
}
rename set_input_delay sdc_set_input_delay
proc set_input_delay {args} {
    record_delays $args
    sdc_set_input_delay {*}$args
}
rename set_output_delay sdc_set_output_delay
proc set_output_delay {args} {
    record_delays $args
    sdc_set_output_delay {*}$args
}

# Constraints, then parasitics
# The SPEF is read after the SDC, because a load set after it is timed
# wrongly until the SPEF is read again.
sta::redirect_string_begin
set status [catch {read_sdc $views/sfa.sdc} message]
set report [sta::redirect_string_end]
puts -nonewline $report
if {$status} {
    failed "sfa.sdc does not read: $message"
    exit 1
}
foreach line [split $report "\n"] {
    if {[regexp -nocase {warning|error} $line]} { failed "sfa.sdc: $line" }
}
read_spef $views/sfa.spef

# Unclocked registers and unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks
set found [string trim [sta::redirect_string_end]]
if {$found ne ""} {
    set lines [split $found "\n"]
    puts [join [lrange $lines 0 19] "\n"]
    failed "check_setup: [lindex $lines 0]"
}

# Ports
# Every port but the clocks must have a late and an early delay, and must
# start or end a timed path on each side where it has a path at all.
# Constant ports (scan_en held at 0, outputs from tie cells) have no path,
# and the reset pins none on the early side.
set clocks [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set missing {}
set untimed {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks} continue
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
        if {![dict exists $delays $name $delay]} { lappend missing "$name ($delay)" }
        set any [llength [find_timing_paths $side $port -path_delay $delay -unconstrained]]
        set timed [llength [find_timing_paths $side $port -path_delay $delay]]
        if {$any && !$timed} { lappend untimed "$name ($delay)" }
    }
}
if {[llength $missing]} {
    failed "[llength $missing] port delays missing: [lrange $missing 0 9]"
}
if {[llength $untimed]} {
    failed "[llength $untimed] port delays without a timed path: [lrange $untimed 0 9]"
}

if {$failures} { exit 1 }
puts "PASS sfa.sdc: read alone without a warning, [dict size $delays] ports with both delays, every endpoint constrained"

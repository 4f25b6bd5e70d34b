# Floorplan: outline, macros, pins and placement blockages
#
# The core is a 2:1 rectangle sized so that the cells after the scan swap,
# the tap cells and the macros fill SFA_UTILIZATION of it. The tap count
# depends on the outline and the macro places, so we size, place the macros
# and insert taps in a loop until the outline stops moving, and then remove
# the taps again (they are inserted for good after the scan swap).

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] plan.tcl]

load_libraries
load_lefs
read_verilog $::build/synth.v
link_design $::env(DESIGN_NAME)
source $::env(SET_RC_TCL)
read_constraints func

# Scan-swapped cell area
set flops 0
set swapped_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^DFF} $name]} {
        set scan [scan_master $master]
        if {$scan eq "NULL"} {
            fail "no scan flop replaces [$inst getName] ($name)"
        }
        set master $scan
        incr flops
    }
    set swapped_area [expr {$swapped_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set plain_area [cell_area]
set macro_area [macro_area]
set tap_master [[ord::get_db] findMaster [tap_master]]
set tap_area [expr {[microns [$tap_master getWidth]] * [microns [$tap_master getHeight]]}]

# Outline
set site NULL
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} { set site [$lib findSite $::env(PLACE_SITE)] }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set margin [expr {4 * $row_height}]
set utilization $::env(SFA_UTILIZATION)
set aspect $::env(SFA_ASPECT)

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

proc make_outline {width height} {
    set margin $::margin
    initialize_floorplan -site $::env(PLACE_SITE) \
        -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
        -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
    source $::env(MAKE_TRACKS)
}

set taps 0
set width 0
set height 0
if {[pin_file] ne ""} {
    set outline [pin_file_outline]
    lassign [dict get $outline core] x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
}
for {set round 1} {[pin_file] eq "" && $round <= 6} {incr round} {
    set total [expr {$swapped_area + $macro_area + $taps * $tap_area}]
    set core [expr {$total / $utilization}]
    set new_height [snap [expr {sqrt($core * $aspect)}] $row_height]
    set new_width [snap [expr {$new_height / $aspect}] $site_width]
    puts [format "Sizing round %d: %d taps, %.1f um2 to place, core %.3f x %.3f um" \
        $round $taps $total $new_width $new_height]
    if {$new_width == $width && $new_height == $height} break
    set width $new_width
    set height $new_height

    make_outline $width $height
    place_sfa_macros
    tapcell -distance $::env(SFA_TAP_DISTANCE) -tapcell_master [tap_master] -endcap_master [tap_master] \
        -halo_width_x $::env(SFA_MACRO_HALO) -halo_width_y $::env(SFA_MACRO_HALO)
    set taps 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq [tap_master]} {
            incr taps
            odb::dbInst_destroy $inst
        }
    }
}

if {[pin_file] eq ""} {
    make_outline $width $height
    place_sfa_macros
} else {
    # sfa's outline and macro places; the taps are counted for the figures only
    initialize_floorplan -site $::env(PLACE_SITE) -die_area [dict get $outline die] \
        -core_area [dict get $outline core]
    source $::env(MAKE_TRACKS)
    place_file_macros
    tapcell -distance $::env(SFA_TAP_DISTANCE) -tapcell_master [tap_master] -endcap_master [tap_master] \
        -halo_width_x $::env(SFA_MACRO_HALO) -halo_width_y $::env(SFA_MACRO_HALO)
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq [tap_master]} {
            incr taps
            odb::dbInst_destroy $inst
        }
    }
}
check_sfa_macros
add_halo_blockages
add_channel_blockages

# Figures for the floorplan notes
set core_area [expr {$width * $height}]
set summary [open $::build/floorplan.txt w]
puts $summary [format "flops swapped           %d" $flops]
puts $summary [format "cell area before swap   %.1f um2" $plain_area]
puts $summary [format "cell area after swap    %.1f um2" $swapped_area]
puts $summary [format "macro area              %.1f um2" $macro_area]
puts $summary [format "tap cells               %d (%.1f um2)" $taps [expr {$taps * $tap_area}]]
puts $summary [format "core                    %.3f x %.3f um (%.1f um2)" $width $height $core_area]
puts $summary [format "utilization at floorplan %.2f%%" \
    [expr {100 * ($swapped_area + $macro_area + $taps * $tap_area) / $core_area}]]
foreach inst [macros] {
    set box [$inst getBBox]
    puts $summary [format "macro %-32s %-6s x %.3f y %.3f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]]]
}
close $summary

place_sfa_pins
save_stage 2_1_floorplan
report_stage floorplan

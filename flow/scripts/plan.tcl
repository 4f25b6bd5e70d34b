# Macro places, pin sides and channel blockages of the sfa floorplan

# Macros by master: the corner-turn pair and the four history banks, each
# group in name order
proc macro_group {master} {
    set found {}
    foreach inst [macros] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return $found
}

proc corner_turn_macros {} {
    set found [macro_group [lindex $::env(SFA_MACROS) 0]]
    if {[llength $found] != 2} { fail "expected two corner-turn macros, found [llength $found]" }
    return $found
}

proc history_macros {} {
    set found [macro_group [lindex $::env(SFA_MACROS) 1]]
    if {[llength $found] != 4} { fail "expected four history macros, found [llength $found]" }
    return $found
}

# The macros' pins are on their west edge in R0, so MY turns them east.
proc pin_orient {side} {
    return [expr {$side eq "east" ? "MY" : "R0"}]
}

# Planned orientation of each macro by name
proc planned_orients {} {
    set plan {}
    foreach inst [corner_turn_macros] { dict set plan [$inst getName] [pin_orient east] }
    foreach inst [history_macros] side {east west east west} {
        dict set plan [$inst getName] [pin_orient $side]
    }
    return $plan
}

proc core_box {} {
    set core [[block] getCoreArea]
    return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

# place_macro puts the pins on the M4 tracks, which can lift a macro past
# the north edge, so we step it down until it fits.
proc place_at {inst x y orient} {
    set top [[[block] getCoreArea] yMax]
    for {set step 0} {$step < 8} {incr step} {
        $inst setPlacementStatus NONE
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        if {[[$inst getBBox] yMax] <= $top} break
        set y [expr {$y - 0.012}]
    }
    $inst setPlacementStatus FIRM
}

# History banks against the north edge from the east edge westwards: H3,
# channel B, H2 back to back with H1, channel A, H0. The corner-turn pair
# stands against the north edge between the west edge and H0.
proc place_sfa_macros {} {
    foreach inst [macros] { $inst setPlacementStatus NONE }
    lassign [core_box] x0 y0 x1 y1
    set channel $::env(SFA_CHANNEL_WIDTH)
    lassign [history_macros] h0 h1 h2 h3
    set bank_width [microns [[$h0 getMaster] getWidth]]
    set bank_height [microns [[$h0 getMaster] getHeight]]
    set y [expr {$y1 - $bank_height}]

    set x3 [expr {$x1 - $bank_width}]
    set x2 [expr {$x3 - $channel - $bank_width}]
    set x1h [expr {$x2 - $bank_width}]
    set x0h [expr {$x1h - $channel - $bank_width}]
    set orients [planned_orients]
    foreach inst [list $h0 $h1 $h2 $h3] x [list $x0h $x1h $x2 $x3] {
        place_at $inst $x $y [dict get $orients [$inst getName]]
    }

    lassign [corner_turn_macros] ct0 ct1
    set ct_width [microns [[$ct0 getMaster] getWidth]]
    set ct_height [microns [[$ct0 getMaster] getHeight]]
    set right [expr {$x0 + $::env(SFA_CT_POSITION) * ($x0h - $x0)}]
    set x [expr {$right - $ct_width}]
    if {$x < $x0 + 2 * $::env(SFA_MACRO_HALO)} {
        fail "the core is too narrow for the corner-turn macros west of the history banks"
    }
    place_at $ct0 $x [expr {$y1 - $ct_height}] [dict get $orients [$ct0 getName]]
    # One row between the pair, because CT0's lowest pin sits on its bottom
    # edge and a wire there broke the M4 spacing to an abutting CT1.
    set below [expr {[microns [[$ct0 getBBox] yMin]] - $::env(SFA_CT_GAP) - $ct_height}]
    place_at $ct1 $x $below [dict get $orients [$ct1 getName]]
}

# Signal pins of a placed macro face east or west.
proc pin_side {inst} {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set east 0
    set west 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] + [$pin xMax] > 2 * $centre} { incr east } else { incr west }
    }
    if {$east && !$west} { return east }
    if {$west && !$east} { return west }
    return mixed
}

# Legal macros: inside the core, on the manufacturing grid, apart, fixed,
# flush with the north edge and turned as planned
proc macro_errors {} {
    set errors {}
    set core [[block] getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set orients [planned_orients]
    set placed [macros]
    foreach inst $placed {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend errors "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend errors "$name is off the manufacturing grid"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend errors "$name is not fixed ([$inst getPlacementStatus])"
        }
        set stacked 0
        foreach other $placed {
            set gap [expr {[[$other getBBox] yMin] - [$box yMax]}]
            if {$gap >= 0 && $gap <= [dbu $::env(SFA_CT_GAP)] && [[$other getBBox] xMin] == [$box xMin]} { set stacked 1 }
        }
        if {!$stacked && [$core yMax] - [$box yMax] > [dbu 0.048]} {
            lappend errors "$name is neither against the north edge nor stacked under another macro"
        }
        if {[$inst getOrient] ne [dict get $orients $name]} {
            lappend errors "$name is [$inst getOrient], planned [dict get $orients $name]"
        }
        foreach other $placed {
            if {[string compare $name [$other getName]] >= 0} continue
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
                [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend errors "$name overlaps [$other getName]"
            }
        }
    }

    # Pins face the column pass and the channels.
    lassign [corner_turn_macros] ct0 ct1
    lassign [history_macros] h0 h1 h2 h3
    foreach inst [list $ct0 $ct1 $h0 $h1 $h2 $h3] side {east east east west east west} {
        if {[pin_side $inst] ne $side} {
            lappend errors "[$inst getName] has its pins [pin_side $inst], planned $side"
        }
    }
    set centre [expr {([$core xMin] + [$core xMax]) / 2}]
    if {[[$ct0 getBBox] xMax] > $centre} { lappend errors "the corner turn is not west of centre" }
    if {[[$h0 getBBox] xMin] + [[$h3 getBBox] xMax] < 2 * $centre} {
        lappend errors "the history banks are not east of centre"
    }
    if {[[$h1 getBBox] xMax] != [[$h2 getBBox] xMin]} {
        lappend errors "[$h1 getName] and [$h2 getName] are not back to back"
    }
    return $errors
}

proc check_sfa_macros {} {
    set errors [macro_errors]
    foreach error $errors { puts "ERROR: $error" }
    if {[llength $errors]} { fail "illegal macro placement" }
}

# Hard placement blockages over each macro and its halo, because the global
# placer ignores the row cuts and would leave cells there to be legalized.
# They stop one site short of the halo: the legalizer rounds a blockage out
# to whole sites and would otherwise take the end cells of the cut rows.
proc add_halo_blockages {} {
    set core [[block] getCoreArea]
    set site [[lindex [[block] getRows] 0] getSite]
    set halo [expr {[dbu $::env(SFA_MACRO_HALO)] - [$site getWidth]}]
    foreach inst [macros] {
        set box [$inst getBBox]
        odb::dbBlockage_create [block] \
            [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
            [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
    }
}

# The channels hold the banks' read and write registers, so they are only
# partly blocked: the placer must leave room for the pins' escape wiring.
proc add_channel_blockages {} {
    lassign [history_macros] h0 h1 h2 h3
    foreach pair [list [list $h0 $h1] [list $h2 $h3]] {
        lassign $pair west east
        set box [$west getBBox]
        set blockage [odb::dbBlockage_create [block] [$box xMax] [$box yMin] [[$east getBBox] xMin] [$box yMax]]
        $blockage setMaxDensity $::env(SFA_CHANNEL_DENSITY)
    }
}

# The legalizer takes a partial blockage for a full one, so the channel
# blockages serve the global placer only.
proc remove_channel_blockages {} {
    foreach blockage [[block] getBlockages] {
        if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
            odb::dbBlockage_destroy $blockage
        }
    }
}

# Pins by interface: the ingress at mid-height on the west edge, the report
# and ring interfaces on the east edge below the banks, and clocks, resets
# and scan on the south edge.
proc pin_region {side from to} {
    return [format "%s:%.3f-%.3f" $side $from $to]
}

proc pin_sides {} {
    set sides {}
    foreach bterm [[block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        switch -glob -- $name {
            snap_*       { dict lappend sides west $name }
            rpt_*        { dict lappend sides east_upper $name }
            ring_in_*    -
            ring_out_*   { dict lappend sides east_lower $name }
            default      { dict lappend sides south $name }
        }
    }
    return $sides
}

proc place_sfa_pins {} {
    if {[pin_file] ne ""} {
        place_file_pins
        return
    }
    set die [[block] getDieArea]
    set die_height [microns [$die dy]]
    set die_width [microns [$die dx]]
    set bank_bottom [microns [[[lindex [history_macros] 0] getBBox] yMin]]
    set top [expr {$bank_bottom - 2 * $::env(SFA_MACRO_HALO)}]
    set bottom [expr {2 * $::env(SFA_MACRO_HALO)}]
    set middle [expr {($top + $bottom) / 2}]
    set half_span $::env(SFA_INGRESS_PIN_SPAN)
    set sides [pin_sides]
    set regions [dict create \
        west [pin_region left [expr {$die_height / 2 - $half_span}] [expr {$die_height / 2 + $half_span}]] \
        east_upper [pin_region right $middle $top] \
        east_lower [pin_region right $bottom $middle] \
        south [pin_region bottom [expr {2 * $::env(SFA_MACRO_HALO)}] [expr {$die_width - 2 * $::env(SFA_MACRO_HALO)}]]]
    dict for {side names} $sides {
        set_io_pin_constraint -pin_names $names -region [dict get $regions $side]
    }
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1
}

# The 1.25 GHz grade takes sfa's outline, macros and pins from a file
# written from sfa's final database, and never places pins of its own.
proc pin_file {} {
    return [expr {[info exists ::env(SFA_PIN_FILE)] ? $::env(SFA_PIN_FILE) : ""}]
}

proc pin_file_entries {} {
    set path [pin_file]
    if {![file exists $path]} { fail "pin file $path does not exist" }
    set handle [open $path]
    set entries {}
    foreach line [split [read $handle] "\n"] {
        if {$line eq "" || [string match "#*" $line]} continue
        lappend entries $line
    }
    close $handle
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    if {[lindex [lsearch -inline $entries {units *}] 1] != $units} {
        fail "$path is not in units of 1/$units um"
    }
    return $entries
}

# Die and core boxes in um, for initialize_floorplan
proc pin_file_outline {} {
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set outline {}
    foreach entry [pin_file_entries] {
        if {[lindex $entry 0] in {die core}} {
            dict set outline [lindex $entry 0] [lmap value [lrange $entry 1 4] {expr {double($value) / $units}}]
        }
    }
    if {[dict size $outline] != 2} { fail "[pin_file] lacks the die or the core" }
    return $outline
}

proc place_file_macros {} {
    set placed 0
    foreach entry [pin_file_entries] {
        if {[lindex $entry 0] ne "macro"} continue
        lassign $entry - name master x y orient
        set inst [[block] findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
            fail "no macro $name of $master for the pin file's place"
        }
        $inst setPlacementStatus NONE
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr placed
    }
    if {$placed != [llength [macros]]} {
        fail "the pin file places $placed of [llength [macros]] macros"
    }
}

# Signal pins only: the supply pins are the grid's straps, which the grid
# script draws in the same outline.
proc place_file_pins {} {
    set placed 0
    foreach entry [pin_file_entries] {
        if {[lindex $entry 0] ne "pin" || [lindex $entry 3] in {POWER GROUND}} continue
        lassign $entry - name - - layer x0 y0 x1 y1
        set bterm [[block] findBTerm $name]
        if {$bterm eq "NULL"} { fail "the pin file names $name, which the design lacks" }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] $x0 $y0 $x1 $y1
        $bpin setPlacementStatus FIRM
        incr placed
    }
    foreach bterm [[block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
            fail "the pin file does not place [$bterm getName]"
        }
    }
    puts "placed $placed pins from [pin_file]"
}

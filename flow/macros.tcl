set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site_width 0.054
set row_height 0.27

# SRAMS BY ROLE
# Names carry the bank or store index, so the macros are found by query and sorted by it.
set count_rams {}
set epoch_rams {}
set candidate_rams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^g_lane\[(\d+)\]\.u_count_lane\.(g_ram\.)?u_count_ram\.u_macro$} $name -> bank]} {
        dict set count_rams $bank $inst
    } elseif {[regexp {^u_epoch_store\.g_store\[(\d+)\]\.(g_ram\.)?u_epoch_ram\.u_macro$} $name -> store]} {
        dict set epoch_rams $store $inst
    } elseif {$name eq "u_threshold_queue.u_candidate_ram.u_macro"} {
        lappend candidate_rams $inst
    } else {
        error "macros.tcl: macro $name has no place in the floorplan"
    }
}
set banks [dict size $count_rams]
if {$banks ni {8 16} || [dict size $epoch_rams] != 64 / $banks || [llength $candidate_rams] != 1} {
    error "macros.tcl: expected 16 count, 4 epoch and 1 candidate SRAMs (or 8, 16, 1), found\
        $banks, [dict size $epoch_rams], [llength $candidate_rams]"
}

# Snap a core-relative offset down, or up, to the site or row grid.
proc on_grid {offset pitch} {
    return [expr {floor($offset / $pitch + 1e-6) * $pitch}]
}

proc up_grid {offset pitch} {
    return [expr {ceil($offset / $pitch - 1e-6) * $pitch}]
}

proc size_of {inst} {
    upvar dbu dbu
    set master [$inst getMaster]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# The SRAMs' signal pins are M4 shapes on their west or east edge. The router reaches them only when each pin's
# centre lies on an M4 track, which the row grid alone does not give: the M4 pitch (0.048 um) and the row
# height (0.27 um) meet every 2.16 um. A macro whose pins are off track moves by whole rows, north or south as
# its caller says, until they are on track.
set m4_tracks [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
set m4_track_ys [$m4_tracks getGridY]
set m4_track_origin [lindex $m4_track_ys 0]
set m4_track_pitch [expr {[lindex $m4_track_ys 1] - [lindex $m4_track_ys 0]}]

proc pins_off_track {inst} {
    global m4_track_origin m4_track_pitch
    set off 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($centre - $m4_track_origin) % $m4_track_pitch != 0} {
            incr off
        }
    }
    return $off
}

proc place_sram {inst x y orientation {direction -1}} {
    upvar dbu dbu
    global row_height
    $inst setOrient $orientation
    set row [expr {round($row_height * $dbu)}]
    set y_dbu [expr {round($y * $dbu)}]
    for {set step 0} {$step < 8} {incr step} {
        $inst setLocation [expr {round($x * $dbu)}] [expr {$y_dbu + $direction * $step * $row}]
        if {[pins_off_track $inst] == 0} {
            break
        }
    }
    $inst setPlacementStatus FIRM
}

# EAST STRIP
# Epoch SRAMs pair up in the north-east and south-east corners, pins facing a channel between them. The
# candidate store sits between the pairs against the count array, its pins facing east into the queue logic.
set epoch_channel 16.2
lassign [size_of [dict get $epoch_rams 0]] epoch_width epoch_height
set epoch_east_offset [on_grid [expr {$core_right - $core_left - $epoch_width}] $site_width]
set epoch_west_offset [on_grid [expr {$epoch_east_offset - $epoch_channel - $epoch_width}] $site_width]
set epoch_east_x [expr {$core_left + $epoch_east_offset}]
set epoch_west_x [expr {$core_left + $epoch_west_offset}]
set corner_pairs [expr {[dict size $epoch_rams] / 4}]
# A stacked pair starts from the snapped place of the pair before it, so that a track snap never makes two
# SRAMs overlap.
set north_y [expr {$core_bottom + [on_grid [expr {$core_top - $core_bottom - $epoch_height}] $row_height]}]
set south_y $core_bottom
for {set store 0} {$store < [dict size $epoch_rams]} {incr store} {
    set pair [expr {$store / 2}]
    if {$pair < $corner_pairs} {
        set y [expr {$core_bottom + [on_grid [expr {$north_y - $core_bottom}] $row_height]}]
        set direction -1
    } else {
        set y [expr {$core_bottom + [up_grid [expr {$south_y - $core_bottom}] $row_height]}]
        set direction 1
    }
    if {$store % 2 == 0} {
        place_sram [dict get $epoch_rams $store] $epoch_west_x $y MY $direction
    } else {
        place_sram [dict get $epoch_rams $store] $epoch_east_x $y R0 $direction
        set placed_y [expr {double([lindex [[dict get $epoch_rams $store] getLocation] 1]) / $dbu}]
        if {$pair < $corner_pairs} {
            set north_y [expr {$placed_y - $epoch_height}]
        } else {
            set south_y [expr {$placed_y + $epoch_height}]
        }
    }
}

lassign [size_of [lindex $candidate_rams 0]] candidate_width candidate_height
set candidate_y [expr {$core_bottom + [on_grid [expr {($core_top - $core_bottom - $candidate_height) / 2}] $row_height]}]
place_sram [lindex $candidate_rams 0] $epoch_west_x $candidate_y MY

# COUNT ARRAY
# Four columns of count SRAMs, column c holding banks 4c to 4c+3 from north to south. C0 and C2 are mirrored so
# that their pins face east, C1 and C3 face west, and each pair shares the lane channel between them.
set west_strip 18.0
lassign [size_of [dict get $count_rams 0]] count_width count_height
set columns 4
set rows [expr {$banks / $columns}]
set free_width [expr {$epoch_west_x - $core_left - [up_grid $west_strip $site_width] - $columns * [up_grid $count_width $site_width] - 0.2}]
set lane_channel [expr {min(22.0, $free_width / 2)}]
set back_gap [expr {($free_width - 2 * $lane_channel) / 2}]
if {$lane_channel < 12.0} {
    error "macros.tcl: lane channels of [format %.1f $lane_channel] um leave no room for the lanes"
}
set column_x {}
set offset [up_grid $west_strip $site_width]
for {set column 0} {$column < $columns} {incr column} {
    lappend column_x [expr {$core_left + $offset}]
    set offset [up_grid [expr {$offset + $count_width + ($column % 2 == 0 ? $lane_channel : $back_gap)}] $site_width]
}
if {[lindex $column_x end] + $count_width > $epoch_west_x} {
    error "macros.tcl: the count array overlaps the east strip"
}
set row_gap [expr {($core_top - $core_bottom - $rows * $count_height) / ($rows - 1)}]
for {set bank 0} {$bank < $banks} {incr bank} {
    set column [expr {$bank / $rows}]
    set row [expr {$bank % $rows}]
    set y [expr {$core_bottom + [on_grid [expr {$core_top - $core_bottom - $count_height - $row * ($count_height + $row_gap)}] $row_height]}]
    place_sram [dict get $count_rams $bank] [lindex $column_x $column] $y [expr {$column % 2 == 0 ? "MY" : "R0"}]
}

# An SRAM still off track after eight rows, or pushed out of the core, stops the floorplan.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [set off [pins_off_track $inst]] != 0} {
        error "macros.tcl: [$inst getName] has $off signal pins off the M4 track grid"
    }
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            error "macros.tcl: [$inst getName] leaves the core after its track snap"
        }
    }
}

puts [format "Macros: west strip %.2f, lane channels %.2f, back gaps %.2f, row gaps %.2f, epoch channel %.2f um" \
    $west_strip $lane_channel $back_gap $row_gap $epoch_channel]

# REV B SETUP SWAPS ON THE ROUTED LAYOUT
# Rev B keeps rev A's clock tree and, outside the nets that its route laid again, rev A's wires, so a setup
# miss after its route can be mended only on the cells. This session reads rev B's routed database and its
# extraction at the three sign-off corners, applies the swaps that flow/hold_swap.tcl chose (RDS_SWAPS_IN), and
# then gives cells on the data path of every endpoint under RDS_SETUP_SWAP_MARGIN ps of setup slack their next
# faster flavour (LVT for RVT, SLVT for LVT), where that flavour has the cell's outline, pins and obstructions
# exactly, so that every routed wire lands as before and no wire changes (as the hold swaps do). A swap is kept only if it raises the
# endpoint's slack, leaves the worst setup slack of the design no lower, and keeps the hold slack at the
# cell's inputs and loads at or above swap_hold_floor at every corner. It writes both lists to RDS_SWAPS_OUT,
# which the final report applies (flow/final_setup.tcl). Rev B's second route of run clean-1 came out at
# -1.5 ps of setup at SS (the clock-gating check of u_queue_gate.u_icg_level_1/ENA from core_reset_n, every
# cell of the path LVT or SLVT but the launching register), where rev A holds +7.2 ps.

# LOAD
# The three sign-off corners, each with its own cell libraries and its own read of the extraction (read once
# in a session of several corners, the fast corner's hold came out 3.8 ps worse than sign-off's).
set corner_libs [dict create WC $::env(WC_LIB_FILES) TC [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    BC $::env(BC_LIB_FILES)]
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(RDS_SWAP_ODB)
read_sdc $::env(RDS_SWAP_SDC)
source [file join [file dirname [info script]] derates.tcl]
dict for {corner libs} $corner_libs {
    read_spef -corner $corner $::env(RDS_SWAP_SPEF)
}
set_propagated_clock [all_clocks]
# Both sign-off modes hold the scan enable constant.
set_false_path -from [get_ports scan_en]
set block [ord::get_db_block]

set margin $::env(RDS_SETUP_SWAP_MARGIN)
set swap_hold_floor 1.0
set rounds 4

proc setup_swap_log {text} {
    puts "setup swap: $text"
}
proc liberty_cell {name} {
    return [lindex [get_lib_cells */$name] 0]
}
proc worst_setup {} {
    return [expr {[sta::worst_slack_cmd max] * 1e12}]
}

# EARLIER SWAPS
set swaps [dict create]
set order {}
set channel [open $::env(RDS_SWAPS_IN)]
foreach line [split [read $channel] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line name master_name
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1 || [liberty_cell $master_name] eq ""} {
        error "setup_swap: earlier swap $name to $master_name names no instance or cell"
    }
    replace_cell $cell [liberty_cell $master_name]
    dict set swaps $name $master_name
    lappend order $name
}
close $channel
setup_swap_log [format "before: %d earlier swaps applied, setup WNS %.1f ps" [dict size $swaps] [worst_setup]]

# The layout of a master on the routing and cut layers: every pin shape by pin name and every obstruction.
proc metal_layout {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes "[$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    foreach box [$master getObstructions] {
        set type [[$box getTechLayer] getType]
        if {$type in {ROUTING CUT}} {
            lappend shapes "OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    return [lsort $shapes]
}
# The next faster flavour of a master (RVT to LVT, LVT to SLVT) with the same outline and metal layout, or
# NULL. SLVT counts against the SLVT share, which `make slvt-share` judges on the final layout.
proc faster_flavour {master} {
    set name [$master getName]
    if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} name] && ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} name]} {
        return NULL
    }
    set other [[ord::get_db] findMaster $name]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]
            || [metal_layout $other] ne [metal_layout $master]} {
        return NULL
    }
    return $other
}
# The least hold slack over the cell's input pins and the input pins that its outputs drive.
proc hold_near {cell} {
    set pins [get_pins -of_objects $cell -filter direction==input]
    foreach output [get_pins -of_objects $cell -filter direction==output] {
        set net [get_nets -quiet -of_objects $output]
        if {$net ne ""} {
            lappend pins {*}[get_pins -of_objects $net -filter direction==input]
        }
    }
    # Pins that no path reaches have no number for a slack.
    set slacks [lmap pin $pins {
        set slack [get_property $pin slack_min]
        expr {[string is double -strict $slack] ? $slack : [continue]}
    }]
    return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 1e9}]
}
# The cells of a path's data part, slowest stage first: each output pin on the path gives its cell and the
# arrival that it adds. The points start at the launching register's output (so no clock cell is among them),
# whose clock-to-output delay they do not give: the register comes first.
proc path_cells {path_end} {
    set cells {}
    set last ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            lappend cells [list [get_cells -of_objects $pin] [expr {$last eq "" ? 1e6 : $arrival - $last}]]
        }
        set last $arrival
    }
    return [lsort -real -decreasing -index 1 $cells]
}
# The setup slack at an endpoint, from its worst path found again.
proc endpoint_slack {pin} {
    return [get_property [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] 0] slack]
}

# SWAPS
set kept 0
set tried 0
for {set round 1} {$round <= $rounds} {incr round} {
    # A path end object lapses with the next search (reading one after it crashed the session), so each
    # endpoint and its path's cells are taken first.
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
        lappend ends [list [get_property $path_end endpoint] [path_cells $path_end]]
    }
    if {![llength $ends]} {
        break
    }
    set changed 0
    foreach end $ends {
        lassign $end endpoint cells
        set slack [endpoint_slack $endpoint]
        if {$slack >= $margin} {
            continue
        }
        foreach entry $cells {
            set cell [lindex $entry 0]
            set inst [sta::sta_to_db_inst $cell]
            set name [$inst getName]
            set master [$inst getMaster]
            set faster [faster_flavour $master]
            if {$faster eq "NULL" || [dict exists $swaps $name]} {
                continue
            }
            incr tried
            set wns [worst_setup]
            replace_cell $cell [liberty_cell [$faster getName]]
            set new_slack [endpoint_slack $endpoint]
            set hold [hold_near $cell]
            # A faster cell loads its driver more: the swap must not pull the design's worst setup slack down
            # where that lies under the margin.
            set lower [expr {[worst_setup] < min($wns, $margin) - 1e-3}]
            if {$new_slack <= $slack || $lower || $hold < $swap_hold_floor} {
                replace_cell $cell [liberty_cell [$master getName]]
                continue
            }
            dict set swaps $name [$faster getName]
            lappend order $name
            incr kept
            set changed 1
            setup_swap_log [format "round %d: %s takes %s, %s %.1f to %.1f ps, hold near it %.1f ps" $round $name \
                [$faster getName] [get_full_name $endpoint] $slack $new_slack $hold]
            set slack $new_slack
            if {$slack >= $margin} {
                break
            }
        }
    }
    if {!$changed} {
        break
    }
}
set left [llength [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]]
setup_swap_log [format "after: %d setup swaps of %d tried, setup WNS %.1f ps, %d endpoints under %.1f ps, hold WNS %.1f ps" \
    $kept $tried [worst_setup] $left $margin [expr {[sta::worst_slack_cmd min] * 1e12}]]

set channel [open $::env(RDS_SWAPS_OUT) w]
puts $channel "# Cell swaps for the final report, written by flow/hold_swap.tcl and then flow/setup_swap.tcl (instance as the database names it, new master)."
foreach name [lsort -unique $order] {
    puts $channel [list $name [dict get $swaps $name]]
}
close $channel

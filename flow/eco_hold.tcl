# REV B HOLD REPAIR ON THE ROUTED WIRES
# Rev B's routed layout, with its extraction, at the slow and the fast corner together: hold is repaired with
# delay cells where an endpoint misses by less than the margin, the new cells are legalised with every other
# cell locked, and only the nets that they change are routed again, with every other wire held (the route of
# flow/eco_route.tcl, run after this session). Setup keeps its margin, which repair_timing protects. With no miss the routed database
# passes unchanged but for its fill.

# LOAD
source [file join [file dirname [info script]] eco_load.tcl]
eco_load $::env(RDS_HOLD_INPUT) $::env(RDS_HOLD_SDC)
source [file join [file dirname [info script]] derates.tcl]
source [file join [file dirname [info script]] via_resistance.tcl]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
# Each corner reads the extraction for itself, as in the swaps of flow/hold_swap.tcl: read once in a two-corner
# session, the fast corner's hold came out 3.8 ps worse than sign-off's there.
foreach corner {WC BC} {
    read_spef -corner $corner $::env(RDS_HOLD_SPEF)
}
# Both sign-off modes hold the scan enable constant, as rev A's post-route repair has it.
set_false_path -from [get_ports scan_en]

set hold_margin $::env(RDS_HOLD_MARGIN)
set setup_margin $::env(RDS_SETUP_MARGIN)

proc hold_state {label} {
    foreach corner {WC BC} {
        puts [format "eco hold %s: %s setup %.1f ps, hold %.1f ps" $label $corner \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
    }
}
hold_state before

# REPAIR
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set added {}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco hold: [llength $added] delay cells added"
if {[llength $added]} {
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
set route_nets {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set route_nets [$net getName] 1
        }
    }
}
global_route -end_incremental
puts "eco hold: [dict size $route_nets] nets to route again"
set channel [open $::env(RDS_HOLD_REPORTS)/eco_hold_nets.txt w]
puts $channel [join [lsort [dict keys $route_nets]] \n]
close $channel

# ROUTE
# The delay cells' nets lose their wires and are routed as rev B's route routes the patch's nets
# (flow/eco_route.tcl, prefix eco_hold_route): held nets on the new cells' shapes are routed again too, every
# other wire is held, and the router's checker judges the result. This session writes the database to route
# and the list of new cells; with no delay cell it writes the routed database itself, filled.
foreach inst $added {
    puts "eco hold: added [$inst getName] [[$inst getMaster] getName]"
}
if {[llength $added]} {
    foreach name [dict keys $route_nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set channel [open $::env(RDS_HOLD_CELLS) w]
    foreach inst $added {
        puts $channel "added [$inst getName]"
    }
    close $channel
    write_db $::env(RDS_HOLD_ROUTE_INPUT)
} else {
    filler_placement $::env(FILL_CELLS)
    global_connect
    write_db $::env(RDS_HOLD_OUTPUT)
}

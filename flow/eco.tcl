# LOAD
# The clock step works at the slow corner alone, as the clock checks measure it. The repair step loads both
# corners.
set step $::env(RDS_ECO_STEP)
set corners [dict get {clock {WC} repair {WC BC}} $step]
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env(${corner}_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(WC_LIB_FILES) {
        read_liberty $lib
    }
}
read_db $::env(RDS_ECO_INPUT)
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] derates.tcl]
source [file join [file dirname [info script]] via_resistance.tcl]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
# The routed wires are extracted in a session of their own (flow/extract.tcl), because extract_parasitics
# drops the router's patches, and the detailed router then finds the patched nets broken.
read_spef $::env(RDS_ECO_SPEF)

# Both sign-off modes hold the scan enable constant, so its paths, which the flow leaves free, are not repaired.
set_false_path -from [get_ports scan_en]

# Leaf windows and limits at the slow corner, in ps. The skew limit of the specification is 80 ps at every
# corner. The slew bound keeps the clock pins under the kit's 60 ps at the typical corner, which the routed
# leaves reach within a few ps of the slow corner's slew, since their wires set it.
set leaf_window 62.0
set clock_slew_bound 56.0
set leaf_buffer BUFx8_ASAP7_75t_R
set leaf_delay 36.0
set leaf_tolerance 10.0

# CLOCK LEAVES
# Every net that clocks flops of core_clk, with the earliest and latest of its flops' late arrivals, its
# worst clock-pin slew and its driver.
proc clock_leaves {} {
    set leaves {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
        if {![string match */SDF* $cell]} {
            continue
        }
        set time [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max_rise]
        if {![string is double -strict $time]} {
            continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        set name [$net getName]
        if {[dict exists $leaves $name]} {
            lassign [dict get $leaves $name] earliest latest worst count
            dict set leaves $name [list [expr {min($earliest, $time)}] [expr {max($latest, $time)}] \
                [expr {max($worst, $slew)}] [incr count]]
        } else {
            dict set leaves $name [list $time $time $slew 1]
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc buffer_delay {inst} {
    set cell [sta::find_instance [$inst getName]]
    set input [get_property [get_pins -of_objects $cell -filter direction==input] arrival_max_rise]
    set output [get_property [get_pins -of_objects $cell -filter direction==output] arrival_max_rise]
    return [expr {$output - $input}]
}

# The buffers and clock gates above a clock cell, nearest first, up to the clock port.
proc clock_ancestors {inst} {
    set chain {}
    while {1} {
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set pin A
        } elseif {[string match ICG* $master]} {
            set pin CLK
        } else {
            break
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            break
        }
        set inst [net_driver $net]
        if {$inst eq ""} {
            break
        }
        lappend chain $inst
    }
    return $chain
}

# Delay buffers of the tree builder and of the levelling can go. The tree's own buffers and the SRAMs' clock
# buffers stay.
proc removable {inst} {
    set name [$inst getName]
    return [expr {[string match BUF* [[$inst getMaster] getName]] &&
        ([string match delaybuf_* $name] || [string match clock_*_buffer_* $name])}]
}

# A buffer between a leaf's driver and some of its loads, at the given location. The loads move to the new
# net, so both nets need routing again.
proc split_leaf {net loads master x y} {
    global block db touched eco_count
    incr eco_count
    set leaf [odb::dbNet_create $block "clock_eco_leaf_$eco_count"]
    $leaf setSigType CLOCK
    set buffer [odb::dbInst_create $block [$db findMaster $master] "clock_eco_buffer_$eco_count"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $leaf
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend touched [$net getName] [$leaf getName]
    return $buffer
}

# A leaf buffer taken out, its loads joined to its input net.
proc bypass_buffer {inst} {
    global block touched
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    lappend touched [$input getName]
}

proc sink_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc report_leaves {label} {
    global leaf_window
    set leaves [clock_leaves]
    set times {}
    set slews {}
    dict for {name entry} $leaves {
        lassign $entry earliest latest slew
        lappend times $earliest $latest
        lappend slews $slew
    }
    puts [format "eco %s: %d leaves, flops %.1f to %.1f ps at %s, worst clock-pin slew %.1f ps" \
        $label [dict size $leaves] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        "the slow corner" [tcl::mathfunc::max {*}$slews]]
    return $leaves
}

proc report_timing_state {label} {
    puts "eco $label:"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    puts [format "eco %s: %d slew and %d capacitance violations" $label [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
}

# ROUTING OF THE CHANGES
# New and resized cells are legalised with every other cell locked, and the nets whose pins changed or moved
# lose their wires and are routed again with the flow's router settings.
proc placement_snapshot {} {
    global block
    set snapshot {}
    foreach inst [$block getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $snapshot
}

proc legalise_changes {before} {
    global block touched
    set moving {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend moving $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    set after [placement_snapshot]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend touched [$net getName]
                }
            }
        }
    }
    return [llength $moving]
}

proc route_changes {} {
    global block touched
    set nets [lsort -unique $touched]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [llength $nets] nets routed again"
    global_route -end_incremental
    set report $::env(REPORTS_DIR)/eco_$::step.drc.rpt
    set arguments [list -output_drc $report -verbose 1]
    if {[info exists ::env(OR_SEED)]} {
        lappend arguments -or_seed $::env(OR_SEED)
    }
    detailed_route {*}$arguments
    set markers 0
    if {[file exists $report]} {
        set channel [open $report]
        set markers [llength [lsearch -all [split [read $channel] \n] "violation type:*"]]
        close $channel
    }
    puts "eco $::step: $markers router markers"
    set touched {}
}

# ECO STEP
# The clock step levels the leaves and buffers the slow clock pins. The repair step then reads the wires that
# the clock step routed and repairs slew, setup and hold.
set eco_count 0
set touched {}
set leaves [report_leaves "$step before"]
report_timing_state "$step before"
remove_fillers
global_route -start_incremental
set before [placement_snapshot]

if {$step eq "clock"} {
    # Leaves whose clock pins are too slow get a buffer at the centre of their loads.
    set slow 0
    dict for {name entry} $leaves {
        lassign $entry earliest latest slew count
        if {$slew <= $clock_slew_bound} {
            continue
        }
        set net [$block findNet $name]
        set loads [sink_iterms $net]
        set x 0
        set y 0
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] ix iy
            incr x $ix
            incr y $iy
        }
        split_leaf $net $loads $leaf_buffer [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
        dict unset leaves $name
        incr slow
    }

    # The window is placed where it leaves the fewest leaves outside it.
    set best_low 0
    set best_outside -1
    foreach top [lsort -real -unique [lmap {name entry} $leaves {lindex $entry 1}]] {
        set low [expr {$top - $leaf_window}]
        set outside 0
        dict for {name entry} $leaves {
            lassign $entry earliest latest
            if {$earliest < $low || $latest > $top} {
                incr outside
            }
        }
        if {$best_outside < 0 || $outside < $best_outside} {
            set best_outside $outside
            set best_low $low
        }
    }
    set best_top [expr {$best_low + $leaf_window}]
    puts [format "eco: window %.1f to %.1f ps, %d leaves outside, %d slow leaves buffered" \
        $best_low $best_top $best_outside $slow]

    # Each levelling or tree delay buffer above a leaf, with the leaves below it.
    set chains {}
    set below {}
    set shift {}
    dict for {name entry} $leaves {
        set driver [net_driver [$block findNet $name]]
        if {$driver eq ""} {
            dict unset leaves $name
            continue
        }
        set chain [concat [list $driver] [clock_ancestors $driver]]
        dict set chains $name $chain
        dict set shift $name 0.0
        foreach cell $chain {
            if {[removable $cell]} {
                dict lappend below [$cell getName] $name
            }
        }
    }

    # A late leaf loses the nearest such buffers whose removal keeps every leaf below them in the window.
    set late 0
    set bypassed {}
    foreach name [lsort -command {apply {{a b} {
            upvar leaves leaves
            expr {[lindex [dict get $leaves $b] 1] < [lindex [dict get $leaves $a] 1] ? -1 : 1}
        }}} [dict keys $leaves]] {
        if {[lindex [dict get $leaves $name] 1] + [dict get $shift $name] <= $best_top} {
            continue
        }
        foreach cell [dict get $chains $name] {
            set cell_name [$cell getName]
            if {![removable $cell] || [dict exists $bypassed $cell_name]} {
                continue
            }
            set delay [buffer_delay $cell]
            set lowest [tcl::mathfunc::min {*}[lmap leaf [dict get $below $cell_name] {
                expr {[lindex [dict get $leaves $leaf] 0] + [dict get $shift $leaf]}}]]
            if {$lowest - $delay < $best_low - $leaf_tolerance} {
                continue
            }
            foreach leaf [dict get $below $cell_name] {
                dict set shift $leaf [expr {[dict get $shift $leaf] - $delay}]
            }
            dict set bypassed $cell_name $cell
            incr late
            if {[lindex [dict get $leaves $name] 1] + [dict get $shift $name] <= $best_top} {
                break
            }
        }
    }
    dict for {cell_name cell} $bypassed {
        bypass_buffer $cell
    }

    # An early leaf gains a buffer at its driver where that keeps its latest flop in the window. A leaf that
    # lost a buffer stays as it is, since its net may be gone.
    set early 0
    dict for {name entry} $leaves {
        lassign $entry earliest latest
        if {[dict get $shift $name] != 0.0} {
            continue
        }
        set earliest [expr {$earliest + [dict get $shift $name]}]
        set latest [expr {$latest + [dict get $shift $name]}]
        if {$earliest < $best_low && $latest + $leaf_delay <= $best_top + $leaf_tolerance} {
            set net [$block findNet $name]
            split_leaf $net [sink_iterms $net] $leaf_buffer {*}[[net_driver $net] getLocation]
            incr early
        }
    }
    set predicted {}
    dict for {name entry} $leaves {
        lassign $entry earliest latest
        set offset [dict get $shift $name]
        if {$offset == 0.0 && $earliest < $best_low && $latest + $leaf_delay <= $best_top + $leaf_tolerance} {
            set offset [expr {$offset + $leaf_delay}]
        }
        lappend predicted [expr {$earliest + $offset}] [expr {$latest + $offset}]
        if {$latest + $offset > $best_top + $leaf_tolerance || $earliest + $offset < $best_low - $leaf_tolerance} {
            puts [format "eco: leaf %s stays at %.1f to %.1f ps" $name [expr {$earliest + $offset}] \
                [expr {$latest + $offset}]]
        }
    }
    puts [format "eco: %d buffers taken out above late leaves, %d early leaves buffered, flops %.1f to %.1f ps expected" \
        $late $early [tcl::mathfunc::min {*}$predicted] [tcl::mathfunc::max {*}$predicted]]
} else {
    repair_design
    repair_timing -setup -setup_margin 5 -skip_last_gasp
    repair_timing -hold -hold_margin 5
}

# ROUTING AND RESULT
# RDS_ECO_DRY stops here, with the changes planned but not written.
if {[info exists ::env(RDS_ECO_DRY)]} {
    exit
}
set moved [legalise_changes $before]
puts "eco $step: $moved cells new or resized"
if {[llength $touched]} {
    route_changes
} else {
    global_route -end_incremental
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RDS_ECO_OUTPUT)

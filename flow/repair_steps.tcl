# Leaf windows and limits at the slow corner, in ps. The skew limit of the specification is 80 ps at every
# corner. The slew bound keeps the clock pins under the kit's 60 ps at the typical corner, which the routed
# leaves reach within a few ps of the slow corner's slew, since their wires set it.
set leaf_window 62.0
set clock_slew_bound 56.0
set leaf_buffer BUFx8_ASAP7_75t_R
set leaf_delay 36.0
set leaf_tolerance 5.0

# Repair margins in ps, which the calling stage sets from the gap between its parasitics and sign-off's.
set setup_margin [expr {[info exists ::env(RDS_REPAIR_SETUP_MARGIN)] ? $::env(RDS_REPAIR_SETUP_MARGIN) : 10}]
set hold_margin [expr {[info exists ::env(RDS_REPAIR_HOLD_MARGIN)] ? $::env(RDS_REPAIR_HOLD_MARGIN) : 5}]

# CLOCK LEAVES
# Every net that clocks flops or an SRAM of core_clk, with the earliest and latest of its sinks' late clock
# arrivals, its worst clock-pin slew, its sink count and whether it clocks an SRAM. The project's skew check
# takes each arrival midway between the early and the late one of one corner, but with both corners loaded
# the early arrival is the fast corner's, so the late one stands in; on route-b16-4's post-route repair the
# midway arrival was 0.935 to 0.945 times the late one.
proc clock_leaves {} {
    set leaves {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
        set sram [string match */fakeram* $cell]
        if {![string match */SDF* $cell] && !$sram} {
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
            lassign [dict get $leaves $name] earliest latest worst count has_sram
            dict set leaves $name [list [expr {min($earliest, $time)}] [expr {max($latest, $time)}] \
                [expr {max($worst, $slew)}] [incr count] [expr {$has_sram || $sram}]]
        } else {
            dict set leaves $name [list $time $time $slew 1 $sram]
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

# The clock gates above a clock cell, nearest first.
proc clock_gates_above {inst} {
    set gates {}
    foreach cell [concat [list $inst] [clock_ancestors $inst]] {
        if {[string match ICG* [[$cell getMaster] getName]]} {
            lappend gates [$cell getName]
        }
    }
    return $gates
}

# The leaf net nearest to a point, by its driver, that is not the given leaf, whose driver has the same clock
# gates above it as the given driver, whose clock pins are fast and whose latest flop is no later than the
# given leaf's earliest.
set adopt_reach 30.0
set adopt_slew 40.0
proc nearest_leaf {leaves name x y driver} {
    global block adopt_reach adopt_slew
    set reach [expr {$adopt_reach * [$block getDbUnitsPerMicron]}]
    set gates [clock_gates_above $driver]
    set limit [lindex [dict get $leaves $name] 0]
    set best ""
    set best_distance $reach
    dict for {other entry} $leaves {
        lassign $entry earliest latest slew
        if {$other eq $name || $slew > $adopt_slew || $latest > $limit} {
            continue
        }
        set net [$block findNet $other]
        set other_driver [net_driver $net]
        if {$other_driver eq "" || [clock_gates_above $other_driver] ne $gates} {
            continue
        }
        lassign [$other_driver getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Delay buffers of the tree builder and of the levelling can go. The tree's own buffers, the SRAMs' clock
# buffers and the buffers that carry a slow or far leaf's loads stay: taking out such a buffer in a later
# round put six intake registers back on a 123 um leaf (run repair-b16-6).
proc removable {inst} {
    set name [$inst getName]
    if {[string match clock_slew_* $name] || [string match clock_reach_* $name]} {
        return 0
    }
    return [expr {[string match BUF* [[$inst getMaster] getName]] &&
        ([string match delaybuf_* $name] || [string match clock_*_buffer_* $name])}]
}

# A buffer between a leaf's driver and some of its loads, at the given location. The loads move to the new
# net, so both nets need routing again.
proc split_leaf {net loads master x y {prefix clock_level}} {
    global block db touched level_count before
    # Names that the database holds, or held when the session began, are skipped: a buffer that took the name
    # of one removed in this session counted as unchanged, so it was not legalised (run repair-b16-5: two buffers
    # stayed on the cells that they were placed over, and the router left M1 shorts there).
    incr level_count
    while {[$block findNet "${prefix}_leaf_$level_count"] ne "NULL" ||
            [$block findInst "${prefix}_buffer_$level_count"] ne "NULL" ||
            [dict exists $before "${prefix}_buffer_$level_count"]} {
        incr level_count
    }
    set leaf [odb::dbNet_create $block "${prefix}_leaf_$level_count"]
    $leaf setSigType CLOCK
    set buffer [odb::dbInst_create $block [$db findMaster $master] "${prefix}_buffer_$level_count"]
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
    # RDS_REPAIR_LEAVES names a folder for each report's leaves: earliest and latest flop arrival, slew and flop
    # count.
    if {[info exists ::env(RDS_REPAIR_LEAVES)]} {
        set channel [open [file join $::env(RDS_REPAIR_LEAVES) [string map {" " _} $label].txt] w]
        dict for {name entry} $leaves {
            puts $channel "$name [join $entry { }]"
        }
        close $channel
    }
    puts [format "repair %s: %d leaves, flops and SRAMs %.1f to %.1f ps at %s, worst clock-pin slew %.1f ps" \
        $label [dict size $leaves] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        "the slow corner" [tcl::mathfunc::max {*}$slews]]
    return $leaves
}

proc report_timing_state {label} {
    puts "repair $label:"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    puts [format "repair %s: %d slew and %d capacitance violations" $label [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
    if {[sta::max_slew_violation_count] > 0} {
        report_check_types -max_slew -violators -digits 1
    }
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
        # New, resized and moved cells are legalised; a cell that kept its name, master and place stays.
        if {![dict exists $before $name] ||
                [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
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

# The changed nets get new guides from the incremental global route, and every signal net then loses its
# wires and is routed again along its guides, which for the untouched nets are the guides that the routed
# layout followed. The wires go before the session's first detailed_route, since the router's pin access
# counts the wires that it finds: on route-b16-5's clean detailed route, unchanged and read in a session of
# its own, a detailed route with the wires kept stopped with no access point at
# g_lane[5].u_count_lane.op_wdata[59]/SE (DRT-1231) and went its own way from the first detailed route,
# while one with every signal wire destroyed first repeated the first detailed route's marker counts
# (4,629 at 30% of its first iteration; run drt-session-1 in runs/). The router keeps its pin access for
# the rest of a session, so the earlier partial route of the changed nets, with the other wires kept, gave
# the full reroute after it the same faulty access (1,881 markers in runs repair-b16-6 and repair-b16-7).

proc clear_wires {} {
    global block
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    return $cleared
}

proc detailed_route_markers {report {iterations ""}} {
    set arguments [list -output_drc $report -verbose 1]
    if {$iterations ne ""} {
        lappend arguments -droute_end_iter $iterations
    }
    if {[info exists ::env(OR_SEED)]} {
        lappend arguments -or_seed $::env(OR_SEED)
    }
    if {[catch {detailed_route {*}$arguments} message]} {
        puts "repair: detailed route stopped: $message"
        return -1
    }
    set markers 0
    if {[file exists $report]} {
        set channel [open $report]
        set markers [llength [lsearch -all [split [read $channel] \n] "violation type:*"]]
        close $channel
    }
    return $markers
}

proc route_changes {} {
    global block touched
    set nets [lsort -unique $touched]
    puts "repair: [llength $nets] nets changed"
    global_route -end_incremental
    set report $::env(REPORTS_DIR)/repair_$::step.drc.rpt
    puts "repair: [clear_wires] signal nets routed again along their guides"
    set markers [detailed_route_markers $report $::env(DETAILED_ROUTE_END_ITERATION)]
    puts "repair $::step: $markers router markers"
    if {$markers != 0} {
        error "routed_repair: $markers router markers after the full route (see $report)"
    }
    set touched {}
}

# REPAIR STEP
# The clock step levels the leaves and buffers the slow clock pins. The repair step then reads the wires that
# the clock step routed and repairs slew, setup and hold.
set level_count 0
set touched {}
set leaves [report_leaves "$step before"]
report_timing_state "$step before"
remove_fillers
set before [placement_snapshot]
global_route -start_incremental

if {"clock" in $steps} {
    # A leaf whose clock pins are too slow gets a buffer at the centre of its far loads, those more than
    # near_loads from its driver; the near ones stay on the driver. With no far load, every load moves to the
    # buffer. A slow leaf that an earlier round buffered first loses that buffer, since the buffer then sat
    # between loads that lie apart (run repair-b16-4: one buffer served three intake registers at the west edge
    # and a count-lane register 98 um from them, and its pins reached 121 ps of slew).
    set near_loads [expr {25 * [$block getDbUnitsPerMicron]}]
    set slow 0
    dict for {name entry} $leaves {
        lassign $entry earliest latest slew count sram
        if {$slew <= $clock_slew_bound} {
            continue
        }
        # An SRAM keeps its own receiver at its clock pin, which no other leaf can serve.
        if {$sram} {
            puts [format "repair: SRAM leaf %s has %.1f ps of slew, left as it is" $name $slew]
            continue
        }
        set net [$block findNet $name]
        set driver [net_driver $net]
        if {$driver ne "" && [string match clock_slew_buffer_* [$driver getName]]} {
            set net [[$driver findITerm A] getNet]
            bypass_buffer $driver
            set driver [net_driver $net]
        }
        set loads [sink_iterms $net]
        if {$driver ne ""} {
            lassign [$driver getLocation] dx dy
            set far {}
            foreach iterm $loads {
                lassign [[$iterm getInst] getLocation] ix iy
                if {abs($ix - $dx) + abs($iy - $dy) > $near_loads} {
                    lappend far $iterm
                }
            }
            if {[llength $far]} {
                set loads $far
            }
        }
        set x 0
        set y 0
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] ix iy
            incr x $ix
            incr y $iy
        }
        set x [expr {$x / [llength $loads]}]
        set y [expr {$y / [llength $loads]}]
        # A buffer at the far loads still has the long wire from the driver ahead of it, which in run repair-b16-4
        # put such a leaf 30 to 60 ps after the window. The far loads therefore join the nearest leaf of the same
        # clock gates within adopt_reach of them, if it is fast and no later than the slow leaf; only without one
        # do they get the buffer.
        set adopter [nearest_leaf $leaves $name $x $y $driver]
        if {$adopter ne ""} {
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $adopter
            }
            lappend touched [$net getName] [$adopter getName]
            puts "repair: slow leaf $name, [llength $loads] loads to leaf [$adopter getName]"
        } else {
            split_leaf $net $loads $leaf_buffer $x $y clock_slew
            puts "repair: slow leaf $name, [llength $loads] loads to a buffer"
        }
        incr slow
    }
    # The buffered leaves are levelled with the others at the arrivals that their buffers give them.
    if {$slow} {
        set leaves [clock_leaves]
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
    puts [format "repair: window %.1f to %.1f ps, %d leaves outside, %d slow leaves buffered" \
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

    # A leaf still late with no such buffer above it, as the buffers that carry far loads, takes its clock one
    # tree buffer earlier: the top of its own chain of buffers moves from that tree buffer's output to its
    # input, never across a clock gate. In run route-b16-5 three far-load leaves came 9 to 36 ps after the
    # window for want of it. A leaf that lost a buffer is left alone, since that buffer is gone from its chain.
    set hoisted 0
    dict for {name entry} $leaves {
        lassign $entry earliest latest
        if {[dict get $shift $name] != 0.0 || $latest <= $best_top + $leaf_tolerance} {
            continue
        }
        set top ""
        foreach cell [dict get $chains $name] {
            if {![string match BUF* [[$cell getMaster] getName]]} {
                break
            }
            if {[llength [sink_iterms [[$cell findITerm A] getNet]]] > 1} {
                set top $cell
                break
            }
        }
        if {$top eq ""} {
            continue
        }
        set shared [[$top findITerm A] getNet]
        set tree [net_driver $shared]
        if {$tree eq "" || ![string match BUF* [[$tree getMaster] getName]] || [removable $tree]} {
            continue
        }
        set delay [buffer_delay $tree]
        if {$earliest - $delay < $best_low - $leaf_tolerance} {
            continue
        }
        set input [[$tree findITerm A] getNet]
        [$top findITerm A] disconnect
        [$top findITerm A] connect $input
        lappend touched [$shared getName] [$input getName]
        dict set shift $name [expr {-$delay}]
        incr hoisted
        puts [format "repair: leaf %s takes its clock ahead of %s (%.1f ps earlier)" $name [$tree getName] $delay]
    }

    # An early leaf gains a buffer at its driver where that keeps its latest sink in the window, and an SRAM
    # leaf, whose one sink can be several buffers early, up to three. A leaf that lost a buffer stays as it
    # is, since its net may be gone.
    set early 0
    set added {}
    dict for {name entry} $leaves {
        lassign $entry earliest latest slew count sram
        dict set added $name 0
        if {[dict get $shift $name] != 0.0} {
            continue
        }
        set most [expr {$sram ? 3 : 1}]
        set net [$block findNet $name]
        while {[dict get $added $name] < $most && $earliest < $best_low &&
                $latest + $leaf_delay <= $best_top + $leaf_tolerance} {
            set buffer [split_leaf $net [sink_iterms $net] $leaf_buffer {*}[[net_driver $net] getLocation]]
            set net [[$buffer findITerm Y] getNet]
            set earliest [expr {$earliest + $leaf_delay}]
            set latest [expr {$latest + $leaf_delay}]
            dict incr added $name
            incr early
        }
    }
    set predicted {}
    dict for {name entry} $leaves {
        lassign $entry earliest latest
        set offset [expr {[dict get $shift $name] + [dict get $added $name] * $leaf_delay}]
        lappend predicted [expr {$earliest + $offset}] [expr {$latest + $offset}]
        if {$latest + $offset > $best_top + $leaf_tolerance || $earliest + $offset < $best_low - $leaf_tolerance} {
            puts [format "repair: leaf %s stays at %.1f to %.1f ps" $name [expr {$earliest + $offset}] \
                [expr {$latest + $offset}]]
        }
    }
    puts [format "repair: %d buffers taken out above late leaves, %d late leaves moved up, %d buffers on early leaves, flops and SRAMs %.1f to %.1f ps expected" \
        $late $hoisted $early [tcl::mathfunc::min {*}$predicted] [tcl::mathfunc::max {*}$predicted]]
    report_leaves "clock after"
    report_timing_state "clock after"
}
# Pins over the slew limit, read from the checker's own report.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

# A scan flop that drives a net over the slew limit, which buffering alone leaves between the flop and its
# first buffer, takes the next drive strength of its family.
proc size_up_flop_drivers {} {
    global block db
    set swapped 0
    set done {}
    foreach pin [slew_violators] {
        foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter direction==output] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            set master [[$inst getMaster] getName]
            if {![dict exists $done [$inst getName]] &&
                    [regexp {^SDFHx([123])_(ASAP7_75t_.*)$} $master -> size suffix]} {
                dict set done [$inst getName] 1
                set bigger "SDFHx[expr {$size + 1}]_$suffix"
                $inst swapMaster [$db findMaster $bigger]
                puts "repair: [$inst getName] $master to $bigger for the slew at $pin"
                incr swapped
            }
        }
    }
    return $swapped
}

if {"repair" in $steps} {
    repair_design
    for {set round 0} {$round < 3 && [size_up_flop_drivers]} {incr round} {
        repair_design
    }
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin
    report_leaves "repair after"
    report_timing_state "repair after"
}

# ROUTING OF THE RESULT
# RDS_REPAIR_DRY stops here, with the changes planned but not written.
if {[info exists ::env(RDS_REPAIR_DRY)]} {
    exit
}
set moved [legalise_changes $before]
puts "repair $step: $moved cells new or resized"
if {[llength $touched]} {
    route_changes
} else {
    global_route -end_incremental
}

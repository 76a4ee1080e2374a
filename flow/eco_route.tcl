# One session of rev B's detailed route (flow/eco_route.sh runs the sessions in turn: a second detailed_route
# in one session stopped on DRT-0218 for every held net that it was to route again). RDS_ECO_STEP names the
# session's step and RDS_ECO_PASS its pass:
#   route  routes the pass's nets with every other wire held. Pass 1 reads the patched database and chooses its
#          nets; a later pass reads the database of the pass before and the nets that it named.
#   check  runs the router's checker over the whole die on the pass's database, every wire regular again: the
#          router does not raise every rule between a wire that it lays and a held one (run clean-1's rev B
#          routed to 0 markers, and sign-off's routing check then found 83 corner and end-of-line spacing
#          markers beside the routed nets).
#   end    checks, fills and writes the summary and the routed database.
# Each session writes the next step into PREFIX_next.txt ("route N", "check N", "end N" or "done"). PREFIX is
# RDS_ECO_PREFIX (default eco_route), so that rev B's hold repair can route its delay cells' nets the same way.
set step $::env(RDS_ECO_STEP)
set pass $::env(RDS_ECO_PASS)
set reports $::env(RDS_ECO_REPORTS)
set prefix [expr {[info exists ::env(RDS_ECO_PREFIX)] ? $::env(RDS_ECO_PREFIX) : "eco_route"}]
if {$step ni {route check end}} {
    error "eco_route: unknown step $step"
}
proc pass_file {pass suffix} {
    return [file join $::reports $::prefix\_pass$pass$suffix]
}
proc nets_file {} {
    return [file join $::reports $::prefix\_nets.txt]
}
proc set_next {text} {
    set channel [open [file join $::reports $::prefix\_next.txt] w]
    puts $channel $text
    close $channel
}
proc read_lines {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}
proc write_lines {path lines} {
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
}

# LOAD
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
if {$step eq "route" && $pass == 1} {
    foreach old [glob -nocomplain [file join $reports $prefix\_pass*]] {
        file delete $old
    }
    read_db $::env(RDS_ECO_INPUT)
} elseif {$step eq "route"} {
    read_db [pass_file [expr {$pass - 1}] .odb]
} else {
    read_db [pass_file $pass .odb]
}
read_sdc $::env(RDS_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

source [file join [file dirname [info script]] held_route.tcl]

# DETAILED ROUTE
# Only the nets that the patch changed are routed: the patch took the wires of every net whose pins it changed
# or moved, and the incremental global route gave them guides. Every other net keeps rev A's wires, held as
# special wires while the router runs (flow/held_route.tcl), so that rev A's routing, and with it the timing
# of every path that the ECO does not touch, carries over. RDS_ECO_REROUTE can name more nets to route again.
# A route of the changed nets with rev A's wires left as regular wires stopped with no access point at
# g_lane[5].u_count_lane.op_wdata[59]/SE (DRT-1231, run eco-b16-5); with the wires held, that pin's net is
# special and its pins need no access of the router.
# Held wires in the new cells: a held net's M1 shape or M1-M2 via that lies within RDS_ECO_HALO um of a cell
# that the patch added or moved (RDS_ECO_CELLS, written by the patch) shorts to that cell's pins or blocks them,
# and the router cannot move a held shape, so such a net is routed again from the start. Releasing every held
# net with M1 or M2 wires beside any cell on a changed net (trial eco-held-2: 8,153 nets) gave the router more
# than it could settle in four iterations; releasing none (trial eco-held-1) left 48 markers that no iteration
# removed.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(RDS_ECO_HALO) * $dbu)}]
set bucket_size [expr {2 * $dbu}]

# A grid of boxes, for the question whether a shape lies on any of them. A box may name a net (the net of a
# cell's pin), which a shape of that same net does not hit.
proc boxes_add {grid_name x1 y1 x2 y2 {net ""}} {
    upvar #0 $grid_name grid
    global bucket_size
    for {set gx [expr {$x1 / $bucket_size}]} {$gx <= $x2 / $bucket_size} {incr gx} {
        for {set gy [expr {$y1 / $bucket_size}]} {$gy <= $y2 / $bucket_size} {incr gy} {
            dict lappend grid $gx,$gy [list $x1 $y1 $x2 $y2 $net]
        }
    }
}
proc boxes_hit {grid_name x1 y1 x2 y2 {net ""}} {
    upvar #0 $grid_name grid
    global bucket_size
    for {set gx [expr {$x1 / $bucket_size}]} {$gx <= $x2 / $bucket_size} {incr gx} {
        for {set gy [expr {$y1 / $bucket_size}]} {$gy <= $y2 / $bucket_size} {incr gy} {
            if {![dict exists $grid $gx,$gy]} {
                continue
            }
            foreach area [dict get $grid $gx,$gy] {
                lassign $area a1 b1 a2 b2 box_net
                if {($net eq "" || $box_net ne $net) && $x1 <= $a2 && $x2 >= $a1 && $y1 <= $b2 && $y2 >= $b1} {
                    return 1
                }
            }
        }
    }
    return 0
}
# The held nets with a shape on the grid's boxes; with low_only, M1 shapes and vias from M1 alone.
proc held_nets_on {grid_name low_only route_nets} {
    global block
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"
                || [dict exists $route_nets [$net getName]]} {
            continue
        }
        foreach shape [held_route_shapes [$net getWire]] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - kind via xy
                lassign $xy x y
                set level [[$via getBottomLayer] getRoutingLevel]
                set box [list $x $y $x $y]
            } else {
                lassign $shape - layer x1 y1 x2 y2
                set level [$layer getRoutingLevel]
                set box [list $x1 $y1 $x2 $y2]
            }
            if {(!$low_only || $level == 1) && [boxes_hit $grid_name {*}$box]} {
                lappend found [$net getName]
                break
            }
        }
    }
    return $found
}

# The pin and obstruction shapes of a placed cell on the routing layers, each as {level net x1 y1 x2 y2}; net is
# the pin's net, or empty for an obstruction. Standard cells stand in R0, MX, MY or R180, and getLocation is the
# lower left corner of the placed cell.
proc cell_shapes {inst} {
    lassign [$inst getLocation] lx ly
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set boxes {}
    foreach mterm [$master getMTerms] {
        set net [[$inst findITerm [$mterm getName]] getNet]
        set name [expr {$net eq "NULL" ? "" : [$net getName]}]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list $box $name]
            }
        }
    }
    foreach box [$master getObstructions] {
        lappend boxes [list $box ""]
    }
    set shapes {}
    foreach entry $boxes {
        lassign $entry box name
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
        }
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        switch -- $orient {
            R0 {}
            MX { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
            MY { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
            R180 {
                lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
                lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
            }
            default { error "eco_route: [$inst getName] stands in $orient" }
        }
        lappend shapes [list [$layer getRoutingLevel] $name [expr {$lx + $x1}] [expr {$ly + $y1}] [expr {$lx + $x2}] [expr {$ly + $y2}]]
    }
    return $shapes
}

# The nets with a wire on a shape of the new cells (one grid a routing level, ::cells_grid_LEVEL, its boxes
# grown by the halo) on its own layer, other than the pin's own net; a via counts on both its layers.
proc nets_on_cell_shapes {levels skip} {
    global block
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"
                || [dict exists $skip [$net getName]]} {
            continue
        }
        set name [$net getName]
        foreach shape [held_route_shapes [$net getWire]] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - kind via xy
                lassign $xy x y
                set hits [list [list [[$via getBottomLayer] getRoutingLevel] $x $y $x $y] \
                    [list [[$via getTopLayer] getRoutingLevel] $x $y $x $y]]
            } else {
                lassign $shape - layer x1 y1 x2 y2
                set hits [list [list [$layer getRoutingLevel] $x1 $y1 $x2 $y2]]
            }
            set hit 0
            foreach entry $hits {
                lassign $entry level x1 y1 x2 y2
                if {$level in $levels && [boxes_hit ::cells_grid_$level $x1 $y1 $x2 $y2 $name]} {
                    set hit 1
                    break
                }
            }
            if {$hit} {
                lappend found $name
                break
            }
        }
    }
    return $found
}
# Reads the patch's list of new and moved cells into the bounding-box grid and the shape grids.
proc read_new_cells {grow} {
    global block bucket_size
    set ::new_cell_grid {}
    foreach grid [info globals cells_grid_*] {
        unset ::$grid
    }
    set levels {}
    set count 0
    set channel [open $::env(RDS_ECO_CELLS)]
    foreach line [split [string trim [read $channel]] \n] {
        if {![regexp {^(added|moved) (\S+)$} $line - kind name]} {
            error "eco_route: unparsed line in $::env(RDS_ECO_CELLS): $line"
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco_route: the patch's cell $name is not in the database"
        }
        set box [$inst getBBox]
        boxes_add ::new_cell_grid [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
        foreach shape [cell_shapes $inst] {
            lassign $shape level net x1 y1 x2 y2
            if {![info exists ::cells_grid_$level]} {
                set ::cells_grid_$level {}
                lappend levels $level
            }
            boxes_add ::cells_grid_$level [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] \
                [expr {$y2 + $grow}] $net
        }
        incr count
    }
    close $channel
    return [list $count [lsort -integer $levels]]
}

if {$step eq "route" && $pass == 1} {
    set route_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            dict set route_nets [$net getName] 1
        }
    }
    set changed [dict size $route_nets]

    lassign [read_new_cells $halo] new_cells levels
    set released [held_nets_on ::new_cell_grid 1 $route_nets]
    # A held wire that crosses a new cell's pin or obstruction on its own layer (the scan flops have M2 inside)
    # is a short that the router does not report, since both shapes are fixed for it: run clean-1's rev B
    # routed clean and sign-off's LVS found 22 shorts there, 43 held M2 wires on 19 new scan flops.
    foreach name [nets_on_cell_shapes $levels $route_nets] {
        if {$name ni $released} {
            lappend released $name
        }
    }
    foreach name $released {
        dict set route_nets $name 1
    }
    set released [llength $released]
    puts "eco route: $released held nets with an M1 shape or a via from M1 within $::env(RDS_ECO_HALO) um of the $new_cells cells that the patch added or moved, or a wire on one of their pins or obstructions, are routed again too"
    if {[info exists ::env(RDS_ECO_REROUTE)]} {
        foreach name $::env(RDS_ECO_REROUTE) {
            if {[$block findNet $name] eq "NULL"} {
                error "eco_route: RDS_ECO_REROUTE names $name, which the database lacks"
            }
            dict set route_nets $name 1
        }
    }
    puts "eco route: $changed nets changed by the patch, [expr {[dict size $route_nets] - $changed - $released}] more named to route again"
    write_lines [nets_file] [lsort [dict keys $route_nets]]
    write_lines [pass_file 1 _counts.txt] [list $changed $released [dict size $route_nets]]
} elseif {$step eq "route"} {
    set route_nets {}
    foreach name [read_lines [pass_file $pass _nets.txt]] {
        dict set route_nets $name 1
    }
}

# PASSES OF THE DETAILED ROUTE
# Each pass routes its nets with every other wire held, for at most RDS_ECO_PASS_ITERATIONS iterations of the
# router. Where markers remain, the next pass routes again only the nets that the markers name and every net
# with a wire within RDS_ECO_MARKER_HALO um of a marker, held wires of rev A among them, and holds the rest,
# the wires that the earlier passes laid included. A marker between a routed and a held wire is one that no
# iteration of the router can clear, since it cannot move the held one. A pass that ends with no marker is
# checked (step check), and the markers of that check choose the next pass's nets in the same way.
proc read_markers {report} {
    set markers {}
    if {![file exists $report]} {
        return $markers
    }
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set type ""
    set sources {}
    foreach line $lines {
        if {[regexp {^violation type: (.*)$} $line - type]} {
            set sources {}
        } elseif {[regexp {^\s*srcs: (.*)$} $line - list]} {
            set sources {}
            foreach item [regexp -all -inline {\S+} $list] {
                if {[string match net:* $item]} {
                    lappend sources [string range $item 4 end]
                }
            }
        } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                $line - x1 y1 x2 y2 layer]} {
            lappend markers [list $type $sources $x1 $y1 $x2 $y2 $layer]
        } elseif {[string trim $line] ne ""} {
            error "eco_route: unparsed line in $report: $line"
        }
    }
    return $markers
}
proc write_markers {path markers} {
    set channel [open $path w]
    foreach marker $markers {
        lassign $marker type sources x1 y1 x2 y2 layer
        puts $channel "violation type: $type"
        puts $channel "\tsrcs: [join [lmap name $sources {expr {"net:$name"}}]]"
        puts $channel "\tbbox = ( $x1, $y1 ) - ( $x2, $y2 ) on Layer $layer"
    }
    close $channel
}
proc marker_kinds {markers} {
    set kinds {}
    foreach marker $markers {
        dict incr kinds "[lindex $marker 0] on [lindex $marker 6]"
    }
    return [join [lmap {kind count} $kinds {expr {"$count $kind"}}] {, }]
}
# Writes the next pass's nets, those that the markers name and those with a wire near one, and adds them to
# the list of every net routed. With halo "named", a marker's neighbours count only where it names no net: a
# checker's marker names both nets, and once both are routed the router sees the rule between them (on run
# clean-1's rev B layout the checker's 127 markers named 145 nets, and 1,408 had a wire within 0.3 um).
proc next_pass_nets {markers halo} {
    global block dbu pass
    set marker_halo [expr {round($::env(RDS_ECO_MARKER_HALO) * $dbu)}]
    set ::marker_grid {}
    set next_nets {}
    foreach marker $markers {
        lassign $marker type sources x1 y1 x2 y2 layer
        set named 0
        foreach name $sources {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set next_nets $name 1
                incr named
            }
        }
        if {$halo eq "named" && $named} {
            continue
        }
        boxes_add ::marker_grid [expr {round($x1 * $dbu) - $marker_halo}] [expr {round($y1 * $dbu) - $marker_halo}] \
            [expr {round($x2 * $dbu) + $marker_halo}] [expr {round($y2 * $dbu) + $marker_halo}]
    }
    if {[dict size $::marker_grid]} {
        foreach name [held_nets_on ::marker_grid 0 {}] {
            dict set next_nets $name 1
        }
    }
    puts "eco route: pass [expr {$pass + 1}] routes [dict size $next_nets] nets"
    set all_routed [read_lines [nets_file]]
    write_lines [nets_file] [lsort -unique [concat $all_routed [dict keys $next_nets]]]
    write_lines [pass_file [expr {$pass + 1}] _nets.txt] [lsort [dict keys $next_nets]]
}

set passes $::env(RDS_ECO_PASSES)
if {$step eq "route"} {
    # The router routes along the guides that the database holds; a net without them cannot be routed.
    set unguided [lmap name [dict keys $route_nets] {expr {[llength [[$block findNet $name] getGuides]] ? [continue] : $name}}]
    if {[llength $unguided]} {
        error "eco_route: [llength $unguided] nets to route in pass $pass have no guides: [lrange $unguided 0 9]"
    }
    set drc_report [pass_file $pass _drc.rpt]
    set pass_start [clock seconds]
    set held [held_route_hold $block $route_nets]
    set keepout [held_route_keepout $block $held $::env(RDS_ECO_CLOCK_KEEPOUT)]
    if {[catch {detailed_route -output_drc $drc_report -or_seed $::env(OR_SEED) \
            -droute_end_iter $::env(RDS_ECO_PASS_ITERATIONS) -verbose 1} message]} {
        error "eco_route: the detailed route stopped in pass $pass: $message"
    }
    held_route_keepout_remove $keepout
    held_route_release $held
    set markers [read_markers $drc_report]
    set line [format "pass %d: %d nets routed, %d held, %d router markers, %.1f min" $pass [dict size $route_nets] \
        [llength $held] [llength $markers] [expr {([clock seconds] - $pass_start) / 60.0}]]
    puts "eco route: $line"
    write_lines [pass_file $pass _summary.txt] [list $line [llength $held] [expr {[clock seconds] - $pass_start}]]
    write_db [pass_file $pass .odb]
    if {[llength $markers] == 0} {
        set_next "check $pass"
    } elseif {$pass < $passes} {
        puts "eco route: router markers of pass $pass: [marker_kinds $markers]"
        next_pass_nets $markers all
        set_next "route [expr {$pass + 1}]"
    } else {
        set_next "end $pass"
    }
    exit 0
}

# CHECK OF THE PASS
# The router's checker (drt::check_drc) over the whole die, every wire regular. It works in tiles of the
# global-route grid and also reports markers where a tile's edge cuts a shape (on rev B's layout of run clean-1,
# 126 in one 60 um square on the route's own grid of 0.57 um, most of them one net's "Metal Spacing" along a
# tile's edge). So the check lays a coarser grid (RDS_ECO_CHECK_GCELLS of the route's cells a side) and, where
# it finds markers, checks again on a grid of another step, with strips shifted by half a strip, that shares no
# tile edge with the first inside the die; only the markers that both find (same rule, layer and overlapping
# box) count. The die is checked in strips RDS_ECO_CHECK_STRIP um wide, one call each, since the checker keeps
# what it reads: one call over the whole die passed 35 GB, one strip 30 um wide took 8 GB and under two minutes
# at eight threads. This session does not write its database, so the route's grid stays as it was.
proc check_die {name step_x step_y offset} {
    global block dbu
    set grid [$block getGCellGrid]
    set die [$block getDieArea]
    $grid resetGrid
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step_x + 1}] $step_x
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step_y + 1}] $step_y
    set width [expr {round($::env(RDS_ECO_CHECK_STRIP) * $dbu)}]
    set markers {}
    set strip 0
    for {set x [expr {[$die xMin] - $offset}]} {$x < [$die xMax]} {incr x $width} {
        incr strip
        set box [list [expr {max($x, [$die xMin])}] [$die yMin] [expr {min($x + $width, [$die xMax])}] [$die yMax]]
        set report [pass_file $::pass _$name-$strip.rpt]
        file delete $report
        drt::check_drc -box $box -output_file $report -marker_name $name-$strip
        set found [read_markers $report]
        set category [$block findMarkerCategory $name-$strip]
        set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
        if {$count != [llength $found]} {
            error "eco_route: the checker counted $count markers and $report holds [llength $found]"
        }
        lappend markers {*}$found
    }
    puts "eco route: check $name of pass $::pass: [llength $markers] markers in $strip strips"
    return $markers
}
if {$step eq "check"} {
    set check_start [clock seconds]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "eco_route: the database of pass $pass has no global-route grid"
    }
    foreach net [$block getNets] {
        $net clearGuides
    }
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set gcells $::env(RDS_ECO_CHECK_GCELLS)
    set step_x [expr {$gcells * ([lindex $xs 1] - [lindex $xs 0])}]
    set step_y [expr {$gcells * ([lindex $ys 1] - [lindex $ys 0])}]
    set first [check_die check1 $step_x $step_y 0]
    set markers {}
    if {[llength $first]} {
        set second [check_die check2 [expr {$step_x + $step_x / 3 + 7}] [expr {$step_y + $step_y / 3 + 7}] \
            [expr {round($::env(RDS_ECO_CHECK_STRIP) * $dbu / 2)}]]
        foreach marker $first {
            lassign $marker type - x1 y1 x2 y2 layer
            foreach other $second {
                lassign $other other_type - a1 b1 a2 b2 other_layer
                if {$type eq $other_type && $layer eq $other_layer && $x1 <= $a2 && $x2 >= $a1 && $y1 <= $b2 && $y2 >= $b1} {
                    lappend markers $marker
                    break
                }
            }
        }
        puts "eco route: check of pass $pass: [llength $first] markers on the first grid, [llength $second] on the second, [llength $markers] on both"
    }
    write_markers [pass_file $pass _check.rpt] $markers
    set line [format "check of pass %d: %d markers, %.1f min" $pass [llength $markers] \
        [expr {([clock seconds] - $check_start) / 60.0}]]
    puts "eco route: $line"
    write_lines [pass_file $pass _check.txt] [list $line [llength $markers] [expr {[clock seconds] - $check_start}]]
    if {[llength $markers] && $pass < $passes} {
        puts "eco route: checker markers of pass $pass: [marker_kinds $markers]"
        next_pass_nets $markers named
        set_next "route [expr {$pass + 1}]"
    } else {
        set_next "end $pass"
    }
    exit 0
}

# END OF THE ROUTE
set all_routed [read_lines [nets_file]]
lassign [read_lines [pass_file 1 _counts.txt]] changed released first_pass_nets
set pass_log {}
set route_seconds 0
for {set done 1} {$done <= $pass} {incr done} {
    lassign [read_lines [pass_file $done _summary.txt]] line held_count seconds
    lappend pass_log $line
    incr route_seconds $seconds
    if {$done == 1} {
        set held_first $held_count
    }
    if {[file exists [pass_file $done _check.txt]]} {
        lassign [read_lines [pass_file $done _check.txt]] line - seconds
        lappend pass_log $line
        incr route_seconds $seconds
    }
}
set route_minutes [expr {$route_seconds / 60.0}]
# Nets that kept every wire of rev A: those held in the first pass and never routed in a later one.
set kept [expr {$held_first - ([llength $all_routed] - $first_pass_nets)}]

# Every signal net of more than one pin has its wire again.
set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
set router_markers [llength [read_markers [pass_file $pass _drc.rpt]]]
# The last pass's check; a pass that ended with router markers was not checked, which fails too.
if {[file exists [pass_file $pass _check.rpt]]} {
    set checker_markers [llength [read_markers [pass_file $pass _check.rpt]]]
    set checker_line "checker markers $checker_markers"
} else {
    set checker_markers -1
    set checker_line "checker markers: not run, since the last pass left router markers"
}
# No wire may lie on a pin or obstruction of a new cell other than its own pin's net: the router does not
# report a held wire there.
lassign [read_new_cells 0] - levels
set on_cells [nets_on_cell_shapes $levels {}]
check_antennas -report_file [file join $reports $prefix\_antennas.log]

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set summary [open $::env(RDS_ECO_SUMMARY) w]
puts $summary "eco detailed route ($prefix), [clock format [clock seconds] -gmt 1 -format {%Y-%m-%d %H:%M UTC}]"
puts $summary "nets routed [llength $all_routed] ($changed changed, $released held nets in the new cells, [expr {$first_pass_nets - $changed - $released}] more named, [expr {[llength $all_routed] - $first_pass_nets}] at markers of earlier passes), nets that kept every wire $kept"
foreach line $pass_log {
    puts $summary $line
}
puts $summary [format "detailed route and checks %.1f min" $route_minutes]
puts $summary "router markers $router_markers"
puts $summary $checker_line
puts $summary "nets without wire [llength $unrouted][expr {[llength $unrouted] ? ": [lrange $unrouted 0 9]" : ""}]"
puts $summary "nets with a wire on a new cell's pin or obstruction [llength $on_cells][expr {[llength $on_cells] ? ": [lrange $on_cells 0 9]" : ""}]"
set failed [expr {($router_markers != 0) + ($checker_markers != 0) + ([llength $unrouted] != 0) + ([llength $on_cells] != 0)}]
puts $summary "checks: [expr {$failed == 0 ? "all passed" : "$failed failed"}]"
close $summary
write_db $::env(RDS_ECO_OUTPUT)
set_next done

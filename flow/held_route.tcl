# HELD ROUTE
# Detailed routing of some nets of a routed layout with every other wire held where it is. The router moves
# the wires of every regular net that it reads, whatever their wire type, so each held net is made special
# for the router's run: its wire is detached and kept aside, and its shapes stand in as special wires, which
# the router neither moves nor routes and treats as fixed shapes. After the run the special wires go, the
# nets are regular again, and each takes back its own wire unchanged. The nets to route lose their wires and
# are routed along the guides that the database holds for them. The router reads the guides of every net and
# stops on those of a special net (DRT-0218), so each held net's guides are kept aside with its wire and put
# back after the run. The router also gives every pin the access point that the database stored for it and
# then computes access points again, but only for the pins of the nets that it routes; the others keep
# pointers to the access points that it replaced, and writing them back crashed the session (signal 11 in
# dbITerm::setAccessPoint). So the stored access points go before the run, and the router writes new ones.

# Every shape of a wire, each via as {via name x y} and each rectangle as {layer x1 y1 x2 y2}.
proc held_route_shapes {wire} {
    set shapes {}
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $paths $wire
    while {[odb::dbWirePathItr_getNextPath $paths $path]} {
        while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set kind tech
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                    set kind block
                }
                lappend shapes [list via $kind $via [$shape getViaXY]]
            } else {
                lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    odb::delete_dbWirePathItr $paths
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    return $shapes
}

# Holds every routed signal net that is not named in the dictionary route_nets, and takes the wires of the
# named ones. Returns the held nets, for held_route_release.
proc held_route_hold {block route_nets} {
    set held {}
    set shapes 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        if {[dict exists $route_nets [$net getName]]} {
            odb::dbWire_destroy $wire
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [held_route_shapes $wire] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - kind via xy
                odb::dbSBox_create $swire $via {*}$xy COREWIRE
            } else {
                lassign $shape - layer x1 y1 x2 y2
                # A special wire's end is cut at its rectangle (shape type other than NONE), and its width is the
                # rectangle's short side.
                set direction [expr {$x2 - $x1 >= $y2 - $y1 ? 1 : 2}]
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE $direction
            }
            incr shapes
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        $net clearGuides
        odb::dbWire_detach $wire
        $net setSpecial
        lappend held [list $net $wire $swire $guides]
    }
    set access_points 0
    foreach access_point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $access_point
        incr access_points
    }
    puts "held route: [llength $held] nets held with $shapes shapes, $access_points stored access points dropped"
    return $held
}

# CLOCK KEEP-OUT
# Held clock wires on routing level min_level and above get a routing obstruction on their own layer, grown
# on every side by one pitch less half the layer's width, so that no wire that the router lays runs on the
# track next to a held clock wire; the second track stays free. On run clean-1's second rev B route the
# trunk clknet_0_core_clk_regs kept every wire and still gained 1.2 fF, 1.4 fF of it coupling to net9085,
# a net routed again at a checker's marker that ran on the M5 tracks on both sides of the trunk for about
# 14 um, and the trunk's latest register came 3.1 ps later at SS. Clock wires within a macro's outline grown
# by one micron keep no keep-out, since the macros' pins sit on M4 side by side with their clock pin.
# A min_level of 0 lays no keep-out. Returns the obstructions, for held_route_keepout_remove.
proc held_route_keepout {block held min_level} {
    if {$min_level <= 0} {
        return {}
    }
    set tech [$block getTech]
    set dbu [$block getDbUnitsPerMicron]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] \
                [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]]
        }
    }
    set obstructions {}
    set nets 0
    foreach entry $held {
        lassign $entry net wire
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set count 0
        foreach shape [held_route_shapes $wire] {
            if {[lindex $shape 0] ne "rect"} {
                continue
            }
            lassign $shape - layer x1 y1 x2 y2
            if {[$layer getRoutingLevel] < $min_level} {
                continue
            }
            set in_macro 0
            foreach box $macros {
                lassign $box a1 b1 a2 b2
                if {$x1 <= $a2 && $x2 >= $a1 && $y1 <= $b2 && $y2 >= $b1} {
                    set in_macro 1
                    break
                }
            }
            if {$in_macro} {
                continue
            }
            set grow [expr {[$layer getPitch] - [$layer getWidth] / 2}]
            lappend obstructions [odb::dbObstruction_create $block $layer [expr {$x1 - $grow}] [expr {$y1 - $grow}] \
                [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
            incr count
        }
        if {$count} {
            incr nets
        }
    }
    puts "held route: clock keep-out of [llength $obstructions] obstructions along $nets held clock nets, routing level $min_level and above"
    return $obstructions
}

proc held_route_keepout_remove {obstructions} {
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    puts "held route: [llength $obstructions] keep-out obstructions removed"
}

proc held_route_release {held} {
    foreach entry $held {
        lassign $entry net wire swire guides
        odb::dbSWire_destroy $swire
        $net clearSpecial
        odb::dbWire_attach $wire $net
        # dbGuide_create puts each guide at the head of the net's list: in reverse, the list keeps its order. In
        # another order, a second route of such a net stopped on DRT-0218 (guide not connected to the design).
        foreach guide [lreverse $guides] {
            lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
            set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
            $created setIsJumper $jumper
            $created setIsConnectedToTerm $connected
        }
    }
    puts "held route: [llength $held] nets released with their own wires"
}

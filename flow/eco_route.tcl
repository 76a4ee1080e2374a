# LOAD
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RDS_ECO_INPUT)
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
set drc_report $::env(RDS_ECO_REPORTS)/eco_route_drc.rpt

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

# Held wires at the changed pins: the patch's cells sit where rev A's wires may run, and the router cannot move
# a held wire off a pin or out of a new cell. A held net with a shape on M1 or M2, or a via from either, within
# RDS_ECO_HALO um of a cell that has a pin on a changed net is routed again too. Without this, the trial route
# eco-held-1 stayed at 48 markers from its fifth iteration on.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(RDS_ECO_HALO) * $dbu)}]
set bucket_size [expr {2 * $dbu}]
set boxes {}
set seen {}
dict for {name -} $route_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        set box [$inst getBBox]
        set area [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        lassign $area x1 y1 x2 y2
        for {set gx [expr {$x1 / $bucket_size}]} {$gx <= $x2 / $bucket_size} {incr gx} {
            for {set gy [expr {$y1 / $bucket_size}]} {$gy <= $y2 / $bucket_size} {incr gy} {
                dict lappend boxes $gx,$gy $area
            }
        }
    }
}
proc near_changed_pin {x1 y1 x2 y2} {
    global boxes bucket_size
    for {set gx [expr {$x1 / $bucket_size}]} {$gx <= $x2 / $bucket_size} {incr gx} {
        for {set gy [expr {$y1 / $bucket_size}]} {$gy <= $y2 / $bucket_size} {incr gy} {
            if {![dict exists $boxes $gx,$gy]} {
                continue
            }
            foreach area [dict get $boxes $gx,$gy] {
                lassign $area a1 b1 a2 b2
                if {$x1 <= $a2 && $x2 >= $a1 && $y1 <= $b2 && $y2 >= $b1} {
                    return 1
                }
            }
        }
    }
    return 0
}
set released 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"
            || [dict exists $route_nets [$net getName]]} {
        continue
    }
    foreach shape [held_route_shapes [$net getWire]] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape - kind via xy
            lassign $xy x y
            if {[[$via getBottomLayer] getRoutingLevel] <= 2 && [near_changed_pin $x $y $x $y]} {
                dict set route_nets [$net getName] 1
                incr released
                break
            }
        } else {
            lassign $shape - layer x1 y1 x2 y2
            if {[$layer getRoutingLevel] <= 2 && [near_changed_pin $x1 $y1 $x2 $y2]} {
                dict set route_nets [$net getName] 1
                incr released
                break
            }
        }
    }
}
puts "eco route: $released held nets with wires on M1 or M2 within $::env(RDS_ECO_HALO) um of [dict size $seen] cells on changed nets are routed again too"
if {[info exists ::env(RDS_ECO_REROUTE)]} {
    foreach name $::env(RDS_ECO_REROUTE) {
        if {[$block findNet $name] eq "NULL"} {
            error "eco_route: RDS_ECO_REROUTE names $name, which the database lacks"
        }
        dict set route_nets $name 1
    }
}
puts "eco route: $changed nets changed by the patch, [expr {[dict size $route_nets] - $changed - $released}] more named to route again"
set channel [open $::env(RDS_ECO_REPORTS)/eco_route_nets.txt w]
puts $channel [join [lsort [dict keys $route_nets]] \n]
close $channel
set held [held_route_hold $block $route_nets]
set route_start [clock seconds]
if {[catch {detailed_route -output_drc $drc_report -or_seed $::env(OR_SEED) \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]} {
    error "eco_route: the detailed route stopped: $message"
}
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
held_route_release $held

# Every signal net of more than one pin has its wire again.
set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [llength [lsearch -all [split [read $channel] \n] "violation type:*"]]
    close $channel
}
check_antennas -report_file $::env(RDS_ECO_REPORTS)/eco_route_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set summary [open $::env(RDS_ECO_SUMMARY) w]
puts $summary "eco detailed route, [clock format [clock seconds] -gmt 1 -format {%Y-%m-%d %H:%M UTC}]"
puts $summary "nets routed [dict size $route_nets] ($changed changed by the patch, $released beside their pins), nets that kept every wire [llength $held]"
puts $summary [format "detailed route %.1f min" $route_minutes]
puts $summary "router markers $markers"
puts $summary "nets without wire [llength $unrouted][expr {[llength $unrouted] ? ": [lrange $unrouted 0 9]" : ""}]"
set failed [expr {($markers != 0) + ([llength $unrouted] != 0)}]
puts $summary "checks: [expr {$failed == 0 ? "all passed" : "$failed failed"}]"
close $summary
write_db $::env(RDS_ECO_OUTPUT)

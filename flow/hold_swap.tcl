# SWAPS ON THE ROUTED LAYOUT
# A session of its own between the routed database and the final report: it reads the routed database and its
# extraction (flow/extract.tcl) at the three sign-off corners, and writes the list of cell swaps that the final
# report's PRE hook (flow/final_setup.tcl) applies before the final database is written. Every swap keeps the
# cell's outline and lands the routed wires on the new cell's pins as on the old one's, so no wire changes.
# The post-route repair plans hold on the extraction before its own full reroute, and the reroute moves the
# figures: in run repair-b16-8 the repair planned +3.2 ps of hold at FF with its 3 ps margin, and sign-off then
# read -2.7 ps at FF (g_lane[0].u_count_lane.threshold[17]/SI), -0.8 ps at TT (threshold[25]/SI, a path with
# no buffer) and one pin 2.7 ps over the slew limit at SS (place9146/A).
# - Hold: an endpoint under RDS_HOLD_SWAP_MARGIN at any corner gets one BUFx2 buffer of its data path
#   exchanged for the delay cell HB2xp67 of the same size, taken back if the setup slack through it falls
#   under swap_setup_guard.
# - Hold without such a buffer: the clock buffer that drives the endpoint's register alone with at most
#   leaf_loads others takes its LVT flavour, which moves that leaf earlier; it is taken back unless the
#   leaf's registers all keep swap_hold_floor and gain, and the leaf stays later than the earliest core_clk
#   register at SS.
# - Slew: a pin over Liberty's slew limit at SS gets its net's driver in the LVT flavour, taken back if the
#   hold slack at the driver's loads then falls under swap_hold_floor.
# LOAD
set swap_corners {WC TC BC}
define_corners {*}$swap_corners
foreach corner $swap_corners {
    set libraries [expr {$corner eq "TC" ? [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] : $::env(${corner}_LIB_FILES)}]
    foreach lib $libraries {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(RDS_HOLD_ODB)
read_sdc $::env(RDS_HOLD_SDC)
source [file join [file dirname [info script]] derates.tcl]
# Each corner reads the extraction for itself: read once in a two-corner session, the fast corner's hold came
# out 3.8 ps worse than sign-off's (-6.5 against -2.7 ps at g_lane[0].u_count_lane.threshold[17]/SI).
foreach corner $swap_corners {
    read_spef -corner $corner $::env(RDS_HOLD_SPEF)
}
set_propagated_clock [all_clocks]
# Both sign-off modes hold the scan enable constant, so its paths, which the flow leaves free, are not judged.
set_false_path -from [get_ports scan_en]

set hold_swap_margin $::env(RDS_HOLD_SWAP_MARGIN)
set swap_setup_guard 5.0
set hold_swap_from BUFx2_ASAP7_75t_R
set hold_swap_to HB2xp67_ASAP7_75t_R
set hold_swap_rounds 6
set leaf_loads 8
# A leaf or slew swap is kept only where the hold slack that it touches stays above this floor, in ps.
set swap_hold_floor 1.0
# RDS_SWAP_CLOCK = 0 leaves the clock cells as they are, for rev B, whose clock tree is frozen.
set swap_clock $::env(RDS_SWAP_CLOCK)

proc hold_swap_log {text} {
    puts "hold swap: $text"
}

# The rectangle of a master's shape in the die, for the orientations that rows give.
proc hold_swap_place {inst x0 y0 x1 y1} {
    set box [$inst getBBox]
    set bx [$box xMin]
    set by [$box yMin]
    set width [expr {[$box xMax] - $bx}]
    set height [expr {[$box yMax] - $by}]
    switch [$inst getOrient] {
        R0 { return [list [expr {$bx + $x0}] [expr {$by + $y0}] [expr {$bx + $x1}] [expr {$by + $y1}]] }
        MX { return [list [expr {$bx + $x0}] [expr {$by + $height - $y1}] [expr {$bx + $x1}] [expr {$by + $height - $y0}]] }
        MY { return [list [expr {$bx + $width - $x1}] [expr {$by + $y0}] [expr {$bx + $width - $x0}] [expr {$by + $y1}]] }
        R180 { return [list [expr {$bx + $width - $x1}] [expr {$by + $height - $y1}] [expr {$bx + $width - $x0}] [expr {$by + $height - $y0}]] }
        default { error "hold_swap: orientation [$inst getOrient] of [$inst getName] is not handled" }
    }
}

# The M1 rectangles of a master's pin, placed like the instance.
proc hold_swap_pin_shapes {inst master pin} {
    set shapes {}
    set mterm [$master findMTerm $pin]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M1"} {
                lappend shapes [hold_swap_place $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

proc hold_swap_overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc hold_swap_inside {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

# The M1 rectangles of a master's other pins and obstructions, placed like the instance.
proc hold_swap_foreign_shapes {inst master pin} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] eq $pin} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M1"} {
                    lappend shapes [hold_swap_place $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq "M1"} {
            lappend shapes [hold_swap_place $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

proc hold_swap_covered {x y shapes} {
    foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# The gap between two rectangles (0 where they touch or overlap).
proc hold_swap_gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
    set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
    return [expr {max($dx, $dy)}]
}

# Whether the routed wires of the instance's nets still land on the new master's pins as they landed on the
# old one's. Every M1 box of a V1 via inside the instance's outline must be covered by the new master's pin of
# its own net exactly where the old master's pin covered it (on a 1 nm raster), so that its overhang is the
# one the router drew and checked, and it must keep hold_swap_spacing from every other M1 shape of the new
# master. No patch (a rectangle in the wire) may lie on M1 near the instance, since its extent is not decoded
# here.
set hold_swap_spacing 18
proc hold_swap_fits {inst old_master new_master} {
    set outline [$inst getBBox]
    set area [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
    foreach pin {A Y} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            return 0
        }
        set old_shapes [hold_swap_pin_shapes $inst $old_master $pin]
        set new_shapes [hold_swap_pin_shapes $inst $new_master $pin]
        set foreign [hold_swap_foreign_shapes $inst $new_master $pin]
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        set layer ""
        set x 0
        set y 0
        while {1} {
            set op [$decoder next]
            if {$op == 12} {
                break
            }
            if {$op == 0 || $op == 1 || $op == 2} {
                catch {set layer [[$decoder getLayer] getName]}
            } elseif {$op == 4 || $op == 5} {
                lassign [$decoder getPoint] x y
            } elseif {$op == 7} {
                lassign [$decoder getPoint] x y
                set via [$decoder getTechVia]
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getName] ne "M1"} {
                        continue
                    }
                    set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    if {![hold_swap_overlaps $rect $area]} {
                        continue
                    }
                    foreach shape $foreign {
                        if {[hold_swap_gap $rect $shape] < $::hold_swap_spacing} {
                            return 0
                        }
                    }
                    lassign $rect rx0 ry0 rx1 ry1
                    for {set px $rx0} {$px < $rx1} {incr px} {
                        for {set py $ry0} {$py < $ry1} {incr py} {
                            if {[hold_swap_covered [expr {$px + 0.5}] [expr {$py + 0.5}] $old_shapes] !=
                                    [hold_swap_covered [expr {$px + 0.5}] [expr {$py + 0.5}] $new_shapes]} {
                                return 0
                            }
                        }
                    }
                }
                set layer [[$via getTopLayer] getName]
            } elseif {$op == 6} {
                # A block via is not decoded here.
                return 0
            } elseif {$op == 8 && $layer eq "M1"} {
                lassign $area ax0 ay0 ax1 ay1
                if {$x > $ax0 - 300 && $x < $ax1 + 300 && $y > $ay0 - 300 && $y < $ay1 + 300} {
                    return 0
                }
            }
        }
    }
    return 1
}

# The BUFx2 buffers on a hold path's data part, from the endpoint back to the launching register.
proc hold_swap_candidates {path_end} {
    set candidates {}
    set pins [[$path_end path] pins]
    foreach pin [lrange $pins 1 end] {
        set cell [get_cells -of_objects $pin]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} $master]} {
            break
        }
        if {[get_property $pin direction] eq "output" && $master eq $::hold_swap_from} {
            lappend candidates [get_full_name $cell]
        }
    }
    return $candidates
}

proc hold_swap_endpoints {} {
    return [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $::hold_swap_margin -sort_by_slack]
}

# The same cell in the LVT flavour, where its M1 pins and obstructions are the RVT cell's.
proc lvt_master {master} {
    set name [$master getName]
    if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} lvt]} {
        return NULL
    }
    set other [[ord::get_db] findMaster $lvt]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
        return NULL
    }
    foreach m [list $master $other] {
        set shapes {}
        foreach mterm [$m getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        foreach box [$m getObstructions] {
            if {[string match M* [[$box getTechLayer] getName]] || [string match V* [[$box getTechLayer] getName]]} {
                lappend shapes [list OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend layouts [lsort $shapes]
    }
    if {[lindex $layouts 0] ne [lindex $layouts 1]} {
        return NULL
    }
    return $other
}

proc lib_cell {name} {
    return [lindex [get_lib_cells */$name] 0]
}

proc min_slack {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The registers' data and output pins on a clock net.
proc leaf_pins {net} {
    set pins {}
    foreach load [get_pins -of_objects $net -filter direction==input] {
        set cell [get_cells -of_objects $load]
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] ne "input" || [get_full_name $pin] ne [get_full_name $load]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc earliest_leaf_arrival {} {
    set earliest 1e9
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        set time [get_property $pin arrival_max_rise]
        if {[string is double -strict $time] && $time < $earliest} {
            set earliest $time
        }
    }
    return $earliest
}

set swaps {}
set block [ord::get_db_block]
set db [ord::get_db]
set to_master [$db findMaster $hold_swap_to]
set from_master [$db findMaster $hold_swap_from]
if {$to_master eq "NULL" || $from_master eq "NULL"} {
    error "hold_swap: $hold_swap_from or $hold_swap_to is not in the libraries"
}
set to_cell [lib_cell $hold_swap_to]
set from_cell [lib_cell $hold_swap_from]
set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
hold_swap_log [format "before: hold WNS %.1f ps, %d endpoints under %.1f ps" $worst \
    [llength [hold_swap_endpoints]] $hold_swap_margin]
set refused {}
set leaves_swapped {}
if {$hold_swap_margin > 0} {
    for {set round 1} {$round <= $hold_swap_rounds} {incr round} {
        # The path ends go stale once a swap updates the timing, so each round reads them first. An endpoint
        # that shares a buffer with a path already mended in this round waits for the next round.
        set ends {}
        foreach path_end [hold_swap_endpoints] {
            lappend ends [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}] \
                [hold_swap_candidates $path_end]]
        }
        if {![llength $ends]} {
            break
        }
        set changed 0
        set touched {}
        foreach entry $ends {
            lassign $entry endpoint slack candidates
            set shared 0
            foreach name $candidates {
                if {[dict exists $touched $name]} {
                    set shared 1
                }
            }
            if {$shared} {
                continue
            }
            foreach name $candidates {
                dict set touched $name 1
            }
            set done 0
            foreach name $candidates {
                if {[dict exists $refused $name]} {
                    continue
                }
                set sta_inst [sta::find_instance $name]
                set inst [sta::sta_to_db_inst $sta_inst]
                if {![hold_swap_fits $inst $from_master $to_master]} {
                    dict set refused $name "pins"
                    continue
                }
                replace_cell $sta_inst $to_cell
                set setup [get_property [get_pins -of_objects $sta_inst -filter direction==output] slack_max]
                if {$setup < $swap_setup_guard} {
                    replace_cell $sta_inst $from_cell
                    dict set refused $name "setup"
                    continue
                }
                dict set refused $name "swapped"
                dict set swaps [$inst getName] $hold_swap_to
                set changed 1
                set done 1
                hold_swap_log [format "round %d: %s (%.1f ps) takes %s at %s, setup through it %.1f ps" \
                    $round $endpoint $slack $hold_swap_to $name $setup]
                break
            }
            if {$done} {
                continue
            }
            # No buffer to swap: the register's own clock leaf, if small, is moved earlier.
            set register [get_cells -of_objects [get_pins $endpoint]]
            set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
            if {![llength $clock_pin]} {
                hold_swap_log [format "round %d: %s (%.1f ps) has no buffer to swap and no CLK pin" $round $endpoint $slack]
                continue
            }
            set net [get_nets -of_objects $clock_pin]
            set driver [get_cells -of_objects [get_pins -of_objects $net -filter direction==output]]
            set driver_name [get_full_name $driver]
            set loads [llength [get_pins -of_objects $net -filter direction==input]]
            set master [[sta::sta_to_db_inst $driver] getMaster]
            set lvt [lvt_master $master]
            if {!$swap_clock || [dict exists $leaves_swapped $driver_name] || $loads > $leaf_loads || $lvt eq "NULL" ||
                    ![string match BUF* [$master getName]]} {
                hold_swap_log [format "round %d: %s (%.1f ps) has no buffer or clock leaf to swap" $round $endpoint $slack]
                continue
            }
            set earliest [earliest_leaf_arrival]
            replace_cell $driver [lib_cell [$lvt getName]]
            set leaf_hold [min_slack [leaf_pins $net]]
            set leaf_time [get_property $clock_pin arrival_max_rise]
            if {$leaf_hold < $swap_hold_floor || $leaf_hold <= $slack || $leaf_time <= $earliest} {
                replace_cell $driver [lib_cell [$master getName]]
                dict set leaves_swapped $driver_name refused
                hold_swap_log [format "round %d: %s (%.1f ps): leaf driver %s refused (leaf hold %.1f ps, clock %.1f ps against the earliest %.1f ps)" \
                    $round $endpoint $slack $driver_name $leaf_hold $leaf_time $earliest]
                continue
            }
            dict set leaves_swapped $driver_name swapped
            dict set swaps [[sta::sta_to_db_inst $driver] getName] [$lvt getName]
            set changed 1
            hold_swap_log [format "round %d: %s (%.1f ps): leaf driver %s takes %s, leaf hold %.1f ps" \
                $round $endpoint $slack $driver_name [$lvt getName] $leaf_hold]
        }
        if {!$changed} {
            break
        }
    }
}

# SLEW
# The pins that OpenSTA's own report lists over their slew limit.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set lines [lsearch -all -inline [split [sta::redirect_string_end] \n] "*(VIOLATED)*"]
    return [lsort -unique [lmap line $lines {lindex $line 0}]]
}
set slew_swaps 0
set slew_left {}
foreach pin [slew_violators] {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver_pin [get_pins -of_objects $net -filter direction==output]
    if {[llength $driver_pin] != 1} {
        lappend slew_left $pin
        continue
    }
    set driver [get_cells -of_objects $driver_pin]
    if {![llength $driver]} {
        lappend slew_left $pin
        continue
    }
    set name [[sta::sta_to_db_inst $driver] getName]
    set master [[sta::sta_to_db_inst $driver] getMaster]
    set lvt [lvt_master $master]
    if {$lvt eq "NULL" || [dict exists $swaps $name]} {
        lappend slew_left $pin
        continue
    }
    replace_cell $driver [lib_cell [$lvt getName]]
    # A faster driver comes sooner at its loads, and a faster register also asks for more hold at its inputs.
    set hold [min_slack [concat [get_pins -of_objects $net -filter direction==input] \
        [get_pins -of_objects $driver -filter direction==input]]]
    if {$hold < $swap_hold_floor} {
        replace_cell $driver [lib_cell [$master getName]]
        lappend slew_left $pin
        continue
    }
    dict set swaps $name [$lvt getName]
    incr slew_swaps
    hold_swap_log [format "slew at %s: driver %s takes %s, hold at its loads and inputs %.1f ps" $pin $name [$lvt getName] $hold]
}

set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
set refused_pins [llength [lsearch -all [dict values $refused] pins]]
set refused_setup [llength [lsearch -all [dict values $refused] setup]]
hold_swap_log [format "after: %d swaps, %d of them for slew (%d buffers refused for their pins, %d for setup), hold WNS %.1f ps, %d endpoints under %.1f ps, %d slew pins left" \
    [dict size $swaps] $slew_swaps $refused_pins $refused_setup $worst [llength [hold_swap_endpoints]] $hold_swap_margin \
    [llength [slew_violators]]]
set channel [open $::env(RDS_HOLD_SWAPS) w]
puts $channel "# Cell swaps for the final report, written by flow/hold_swap.tcl (instance as the database names it, new master)."
dict for {name master} $swaps {
    puts $channel [list $name $master]
}
close $channel

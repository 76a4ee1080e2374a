set limit [expr {[info exists ::env(RDS_SKEW_LIMIT)] ? $::env(RDS_SKEW_LIMIT) : 80.0}]
set window [expr {[info exists ::env(RDS_PORT_WINDOW)] ? $::env(RDS_PORT_WINDOW) : 55.0}]
set corners {WC TC BC}

# The measuring sessions take the thread count of this one.
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# EVERY CORNER IN A SESSION OF ITS OWN
# With several corners loaded, latencies mix them, so each corner is measured alone as sign-off does.
if {![info exists ::env(RDS_CORNER)]} {
    set failures 0
    foreach corner $corners {
        set ::env(RDS_CORNER) $corner
        if {[catch {exec openroad -no_init -threads $threads -exit [info script] 2>@1} output]} {
            puts [join [lsearch -all -inline -regexp [split $output \n] {Error|ERROR}] \n]
            puts "FAIL clock_skew $corner: the measuring session stopped"
            incr failures
            continue
        }
        set found 0
        foreach line [split $output \n] {
            if {[string match "clock_skew *" $line] || [string match "  *" $line]} {
                puts $line
            }
            if {[regexp {^clock_skew \S+ (PASS|FAIL)} $line -> verdict]} {
                set found 1
                incr failures [expr {$verdict eq "FAIL"}]
            }
        }
        if {!$found} {
            puts $output
            puts "FAIL clock_skew $corner: no result line"
            incr failures
        }
    }
    unset ::env(RDS_CORNER)
    if {$failures} {
        puts "clock_skew: $failures of [llength $corners] corners failed"
        exit 1
    }
    puts "clock_skew: every corner within [format %.0f $limit] ps"
    exit 0
}

# LIBRARIES AND LAYOUT
set corner $::env(RDS_CORNER)
foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(RDS_ODB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(RDS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# PARASITICS
# The SPEF that the flow wrote, or a fresh extraction of the routed wires, or the estimate of placement.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# RDS_PARASITICS=global_route takes the global route's estimate, vias included, to compare the stages.
if {[info exists ::env(RDS_PARASITICS)] && $::env(RDS_PARASITICS) eq "global_route"} {
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
} elseif {[info exists ::env(RDS_SPEF)] && $::env(RDS_SPEF) ne ""} {
    read_spef $::env(RDS_SPEF)
    set parasitics "SPEF [file tail $::env(RDS_SPEF)]"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ARRIVALS
# Every clock pin of core_clk but the clock gates' is a sink: the flops and the SRAMs.
source [file join [file dirname [file normalize [info script]]] trace.tcl]

set flops {}
set srams {}
set unclocked {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {[string match */ICG* $cell]} {
        continue
    }
    set time [arrival $pin]
    if {$time eq ""} {
        lappend unclocked [get_full_name $pin]
    } elseif {[string match */fakeram* $cell]} {
        dict set srams [get_full_name $pin] $time
    } else {
        dict set flops [get_full_name $pin] $time
    }
}
if {[dict size $flops] < 1000} {
    puts "clock_skew $corner FAIL only [dict size $flops] clocked flops on core_clk"
    exit 0
}

if {[dict size $srams] != 21} {
    puts "clock_skew $corner FAIL [dict size $srams] SRAM clock pins on core_clk, not 21"
    exit 0
}
set sinks [dict merge $flops $srams]
set times [dict values $sinks]
set earliest [tcl::mathfunc::min {*}$times]
set latest [tcl::mathfunc::max {*}$times]
set skew [expr {$latest - $earliest}]
set first [lindex [lsort -real -stride 2 -index 1 $sinks] 0]
set last [lindex [lsort -real -decreasing -stride 2 -index 1 $sinks] 0]

# Port budgets count from the flops' mean.
set flop_times [dict values $flops]
set mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
set flop_spread [expr {[tcl::mathfunc::max {*}$flop_times] - [tcl::mathfunc::min {*}$flop_times]}]
set sram_times [dict values $srams]

# REGISTERS ON PORT PATHS
# Flops reached from the data inputs, or reaching the outputs, through logic alone. The scan enable and the
# clocks are left out.
proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc port_flops {block forward} {
    set found {}
    set seen {}
    set queue {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $name in {core_clk ring_clk scan_en}} {
            continue
        }
        if {($forward && [$bterm getIoType] eq "INPUT") || (!$forward && [$bterm getIoType] eq "OUTPUT")} {
            lappend queue [$bterm getNet]
        }
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$forward == [$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match SDF* [[$inst getMaster] getName]]} {
                dict set found [$inst getName] 1
            } elseif {[is_logic $inst]} {
                foreach other [$inst getITerms] {
                    if {[$other getSigType] ni {POWER GROUND} && $forward == [$other isOutputSignal]} {
                        lappend queue [$other getNet]
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

set port_pins {}
foreach forward {1 0} {
    foreach name [port_flops $block $forward] {
        set pin "[string map {\\ {}} $name]/CLK"
        if {[dict exists $flops $pin]} {
            dict set port_pins $pin [dict get $flops $pin]
        }
    }
}
set port_offset 0.0
set port_mean $mean
if {[dict size $port_pins]} {
    set port_times [dict values $port_pins]
    set port_mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
    foreach time $port_times {
        set port_offset [expr {max($port_offset, abs($time - $port_mean), abs($time - $mean))}]
    }
}

# RESULT
set passed [expr {$skew <= $limit && [dict size $port_pins] > 0 && $port_offset <= $window && ![llength $unclocked]}]
puts [format "clock_skew %s %s skew %.1f ps (limit %.0f), %d flops and %d SRAMs, latency %.1f to %.1f ps, %s" \
    $corner [expr {$passed ? "PASS" : "FAIL"}] $skew $limit [dict size $flops] [dict size $srams] $earliest \
    $latest $parasitics]
puts [format "  earliest %s, latest %s" [lindex $first 0] [lindex $last 0]]
puts [format "  flops %.1f ps apart, mean %.1f ps; SRAMs %.1f to %.1f ps" $flop_spread $mean \
    [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
puts [format "  %d registers on port paths, mean %.1f ps, farthest %.1f ps from a mean (window %.0f)" \
    [dict size $port_pins] $port_mean $port_offset $window]
dict for {name time} $srams {
    puts [format "  SRAM %s at %.1f ps (%+.1f from the flops' mean)" $name $time [expr {$time - $mean}]]
}
if {[llength $unclocked]} {
    puts "  [llength $unclocked] register clock pins without a clock arrival, such as [lrange $unclocked 0 2]"
}

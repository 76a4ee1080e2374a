# The summary must not cost the stage its database.
set ::rds_stage "global route"
if {[catch {source [file join [file dirname [info script]] stage_figures.tcl]} message]} {
    puts "route_check.tcl: no stage summary: $message"
}

# CLOCK ARRIVALS
# The late clock arrival of every core_clk sink, flops and SRAMs, and the worst slew at the flops' clock pins,
# on the global route's estimate, which counts the vias and the clock's own layers, at the slowest scene.
# Detailed routing waits until the spread lies within the specification's 80 ps of skew and the flops' slew
# within the 60 ps limit, which the kit sets at the typical corner. An SRAM's clock pin reads about 80 ps
# here behind its own BUFx4 at the pin, and the routed design's slew check judges it at the typical corner.
if {![info exists ::env(RDS_SUMMARY)] || ![file exists $::env(RDS_SUMMARY)]} {
    return
}
set arrivals {}
set sram_arrivals {}
set clock_slew 0.0
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    set sram [string match */fakeram* $cell]
    if {![string match */SDF* $cell] && !$sram} {
        continue
    }
    set time [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    if {[string is double -strict $time]} {
        lappend arrivals $time
        if {$sram} {
            lappend sram_arrivals $time
        }
    }
    if {!$sram && [string is double -strict $slew]} {
        set clock_slew [expr {max($clock_slew, $slew)}]
    }
}
set clock_failures {}
if {[llength $arrivals] < 1000 || [llength $sram_arrivals] != 21} {
    set clock_line "core_clk sinks: [llength $arrivals] with a clock arrival, [llength $sram_arrivals] of them SRAMs (21 expected)"
    lappend clock_failures $clock_line
} else {
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set spread [expr {$latest - $earliest}]
    set clock_line [format "core_clk sinks: %d flops and SRAMs, late arrival %.1f to %.1f ps (spread %.1f ps), SRAMs %.1f to %.1f ps, worst flop clock-pin slew %.1f ps" \
        [llength $arrivals] $earliest $latest $spread [tcl::mathfunc::min {*}$sram_arrivals] \
        [tcl::mathfunc::max {*}$sram_arrivals] $clock_slew]
    if {$spread > 80.0} {
        lappend clock_failures [format "core_clk arrivals spread %.1f ps" $spread]
    }
    if {$clock_slew > 60.0} {
        lappend clock_failures [format "clock-pin slew %.1f ps" $clock_slew]
    }
}

# The summary's checks are written again with these.
set channel [open $::env(RDS_SUMMARY)]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set kept {}
set failures {}
foreach line $lines {
    if {[string match "checks: *" $line]} {
        continue
    } elseif {[regexp {^  FAIL (.*)$} $line -> failure]} {
        lappend failures $failure
    } else {
        lappend kept $line
    }
}
lappend kept $clock_line
set failures [concat $failures $clock_failures]
lappend kept "checks: [expr {[llength $failures] ? "[llength $failures] failed" : "all passed"}]"
foreach failure $failures {
    lappend kept "  FAIL $failure"
}
set channel [open $::env(RDS_SUMMARY) w]
puts $channel [join $kept \n]
close $channel

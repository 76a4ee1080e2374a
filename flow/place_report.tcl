set reports $::env(RDS_REPORTS)
file mkdir $reports
set failures {}

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RDS_ODB)
read_sdc $::env(RDS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# Every endpoint must be timed, every register clocked once and no loop left for the timer to cut. Each entry of
# check_timing_cmd is a message followed by the objects that it names.
set problems [sta::check_timing_cmd 0 1 1 1 1 1 1]
foreach problem $problems {
    lappend failures "constraints: [lindex $problem 0] [lrange $problem 1 5]"
}

# A constraint that matched nothing in any stage shows as a warning in that stage's log. Only the stages up to
# placement are read: the later ones load both corners, whose Liberty versions differ in a few arcs (STA-1111).
foreach log [lsort [glob -nocomplain $::env(LOG_DIR)/\[1-3\]_*.log]] {
    set channel [open $log]
    foreach line [split [read $channel] \n] {
        if {[regexp {WARNING STA-\d+.*(not found|matches nothing)} $line]} {
            lappend failures "constraints: [file tail $log]: $line"
        }
    }
    close $channel
}

# PLACEMENT AND MACROS
if {[catch {check_placement -verbose} violations] || ($violations ne "" && $violations != 0)} {
    lappend failures "placement: check_placement reports $violations"
}

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set grid [expr {max(1, [[[ord::get_db] getTech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend failures "macros: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macros: $name lies outside the core"
    }
    if {([$box yMin] - [$core yMin]) % $row_height || [$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macros: $name is off the row or manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros: $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# SUPPLIES
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} &&
            ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne [$iterm getSigType])} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open]} {
    lappend failures "supplies: [llength $open] supply pins without their supply net, such as [lrange $open 0 3]"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supplies: check_power_grid on $net: $message"
    }
}

# TIMING AT SS
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.txt
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total_setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set failing [sta::endpoint_violation_count max]
# The worst paths of each clock, and separately those between registers, since scan_en and the ports take
# fixed budgets that the RTL cannot change.
proc path_lines {paths} {
    return [lmap path $paths {format "%8.1f ps  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]}]
}
set critical [path_lines [find_timing_paths -path_delay max -group_path_count 5 -sort_by_slack]]
set internal [path_lines [find_timing_paths -path_delay max -from [all_registers -clock_pins] \
    -to [all_registers -data_pins] -group_path_count 5 -sort_by_slack]]

# AREA
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach flavour {R L SL} {
    set vt($flavour) 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            incr vt($flavour)
        }
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# PICTURE
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} $reports/placed.png

# GLOBAL ROUTE ESTIMATE
source $::env(FASTROUTE_TCL)
tee -variable route_log [list global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt]
set channel [open $reports/global_route.txt w]
puts $channel $route_log
close $channel
set overflow ""
foreach line [split $route_log \n] {
    regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
}
if {$overflow eq ""} {
    lappend failures "global route: no overflow total in its report"
}

# SUMMARY
set summary [open $reports/place_summary.txt w]
puts $summary [format "setup WNS          %8.1f ps" $worst_setup]
puts $summary [format "setup TNS          %8.1f ps" $total_setup]
puts $summary [format "failing endpoints  %8d" $failing]
puts $summary [format "standard cells     %8d (%.1f um2)" $cells $cell_area]
puts $summary [format "utilization        %8.1f %%" $utilization]
puts $summary [format "Vt                 RVT %d, LVT %d, SLVT %d (%.1f%%)" $vt(R) $vt(L) $vt(SL) \
    [expr {100.0 * $vt(SL) / $cells}]]
puts $summary [format "route overflow     %8s" $overflow]
puts $summary "worst paths by path group:"
foreach line $critical {
    puts $summary "  $line"
}
puts $summary "worst paths between registers:"
foreach line $internal {
    puts $summary "  $line"
}
puts $summary "checks: [expr {[llength $failures] ? "[llength $failures] failed" : "all passed"}]"
foreach failure $failures {
    puts $summary "  FAIL $failure"
}
close $summary

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}

# The stock final report reads the SPEF once for all corners, which leaves the fast corner's hold a few ps
# off. Here each corner reads it on its own.
set corners {WC BC}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(RDS_ODB)
set ::clock_tree_built 1
read_sdc $::env(RDS_SDC)
foreach corner $corners {
    read_spef -corner $corner $::env(RDS_SPEF)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# TIMING
set timing_lines {}
foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    lappend timing_lines [format "%-3s setup WNS %8.1f ps, TNS %10.1f ps, hold WNS %8.1f ps" $name \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_checks -path_delay max -group_path_count 5 -format end > $::env(RDS_SUMMARY).setup
report_checks -path_delay min -group_path_count 5 -format end > $::env(RDS_SUMMARY).hold

# CELLS
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr cells
}

set summary [open $::env(RDS_SUMMARY) w]
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
puts $summary "final, [clock format [clock seconds] -gmt 1 -format {%Y-%m-%d %H:%M UTC}], mode $mode, parasitics [file tail $::env(RDS_SPEF)]"
foreach line $timing_lines {
    puts $summary $line
}
puts $summary [format "standard cells %d (%.1f um2, without fill, decap and taps)" $cells $cell_area]
close $summary

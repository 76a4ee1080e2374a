# ROUTE SUMMARY
# Router markers left after the last iteration. A failure here must not stop the stage before its database is
# written, so every step is caught and a failed one is reported in the summary.
if {![info exists ::env(RDS_SUMMARY)]} {
    return
}
set summary_lines {}
if {[catch {
    set markers 0
    set channel [open $::env(REPORTS_DIR)/5_route_drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $channel
    lappend summary_lines "router markers $markers"
    lappend summary_lines "checks: [expr {$markers == 0 ? "all passed" : "1 failed"}]"
    if {$markers != 0} {
        lappend summary_lines "  FAIL router markers $markers"
    }
} error]} {
    set summary_lines [list "checks: 1 failed" "  FAIL the route summary stopped: $error"]
}
set summary [open $::env(RDS_SUMMARY) w]
puts $summary "detailed route, [clock format [clock seconds] -gmt 1 -format {%Y-%m-%d %H:%M UTC}]"
puts $summary [join $summary_lines \n]
close $summary

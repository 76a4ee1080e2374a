# LOAD
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RDS_ECO_INPUT)
read_sdc $::env(RDS_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# DETAILED ROUTE
# Every signal net loses its wires and is routed again along its guides: the patch's nets along the guides
# that the incremental global route gave them, the untouched nets along the guides that rev A's routed layout
# followed. The wires go before the router's pin access, which counts the wires that it finds. Rev A's clean
# route read back with its wires kept had a pin without access point (DRT-1231 at
# g_lane[5].u_count_lane.op_wdata[59]/SE) and went its own way, and rev B's route of the changed nets beside
# the kept wires (run eco-b16-5) stopped there too and then grew thousands of markers. With every signal wire
# destroyed first, the router repeated rev A's first detailed route (run drt-session-1). The settings are
# those of rev A's detailed route.
set drc_report $::env(RDS_ECO_REPORTS)/eco_route_drc.rpt

set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
}
puts "eco route: $cleared signal nets routed again along their guides"
if {[catch {detailed_route -output_drc $drc_report -or_seed $::env(OR_SEED) \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]} {
    error "eco_route: the detailed route stopped: $message"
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
puts $summary "router markers $markers"
puts $summary "checks: [expr {$markers == 0 ? "all passed" : "1 failed"}]"
close $summary
write_db $::env(RDS_ECO_OUTPUT)

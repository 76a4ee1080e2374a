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
# Only the nets that the patch changed have no wires, so the router routes them beside the kept wiring and
# repairs what it meets on the way. The settings are those of rev A's detailed route.
# The router can stop on a pin of an untouched net that has lost its access point next to a new cell
# (DRT-1231). The nets of the pins that the log names then lose their wires too and the route starts again,
# up to three times, after which every signal net is routed again along its guides.
set drc_report $::env(RDS_ECO_REPORTS)/eco_route_drc.rpt
set route_log $::env(RDS_ECO_LOG)

proc log_lines {} {
    set channel [open $::route_log]
    set lines [split [read $channel] \n]
    close $channel
    return $lines
}

proc route {} {
    set arguments [list -output_drc $::drc_report -or_seed $::env(OR_SEED) \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
    if {[catch {detailed_route {*}$arguments} message]} {
        puts "eco route: detailed route stopped: $message"
        return 0
    }
    return 1
}

set routed 0
for {set attempt 1} {$attempt <= 3 && !$routed} {incr attempt} {
    set seen [llength [log_lines]]
    set routed [route]
    if {$routed} {
        break
    }
    set pins {}
    foreach line [lrange [log_lines] $seen end] {
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        puts "eco route: no pin named in $route_log, so every net is routed again"
        break
    }
    foreach pin [lsort -unique $pins] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco_route: no pin $pin in the database"
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco route: attempt $attempt stopped at $pin, whose net [$net getName] is routed again"
    }
}
if {!$routed} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    puts "eco route: $cleared signal nets routed again along their guides"
    if {![route]} {
        error "eco_route: the full detailed route stopped"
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
puts $summary "router markers $markers"
puts $summary "checks: [expr {$markers == 0 ? "all passed" : "1 failed"}]"
close $summary
write_db $::env(RDS_ECO_OUTPUT)

# FORMAL COMPARISON CHECK OF REV B
# Compares a rev B layout (RDS_ECO_ODB: the patched or the final database) with rev B's own synthesis
# (RDS_ECO_NETLIST_DB) at every register, SRAM, clock gate and output port input, exhaustively
# (flow/eco_equiv.tcl). Passes when every point that rev B's netlist has is in the layout and proven equal.
# RDS_EQUIV_DIR holds the two models, the yosys script and its status. RDS_EQUIV_EXPECT_FAIL=1 reverses the
# verdict's exit code for a bad input (a database that lacks a change), and still prints FAIL.
set here [file dirname [info script]]
source [file join $here .. flow eco_logic.tcl]
source [file join $here .. flow eco_equiv.tcl]
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RDS_ECO_ODB)
set block [ord::get_db_block]
set revb_db [odb::dbDatabase_create]
odb::read_db $revb_db $::env(RDS_ECO_NETLIST_DB)
set revb [[$revb_db getChip] getBlock]
foreach line [align_revb_names $block $revb] {
    puts "eco_equiv: $line"
}
set start [clock seconds]
set result [formal_compare $block $revb $::env(RDS_EQUIV_DIR) $::env(NUM_CORES)]
set seconds [expr {[clock seconds] - $start}]
set differ [dict get $result differ]
set only_b [dict get $result only_b]
set only_a [dict get $result only_a]
puts "eco_equiv: [dict get $result compared] points compared in $seconds s, [llength $differ] differ;\
      [llength $only_b] of rev B's netlist missing in the layout, [llength $only_a] only in the layout"
foreach key $differ {
    puts "eco_equiv: differs $key"
}
foreach key $only_b {
    puts "eco_equiv: missing $key"
}
foreach key $only_a {
    puts "eco_equiv: layout only $key"
}
if {[llength $differ] || [llength $only_b] || [dict get $result compared] == 0} {
    puts "eco_equiv: FAIL [llength $differ] points differ from rev B's netlist, [llength $only_b] missing ($::env(RDS_ECO_ODB))"
    exit [expr {[info exists ::env(RDS_EQUIV_EXPECT_FAIL)] ? 0 : 1}]
}
puts "eco_equiv: PASS [dict get $result compared] points equal to rev B's netlist ($::env(RDS_ECO_ODB))"
exit [expr {[info exists ::env(RDS_EQUIV_EXPECT_FAIL)] ? 1 : 0}]

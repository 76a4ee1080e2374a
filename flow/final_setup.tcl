source [file join [file dirname [info script]] derates.tcl]
source [file join [file dirname [info script]] via_resistance.tcl]

# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report (PSM-0021).
# The values are the extraction rules' sheet resistances. No signal runs there, so capacitance stays negligible.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# SWAPS
# The swaps that flow/hold_swap.tcl chose on the routed layout, each to a cell of the same outline whose pins
# the routed wires reach as before, are applied before the final database is written.
set channel [open $::env(RDS_HOLD_SWAPS)]
set swapped 0
foreach line [split [read $channel] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line name master_name
    set inst [[ord::get_db_block] findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "final_setup: swap $name to $master_name names no instance or master"
    }
    if {![$inst swapMaster $master]} {
        error "final_setup: $name could not take $master_name"
    }
    incr swapped
}
close $channel
puts "final: $swapped cells swapped from $::env(RDS_HOLD_SWAPS)"

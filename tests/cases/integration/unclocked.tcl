# RING CLOCK TAKEN OFF ITS REGISTERS
# A copy of a final layout in which every register clock pin under ring_clk is disconnected, so that the
# integration figures find no register on that clock. The tree is followed through buffers, inverters and
# clock gates.
read_db $::env(RDS_CASE_INPUT)
set block [ord::get_db_block]

set queue [list [[$block findBTerm ring_clk] getNet]]
set seen {}
set registers {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK" && [string match ICG* $master]} {
            lappend queue [[$inst findITerm GCLK] getNet]
        } elseif {$pin eq "CLK"} {
            lappend registers $iterm
        } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
}
if {[llength $registers] == 0} {
    error "unclocked.tcl: no register clock pin under ring_clk in $::env(RDS_CASE_INPUT)"
}

foreach iterm $registers {
    $iterm disconnect
}
write_db $::env(RDS_CASE_OUTPUT)
puts "unclocked.tcl: [llength $registers] register clock pins under ring_clk disconnected"

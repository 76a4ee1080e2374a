# OUTPUT REGISTER NAMES
# A register that drives an output port keeps the port bit's name after synthesis (refresh_data[9]), and a
# SPEF node of the port's net (refresh_data[9]:12) then reads as a pin of that register, so the timer loses
# the net's parasitics. Such registers take a _reg suffix.
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] 1
}
set renamed 0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $ports $name] && [regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        $inst rename "${base}_reg\\\[$index\\\]"
        incr renamed
    } elseif {[dict exists $ports $name]} {
        $inst rename "${name}_reg"
        incr renamed
    }
}
puts "Output registers renamed: $renamed"

# CLOCK ARRIVAL
# A clock pin's arrival is taken midway between its early and late arrival, so that the derates do not count
# as skew and the figure matches the SDC's mean.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# SCAN LOADS
# Scan inputs and scan output ports that a net reaches, through buffers and inverters, with the inversions on
# the way.
proc scan_loads {net inverters} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName] $inverters]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* $master]} {
            lappend found [list flop $inst $inverters]
        } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet] $inverters]
        } elseif {$pin eq "A" && [string match INV* $master]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$inverters + 1}]]
        }
    }
    return $found
}

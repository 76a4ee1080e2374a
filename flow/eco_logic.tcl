# SIGNATURES
# A signature is a net's value over eco_patterns random patterns, one bit a pattern. Register outputs, input
# ports and SRAM outputs take their patterns by name, so that rev A's database and rev B's netlist see the same
# sources. Half of the patterns are unbiased and a quarter each set a source with a probability of 1/4 and 3/4,
# so that a decoded register address (the ring's 0x05) is hit often enough.
set eco_patterns 16384
set eco_mask [expr {(1 << $eco_patterns) - 1}]
expr {srand(20261)}

# CELL FUNCTIONS
# Each output of a combinational cell becomes a proc of its inputs, from the Liberty function, which OpenSTA
# prints fully bracketed.
proc cell_function {master_name pin_name} {
    global cell_functions
    set key $master_name/$pin_name
    if {[dict exists $cell_functions $key]} {
        return [dict get $cell_functions $key]
    }
    set function [liberty_function $master_name $pin_name]
    set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
    set body [string map {! ~ * & + |} $function]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $body {$&} body
    regsub -all {\m1\M} $body {-1} body
    set name ::cell_[regsub -all {\W} $key _]
    proc $name $inputs "expr {($body) & \$::eco_mask}"
    dict set cell_functions $key [list $name $inputs]
    return [list $name $inputs]
}
set cell_functions {}

# The Liberty function of a cell's output pin, as OpenSTA prints it.
proc liberty_function {master_name pin_name} {
    set port [lindex [get_lib_pins -quiet */$master_name/$pin_name] 0]
    if {$port eq ""} {
        error "eco_logic.tcl: no Liberty pin $master_name/$pin_name"
    }
    set function [$port function]
    if {$function eq ""} {
        error "eco_logic.tcl: $master_name/$pin_name has no function"
    }
    return $function
}

proc random_word {} {
    return [expr {int(rand() * 4294967296.0)}]
}

proc source_value {key} {
    global source_values
    if {![dict exists $source_values $key]} {
        set value 0
        set words [expr {$::eco_patterns / 32}]
        for {set word 0} {$word < $words} {incr word} {
            if {$word < $words / 2} {
                set bits [random_word]
            } elseif {$word < 3 * $words / 4} {
                set bits [expr {[random_word] & [random_word]}]
            } else {
                set bits [expr {[random_word] | [random_word]}]
            }
            set value [expr {($value << 32) | $bits}]
        }
        dict set source_values $key $value
    }
    return [dict get $source_values $key]
}
set source_values {}

proc is_flop {master} {
    return [expr {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]}]
}

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# GATE CLONES
# The flow moves a clock gate whose enable arrives late one level down its tree, as one clone a child buffer
# (NAME_level_N), so a clone stands for the gate of that name in the other netlist.
proc gate_origin {name} {
    if {[regexp {^(.*)_level_[0-9]+$} $name -> origin]} {
        return $origin
    }
    return $name
}

# SIMULATION
# Fills the array named by values with every signal net's signature, and the array named by scan with 1 for a
# net whose value depends on scan_en, which is held at 0.
proc simulate {block values_name scan_name {levels_name ""}} {
    upvar $values_name values
    upvar $scan_name scan
    if {$levels_name eq ""} {
        set levels_name unused_levels
    }
    upvar $levels_name levels
    array unset values
    array unset scan
    array unset levels
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} {
            continue
        }
        set levels([$net getName]) 0
        if {[$bterm getName] eq "scan_en"} {
            set values([$net getName]) 0
            set scan([$net getName]) 1
        } else {
            set values([$net getName]) [source_value port:[$bterm getName]]
            set scan([$net getName]) 0
        }
    }
    set gates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set kind [expr {[$master isBlock] ? "macro" : [is_flop $master] ? "flop" :
                        [$master isSequential] ? "gate" : "logic"}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {$kind eq "logic"} {
                lappend gates $net $iterm
            } else {
                set values([$net getName]) [source_value $kind:[gate_origin [$inst getName]]/$pin]
                set scan([$net getName]) 0
                set levels([$net getName]) 0
            }
        }
    }
    foreach {net iterm} $gates {
        evaluate $net $iterm values scan levels
    }
}

proc evaluate {net iterm values_name scan_name levels_name} {
    upvar $values_name values
    upvar $scan_name scan
    upvar $levels_name levels
    set name [$net getName]
    if {[info exists values($name)]} {
        return $values($name)
    }
    set inst [$iterm getInst]
    lassign [cell_function [[$inst getMaster] getName] [[$iterm getMTerm] getName]] function inputs
    set arguments {}
    set depends 0
    set level 0
    foreach input $inputs {
        set input_net [[$inst findITerm $input] getNet]
        if {$input_net eq "NULL"} {
            lappend arguments 0
            continue
        }
        set input_name [$input_net getName]
        if {![info exists values($input_name)]} {
            set driver [output_iterm $input_net]
            if {$driver eq ""} {
                set values($input_name) 0
                set scan($input_name) 0
                set levels($input_name) 0
            } else {
                evaluate $input_net $driver values scan levels
            }
        }
        lappend arguments $values($input_name)
        set depends [expr {$depends | $scan($input_name)}]
        set level [expr {max($level, $levels($input_name))}]
    }
    set values($name) [$function {*}$arguments]
    set scan($name) $depends
    set levels($name) [expr {$level + 1}]
    return $values($name)
}

# CLOCK TRACE
# The first clock gate or port above a clock pin, through buffers and inverters, as gate:NAME or port:NAME.
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return port:[$bterm getName]
        }
        set driver [output_iterm $net]
        if {$driver eq ""} {
            return none
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return gate:[$inst getName]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return cell:[$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return none
}

# SWEEP
# A cell whose outputs drive nothing is removed, and so in turn are the cells that only fed it.
proc sweep_net {block net_name} {
    global eco_removed
    set work [list $net_name]
    while {[llength $work]} {
        set work [lassign $work net_name]
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads} {
            continue
        }
        if {$driver eq ""} {
            if {![llength [$net getITerms]]} {
                odb::dbNet_destroy $net
            }
            continue
        }
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            continue
        }
        set busy 0
        set inputs {}
        set outputs {}
        foreach iterm [$driver getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
                continue
            }
            if {![$iterm isOutputSignal]} {
                lappend inputs [$pin_net getName]
                continue
            }
            lappend outputs [$pin_net getName]
            foreach other [$pin_net getITerms] {
                if {![$other isOutputSignal]} {
                    set busy 1
                }
            }
            if {[llength [$pin_net getBTerms]]} {
                set busy 1
            }
        }
        if {$busy} {
            continue
        }
        lappend eco_removed [list [$driver getName] [$master getName]]
        odb::dbInst_destroy $driver
        foreach output [lsort -unique $outputs] {
            set output_net [$block findNet $output]
            if {$output_net ne "NULL" && ![llength [$output_net getITerms]] && ![llength [$output_net getBTerms]]} {
                odb::dbNet_destroy $output_net
            }
        }
        lappend work {*}[lsort -unique $inputs]
    }
}

# Clock port behind a clock pin, through clock gates and buffers, as flow/scan_stitch.tcl traces it.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [output_iterm $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# Standard cells as the final report counts them: no macro, fill, decap or tap.
proc is_standard_cell {master} {
    return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
                  && ![string match DECAP* [$master getName]]}]
}

proc popcount {value} {
    return [string length [string map {0 {}} [format %llb $value]]]
}

# REV B NAMES
# Rev A's scan swap gave the registers that drive an output port a _reg suffix (flow/port_names.tcl), and rev B's
# netlist takes the same names. Synthesis numbers the few registers that it cannot name, so rev A and rev B
# number them apart: such registers pair up in numeric order within each clock gate, and rev B's take rev A's
# names. Returns a line for each register renamed so.
proc align_revb_names {block revb} {
    foreach inst [$revb getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[$revb findBTerm $name] eq "NULL"} {
            continue
        }
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
            $inst rename "${base}_reg\\\[$index\\\]"
        } else {
            $inst rename "${name}_reg"
        }
    }
    set unnamed {}
    foreach side {a b} top [list $block $revb] other [list $revb $block] {
        foreach inst [$top getInsts] {
            set name [$inst getName]
            if {![is_flop [$inst getMaster]] || ![regexp {^_(\d+)_$} $name -> number]} {
                continue
            }
            set match [$other findInst $name]
            if {$match ne "NULL" && [is_flop [$match getMaster]]} {
                continue
            }
            dict lappend unnamed [list $side [clock_gate_of [$inst findITerm CLK]]] [list $number $inst]
        }
    }
    set lines {}
    dict for {key flops_b} $unnamed {
        lassign $key side gate
        if {$side ne "b"} {
            continue
        }
        set flops_a [expr {[dict exists $unnamed [list a $gate]] ? [dict get $unnamed [list a $gate]] : {}}]
        if {[llength $flops_a] != [llength $flops_b]} {
            error "eco_logic.tcl: [llength $flops_b] unnamed rev B registers behind $gate against [llength $flops_a] in rev A"
        }
        foreach entry_a [lsort -integer -index 0 $flops_a] entry_b [lsort -integer -index 0 $flops_b] {
            set name_a [[lindex $entry_a 1] getName]
            set clash [$revb findInst $name_a]
            if {$clash ne "NULL"} {
                $clash rename eco_revb_[$clash getName]
            }
            set name_b [[lindex $entry_b 1] getName]
            [lindex $entry_b 1] rename $name_a
            lappend lines "unnamed register $name_b of rev B is rev A's $name_a"
        }
    }
    return $lines
}

# The clock gates (or ports) before each register that both designs have, as a dict from the pair
# {gate in block_a, gate in block_b} to one register behind both (clock_gate_of).
proc register_gate_pairs {block_a block_b} {
    set pairs {}
    foreach inst_b [$block_b getInsts] {
        if {![is_flop [$inst_b getMaster]] || [set inst_a [$block_a findInst [$inst_b getName]]] eq "NULL"} {
            continue
        }
        dict set pairs [list [clock_gate_of [$inst_a findITerm CLK]] [clock_gate_of [$inst_b findITerm CLK]]] [$inst_b getName]
    }
    return $pairs
}

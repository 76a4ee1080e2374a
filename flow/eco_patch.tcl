# LOAD
# Both corners of the flow: setup and the placement decisions read the slow one, which is the later at every
# pin, and the new scan links' hold is judged at both, the fast one being the tighter.
source [file join [file dirname [info script]] eco_load.tcl]
eco_load $::env(RDS_ECO_START) $::env(RDS_ECO_SDC)
source [file join [file dirname [info script]] eco_logic.tcl]
source [file join [file dirname [info script]] eco_equiv.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set revb_db [odb::dbDatabase_create]
odb::read_db $revb_db $::env(RDS_ECO_NETLIST_DB)
set revb [[$revb_db getChip] getBlock]

set report [open $::env(RDS_ECO_REPORT) w]
set start_time [clock seconds]
proc note {line} {
    puts $::report $line
    puts "eco: [expr {[clock seconds] - $::start_time}] s: $line"
}

# START STATE
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getLocation]
}

set start_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# Fill and decap leave the rows before the new cells are placed, and the global router records the routed
# layout, so that the end of the incremental route replaces only the guides of changed nets.
remove_fillers
global_route -start_incremental

# NAMES
# Rev B's registers take rev A's names where the two syntheses name them apart (flow/eco_logic.tcl).
foreach line [align_revb_names $block $revb] {
    note $line
}

# SIGNATURES
# Rev B is simulated twice, once with its new registers held at 0, where it should behave as rev A, and once
# with them random like every other source.
set new_names {}
foreach inst [$revb getInsts] {
    if {[is_flop [$inst getMaster]] && [$block findInst [$inst getName]] eq "NULL"} {
        lappend new_names [$inst getName]
        dict set source_values flop:[$inst getName]/QN $eco_mask
    }
}
simulate $revb signature_b0 scan_b
foreach name $new_names {
    dict unset source_values flop:$name/QN
}
simulate $block signature_a scan_a level_a
simulate $revb signature_b scan_b

# Signatures index rev A's nets in hexadecimal, because a dictionary key of a long integer would be converted to
# decimal on every lookup.
proc key {value} {
    return [format %llx $value]
}
set by_signature {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![info exists signature_a($name)] || $scan_a($name) || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set value $signature_a($name)
    if {$value != 0 && $value != $eco_mask} {
        dict lappend by_signature [key $value] $name
    }
}

# A rev B net that depends on a new register can't equal a rev A net, even where the random patterns never
# tell them apart (the ring's read of address 0x05), so it is never matched by signature.
set dependent {}
set queue {}
foreach name $new_names {
    set output_b [[[$revb findInst $name] findITerm QN] getNet]
    if {$output_b ne "NULL"} {
        lappend queue $output_b
    }
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isOutputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $dependent [[$output getNet] getName]]} {
                dict set dependent [[$output getNet] getName] 1
                lappend queue [$output getNet]
            }
        }
    }
}

proc matched_b {name} {
    global dependent by_signature signature_b
    return [expr {![dict exists $dependent $name] && [dict exists $by_signature [key $signature_b($name)]]}]
}

# CHANGED REGISTERS
# Registers match by name. A register whose next state differs, a new register, an SRAM input and an output port
# that differs each take their cone from rev B.
set changed {}
set new_flops {}
set checked 0
foreach inst_b [$revb getInsts] {
    set master_b [$inst_b getMaster]
    set name [$inst_b getName]
    if {[is_flop $master_b]} {
        set inst_a [$block findInst $name]
        if {$inst_a eq "NULL"} {
            lappend new_flops $name
            continue
        }
        if {![is_flop [$inst_a getMaster]]} {
            error "eco_patch.tcl: rev B's register $name is a [[$inst_a getMaster] getName] in rev A"
        }
        set net_b [[$inst_b findITerm D] getNet]
        set net_a [[$inst_a findITerm D] getNet]
        incr checked
        if {$signature_b([$net_b getName]) != $signature_a([$net_a getName]) || [dict exists $dependent [$net_b getName]]} {
            lappend changed [list pin $name D $name]
        }
    } elseif {[$master_b isBlock]} {
        set inst_a [$block findInst $name]
        if {$inst_a eq "NULL"} {
            error "eco_patch.tcl: rev B's macro $name is not in rev A"
        }
        foreach iterm_b [$inst_b getITerms] {
            set net_b [$iterm_b getNet]
            if {$net_b eq "NULL" || [$iterm_b isOutputSignal] || [$net_b getSigType] in {POWER GROUND CLOCK}
                    || ![info exists signature_b([$net_b getName])]} {
                continue
            }
            set pin [[$iterm_b getMTerm] getName]
            set net_a [[$inst_a findITerm $pin] getNet]
            incr checked
            if {$net_a eq "NULL" || $signature_b([$net_b getName]) != $signature_a([$net_a getName])
                    || [dict exists $dependent [$net_b getName]]} {
                lappend changed [list pin $name $pin $name]
            }
        }
    }
}
foreach bterm_b [$revb getBTerms] {
    if {[$bterm_b getIoType] ne "OUTPUT" || [string match scan_out* [$bterm_b getName]]} {
        continue
    }
    set net_a [[$block findBTerm [$bterm_b getName]] getNet]
    incr checked
    if {$signature_b([[$bterm_b getNet] getName]) != $signature_a([$net_a getName])} {
        error "eco_patch.tcl: output [$bterm_b getName] changes, which the cone copy does not handle"
    }
}
set missing {}
foreach inst_a [$block getInsts] {
    set inst_b [$revb findInst [$inst_a getName]]
    if {[is_flop [$inst_a getMaster]] && ($inst_b eq "NULL" || ![is_flop [$inst_b getMaster]])} {
        lappend missing [$inst_a getName]
    }
}
if {[llength $missing]} {
    error "eco_patch.tcl: [llength $missing] rev A registers are not in rev B: [lrange $missing 0 9]"
}

# The ECO keeps rev A's clock gates, so every kept register must sit behind the same gate in both, or behind
# the same port. A gate whose enable differs (the lane gates, which rev B also opens after a capture) takes its
# new enable cone like a register. Rev A may hold clones of one rev B gate, but never the reverse.
set gate_pairs [register_gate_pairs $block $revb]
set gate_faults {}
set partner {}
dict for {pair flop} $gate_pairs {
    lassign $pair gate_a gate_b
    if {[dict exists $partner $gate_a] && [dict get $partner $gate_a] ne $gate_b} {
        lappend gate_faults "$flop ($gate_a behind both [dict get $partner $gate_a] and $gate_b)"
        continue
    }
    dict set partner $gate_a $gate_b
    if {[string match gate:* $gate_a] && [string match gate:* $gate_b]} {
        set name_a [string range $gate_a 5 end]
        set name_b [string range $gate_b 5 end]
        set enable_a [[[$block findInst $name_a] findITerm ENA] getNet]
        set enable_b [[[$revb findInst $name_b] findITerm ENA] getNet]
        incr checked
        if {$signature_a([$enable_a getName]) != $signature_b([$enable_b getName]) || [dict exists $dependent [$enable_b getName]]} {
            lappend changed [list pin $name_a ENA $name_b]
        }
    } elseif {$gate_a ne $gate_b} {
        lappend gate_faults "$flop ($gate_a, $gate_b)"
    }
}
if {[llength $gate_faults]} {
    error "eco_patch.tcl: [llength $gate_faults] registers change clock gate: [lrange $gate_faults 0 4]"
}

# A clone that clocks only SRAMs or other gates has no register pair, so every clone of a gate whose enable
# differs takes the new enable too.
set changed_gates {}
foreach sink $changed {
    lassign $sink kind inst_name pin inst_b
    if {$pin eq "ENA"} {
        dict set changed_gates $inst_b 1
        dict set changed_gates $inst_name 1
    }
}
foreach inst_a [$block getInsts] {
    set name_a [$inst_a getName]
    set origin [gate_origin $name_a]
    if {[string match ICG* [[$inst_a getMaster] getName]] && $origin ne $name_a
            && [dict exists $changed_gates $origin] && ![dict exists $changed_gates $name_a]} {
        lappend changed [list pin $name_a ENA $origin]
        dict set changed_gates $name_a 1
    }
}
foreach sink $changed {
    puts $report "  differs [join $sink { }]"
}
foreach name $new_flops {
    puts $report "  new $name"
}
note "compared $checked register, SRAM and port inputs: [llength $changed] differ, [llength $new_flops] registers are new"

# FORMAL COMPARISON
# Random signatures miss a change that only a rare decode shows (ring_dirty's next state, which rev B gives the
# retry mode's write). Rev A and rev B are compared exhaustively at every register, SRAM, clock gate and port
# input (flow/eco_equiv.tcl); each point that differs there and not in the signatures joins the differing
# inputs as forced: its cone is copied from rev B whatever the signatures say, and with no rev A net taken by
# signature (an exact copy down to registers, SRAMs and ports).
set equiv_folder [file rootname $::env(RDS_ECO_REPORT)]_equiv
set formal [formal_compare $block $revb $equiv_folder/start $::env(RDS_ECO_JOBS)]
set gate_names_b {}
dict for {name_b name_a} [dict get $formal gate_map] {
    dict set gate_names_b $name_a $name_b
}
set changed_keys {}
foreach sink $changed {
    dict set changed_keys [compare_key [lindex $sink 1]/[lindex $sink 2]] 1
}
# The differing input that a formal point names, as the changed list holds it, or empty where the cone copy has
# no such input (an output port, a scan enable, a clock).
proc formal_sink {key} {
    global block gate_names_b insts_by_key
    if {![regexp {^in:(.*)/([^/]+)$} $key -> inst_key pin]} {
        return {}
    }
    if {![array exists insts_by_key] || ![info exists insts_by_key($inst_key)]} {
        array unset insts_by_key
        foreach inst [$block getInsts] {
            set insts_by_key([compare_key [$inst getName]]) $inst
        }
    }
    if {![info exists insts_by_key($inst_key)]} {
        return {}
    }
    set inst_a $insts_by_key($inst_key)
    set master [$inst_a getMaster]
    set name_a [$inst_a getName]
    if {[is_flop $master] && $pin eq "D"} {
        return [list pin $name_a D $name_a]
    } elseif {[$master isBlock]} {
        return [list pin $name_a $pin $name_a]
    } elseif {[string match ICG* [$master getName]] && $pin eq "ENA" && [dict exists $gate_names_b [gate_origin $inst_key]]} {
        return [list pin $name_a ENA [dict get $gate_names_b [gate_origin $inst_key]]]
    }
    return {}
}

set forced {}
set unhandled {}
foreach key [dict get $formal differ] {
    set sink [formal_sink $key]
    if {![llength $sink]} {
        lappend unhandled $key
        continue
    }
    if {[dict exists $changed_keys [compare_key [lindex $sink 1]/[lindex $sink 2]]]} {
        continue
    }
    lappend changed $sink
    dict set forced [lindex $sink 1]/[lindex $sink 2] 1
    puts $report "  differs formally [join $sink { }]"
}
if {[llength $unhandled]} {
    error "eco_patch.tcl: [llength $unhandled] points differ formally that the cone copy does not handle: [lrange $unhandled 0 9]"
}
note "formal comparison: [dict get $formal compared] points, [llength [dict get $formal differ]] differ; [dict size $forced] of them the signatures missed, now forced"

# GATE INPUT SUBSTITUTION
# Before any cone is copied, single gate inputs of rev A take a small rev B net in place of the net that has
# rev B's function with its new registers at 0 (the retry weight's plain-sum enable, say). A substitution is
# kept when it brings differing registers closer to rev B and changes no other register, SRAM or port input.
proc substitute {iterm value} {
    global signature_a level_a sink_target
    set start [$iterm getInst]
    set queue [list $start]
    set seen [dict create [$start getName] 1]
    set insts {}
    set sinks {}
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        set output_iterm [output_iterm_of $inst]
        if {$output_iterm eq ""} {
            continue
        }
        lappend insts [list $level_a([[$output_iterm getNet] getName]) $inst]
        if {[llength $insts] > 3000} {
            return {}
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            if {[llength [[$output getNet] getBTerms]]} {
                lappend sinks port
            }
            foreach load [[$output getNet] getITerms] {
                if {[$load isOutputSignal]} {
                    continue
                }
                set load_inst [$load getInst]
                set master [$load_inst getMaster]
                if {[$master isBlock] || [$master isSequential]} {
                    lappend sinks $load
                } elseif {![dict exists $seen [$load_inst getName]]} {
                    dict set seen [$load_inst getName] 1
                    lappend queue $load_inst
                }
            }
        }
    }
    set changes {}
    foreach entry [lsort -integer -index 0 $insts] {
        set inst [lindex $entry 1]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            lassign [cell_function [[$inst getMaster] getName] [[$output getMTerm] getName]] function inputs
            set arguments {}
            foreach input $inputs {
                set input_iterm [$inst findITerm $input]
                set net [$input_iterm getNet]
                if {$input_iterm eq $iterm} {
                    lappend arguments $value
                } elseif {$net eq "NULL"} {
                    lappend arguments 0
                } elseif {[dict exists $changes [$net getName]]} {
                    lappend arguments [dict get $changes [$net getName]]
                } else {
                    lappend arguments $signature_a([$net getName])
                }
            }
            set result [$function {*}$arguments]
            set name [[$output getNet] getName]
            if {$result != $signature_a($name)} {
                dict set changes $name $result
            }
        }
    }
    set score 0
    foreach sink $sinks {
        if {$sink eq "port"} {
            return {}
        }
        set name [[$sink getNet] getName]
        if {![dict exists $changes $name]} {
            continue
        }
        set key [[$sink getInst] getName]/[[$sink getMTerm] getName]
        if {![dict exists $sink_target $key]} {
            return {}
        }
        set target [dict get $sink_target $key]
        incr score [expr {[popcount [expr {$signature_a($name) ^ $target}]] - [popcount [expr {[dict get $changes $name] ^ $target}]]}]
    }
    return [list $score $changes]
}

proc output_iterm_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Cells that a rev B net would need, counted up to limit.
proc net_cost {net_b limit} {
    global signature_b
    set queue [list $net_b]
    set seen {}
    set cost 0
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set name [$net getName]
        if {[dict exists $seen $name] || [matched_b $name] || [llength [$net getBTerms]]} {
            continue
        }
        dict set seen $name 1
        set driver [output_iterm $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] isSequential] || [[[$driver getInst] getMaster] isBlock]} {
            continue
        }
        if {[incr cost] > $limit} {
            return $cost
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend queue [$iterm getNet]
            }
        }
    }
    return $cost
}

set sink_target {}
set dependent_a {}
set cone_a {}
set queue {}
foreach sink $changed {
    lassign $sink kind inst_name pin inst_b
    set iterm [[$block findInst $inst_name] findITerm $pin]
    dict set sink_target $inst_name/$pin $signature_b([[[[$revb findInst $inst_b] findITerm $pin] getNet] getName])
    lappend queue [$iterm getNet]
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [output_iterm $net]
    if {$driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [dict exists $cone_a [$inst getName]]} {
        continue
    }
    dict set cone_a [$inst getName] 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend queue [$iterm getNet]
        }
    }
}

set unmatched {}
set queue [lmap sink $changed {[[$revb findInst [lindex $sink 3]] findITerm [lindex $sink 2]] getNet}]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set name [$net getName]
    if {[dict exists $unmatched $name] || [matched_b $name]} {
        continue
    }
    set driver [output_iterm $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] isSequential] || [[[$driver getInst] getMaster] isBlock]} {
        continue
    }
    dict set unmatched $name $net
    foreach iterm [[$driver getInst] getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend queue [$iterm getNet]
        }
    }
}

set candidates {}
dict for {name net_b} $unmatched {
    set neutral $signature_b0($name)
    if {$neutral == $signature_b($name) || ![dict exists $by_signature [key $neutral]] || [net_cost $net_b 4] > 4} {
        continue
    }
    foreach counterpart [dict get $by_signature [key $neutral]] {
        foreach iterm [[$block findNet $counterpart] getITerms] {
            if {![$iterm isOutputSignal] && [dict exists $cone_a [[$iterm getInst] getName]]} {
                lappend candidates [list $iterm $net_b]
            }
        }
    }
}
note "substitution: [dict size $unmatched] rev B nets without a rev A match, [llength $candidates] candidate gate inputs"

# A substitution taken: each net that it changes gets its new signature and leaves its old signature's list.
proc take_changes {changes} {
    global signature_a by_signature dependent_a
    dict for {name value} $changes {
        dict set dependent_a $name 1
        set old $signature_a($name)
        if {[dict exists $by_signature [key $old]]} {
            set others [lsearch -all -inline -exact -not [dict get $by_signature [key $old]] $name]
            if {[llength $others]} {
                dict set by_signature [key $old] $others
            } else {
                dict unset by_signature [key $old]
            }
        }
        set signature_a($name) $value
    }
}

set substitutions {}
for {set round 1} {$round <= 30} {incr round} {
    set scored {}
    foreach candidate $candidates {
        lassign $candidate iterm net_b
        set result [substitute $iterm $signature_b([$net_b getName])]
        if {[llength $result] && [lindex $result 0] > 0} {
            lappend scored [list [lindex $result 0] $candidate [lindex $result 1]]
        }
    }
    set taken {}
    set accepted 0
    foreach entry [lsort -integer -decreasing -index 0 $scored] {
        lassign $entry score candidate changes
        set clash 0
        dict for {name value} $changes {
            if {[dict exists $taken $name]} {
                set clash 1
            }
        }
        if {$clash} {
            continue
        }
        dict for {name value} $changes {
            dict set taken $name 1
        }
        take_changes $changes
        lappend substitutions $candidate
        incr accepted
    }
    set candidates [lmap candidate $candidates {expr {[lsearch -exact $substitutions $candidate] < 0 ? $candidate : [continue]}}]
    if {!$accepted} {
        break
    }
}
note "substitution: [llength $substitutions] gate inputs from rev B nets in $round rounds"

# Where rev B folds a new register into a larger gate, no rev B net fits alone. Such a gate input then takes
# one new two-input cell of its own net (or that net's complement) and the new register, for the nets that
# rev B's gates meet the new register with.
proc differing_sinks {} {
    global changed block revb signature_a sink_target dependent dependent_a forced
    set remaining {}
    foreach sink $changed {
        lassign $sink kind inst_name pin inst_b
        if {[dict exists $forced $inst_name/$pin]} {
            lappend remaining $sink
            continue
        }
        set net [[[$block findInst $inst_name] findITerm $pin] getNet]
        set net_b [[[$revb findInst $inst_b] findITerm $pin] getNet]
        if {$signature_a([$net getName]) != [dict get $sink_target $inst_name/$pin]
                || ([dict exists $dependent [$net_b getName]] && ![dict exists $dependent_a [$net getName]])} {
            lappend remaining $sink
        }
    }
    return $remaining
}

set two_input {AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L XOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_L}
# Registers that feed a differing input in rev B but not in rev A: the new registers, and old ones that rev B
# reads anew (the capture flag in the lane gates' enables).
proc support {net} {
    set queue [list $net]
    set seen {}
    set registers {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [output_iterm $net]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        if {[is_flop [$inst getMaster]]} {
            dict set registers [$inst getName] 1
            continue
        }
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend queue [$iterm getNet]
            }
        }
    }
    return [dict keys $registers]
}

set remaining [differing_sinks]
set extra_registers {}
foreach sink $remaining {
    lassign $sink kind inst_name pin inst_b
    set support_a [support [[[$block findInst $inst_name] findITerm $pin] getNet]]
    foreach register [support [[[$revb findInst $inst_b] findITerm $pin] getNet]] {
        if {[lsearch -exact $support_a $register] < 0} {
            dict set extra_registers $register 1
        }
    }
}
note "substitution: [dict size $extra_registers] registers feed differing inputs in rev B only"

# Synthesis buffers a register's output before the gates that read it, so the buffers' outputs count as the
# register's own.
set neighbours {}
foreach name [dict keys $extra_registers] {
    set output_b [[[$revb findInst $name] findITerm QN] getNet]
    if {$output_b eq "NULL"} {
        continue
    }
    set aliases [list $output_b]
    set loads {}
    for {set index 0} {$index < [llength $aliases]} {incr index} {
        foreach load [[lindex $aliases $index] getITerms] {
            set gate [$load getInst]
            if {[$load isOutputSignal] || [[$gate getMaster] isSequential]} {
                continue
            }
            if {[string match BUF* [[$gate getMaster] getName]]} {
                lappend aliases [[$gate findITerm Y] getNet]
            } else {
                lappend loads $load
            }
        }
    }
    foreach load $loads {
        set gate [$load getInst]
        foreach iterm [$gate getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] || $net eq "NULL" || [lsearch -exact $aliases $net] >= 0 || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach value [list $signature_b([$net getName]) [expr {~$signature_b([$net getName]) & $eco_mask}]] {
                if {[dict exists $by_signature [key $value]]} {
                    foreach net_a [dict get $by_signature [key $value]] {
                        dict set neighbours $net_a $name 1
                    }
                }
            }
        }
    }
}

set remaining [differing_sinks]
set cone_a {}
set queue [lmap sink $remaining {[[$block findInst [lindex $sink 1]] findITerm [lindex $sink 2]] getNet}]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [output_iterm $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] isSequential] || [[[$driver getInst] getMaster] isBlock]
            || [dict exists $cone_a [[$driver getInst] getName]]} {
        continue
    }
    dict set cone_a [[$driver getInst] getName] 1
    foreach iterm [[$driver getInst] getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend queue [$iterm getNet]
        }
    }
}
set substituted [lmap candidate $substitutions {lindex $candidate 0}]
set gate_candidates {}
# The register enters through its own output (QN) or through one inverter of it, shared by its uses.
dict for {net_name registers} $neighbours {
    set net [$block findNet $net_name]
    set own $signature_a($net_name)
    set inputs [list $net_name]
    set complement [expr {~$own & $eco_mask}]
    if {[dict exists $by_signature [key $complement]]} {
        lappend inputs [lindex [dict get $by_signature [key $complement]] 0]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![dict exists $cone_a [[$iterm getInst] getName]] || [lsearch -exact $substituted $iterm] >= 0} {
            continue
        }
        foreach flop_name [dict keys $registers] {
            set output [source_value flop:$flop_name/QN]
            foreach polarity {QN inverted} register [list $output [expr {~$output & $eco_mask}]] {
                foreach input $inputs {
                    foreach cell $two_input {
                        lassign [cell_function $cell Y] function pins
                        set value [$function $signature_a($input) $register]
                        if {$value != $own} {
                            lappend gate_candidates [list $iterm $cell $input $flop_name/$polarity $value]
                        }
                    }
                }
            }
        }
    }
}

set gates {}
for {set round 1} {$round <= 30 && [llength $gate_candidates]} {incr round} {
    set scored {}
    foreach candidate $gate_candidates {
        set result [substitute [lindex $candidate 0] [lindex $candidate 4]]
        if {[llength $result] && [lindex $result 0] > 0} {
            lappend scored [list [lindex $result 0] $candidate [lindex $result 1]]
        }
    }
    set taken {}
    set accepted 0
    foreach entry [lsort -integer -decreasing -index 0 $scored] {
        lassign $entry score candidate changes
        set clash 0
        dict for {name value} $changes {
            if {[dict exists $taken $name]} {
                set clash 1
            }
        }
        if {$clash} {
            continue
        }
        dict for {name value} $changes {
            dict set taken $name 1
        }
        take_changes $changes
        lappend gates $candidate
        incr accepted
    }
    set used [lmap gate $gates {lindex $gate 0}]
    set gate_candidates [lmap candidate $gate_candidates {expr {[lsearch -exact $used [lindex $candidate 0]] < 0 ? $candidate : [continue]}}]
    if {!$accepted} {
        break
    }
}
set remaining [differing_sinks]
note "substitution: [llength $gates] gate inputs through a new two-input cell in $round rounds; [expr {[llength $changed] - [llength $remaining]}] of [llength $changed] differing inputs fixed"
foreach sink $remaining {
    puts $report "  cone copy [join $sink { }]"
}
set changed $remaining

# NEW REGISTERS
# Each new register is a scan flop from the start, with its scan input on its own output until it is stitched.
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set scan_en [[$block findBTerm scan_en] getNet]
set added {}
set created 0
array set mapped {}
array set exact_mapped {}

proc new_cell_name {} {
    global block cell_count
    while {[$block findInst eco_cell_$cell_count] ne "NULL"} {
        incr cell_count
    }
    return eco_cell_$cell_count
}
set cell_count 0

proc new_net {} {
    global block created
    while {[$block findNet eco_net_$created] ne "NULL"} {
        incr created
    }
    return [odb::dbNet_create $block eco_net_$created]
}

foreach name $new_flops {
    set flop [odb::dbInst_create $block $scan_master $name]
    set output [new_net]
    [$flop findITerm QN] connect $output
    [$flop findITerm SI] connect $output
    [$flop findITerm SE] connect $scan_en
    set output_b [[[$revb findInst $name] findITerm QN] getNet]
    if {$output_b ne "NULL"} {
        set mapped([$output_b getName]) [$output getName]
    }
    lappend added $name
}

# CONE COPY
# A net of rev B maps to a rev A net of the same signature where one exists (the one driven nearest the sink),
# to its source by name, or else to a copy of its driving gate.
proc driver_location {net} {
    set driver [output_iterm $net]
    if {$driver ne ""} {
        return [[$driver getInst] getLocation]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {}
}

# An exact copy (a forced input's cone) takes no rev A net by signature and keeps its own record of copied nets,
# so that it never reuses a net that an inexact copy matched by signature.
proc map_net {net_b anchor {exact 0}} {
    global block revb db signature_b by_signature added eco_mask
    if {$exact} {
        upvar #0 exact_mapped mapped
    } else {
        upvar #0 mapped mapped
    }
    set name_b [$net_b getName]
    if {[info exists mapped($name_b)]} {
        return [$block findNet $mapped($name_b)]
    }
    foreach bterm [$net_b getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set net [[$block findBTerm [$bterm getName]] getNet]
            set mapped($name_b) [$net getName]
            return $net
        }
    }
    set driver_b [output_iterm $net_b]
    if {$driver_b eq ""} {
        error "eco_patch.tcl: rev B net $name_b has no driver"
    }
    set inst_b [$driver_b getInst]
    set master_b [$inst_b getMaster]
    set pin [[$driver_b getMTerm] getName]
    if {[$master_b isBlock] || [is_flop $master_b]} {
        set iterm [[$block findInst [$inst_b getName]] findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [new_net]
            $iterm connect $net
        }
        set mapped($name_b) [$net getName]
        return $net
    }
    set value $signature_b($name_b)
    if {!$exact && [matched_b $name_b]} {
        set best ""
        set best_distance 0
        foreach candidate [dict get $by_signature [key $value]] {
            set net [$block findNet $candidate]
            if {$net eq "NULL"} {
                continue
            }
            set location [driver_location $net]
            set distance 0
            if {[llength $anchor] && [llength $location]} {
                set distance [expr {abs([lindex $location 0] - [lindex $anchor 0]) + abs([lindex $location 1] - [lindex $anchor 1])}]
            }
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best ne ""} {
            set mapped($name_b) [$best getName]
            return $best
        }
    }
    if {[$master_b isSequential]} {
        error "eco_patch.tcl: rev B net $name_b comes from the clock gate [$inst_b getName]"
    }
    set master [$db findMaster [$master_b getName]]
    set inst [odb::dbInst_create $block $master [new_cell_name]]
    lappend added [$inst getName]
    foreach iterm_b [$inst_b getITerms] {
        set pin_net_b [$iterm_b getNet]
        if {$pin_net_b eq "NULL" || [$pin_net_b getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm_b isOutputSignal]} {
            set net [new_net]
            [$inst findITerm [[$iterm_b getMTerm] getName]] connect $net
            set mapped([$pin_net_b getName]) [$net getName]
        }
    }
    foreach iterm_b [$inst_b getITerms] {
        set pin_net_b [$iterm_b getNet]
        if {$pin_net_b eq "NULL" || [$pin_net_b getSigType] in {POWER GROUND} || [$iterm_b isOutputSignal]} {
            continue
        }
        [$inst findITerm [[$iterm_b getMTerm] getName]] connect [map_net $pin_net_b $anchor $exact]
    }
    return [$block findNet $mapped($name_b)]
}

set old_nets {}
foreach candidate $substitutions {
    lassign $candidate iterm net_b
    set net [map_net $net_b [[$iterm getInst] getLocation]]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $net
}
set inverted {}
set two_input_cells {}
foreach gate $gates {
    lassign $gate iterm cell input register value
    lassign [split $register /] flop_name polarity
    set register_net [[[$block findInst $flop_name] findITerm QN] getNet]
    if {$polarity eq "inverted"} {
        if {![dict exists $inverted $flop_name]} {
            set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] [new_cell_name]]
            lappend added [$inverter getName]
            set inverter_output [new_net]
            [$inverter findITerm A] connect $register_net
            [$inverter findITerm Y] connect $inverter_output
            dict set inverted $flop_name [$inverter_output getName]
        }
        set register_net [$block findNet [dict get $inverted $flop_name]]
    }
    set inst [odb::dbInst_create $block [$db findMaster $cell] [new_cell_name]]
    lappend added [$inst getName]
    lappend two_input_cells [list [$inst getName] $cell]
    set output [new_net]
    [$inst findITerm Y] connect $output
    [$inst findITerm A] connect [$block findNet $input]
    [$inst findITerm B] connect $register_net
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $output
}
foreach sink $changed {
    lassign $sink kind inst_name pin inst_b
    set iterm_a [[$block findInst $inst_name] findITerm $pin]
    set net_b [[[$revb findInst $inst_b] findITerm $pin] getNet]
    set net [map_net $net_b [[$iterm_a getInst] getLocation] [dict exists $forced $inst_name/$pin]]
    if {[$iterm_a getNet] ne "NULL"} {
        lappend old_nets [[$iterm_a getNet] getName]
        $iterm_a disconnect
    }
    $iterm_a connect $net
}
foreach name $new_flops {
    set net [map_net [[[$revb findInst $name] findITerm D] getNet] {}]
    [[$block findInst $name] findITerm D] connect $net
}

# FORMAL CHECK OF THE COPY
# The patched netlist is compared with rev B exhaustively. Each point that still differs (an input fixed by a
# substitution or a copy that took a rev A net by its signature, where rev B's function is not the same) takes
# an exact copy of rev B's cone, once; the check after the sweep below then stops the ECO on any difference.
set formal [formal_compare $block $revb $equiv_folder/copy $::env(RDS_ECO_JOBS)]
set repaired 0
foreach key [dict get $formal differ] {
    set sink [formal_sink $key]
    if {![llength $sink]} {
        error "eco_patch.tcl: $key differs formally after the copy, and the cone copy has no such input"
    }
    lassign $sink kind inst_name pin inst_b
    set iterm_a [[$block findInst $inst_name] findITerm $pin]
    set net_b [[[$revb findInst $inst_b] findITerm $pin] getNet]
    set net [map_net $net_b [[$iterm_a getInst] getLocation] 1]
    if {[$iterm_a getNet] ne "NULL"} {
        lappend old_nets [[$iterm_a getNet] getName]
        $iterm_a disconnect
    }
    $iterm_a connect $net
    puts $report "  exact copy [join $sink { }]"
    incr repaired
}
note "formal check of the copy: [dict get $formal compared] points, [llength [dict get $formal differ]] differ, each given an exact copy of rev B's cone"

# INPUT BUFFERS
# Rev A drives the logic of every input port through the port's own buffer (the flow's buffer_ports), and
# rev B's netlist has no such buffers. A load that the cone copy joined to an input port's net takes that
# buffer's output instead, as rev A's loads of the port do.
set rebuffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set port_buffer ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match input* [$inst getName]]
                && [string match BUF* [[$inst getMaster] getName]]} {
            set port_buffer $inst
        }
    }
    if {$port_buffer eq ""} {
        continue
    }
    set start [expr {[dict exists $start_pins [$net getName]] ? [dict get $start_pins [$net getName]] : {}}]
    foreach iterm [$net getITerms] {
        set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal] || [lsearch -exact $start $pin] >= 0} {
            continue
        }
        $iterm disconnect
        $iterm connect [[$port_buffer findITerm Y] getNet]
        incr rebuffered
        note "input buffer: [join $pin /] from [$bterm getName] through [$port_buffer getName]"
    }
}
note "input buffers: $rebuffered new loads of input ports moved behind the ports' buffers"

# SWEEP
set eco_removed {}
foreach name [lsort -unique $old_nets] {
    sweep_net $block $name
}
set added [lmap name $added {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]
set eco_removed [lmap entry $eco_removed {expr {[dict exists $start_cells [lindex $entry 0]] ? $entry : [continue]}}]
note "cone copy: [llength $added] cells added ([llength $new_flops] registers), [llength $eco_removed] cells removed"
foreach name $added {
    puts $report "  added $name [[[$block findInst $name] getMaster] getName]"
}
foreach entry $eco_removed {
    puts $report "  removed [join $entry { }]"
}

# PLACEMENT
# Each new cell starts at the centre of the cells that it connects to, first the placed ones and then, in a
# second pass, the new ones too. Nets of more than 16 pins count only their driver.
proc neighbour_centre {inst placed_only} {
    global new_cells
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {CLK SE SI}} {
            continue
        }
        set others [$net getITerms]
        if {[llength $others] > 16} {
            set others [lmap other $others {expr {[$other isOutputSignal] ? $other : [continue]}}]
        }
        foreach other $others {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ($placed_only && [dict exists $new_cells [$other_inst getName]])} {
                continue
            }
            if {[$other_inst getPlacementStatus] eq "NONE"} {
                continue
            }
            lassign [$other_inst getLocation] other_x other_y
            incr x $other_x
            incr y $other_y
            incr count
        }
    }
    if {!$count} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set new_cells {}
foreach name $added {
    dict set new_cells $name 1
}
foreach pass {1 0 0 0} {
    foreach name $added {
        set inst [$block findInst $name]
        set centre [neighbour_centre $inst $pass]
        if {[llength $centre]} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
set unplaced [lmap name $added {expr {[[$block findInst $name] getPlacementStatus] eq "NONE" ? $name : [continue]}}]
if {[llength $unplaced]} {
    error "eco_patch.tcl: no placed neighbour for [lrange $unplaced 0 9]"
}

# CLOCKS
# A new register joins the leaf net of the nearest rev A register that shares its clock net in rev B, which
# is the same clock and the same gate (for a lane copy, its lane's gated clock).
proc distance {inst_a inst_b} {
    lassign [$inst_a getLocation] ax ay
    lassign [$inst_b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set leaf_owner {}
foreach name $new_flops {
    set flop [$block findInst $name]
    set clock_b [[[$revb findInst $name] findITerm CLK] getNet]
    set nearest ""
    foreach iterm [$clock_b getITerms] {
        set peer [$block findInst [[$iterm getInst] getName]]
        if {$peer eq "NULL" || [dict exists $new_cells [$peer getName]] || ![is_flop [$peer getMaster]]} {
            continue
        }
        if {$nearest eq "" || [distance $flop $peer] < [distance $flop $nearest]} {
            set nearest $peer
        }
    }
    if {$nearest eq ""} {
        error "eco_patch.tcl: no rev A register shares the clock net [$clock_b getName] of $name"
    }
    set leaf [[$nearest findITerm CLK] getNet]
    [$flop findITerm CLK] connect $leaf
    dict set leaf_owner $name [$nearest getName]
    note "clock: $name on leaf [$leaf getName] of [$nearest getName]"
}

# SCAN CHAINS
# Each new register enters a chain right after the rev A register whose clock leaf it shares (the one chosen
# above), so that both take their clock at the same time and the link between them holds by the register's own
# clock-to-output delay. The new register's scan input takes that register's output, and the first element of
# the old link (the successor's scan input, or the first buffer of a link that feeds nothing else) moves to the
# new register's output, so that the link's hold buffers now follow the new register, which shares the clock of
# the register that they followed before.
proc scan_successor {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* $master]} {
            lappend found [list pin $iterm]
        } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {[llength [$output getBTerms]] && [string match scan_out* [[lindex [$output getBTerms] 0] getName]]} {
                lappend found [list pin $iterm]
            } else {
                lappend found {*}[scan_successor $output]
            }
        }
    }
    return $found
}

proc chain_lengths {} {
    global block
    set lengths {}
    set members {}
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        while 1 {
            set next [scan_successor $net]
            if {[llength $next] != 1} {
                error "eco_patch.tcl: chain $chain has [llength $next] scan loads after $length flops"
            }
            lassign [lindex $next 0] kind object
            if {$kind eq "port" || [[$object getMTerm] getName] ne "SI"} {
                break
            }
            incr length
            dict set members [[$object getInst] getName] $chain
            set net [[[$object getInst] findITerm QN] getNet]
        }
        lappend lengths $length
    }
    return [list $lengths $members]
}

lassign [chain_lengths] lengths_before members
note "chains before: [join $lengths_before {, }]"
# The element on a chain flop's output net that leads to its successor, and whether it can move: a buffer or
# inverter moves only when all that it drives, down to the successor, belongs to the chain.
proc chain_only {inst} {
    set output [[$inst findITerm Y] getNet]
    foreach bterm [$output getBTerms] {
        if {![string match scan_out* [$bterm getName]]} {
            return 0
        }
    }
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* $master]} {
            continue
        }
        if {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master] && [chain_only $load]} {
            continue
        }
        return 0
    }
    return 1
}

proc link_head {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* $master]} {
            return [list pin $iterm]
        }
        if {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master] && [llength [scan_successor [[$inst findITerm Y] getNet]]]} {
            if {[chain_only $inst]} {
                return [list pin $iterm]
            }
            return [concat [list shared] [lindex [scan_successor [[$inst findITerm Y] getNet]] 0] [list $inst]]
        }
    }
    return {}
}

foreach name $new_flops {
    set flop [$block findInst $name]
    set nearest [$block findInst [dict get $leaf_owner $name]]
    if {![dict exists $members [$nearest getName]]} {
        error "eco_patch.tcl: [$nearest getName], whose clock leaf $name takes, is on no scan chain"
    }
    set head [link_head [[$nearest findITerm QN] getNet]]
    if {![llength $head]} {
        error "eco_patch.tcl: no chain link after [$nearest getName]"
    }
    set output [[$flop findITerm QN] getNet]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect [[$nearest findITerm QN] getNet]
    if {[lindex $head 0] eq "port"} {
        # Rev A buffers every scan output port, so a chain flop never drives one directly.
        error "eco_patch.tcl: [$nearest getName] drives [[lindex $head 1] getName] directly, which the splice does not handle"
    } elseif {[lindex $head 0] eq "shared"} {
        # A buffer that also feeds other logic stays: the successor's scan input itself moves.
        lassign [lrange $head 1 end] kind successor shared
        if {$kind eq "port"} {
            error "eco_patch.tcl: the link after [$nearest getName] ends on [$successor getName] through a shared buffer"
        }
        # The successor loses the buffer's delay on its link, so it takes a copy of that buffer of its own,
        # at its own place (run eco-b16-9 missed hold by 4.3 ps at FF at such a scan input without it).
        set copy [odb::dbInst_create $block [$shared getMaster] [new_cell_name]]
        lappend added [$copy getName]
        dict set new_cells [$copy getName] 1
        set copy_output [new_net]
        [$copy findITerm A] connect $output
        [$copy findITerm Y] connect $copy_output
        $successor disconnect
        $successor connect $copy_output
        $copy setLocation {*}[[$successor getInst] getLocation]
        $copy setPlacementStatus PLACED
        note "scan: the link after [$nearest getName] shares [$shared getName] with other logic, so [[$successor getInst] getName]/SI moves behind a copy of it, [$copy getName]"
    } else {
        set moving [lindex $head 1]
        $moving disconnect
        $moving connect $output
    }
    # The scan enable comes from the leaf of the scan enable tree that serves the neighbour.
    set enable [$flop findITerm SE]
    $enable disconnect
    $enable connect [[$nearest findITerm SE] getNet]
    dict set members $name [dict get $members [$nearest getName]]
    note "scan: $name after [$nearest getName] in chain [dict get $members [$nearest getName]]"
}
lassign [chain_lengths] lengths_after members
note "chains after: [join $lengths_after {, }]"

# BUFFERS FOR THE NEW LOADS
# A net whose new loads are more than four and spread over more than 40 um (the capture flag into every lane
# gate, the core's retry bit into the lane copies) drives them through a buffer next to its driver and one
# buffer for each group of at most four loads in x order at the group's centre, so that a rev A driver does not
# take sixteen loads across the die.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set root_master [$db findMaster BUFx6f_ASAP7_75t_L]
set spread_limit [expr {40 * $dbu}]
set buffers 0
set fed {}
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isOutputSignal] && [$net getSigType] ni {POWER GROUND CLOCK}
                && [[$iterm getMTerm] getName] ni {SI SE CLK}} {
            dict lappend fed [$net getName] $iterm
        }
    }
}
dict for {net_name loads} $fed {
    if {[llength $loads] <= 4} {
        continue
    }
    set net [$block findNet $net_name]
    set placed [lsort -integer -index 1 [lmap iterm $loads {list $iterm {*}[[$iterm getInst] getLocation]}]]
    set xs [lmap entry $placed {lindex $entry 1}]
    set ys [lsort -integer [lmap entry $placed {lindex $entry 2}]]
    if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] <= $spread_limit} {
        continue
    }
    set root [odb::dbInst_create $block $root_master [new_cell_name]]
    lappend added [$root getName]
    dict set new_cells [$root getName] 1
    set trunk [new_net]
    [$root findITerm A] connect $net
    [$root findITerm Y] connect $trunk
    set location [driver_location $net]
    if {![llength $location]} {
        set location [lrange [lindex $placed 0] 1 2]
    }
    $root setLocation {*}$location
    $root setPlacementStatus PLACED
    incr buffers
    set net $trunk
    for {set first 0} {$first < [llength $placed]} {incr first 4} {
        set group [lrange $placed $first [expr {$first + 3}]]
        set buffer [odb::dbInst_create $block $buffer_master [new_cell_name]]
        lappend added [$buffer getName]
        dict set new_cells [$buffer getName] 1
        set output [new_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        set x 0
        set y 0
        foreach entry $group {
            lassign $entry iterm load_x load_y
            $iterm disconnect
            $iterm connect $output
            incr x $load_x
            incr y $load_y
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr buffers
    }
}
note "buffers for the new loads: $buffers"

# LATE INPUTS OF THE NEW TWO-INPUT CELLS
# A new AND2 (OR2) cell meets a rev A net X with a new register's value R and feeds one input of a rev A gate.
# Where that input belongs to a group of inputs that the gate ANDs (ORs) together, X and R may meet at any input
# of the group: G(..., X & R, Y, ...) = G(..., X, Y & R, ...). Where X is the group's latest input by more than
# 30 ps and the new cell's output has less than 100 ps of setup slack, X goes back to its rev A input and the
# new cell moves to the group's earliest input, so that the late net keeps rev A's path and the new register's
# value, which arrives early, takes the cell's delay. This is what made the lane gates' enables late in rev B's
# first route (the synchronised reset's tree through the new cell, run eco-b16-8). Judged at SS on placement
# estimates, before legalisation.
proc symmetric_group {master_name pin kind} {
    global db
    set inputs {}
    foreach mterm [[$db findMaster $master_name] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            lappend inputs [$mterm getName]
        }
    }
    if {[regexp {^N?(AND|OR)[2-5]x} $master_name -> function]} {
        return [expr {$function eq $kind ? $inputs : {}}]
    }
    # AO and AOI cells AND the inputs of one letter (A1, A2), OA and OAI cells OR them.
    if {[regexp {^(AO|OA)I?[0-9]+x} $master_name -> family] && [regexp {^([A-Z])[0-9]$} $pin -> letter]} {
        if {($family eq "AO" && $kind ne "AND") || ($family eq "OA" && $kind ne "OR")} {
            return {}
        }
        return [lsearch -all -inline -regexp $inputs "^${letter}\[0-9\]\$"]
    }
    return {}
}

proc pin_arrival {inst pin} {
    set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
    set rise [get_property $sta_pin arrival_max_rise]
    set fall [get_property $sta_pin arrival_max_fall]
    if {$rise eq "" || $fall eq ""} {
        return ""
    }
    return [expr {max($rise, $fall)}]
}

source [file join [file dirname [info script]] derates.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set rebalanced {}
set rebalanced_gates {}
foreach entry $two_input_cells {
    lassign $entry name cell
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set kinds {AND2x2_ASAP7_75t_L AND OR2x2_ASAP7_75t_L OR}
    if {![dict exists $kinds $cell]} {
        continue
    }
    set kind [dict get $kinds $cell]
    set output [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] != 1 || [llength [$output getBTerms]]} {
        continue
    }
    set load [lindex $loads 0]
    set gate [$load getInst]
    set pin [[$load getMTerm] getName]
    if {[dict exists $new_cells [$gate getName]] || [dict exists $rebalanced_gates [$gate getName]]} {
        continue
    }
    set group [symmetric_group [[$gate getMaster] getName] $pin $kind]
    if {[lsearch -exact $group $pin] < 0} {
        continue
    }
    set slack [get_property [get_pins "$name/Y"] slack_max]
    set late [pin_arrival $inst A]
    if {$slack eq "" || $late eq "" || $slack >= 100} {
        continue
    }
    set early ""
    foreach other $group {
        if {$other eq $pin || [[$gate findITerm $other] getNet] eq "NULL"} {
            continue
        }
        set arrival [pin_arrival $gate $other]
        if {$arrival ne "" && ($early eq "" || $arrival < [lindex $early 1])} {
            set early [list $other $arrival]
        }
    }
    if {$early eq "" || $late - [lindex $early 1] <= 30} {
        continue
    }
    lassign $early other arrival
    set late_net [[$inst findITerm A] getNet]
    set early_net [[$gate findITerm $other] getNet]
    $load disconnect
    [$inst findITerm A] disconnect
    [$gate findITerm $other] disconnect
    $load connect $late_net
    [$inst findITerm A] connect $early_net
    [$gate findITerm $other] connect $output
    lappend rebalanced $name
    dict set rebalanced_gates [$gate getName] 1
    note [format "late input: %s moves from %s/%s to %s/%s (%s at %.1f ps, %s at %.1f ps; slack was %.1f ps)" \
        $name [$gate getName] $pin [$gate getName] $other [$late_net getName] $late [$early_net getName] $arrival $slack]
}
foreach name $rebalanced {
    set inst [$block findInst $name]
    set centre [neighbour_centre $inst 0]
    if {[llength $centre]} {
        $inst setLocation {*}$centre
    }
}
note "late inputs: [llength $rebalanced] new two-input cells moved to their gate's earliest input"

# LEGALISATION
# Only the new cells move: every other placed cell is locked around the detailed placement.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# COUNTS
set standard_cells 0
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || ![is_standard_cell [$inst getMaster]]} {
        continue
    }
    incr standard_cells
    if {[dict get $start_cells $name] ne [$inst getLocation]} {
        lappend moved $name
    }
}
set start_standard [expr {$standard_cells + [llength $eco_removed]}]
note [format "instances: %d added, %d moved, %d removed, of %d rev A standard cells (%.2f%% added or moved)" \
    [llength $added] [llength $moved] [llength $eco_removed] $start_standard \
    [expr {100.0 * ([llength $added] + [llength $moved]) / $start_standard}]]

# INCREMENTAL GLOBAL ROUTE
# A net whose pins changed loses its wires, and the global router gives it new guides.
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $pins} {
        set moved_pin 0
        foreach iterm [$net getITerms] {
            if {[lsearch -exact $moved [[$iterm getInst] getName]] >= 0} {
                set moved_pin 1
            }
        }
        if {!$moved_pin} {
            continue
        }
    }
    incr touched
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
note "incremental global route: $touched nets changed"

# TIMING
# Setup at the slow corner on the global route's estimates, over the whole design and through the new cells.
source [file join [file dirname [info script]] derates.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set worst ""
foreach cell [get_cells -quiet eco_cell_*] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
}
set scene [sta::find_scene [lindex [sta::scenes] 0]]
note [format "setup at SS on global-route estimates: WNS %.1f ps, TNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
if {$worst ne ""} {
    note [format "worst setup slack through a new cell: %.1f ps at %s" $worst $worst_pin]
    report_checks -through [get_pins $worst_pin] -fields {slew cap fanout} > $::env(RDS_ECO_REPORT).timing
}

# HOLD OF THE NEW SCAN LINKS
# Each new register's scan input, and each scan input that now follows a new register, is judged at both
# corners on the global route's estimates. One whose hold slack lies under RDS_ECO_LINK_MARGIN takes a BUFx2
# in front of it, at its own place, and is judged again, up to three buffers. The margin covers the gap between
# this estimate and the extraction of the routed link. Hold that the routed wires still miss is repaired after
# the route (flow/eco_hold.tcl).
proc link_pins {} {
    global block new_flops
    set pins {}
    foreach name $new_flops {
        lappend pins "$name/SI"
        foreach next [scan_successor [[[$block findInst $name] findITerm QN] getNet]] {
            lassign $next kind object
            if {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
                lappend pins "[[$object getInst] getName]/SI"
            }
        }
    }
    return $pins
}

proc worst_link_hold {pins} {
    set worst ""
    foreach pin $pins {
        set slack [get_property [get_pins $pin] slack_min]
        if {$slack ne "" && ($worst eq "" || $slack < [lindex $worst 0])} {
            set worst [list $slack $pin]
        }
    }
    return $worst
}

set link_margin $::env(RDS_ECO_LINK_MARGIN)
set link_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set pins [link_pins]
set worst_hold [worst_link_hold $pins]
if {$worst_hold ne ""} {
    note [format "hold at SS and FF on global-route estimates over %d scan inputs of the new links: worst %.1f ps at %s" \
        [llength $pins] {*}$worst_hold]
}
foreach pin $pins {
    note [format "link hold: %s %.1f ps" $pin [get_property [get_pins $pin] slack_min]]
}
set link_buffers {}
for {set round 0} {$round < 3} {incr round} {
    set short {}
    foreach pin $pins {
        set slack [get_property [get_pins $pin] slack_min]
        if {$slack ne "" && $slack < $link_margin} {
            lappend short $pin
        }
    }
    if {![llength $short]} {
        break
    }
    set start_buffers [llength $link_buffers]
    global_route -start_incremental
    foreach pin $short {
        lassign [split $pin /] inst_name pin_name
        set inst [$block findInst $inst_name]
        set scan_input [$inst findITerm $pin_name]
        set net [$scan_input getNet]
        set buffer [odb::dbInst_create $block $link_buffer [new_cell_name]]
        lappend added [$buffer getName]
        dict set new_cells [$buffer getName] 1
        lappend link_buffers $buffer
        set output [new_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $scan_input disconnect
        $scan_input connect $output
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        note [format "link hold: %s at %.1f ps takes %s" $pin [get_property [get_pins $pin] slack_min] [$buffer getName]]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact [lrange $link_buffers $start_buffers end] $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
}
check_placement -verbose
set worst_hold [worst_link_hold $pins]
note [format "link hold: %d buffers added; worst %.1f ps at %s at SS and FF" [llength $link_buffers] {*}$worst_hold]
note [format "instances: %d added in all, %d moved, %d removed" [llength $added] [llength $moved] [llength $eco_removed]]

# FORMAL CHECK OF THE PATCH
# With the new registers on their clock leaves and chains, the new loads buffered and the two-input cells'
# inputs moved, the patched netlist must equal rev B at every point that rev B has.
set formal [formal_compare $block $revb $equiv_folder/patched $::env(RDS_ECO_JOBS)]
note "formal check of the patch: [dict get $formal compared] points, [llength [dict get $formal differ]] differ, [llength [dict get $formal only_b]] of rev B's missing"
if {[llength [dict get $formal differ]] || [llength [dict get $formal only_b]]} {
    error "eco_patch.tcl: the patched netlist differs from rev B at [lrange [concat [dict get $formal differ] [dict get $formal only_b]] 0 9]"
}

close $report
# The cells that the patch added or moved, for the detailed route (flow/eco_route.tcl).
set channel [open $::env(RDS_ECO_CELLS) w]
foreach name $added {
    if {[$block findInst $name] ne "NULL"} {
        puts $channel "added $name"
    }
}
foreach name $moved {
    puts $channel "moved $name"
}
close $channel
write_db $::env(RDS_ECO_OUTPUT)

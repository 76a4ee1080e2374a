# FORMAL COMPARISON OF REV A AND REV B
# The signatures of flow/eco_logic.tcl are random simulation: a register input whose change shows only under a
# rare decode reads equal there. This comparison is exhaustive. Each design becomes one combinational Verilog
# module, and yosys proves each compare point that both share equal (equiv_make, equiv_simple) or leaves it
# unproven; an unproven point counts as one that differs.
#   Inputs: the input ports (scan_en held at 0), and the outputs of registers, SRAMs and clock gates, under the
#   names that the signatures use (flop:NAME/PIN, macro:NAME/PIN, gate:ORIGIN/PIN, port:NAME). A source that
#   only one design has is an input of both.
#   Logic: every combinational cell output is an assign of its Liberty function; an unconnected input and an
#   undriven net are 0, as in the signatures.
#   Compare points: every register input but the scan input SI (the chains differ by design), every SRAM
#   input, every clock gate input but its clock, and every output port but the scan outputs. A clone of a
#   clock gate in rev A (NAME_level_N) is compared with the rev B gate that it stands for.
# Needs flow/eco_logic.tcl (liberty_function, is_flop, gate_origin, register_gate_pairs) and the Liberty files
# loaded.

proc compare_key {text} {
    return [string map {\\ ""} $text]
}

# The function of a Liberty pin as Verilog tokens, each input pin as {pin NAME}.
proc compare_function {master_name pin_name} {
    global compare_functions
    set key $master_name/$pin_name
    if {[dict exists $compare_functions $key]} {
        return [dict get $compare_functions $key]
    }
    set function [liberty_function $master_name $pin_name]
    set tokens {}
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|\S} $function] {
        switch -- $token {
            ! { lappend tokens ~ }
            * { lappend tokens & }
            + { lappend tokens | }
            ^ - ( - ) { lappend tokens $token }
            0 { lappend tokens 1'b0 }
            1 { lappend tokens 1'b1 }
            default {
                if {![regexp {^[A-Za-z_]} $token]} {
                    error "eco_equiv.tcl: token '$token' in the function of $key: $function"
                }
                lappend tokens [list pin $token]
            }
        }
    }
    dict set compare_functions $key $tokens
    return $tokens
}
set compare_functions {}

proc verilog_name {text} {
    return "\\$text "
}

# The model of one design: a dict of sources (key 1), points (key to the Verilog name of the net) and the
# assign lines. Aliases maps a gate name to the further names under which its inputs are compared, and gate_map
# renames a design's clock gates.
proc compare_model {block prefix {aliases {}} {gate_map {}}} {
    set sources {}
    set points {}
    set lines {}
    set driven {}
    set used {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set name ${prefix}[$net getId]
        if {[$bterm getIoType] eq "INPUT"} {
            if {[$bterm getName] eq "scan_en"} {
                lappend lines "assign $name = 1'b0;"
            } else {
                set key port:[compare_key [$bterm getName]]
                dict set sources $key 1
                lappend lines "assign $name = [verilog_name $key];"
            }
            dict set driven $name 1
        } elseif {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
            dict set points out:[compare_key [$bterm getName]] $name
            dict set used $name 1
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set inst_name [compare_key [$inst getName]]
        set origin [compare_key [gate_origin [$inst getName]]]
        if {[dict exists $gate_map $inst_name]} {
            set inst_name [dict get $gate_map $inst_name]
            set origin $inst_name
        }
        set kind [expr {[$master isBlock] ? "macro" : [is_flop $master] ? "flop" :
                        [$master isSequential] ? "gate" : "logic"}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set name ${prefix}[$net getId]
            if {[$iterm isOutputSignal]} {
                if {$kind eq "logic"} {
                    set expression {}
                    foreach token [compare_function [$master getName] $pin] {
                        if {[llength $token] == 2} {
                            set input [$inst findITerm [lindex $token 1]]
                            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                                lappend expression 1'b0
                            } else {
                                set input_name ${prefix}[[$input getNet] getId]
                                lappend expression $input_name
                                dict set used $input_name 1
                            }
                        } else {
                            lappend expression $token
                        }
                    }
                    lappend lines "assign $name = [join $expression { }];"
                } else {
                    set key $kind:$origin/$pin
                    dict set sources $key 1
                    lappend lines "assign $name = [verilog_name $key];"
                }
                dict set driven $name 1
                continue
            }
            if {$kind eq "logic" || ($kind eq "flop" && $pin eq "SI") || ($kind eq "gate" && $pin eq "CLK")} {
                continue
            }
            dict set points in:$inst_name/$pin $name
            dict set used $name 1
            if {$kind eq "gate" && [dict exists $aliases $inst_name]} {
                foreach alias [dict get $aliases $inst_name] {
                    dict set points in:$alias/$pin $name
                }
            }
        }
    }
    foreach name [dict keys $used] {
        if {![dict exists $driven $name]} {
            lappend lines "assign $name = 1'b0;"
            dict set driven $name 1
        }
    }
    return [dict create sources $sources points $points lines $lines nets [dict keys $driven]]
}

proc write_compare_module {file module model inputs outputs} {
    set channel [open $file w]
    set ports [concat [lmap key $inputs {string cat "input " [verilog_name $key]}] \
                   [lmap key $outputs {string cat "output " [verilog_name $key]}]]
    puts $channel "// Generated by flow/eco_equiv.tcl: the combinational model of one design for the formal comparison"
    puts $channel "module $module ([join $ports {, }]);"
    foreach name [dict get $model nets] {
        puts $channel "wire $name;"
    }
    foreach line [dict get $model lines] {
        puts $channel $line
    }
    set points [dict get $model points]
    foreach key $outputs {
        puts $channel "assign [verilog_name $key] = [dict get $points $key];"
    }
    puts $channel endmodule
    close $channel
}

# Compares rev A's block with rev B's and returns a dict: compared (the points both share), differ (the keys
# left unproven), only_a and only_b (points that one design lacks). Files go to folder.
proc formal_compare {block_a block_b folder {jobs 1}} {
    file mkdir $folder
    # Synthesis names clock gates apart in the two designs, so a rev B gate takes the name of the rev A gate in
    # front of the same registers, and the clones of that gate compare with it too.
    set gate_names {}
    foreach pair [dict keys [register_gate_pairs $block_a $block_b]] {
        lassign $pair gate_a gate_b
        if {[string match gate:* $gate_a] && [string match gate:* $gate_b]} {
            dict set gate_names [compare_key [string range $gate_b 5 end]] [compare_key [gate_origin [string range $gate_a 5 end]]] 1
        }
    }
    set gate_map {}
    dict for {name_b names_a} $gate_names {
        if {[dict size $names_a] != 1} {
            error "eco_equiv.tcl: rev B's clock gate $name_b stands before the registers of [dict keys $names_a]"
        }
        dict set gate_map $name_b [lindex [dict keys $names_a] 0]
    }
    set aliases {}
    foreach inst [$block_a getInsts] {
        set name [compare_key [$inst getName]]
        set origin [gate_origin $name]
        if {$origin ne $name && [string match ICG* [[$inst getMaster] getName]]} {
            dict lappend aliases $origin $name
        }
    }
    set model_a [compare_model $block_a na]
    set model_b [compare_model $block_b nb $aliases $gate_map]
    set inputs [lsort -unique [concat [dict keys [dict get $model_a sources]] [dict keys [dict get $model_b sources]]]]
    set points_a [dict get $model_a points]
    set points_b [dict get $model_b points]
    set outputs {}
    set only_a {}
    set only_b {}
    foreach key [lsort [dict keys $points_a]] {
        if {[dict exists $points_b $key]} {
            lappend outputs $key
        } else {
            lappend only_a $key
        }
    }
    # A rev B gate whose rev A counterpart is only its clones compares under the clones' names alone.
    foreach key [lsort [dict keys $points_b]] {
        if {![dict exists $points_a $key] && !([regexp {^in:(.*)/[^/]+$} $key -> gate] && [dict exists $aliases $gate]
                                               && [$block_a findInst $gate] eq "NULL")} {
            lappend only_b $key
        }
    }
    # The points go to jobs groups of about equal size, each proven by a yosys run of its own, side by side.
    set groups [expr {max(1, min($jobs, [llength $outputs]))}]
    set runs {}
    for {set group 0} {$group < $groups} {incr group} {
        set part {}
        for {set index $group} {$index < [llength $outputs]} {incr index $groups} {
            lappend part [lindex $outputs $index]
        }
        set run $folder/part$group
        write_compare_module $run.reva.v reva $model_a $inputs $part
        write_compare_module $run.revb.v revb $model_b $inputs $part
        set script [open $run.ys w]
        puts $script "# Generated by flow/eco_equiv.tcl"
        puts $script "read_verilog $run.reva.v $run.revb.v"
        puts $script "opt_clean -purge"
        puts $script "equiv_make reva revb equiv"
        puts $script "hierarchy -top equiv"
        puts $script "equiv_simple"
        puts $script "tee -o $run.status.txt equiv_status"
        close $script
        file delete $run.status.txt $run.rc
        lappend runs [list $run [llength $part]]
    }
    set commands [lmap entry $runs {set run [lindex $entry 0]
        string cat "( yosys -q -l $run.log -s $run.ys > /dev/null 2>&1; echo \$? > $run.rc ) & "}]
    exec sh -c "[join $commands {}]wait"
    set differ {}
    foreach entry $runs {
        lassign $entry run count
        set rc [expr {[file exists $run.rc] ? [string trim [read [set channel [open $run.rc]]][close $channel]] : "none"}]
        if {$rc ne "0" || ![file exists $run.status.txt]} {
            error "eco_equiv.tcl: yosys ended with status $rc ($run.log)"
        }
        set differ [concat $differ [equiv_status_differ $run.status.txt $count]]
        file delete $run.reva.v $run.revb.v
    }
    return [dict create compared [llength $outputs] differ [lsort $differ] only_a $only_a only_b $only_b gate_map $gate_map]
}

# The unproven points of one equiv_status report, which must account for every one of count points.
proc equiv_status_differ {file count} {
    set channel [open $file]
    set status [read $channel]
    close $channel
    if {![regexp {Found (\d+) \$equiv cells in equiv:} $status -> cells]
            || ![regexp {Of those cells (\d+) are proven and (\d+) are unproven\.} $status -> proven unproven]} {
        error "eco_equiv.tcl: no equiv_status summary in $file"
    }
    if {$cells != $count || $proven + $unproven != $cells} {
        error "eco_equiv.tcl: $cells equiv cells, $proven proven and $unproven unproven, for $count points ($file)"
    }
    set differ {}
    foreach line [split $status \n] {
        if {[regexp {^\s*Unproven \$equiv \S+ \\(\S+)_gold \\(\S+)_gate$} $line -> key key_b]} {
            if {$key ne $key_b} {
                error "eco_equiv.tcl: unproven pair of two names: $line"
            }
            lappend differ $key
        } elseif {[regexp {nproven} $line] && ![regexp {unproven \$equiv cells\.$} $line]
                  && ![regexp {^\s*Unproven \$equiv cells:$} $line] && ![regexp {Of those cells} $line]} {
            error "eco_equiv.tcl: unparsed line in $file: $line"
        }
    }
    if {[llength $differ] != $unproven} {
        error "eco_equiv.tcl: $unproven unproven points, [llength $differ] parsed ($file)"
    }
    return $differ
}

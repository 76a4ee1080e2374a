set corners {WC TC BC}
if {[info exists ::env(RDS_CORNERS)] && $::env(RDS_CORNERS) ne ""} {
    set corners $::env(RDS_CORNERS)
}
set corner_names {WC SS TC TT BC FF}
set script_dir [file dirname [file normalize [info script]]]
set sdc [expr {[info exists ::env(RDS_SDC)] ? $::env(RDS_SDC) : [file join $script_dir .. flow rds_scanner.sdc]}]

# PORT GROUPS
# The groups of the SDC's port budgets, each with its name patterns and its label in the tables. A port takes
# the first group that matches it.
set port_groups {
    west    {rd_event* pe_event*}       {rd_event0..3, pe_event}
    refresh {refresh_*}                 {refresh}
    dma     {dma_*}                     {dma_req, dma_rsp}
    ring    {ring_in_* ring_out_*}      {ring_in, ring_out}
    scan    {scan_*}                    {scan_en, scan_in, scan_out}
    reset   {core_rst_n ring_rst_n}     {core_rst_n, ring_rst_n}
}
set required_clocks {core_clk ring_clk}

# The measuring sessions take the thread count of this one.
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]

# EVERY CORNER IN A SESSION OF ITS OWN
# With several corners loaded, latencies mix them, so each corner is measured alone as sign-off does.
if {![info exists ::env(RDS_CORNER)]} {
    set lines {}
    set failures 0

    proc note {line} {
        upvar #0 lines lines
        puts $line
        lappend lines $line
    }

    proc fail {message} {
        upvar #0 failures failures
        note "FAIL integration $message"
        incr failures
    }

    # The output files are written in the end, so a stopped run leaves the fragment as it was.
    proc finish {} {
        upvar #0 lines lines failures failures
        if {$failures} {
            note "integration: FAIL, $failures problems"
        } else {
            note "integration: PASS, figures of [llength $::corners] corners"
        }
        if {[info exists ::env(RDS_FIGURES)] && $::env(RDS_FIGURES) ne ""} {
            file mkdir [file dirname $::env(RDS_FIGURES)]
            set channel [open $::env(RDS_FIGURES) w]
            puts $channel [join $lines \n]
            close $channel
        }
        exit [expr {$failures ? 1 : 0}]
    }

    # Paths inside the working folder are given relative to it, so that the fragment names no machine.
    proc relative {path} {
        set full [expr {[file pathtype $path] eq "relative" ? [file join [pwd] $path] : $path}]
        set root "[pwd]/"
        if {[string first $root $full] == 0} {
            return [string range $full [string length $root] end]
        }
        return $full
    }

    # INPUTS
    foreach {variable what} {RDS_ODB database RDS_SPEF SPEF} {
        if {![info exists ::env($variable)] || $::env($variable) eq ""} {
            fail "inputs: $variable names no $what"
        } elseif {![file isfile $::env($variable)]} {
            fail "inputs: $what $::env($variable) does not exist"
        }
    }
    if {![file isfile $sdc]} {
        fail "inputs: SDC $sdc does not exist"
    }
    foreach corner $corners {
        if {![dict exists $corner_names $corner]} {
            fail "inputs: unknown corner $corner"
        } elseif {![info exists ::env(${corner}_NLDM_LIB_FILES)] || ![info exists ::env(ADDITIONAL_LIBS)]} {
            fail "inputs: ${corner}_NLDM_LIB_FILES or ADDITIONAL_LIBS is not set (source the flow's vars.sh)"
        }
    }
    # A committed fragment must hold every corner, so RDS_CORNERS serves the test cases only.
    set fragment [expr {[info exists ::env(RDS_FIGURES_RST)] && $::env(RDS_FIGURES_RST) ne ""}]
    if {$fragment && [lsort $corners] ne [lsort {WC TC BC}]} {
        fail "inputs: the fragment needs every corner, and RDS_CORNERS gives only $corners"
    }
    if {$failures} {
        finish
    }
    set odb $::env(RDS_ODB)
    set spef $::env(RDS_SPEF)
    set odb_hash [string range [lindex [exec sha256sum $odb] 0] 0 11]
    set spef_hash [string range [lindex [exec sha256sum $spef] 0] 0 11]
    note "integration database [relative $odb] sha256 $odb_hash"
    note "integration parasitics [relative $spef] sha256 $spef_hash"
    note "integration constraints [relative $sdc] mode func"

    # SESSIONS
    set number {(-?[0-9]+\.[0-9]+)}
    set value "(none|-?\[0-9\]+\\.\[0-9\]+)"
    set patterns [list \
        session "^integration (\\S+) session parasitics (\\S+) mode (\\S+) threads (\\d+)$" \
        clock "^integration (\\S+) clock (\\S+) period $number (registers|srams) (\\d+) min $number mean $number max $number$" \
        reference "^integration (\\S+) reference (\\S+) mean $number pin (\\S+) arrival $number$" \
        port "^integration (\\S+) port (\\S+) (input|output) (\\S+) ports (\\d+) reference (\\S+) arrival $number max $number min $number bound $value outside $value percent $value window $value $value names (\\S+)$" \
        chain "^integration (\\S+) chain (\\d+) (\\S+) (\\S+) clock (\\S+) length (\\d+) inverting (\[01\])$" \
        chains "^integration (\\S+) chains (\\d+) flops (\\d+) scan_flops (\\d+)$" \
        end "^integration (\\S+) end$"]
    set timeout [expr {[info exists ::env(RDS_SESSION_TIMEOUT)] ? $::env(RDS_SESSION_TIMEOUT) : 1800}]

    set figures {}
    foreach corner $corners {
        set name [dict get $corner_names $corner]
        set ::env(RDS_CORNER) $corner
        set ::env(RDS_SDC) [file normalize $sdc]
        set start [clock seconds]
        set status 0
        if {[catch {exec timeout $timeout openroad -no_init -threads $threads -exit [info script] 2>@1} output options]} {
            set code [dict get $options -errorcode]
            switch [lindex $code 0] {
                CHILDSTATUS { set status "exit status [lindex $code 2]" }
                CHILDKILLED { set status "killed by [lindex $code 2]" }
                default { set status "not started: [lindex [split $output \n] 0]" }
            }
        }
        set seen {}
        foreach line [split $output \n] {
            if {[string match "FAIL *" $line]} {
                note $line
                incr failures
                continue
            }
            if {![string match "integration *" $line]} {
                continue
            }
            set kind ""
            dict for {candidate pattern} $patterns {
                set values [regexp -inline $pattern $line]
                if {[llength $values]} {
                    set kind $candidate
                    break
                }
            }
            if {$kind eq "" || [lindex $values 1] ne $name} {
                fail "$name: unparsed line '$line'"
                continue
            }
            note $line
            dict lappend seen $kind [lrange $values 2 end]
        }
        note "integration $name time [expr {[clock seconds] - $start}] s"
        if {$status eq "exit status 124"} {
            fail "$name: the session ran past $timeout s"
        } elseif {$status ne "0"} {
            foreach line [lsearch -all -inline -regexp [split $output \n] {Error|ERROR|child killed}] {
                note "  $line"
            }
            fail "$name: the session failed ($status)"
        }
        if {![dict exists $seen end]} {
            fail "$name: no end line, so the session's figures are incomplete"
            continue
        }
        dict set figures $name $seen
    }
    unset ::env(RDS_CORNER)

    # COMPLETENESS
    set measured [dict keys $figures]
    set chain_rows ""
    foreach name $measured {
        set seen [dict get $figures $name]
        set registers {}
        set references {}
        if {[dict exists $seen clock]} {
            foreach row [dict get $seen clock] {
                if {[lindex $row 2] eq "registers"} {
                    lappend registers [lindex $row 0]
                }
            }
        }
        if {[dict exists $seen reference]} {
            foreach row [dict get $seen reference] {
                lappend references [lindex $row 0]
            }
        }
        foreach clock $required_clocks {
            if {$clock ni $registers} {
                fail "$name: no register latency of $clock"
            }
            if {$clock ni $references} {
                fail "$name: no reference of $clock's port budgets"
            }
        }
        set groups_seen {}
        if {[dict exists $seen port]} {
            foreach row [dict get $seen port] {
                lappend groups_seen [lindex $row 0]
            }
        }
        foreach {group patterns label} $port_groups {
            if {$group ni $groups_seen} {
                fail "$name: no port budget of group $group"
            }
        }
        set rows [expr {[dict exists $seen chain] ? [dict get $seen chain] : {}}]
        if {![dict exists $seen chains] || [llength $rows] == 0 || [lindex [dict get $seen chains] 0 0] != [llength $rows]} {
            fail "$name: the scan chains are missing or incomplete"
        } elseif {$chain_rows eq ""} {
            set chain_rows $rows
        } elseif {$rows ne $chain_rows} {
            fail "$name: the scan chains differ from those of [lindex $measured 0]"
        }
    }

    # PORT ROWS ACROSS CORNERS
    # A row is one group, direction, clock and set of delays. Only its reference pin may move with the corner.
    set port_rows {}
    set first_keys {}
    foreach name $measured {
        set seen [dict get $figures $name]
        set keys {}
        foreach row [expr {[dict exists $seen port] ? [dict get $seen port] : {}}] {
            lassign $row group direction clock count reference arrival max min bound outside percent low high names
            set key [list $group $direction $clock $count $max $min $bound $outside $percent $names]
            lappend keys $key
            dict set port_rows $key $name [list $reference $arrival $low $high]
        }
        if {$name eq [lindex $measured 0]} {
            set first_keys $keys
        } elseif {$keys ne $first_keys} {
            fail "$name: the port delays differ from those of [lindex $measured 0]"
        }
    }

    if {$failures} {
        finish
    }

    # RST FRAGMENT
    # Three list-tables: latencies by clock and corner, port budgets by group and corner, and the chains.
    if {$fragment} {
        proc table {title widths header rows} {
            set text ".. list-table:: $title\n   :header-rows: 1\n   :widths: $widths\n\n"
            foreach row [concat [list $header] $rows] {
                set first 1
                foreach cell $row {
                    append text [expr {$first ? "   * - " : "     - "}] $cell \n
                    set first 0
                }
            }
            return $text
        }
        proc ps {value} {
            return [expr {$value eq "none" ? "none" : [format %g $value]}]
        }

        set revision [expr {[info exists ::env(RDS_REVISION)] ? "$::env(RDS_REVISION) " : ""}]
        set text ".. Generated by scripts/integration_figures.tcl from [relative $odb]; do not edit.\n\n"
        append text "These ${revision}figures were written by ``scripts/integration_figures.tcl`` from the final layout\n"
        append text "``[relative $odb]`` (sha256 $odb_hash) with its parasitics ``[file tail $spef]`` (sha256\n"
        append text "$spef_hash), in func mode, each corner in an OpenROAD session with only its own Liberty loaded. A\n"
        append text "latency is the clock arrival at a register's clock pin, counted from the clock port and taken midway\n"
        append text "between the early and late arrival, so it carries no derate.\n\n"

        set rows {}
        foreach clock $required_clocks {
            foreach kind {registers srams} {
                foreach name $measured {
                    set seen [dict get $figures $name]
                    foreach row [dict get $seen clock] {
                        lassign $row row_clock period row_kind count low mean high
                        if {$row_clock ne $clock || $row_kind ne $kind} {
                            continue
                        }
                        set reference none
                        if {$kind eq "registers"} {
                            foreach entry [dict get $seen reference] {
                                lassign $entry reference_clock helper_mean pin arrival
                                if {$reference_clock eq $clock} {
                                    set reference [format "%.1f, at ``%s`` (%.1f)" $helper_mean $pin $arrival]
                                }
                            }
                        }
                        set label [expr {$kind eq "srams" ? "$clock, SRAMs" : $clock}]
                        lappend rows [list $label $name $count $low $mean $high $reference]
                    }
                }
            }
        }
        append text [table "Clock latency at the register clock pins (ps)" "14 8 10 8 8 8 44" \
            {clock corner {clock pins} min mean max {budgets count from}} $rows] \n

        append text "The SDC counts every port budget from the register nearest the mean latency of its clock, which is\n"
        append text "the delays' reference pin. The window is the time, from the clock edge at the block's clock port, in\n"
        append text "which the pin may change: from the reference arrival plus -min to the reference arrival plus -max\n"
        append text "at an input, and from the reference arrival less -min to one period later less -max at an output.\n\n"
        set rows {}
        set header [list ports direction clock count {max / min delay (ps)} {outside the block}]
        foreach name $measured {
            lappend header "window $name (ps)"
        }
        dict for {key corners_of_row} $port_rows {
            lassign $key group direction clock count max min bound outside percent names
            # A row of up to three buses is named by them, a larger one by its group.
            set label [join [split $names ,] {, }]
            if {[llength [split $names ,]] > 3} {
                foreach {candidate patterns candidate_label} $port_groups {
                    if {$candidate eq $group} {
                        set label $candidate_label
                    }
                }
            }
            if {$bound ne "none"} {
                set budget "none, set_max_delay [ps $bound] from the pin"
            } else {
                set budget "[ps $outside] ps ($percent%)"
            }
            set row [list $label $direction $clock $count "[ps $max] / [ps $min]" $budget]
            foreach name $measured {
                lassign [dict get $corners_of_row $name] reference arrival low high
                lappend row [expr {$low eq "none" ? "none" : [format "%.0f to %.0f" $low $high]}]
            }
            lappend rows $row
        }
        set widths "20 8 9 6 11 16[string repeat { 10} [llength $measured]]"
        append text [table "Port budgets in func mode" $widths $header $rows] \n

        set seen [dict get $figures [lindex $measured 0]]
        lassign [lindex [dict get $seen chains] 0] chain_count on_chains scan_flops
        append text "There are $chain_count scan chains holding $on_chains of the $scan_flops scan flops.\n\n"
        set rows {}
        foreach row $chain_rows {
            lassign $row index scan_in scan_out clock length inverting
            lappend rows [list $index "``$scan_in``" "``$scan_out``" $clock $length [expr {$inverting ? "yes" : "no"}]]
        }
        append text [table "Scan chains" "8 16 16 14 10 10" {chain {scan in} {scan out} clock flops inverts} $rows]

        file mkdir [file dirname $::env(RDS_FIGURES_RST)]
        set channel [open $::env(RDS_FIGURES_RST) w]
        puts -nonewline $channel $text
        close $channel
        note "integration fragment [relative $::env(RDS_FIGURES_RST)]"
    }
    finish
}

# ONE CORNER
set corner $::env(RDS_CORNER)
set name [dict get $corner_names $corner]
set failed 0
proc fail {message} {
    upvar #0 failed failed name name
    puts "FAIL integration $name $message"
    set failed 1
}

if {![info exists ::env(RDS_SPEF)] || ![file isfile $::env(RDS_SPEF)]} {
    fail "parasitics: no SPEF file at '[expr {[info exists ::env(RDS_SPEF)] ? $::env(RDS_SPEF) : ""}]'"
    exit 1
}

# LIBRARIES AND LAYOUT
foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(RDS_ODB)
read_spef $::env(RDS_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc
puts "integration $name session parasitics [file tail $::env(RDS_SPEF)] mode func threads $threads"

set block [ord::get_db_block]
set macros {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macros [$master getName]
        }
    }
}

# LATENCIES
source [file join [file dirname [file normalize [info script]]] trace.tcl]

proc spread {times} {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [format "min %.1f mean %.1f max %.1f" [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

set clock_names {}
set periods {}
set arrivals {}
set clock_of {}
set clocked {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    lappend clock_names $clock_name
    dict set periods $clock_name [get_property $clock period]
    if {![get_property $clock is_propagated]} {
        fail "$clock_name: the clock is not propagated"
    }
    set flops {}
    set srams {}
    set stopped {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set pin_name [get_full_name $pin]
        dict set clocked $pin_name 1
        set time [arrival $pin]
        if {$time eq ""} {
            lappend stopped $pin_name
            continue
        }
        dict set arrivals $pin_name $time
        dict lappend clock_of [get_full_name [get_cells -of_objects $pin]] $clock_name
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
            lappend srams $time
        } else {
            lappend flops $time
        }
    }
    if {[llength $stopped]} {
        fail "$clock_name: no clock arrival at [llength $stopped] register clock pins, such as [lrange $stopped 0 2]"
    }
    set period [format %.1f [dict get $periods $clock_name]]
    if {![llength $flops]} {
        fail "$clock_name: no register clock pin reached by the clock"
        continue
    }
    puts "integration $name clock $clock_name period $period registers [llength $flops] [spread $flops]"
    if {[llength $srams]} {
        puts "integration $name clock $clock_name period $period srams [llength $srams] [spread $srams]"
    }
}

set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $clocked [get_full_name $pin]]} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked]} {
    fail "registers: [llength $unclocked] register clock pins reached by no clock, such as [lrange $unclocked 0 2]"
}

# DELAYS AS READ
# The constraints are written out as the timer holds them, so the reference pins chosen at this corner and the
# delays appear as the SDC set them.
set channel [file tempfile written integration.sdc]
close $channel
write_sdc -no_timestamp $written
set channel [open $written]
set text [read $channel]
close $channel
file delete $written
regsub -all {\\\n\s*} $text { } text

set delays {}
set bounds {}
foreach line [split $text \n] {
    if {[regexp {^set_(input|output)_delay } $line]} {
        if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\](.*) \[get_ports \{([^\}]*)\}\]$} \
                $line -> kind value clock options ports]} {
            fail "constraints: unparsed line '$line'"
            continue
        }
        set reference none
        if {[regexp {(.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)} $options -> before reference after]} {
            set options "$before$after"
        }
        set sides {min max}
        foreach option [regexp -all -inline {\S+} $options] {
            switch -- $option {
                -add_delay {}
                -min { set sides min }
                -max { set sides max }
                default {
                    fail "constraints: option $option in '$line'"
                }
            }
        }
        foreach port $ports {
            foreach side $sides {
                dict set delays $kind $port $clock $side [list $value $reference]
            }
        }
    } elseif {[regexp {^set_max_delay } $line] && [string match *get_ports* $line]} {
        if {![regexp {^set_max_delay .*-from (.*) ([0-9.]+)$} $line -> from bound]} {
            fail "constraints: unparsed line '$line'"
            continue
        }
        regsub { -(to|through) .*} $from {} from
        foreach {match ports} [regexp -all -inline {get_ports \{([^\}]*)\}} $from] {
            foreach port $ports {
                dict set bounds $port $bound
            }
        }
    }
}

# REFERENCE
# The SDC's budgets count from the register nearest the mean arrival, which mean_clock_arrival gives.
set references {}
dict for {kind ports} $delays {
    dict for {port clocks} $ports {
        dict for {clock sides} $clocks {
            dict for {side entry} $sides {
                set reference [lindex $entry 1]
                if {$reference ne "none"} {
                    dict set references $clock $reference 1
                }
            }
        }
    }
}
foreach clock_name $clock_names {
    set mean [mean_clock_arrival $clock_name]
    if {![dict exists $references $clock_name]} {
        fail "$clock_name: no port delay counts from a register of the clock"
        continue
    }
    set pins [dict keys [dict get $references $clock_name]]
    if {[llength $pins] != 1} {
        fail "$clock_name: port delays count from [llength $pins] reference pins, [lrange $pins 0 2]"
        continue
    }
    set pin [lindex $pins 0]
    if {![dict exists $arrivals $pin]} {
        fail "$clock_name: the reference pin $pin is no clocked register pin"
        continue
    }
    puts [format "integration %s reference %s mean %.1f pin %s arrival %.1f" $name $clock_name $mean $pin [dict get $arrivals $pin]]
}

# PORT BUDGETS
# Port names are listed by bus, such as scan_in[15:0].
proc buses {ports} {
    set indices {}
    foreach port [lsort -dictionary $ports] {
        if {[regexp {^(.*)\[(\d+)\]$} $port -> base index]} {
            dict lappend indices $base $index
        } else {
            dict set indices $port {}
        }
    }
    set names {}
    dict for {base bits} $indices {
        set bits [lsort -integer $bits]
        set low [lindex $bits 0]
        set high [lindex $bits end]
        if {![llength $bits]} {
            lappend names $base
        } elseif {$high - $low + 1 == [llength $bits]} {
            lappend names [expr {$low == $high ? "$base\[$low\]" : "$base\[$high:$low\]"}]
        } else {
            foreach bit $bits {
                lappend names "$base\[$bit\]"
            }
        }
    }
    return [join $names ,]
}

set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
set rows {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $port in $sources} {
        continue
    }
    set group ""
    foreach {candidate patterns label} $port_groups {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set group $candidate
                break
            }
        }
        if {$group ne ""} {
            break
        }
    }
    if {$group eq ""} {
        fail "ports: $port is in no port group"
        continue
    }
    switch [$bterm getIoType] {
        INPUT { set kind input }
        OUTPUT { set kind output }
        default {
            fail "ports: $port is [$bterm getIoType]"
            continue
        }
    }
    if {![dict exists $delays $kind $port]} {
        fail "ports: $port has no $kind delay"
        continue
    }
    dict for {clock sides} [dict get $delays $kind $port] {
        if {![dict exists $sides max] || ![dict exists $sides min]} {
            fail "ports: $port lacks a -max or -min $kind delay on $clock"
            continue
        }
        lassign [dict get $sides max] max reference
        lassign [dict get $sides min] min min_reference
        if {$min_reference ne $reference} {
            fail "ports: $port counts its -max and -min $kind delays from different pins"
            continue
        }
        set bound [expr {[dict exists $bounds $port] ? [dict get $bounds $port] : "none"}]
        set key [list $group $kind $clock $reference $max $min $bound]
        dict lappend rows $key $port
    }
}

foreach {group patterns label} $port_groups {
    foreach kind {input output} {
        dict for {key ports} $rows {
            lassign $key row_group row_kind clock reference max min bound
            if {$row_group ne $group || $row_kind ne $kind} {
                continue
            }
            set period [dict get $periods $clock]
            set at [expr {$reference eq "none" ? 0.0 : [dict get $arrivals $reference]}]
            if {$bound ne "none"} {
                set bound [format %.1f $bound]
                set outside none
                set percent none
                set window "none none"
            } else {
                set outside [format %.1f $max]
                set percent [format %.1f [expr {100.0 * $max / $period}]]
                if {$kind eq "input"} {
                    set window [format "%.1f %.1f" [expr {$at + $min}] [expr {$at + $max}]]
                } else {
                    set window [format "%.1f %.1f" [expr {$at - $min}] [expr {$at + $period - $max}]]
                }
            }
            puts [format "integration %s port %s %s %s ports %d reference %s arrival %.1f max %.1f min %.1f bound %s outside %s percent %s window %s names %s" \
                $name $group $kind $clock [llength $ports] $reference $at $max $min $bound $outside $percent $window [buses $ports]]
        }
    }
}

# SCAN CHAINS

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend chains $index
    }
}
set chains [lsort -integer $chains]
if {![llength $chains]} {
    fail "scan: no scan_in port"
}

set on_chains 0
foreach index $chains {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$net eq "NULL"} {
        fail "scan: chain $index has no net on scan_in\[$index\]"
        continue
    }
    set length 0
    set inverting 0
    set clocks {}
    set unclocked_flops {}
    set last "scan_in\[$index\]"
    set end ""
    while 1 {
        set loads [scan_loads $net 0]
        if {[llength $loads] != 1} {
            fail "scan: chain $index has [llength $loads] scan loads after $last (flop $length)"
            break
        }
        lassign [lindex $loads 0] kind target inverters
        incr inverting $inverters
        if {$kind eq "port"} {
            set end $target
            break
        }
        incr length
        incr inverting
        set last [$target getName]
        set sta_name [string map {\\ {}} $last]
        if {![dict exists $clock_of $sta_name]} {
            lappend unclocked_flops $last
        } else {
            foreach clock [dict get $clock_of $sta_name] {
                dict set clocks $clock 1
            }
        }
        if {$length > $scan_flops} {
            fail "scan: chain $index loops"
            set end ""
            break
        }
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "scan: chain $index ends on the unconnected output of $last"
            break
        }
    }
    if {[llength $unclocked_flops]} {
        fail "scan: chain $index has [llength $unclocked_flops] flops without a clock, such as [lrange $unclocked_flops 0 2]"
        continue
    }
    if {$end eq ""} {
        continue
    }
    if {$end ne "scan_out\[$index\]"} {
        fail "scan: chain $index ends on $end"
        continue
    }
    if {$length == 0} {
        fail "scan: chain $index holds no flop"
        continue
    }
    incr on_chains $length
    puts "integration $name chain $index scan_in\[$index\] $end clock [join [dict keys $clocks] +] length $length inverting [expr {$inverting % 2}]"
}
puts "integration $name chains [llength $chains] flops $on_chains scan_flops $scan_flops"

puts "integration $name end"
exit $failed

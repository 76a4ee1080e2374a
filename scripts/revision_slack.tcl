# ENDPOINT SLACK OF ONE REVISION AT ONE CORNER
# One corner and one mode in a session of their own, as sign-off times them: the worst path to every endpoint,
# setup at the slow corner (WC) or hold at the fast one (BC). Each line of RDS_OUT gives the endpoint, its
# slack in ps, whether its path is the same layout as rev A's (no cell of the path is new or of another
# master, neither register's clock leaf is new, and no net of the path was routed again) and the path's pins
# joined by commas, so that the comparison can hold the worst path of both revisions to be the same one.
# RDS_REFERENCE names rev A's own output at the same corner, whose list of instances and masters
# (RDS_OUT.insts) gives rev A's cells; RDS_ROUTED_AGAIN names files that list the nets that rev B routed
# again. Without them every path counts as the same.
source [file join [file dirname [file normalize [info script]]] corner_session.tcl]
set block [ord::get_db_block]

set routed_again {}
if {[info exists ::env(RDS_ROUTED_AGAIN)]} {
    foreach file $::env(RDS_ROUTED_AGAIN) {
        set channel [open $file]
        foreach name [split [string trim [read $channel]] \n] {
            dict set routed_again $name 1
        }
        close $channel
    }
}
set reference_insts {}
if {[info exists ::env(RDS_REFERENCE)]} {
    set channel [open $::env(RDS_REFERENCE).insts]
    foreach line [split [string trim [read $channel]] \n] {
        if {[llength $line] != 2} {
            error "revision_slack: unparsed line in $::env(RDS_REFERENCE).insts: $line"
        }
        dict set reference_insts [lindex $line 0] [lindex $line 1]
    }
    close $channel
}

# llength on the dictionary would rebuild its list for every path.
set have_reference [dict size $reference_insts]

proc clock_net {inst} {
    foreach pin {CLK clk} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [[$iterm getNet] getName]
        }
    }
    return ""
}

set out [open $::env(RDS_OUT) w]
set count 0
set same 0
foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9] {
    set slack [get_property $path_end slack]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set unchanged 1
    set insts {}
    set pins {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        lappend pins [get_full_name $pin]
        set net ""
        if {[get_property $pin is_port]} {
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        } else {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            lappend insts $inst
            set sta_net [get_nets -quiet -of_objects $pin]
            if {$sta_net ne ""} {
                set net [sta::sta_to_db_net $sta_net]
            }
        }
        if {$net ne "" && $net ne "NULL" && [dict exists $routed_again [$net getName]]} {
            set unchanged 0
        }
    }
    # A cell of the path that rev A lacks, or that rev B's swaps gave another master (a Vt or a drive swap on
    # the routed layout), makes the path another one.
    foreach inst [lsort -unique $insts] {
        if {$have_reference && (![dict exists $reference_insts [$inst getName]]
                || [dict get $reference_insts [$inst getName]] ne [[$inst getMaster] getName])} {
            set unchanged 0
        }
    }
    foreach inst [list [lindex $insts 0] [lindex $insts end]] {
        if {$inst ne "" && [dict exists $routed_again [clock_net $inst]]} {
            set unchanged 0
        }
    }
    puts $out [format "%s %.2f %d %s" $endpoint $slack $unchanged [join $pins ,]]
    incr count
    incr same $unchanged
}
close $out
set channel [open $::env(RDS_OUT).insts w]
foreach inst [$block getInsts] {
    puts $channel [list [$inst getName] [[$inst getMaster] getName]]
}
close $channel
puts "revision slack: $corner $::env(RDS_MODE) [expr {$delay eq "max" ? "setup" : "hold"}]: $count endpoints, $same with rev A's layout on their paths"

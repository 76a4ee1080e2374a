set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
read_verilog $::env(RDS_NETLIST)
link_design rds_scanner
set block [ord::get_db_block]

source [file join [file dirname [file normalize [info script]]] trace.tcl]

# FLOPS
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
        incr flops
    }
}

# CHAINS
# Each chain is written as its index, its flop count, the inverting stages on its path and its state.
set table [open $::env(RDS_CHAINS) w]
set visited 0
set broken 0
for {set chain 0} {$chain < 17} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts $table "$chain 0 0 broken"
        puts "chain $chain: no net on scan_in\[$chain\]"
        incr broken
        continue
    }
    set net [$bterm getNet]
    set length 0
    set inverting 0
    set state ok
    set last scan_in\[$chain\]
    while 1 {
        set loads [scan_loads $net 0]
        if {[llength $loads] != 1} {
            set state broken
            puts "chain $chain: [llength $loads] scan loads after $last (flop $length)"
            break
        }
        lassign [lindex $loads 0] kind target inverters
        incr inverting $inverters
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                set state broken
                puts "chain $chain: ends on $target"
            }
            break
        }
        incr length
        incr inverting
        set last [$target getName]
        if {$length > $flops} {
            set state broken
            puts "chain $chain: loops"
            break
        }
        set net [[$target findITerm QN] getNet]
    }
    incr visited $length
    incr broken [expr {$state ne "ok"}]
    puts $table "$chain $length [expr {$inverting % 2}] $state"
}
close $table

puts "scan_trace: $visited of $flops flops on the chains, $broken chains broken"
if {$broken || $visited != $flops} {
    exit 1
}

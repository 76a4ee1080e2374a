set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set scan_en [[$block findBTerm scan_en] getNet]

# FLOPS
# Every flop is a plain DFFHQNx1 from synthesis and becomes an SDFHx1 of the same name, which has only QN too.
# Its scan input loops back to its own output until the chains are stitched after global placement.
set flops {}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "DFFHQNx1_ASAP7_75t_R"} {
        lappend flops $inst
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
        lappend others "[$inst getName] ([$master getName])"
    }
}
if {[llength $others]} {
    error "scan_swap.tcl: flops that have no scan twin: [lrange $others 0 9]"
}

foreach flop $flops {
    set name [$flop getName]
    set nets {}
    foreach iterm [$flop getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $flop
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_en
    [$scan_flop findITerm SI] connect [dict get $nets QN]
}

# CLOCK GATES
# Gates that synthesis added on register enables come with a tied-low test enable, and shift needs them open.
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq $scan_en} {
        continue
    }
    $enable disconnect
    $enable connect $scan_en
    incr joined
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set tie [[lindex [$net getITerms] 0] getInst]
        if {[string match TIELO* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }
}

puts "Scan swap: [llength $flops] flops to SDFHx1_ASAP7_75t_R, $joined clock gates joined to scan_en"

source [file join [file dirname [info script]] port_names.tcl]

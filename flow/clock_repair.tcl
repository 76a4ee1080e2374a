set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM returns to the register tree of its own gated branch through a buffer of its own at its clock pin.
# The buffer takes the net ahead of the leaf buffer nearest the pin, so that the SRAM is clocked about as
# late as the flops beside it, and the levelling below brings the early ones into the flops' window. Nets
# below a further clock gate carry its enable too, so the search stops at gates.
set db [ord::get_db]
proc branch_taps {root} {
    set taps {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver ""
        set flops 0
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[string match BUF* $master]} {
                # The tree builder's dummy loads drive no net.
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } elseif {[string match SDF* $master]} {
                incr flops
            }
        }
        if {$flops && $driver ne ""} {
            set input $net
            if {[string match BUF* [[$driver getMaster] getName]]} {
                set input [[$driver findITerm A] getNet]
            }
            lappend taps [list $driver $input]
        }
    }
    return $taps
}

dict for {name net_name} $::sram_clock_nets {
    set inst [$block findInst $name]
    set root [$block findNet $net_name]
    set pin_box [[$inst findITerm clk] getBBox]
    set px [$pin_box xMin]
    set py [$pin_box yMin]
    set tap ""
    set best -1
    foreach entry [branch_taps $root] {
        lassign $entry driver input
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
            set tap $input
        }
    }
    if {$tap eq ""} {
        error "clock_repair.tcl: no leaf of the register tree below $net_name for $name"
    }
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    set receiver [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "${name}_clock_receiver"]
    [$receiver findITerm A] connect $tap
    [$receiver findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    $receiver setLocation $px $py
    $receiver setPlacementStatus PLACED
    puts [format "Clock tree: %s on %s, from %s (leaf buffer %.0f um away)" $name [$net getName] [$tap getName] \
        [expr {$best / double([$block getDbUnitsPerMicron])}]]
}

# LATE ENABLES
# A clock gate near the root is clocked a whole subtree ahead of its registers, so its enable loses that time
# (setup misses of up to 65 ps at gate enables on the built tree in run cts-b16-5). A gate whose
# enable misses setup, and whose clock output drives only tree buffers, moves one level down the tree: each of
# those buffers becomes a clone of the gate with the same enable and test enable, and the gate becomes a
# buffer. The clones are clocked a buffer later, and idle power only gains the one level of buffers between.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set late_enable 0.0
set max_clones 8
set moved_gates 0
for {set round 1} {$round <= 1} {incr round} {
    set late {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/ENA"]
        if {[llength $pin] != 1} {
            error "clock_repair.tcl: no enable pin found for [$inst getName]"
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $late_enable && ![string match *_level_* [$inst getName]]} {
            lappend late $inst
        }
    }
    set moved 0
    foreach gate $late {
        set output [[$gate findITerm GCLK] getNet]
        set children {}
        set only_buffers 1
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set only_buffers 0
            }
            lappend children [$iterm getInst]
        }
        if {!$only_buffers || [llength $children] == 0 || [llength $children] > $max_clones} {
            continue
        }
        set enable [[$gate findITerm ENA] getNet]
        set test [[$gate findITerm SE] getNet]
        set clock [[$gate findITerm CLK] getNet]
        set name [$gate getName]
        set index 0
        foreach buffer $children {
            incr index
            set strong [expr {[string match BUFx4_* [[$buffer getMaster] getName]] ? "ICGx2_ASAP7_75t_R" : "ICGx4_ASAP7_75t_R"}]
            set clone_name "${name}_level_$index"
            while {[$block findInst $clone_name] ne "NULL"} {
                append clone_name _
            }
            set clone [odb::dbInst_create $block [[ord::get_db] findMaster $strong] $clone_name]
            set leaf [[$buffer findITerm Y] getNet]
            set location [$buffer getLocation]
            odb::dbInst_destroy $buffer
            [$clone findITerm CLK] connect $output
            [$clone findITerm ENA] connect $enable
            [$clone findITerm SE] connect $test
            [$clone findITerm GCLK] connect $leaf
            $clone setLocation {*}$location
            $clone setPlacementStatus PLACED
        }
        set location [$gate getLocation]
        odb::dbInst_destroy $gate
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_R] "${name}_root"]
        [$buffer findITerm A] connect $clock
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        incr moved
    }
    puts "Clock gates round $round: $moved of [llength $late] gates with late enables moved one level down"
    incr moved_gates $moved
    if {!$moved} {
        break
    }
    estimate_parasitics -placement
}

# FAR LOADS
# The ungated registers of core_clk are few and spread over the die, so the tree builder gives them 16 leaves
# whose buffers sit at the centres of the tree's regions. Registers at a region's edge then hang on a leaf
# wire of over 100 um (the intake's ready registers at the west edge, 121 um from their buffer in run
# route-b16-4, whose clock pins reached 101 ps of slew at TT). Loads farther than far_reach from their leaf's
# driver go to a buffer of their own at their centre, and a run longer than repeat_reach gets a repeater
# halfway. Such a group's clock then arrives one repeater after the leaf's other loads.
set dbu [$block getDbUnitsPerMicron]
set far_reach [expr {35 * $dbu}]
set group_reach [expr {30 * $dbu}]
set repeat_reach [expr {80 * $dbu}]
set far_count 0

proc clock_buffer {master name x y input} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    lassign [$driver getLocation] dx dy
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] ix iy
        if {abs($ix - $dx) + abs($iy - $dy) > $far_reach} {
            lappend far $iterm
        }
    }
    while {[llength $far]} {
        # The load farthest from the driver gathers the far loads near it.
        set seed [lindex [lsort -integer -decreasing -index 0 [lmap iterm $far {
            lassign [[$iterm getInst] getLocation] ix iy
            list [expr {abs($ix - $dx) + abs($iy - $dy)}] $iterm
        }]] 0 1]
        lassign [[$seed getInst] getLocation] sx sy
        set group {}
        set rest {}
        foreach iterm $far {
            lassign [[$iterm getInst] getLocation] ix iy
            if {abs($ix - $sx) + abs($iy - $sy) <= $group_reach} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        set far $rest
        set x 0
        set y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] ix iy
            incr x $ix
            incr y $iy
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        # The group's buffer takes its clock beside the leaf's own driver, from the net ahead of it, so that it
        # replaces the driver for those loads rather than following it.
        incr far_count
        set input [[$driver findITerm A] getNet]
        if {abs($x - $dx) + abs($y - $dy) > $repeat_reach} {
            set input [clock_buffer BUFx8_ASAP7_75t_R clock_reach_repeater_$far_count \
                [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}] $net]
        }
        set leaf [clock_buffer BUFx4_ASAP7_75t_R clock_reach_$far_count $x $y $input]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $leaf
        }
        puts [format "Clock tree: %d far loads of %s to a buffer %.0f um away" [llength $group] [$net getName] \
            [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]]
    }
}
puts "Clock tree: $far_count buffers for far loads"

# CLOCK LEAF LEVELLING
# The tree builder balances the gated branches only coarsely (190 ps of skew at the slow corner). Leaves whose
# flops or SRAM are clocked early get buffers at their root until they reach the window below the latest flop.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc leaf_arrivals {} {
    set leaves {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
        if {[string match */ICG* $cell]} {
            continue
        }
        set time [get_property $pin arrival_max_rise]
        if {[string is double -strict $time]} {
            dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [list $time [string match */fakeram* $cell]]
        }
    }
    return $leaves
}

# One buffer between a leaf net's driver and its loads, placed at the driver and as strong as a buffer driver,
# so that the leaf's slew stays as built. It returns the new leaf net. (insert_buffer crashes on these nets.)
proc delay_leaf {net} {
    upvar #0 leaf_buffers count
    set block [ord::get_db_block]
    incr count
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    set leaf [odb::dbNet_create $block "clock_leaf_delay_$count"]
    $leaf setSigType CLOCK
    set master [$driver getMaster]
    if {![string match BUF* [$master getName]]} {
        set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    }
    set buffer [odb::dbInst_create $block $master "clock_leaf_delay_buffer_$count"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $leaf
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    return $leaf
}

# Where every flop below a clock gate needs delay, the delay goes ahead of the gate instead, so that the gate
# is clocked later and its enable gets that time too. Only the highest such gates take a buffer in a round.
proc gate_chain {iterm} {
    set gates {}
    set net [$iterm getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            lappend gates $driver
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return $gates
}

# One buffer of its own between a gate's clock net and its clock pin, placed at the gate.
proc delay_gate {gate} {
    upvar #0 leaf_buffers count
    set block [ord::get_db_block]
    incr count
    set pin [$gate findITerm CLK]
    set net [$pin getNet]
    set private [odb::dbNet_create $block "clock_gate_delay_$count"]
    $private setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "clock_gate_delay_buffer_$count"]
    $pin disconnect
    $pin connect $private
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $private
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
}

set ::leaf_buffers 0
set gate_step 45.0
set gate_window 60.0
set latest ""
for {set round 1} {$round <= 6} {incr round} {
    set needs {}
    set parents {}
    set flop_times {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
        set time [get_property $pin arrival_max_rise]
        if {[string match */SDF* $cell] && [string is double -strict $time]} {
            lappend flop_times [list $pin $time]
        }
    }
    if {$latest eq ""} {
        set latest [tcl::mathfunc::max {*}[lmap entry $flop_times {lindex $entry 1}]]
    }
    foreach entry $flop_times {
        lassign $entry pin time
        set need [expr {$latest - $gate_window - $time}]
        set gates [gate_chain [sta::sta_to_db_pin $pin]]
        for {set index 0} {$index < [llength $gates]} {incr index} {
            set gate [lindex $gates $index]
            dict set needs $gate [expr {[dict exists $needs $gate] ? min([dict get $needs $gate], $need) : $need}]
            dict set parents $gate [lrange $gates [expr {$index + 1}] end]
        }
    }
    set inserted 0
    dict for {gate need} $needs {
        if {$need < $gate_step} {
            continue
        }
        set highest 1
        foreach parent [dict get $parents $gate] {
            if {[dict get $needs $parent] >= $gate_step} {
                set highest 0
            }
        }
        if {$highest} {
            delay_gate $gate
            incr inserted
        }
    }
    puts [format "Clock gates round %d: %d buffers ahead of gates" $round $inserted]
    if {!$inserted} {
        break
    }
    estimate_parasitics -placement
}

# A round adds at most one buffer to a leaf, and only where that cannot pass the latest flop before the
# gates' buffers, so that the window closes from below.
set leaf_window 60.0
set leaf_step 45.0
for {set round 1} {$round <= 8} {incr round} {
    set leaves [leaf_arrivals]
    set inserted 0
    set lowest $latest
    set sram_times {}
    dict for {name entries} $leaves {
        set times [lmap entry $entries {lindex $entry 0}]
        set earliest [tcl::mathfunc::min {*}$times]
        set last [tcl::mathfunc::max {*}$times]
        set lowest [expr {min($lowest, $earliest)}]
        if {[lindex $entries 0 1]} {
            lappend sram_times $earliest
        }
        if {$earliest >= $latest - $leaf_window || $last + $leaf_step > $latest} {
            continue
        }
        delay_leaf [sta::sta_to_db_net [get_nets $name]]
        incr inserted
    }
    puts [format "Clock leaves round %d: flops and SRAMs %.1f to %.1f ps, SRAMs %.1f to %.1f ps, %d buffers" \
        $round $lowest $latest [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times] $inserted]
    if {!$inserted} {
        break
    }
    estimate_parasitics -placement
}

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival of the registers, which exists only now, and the stage's SDC
# was written without the derates.
set ::clock_tree_built 1
read_sdc $::env(RDS_SDC)

# The scan enable changes only between shift and capture, and both sign-off modes hold it constant, so the
# flow leaves its setup to those modes (as much as 600 ps short at a 1,111 ps period, and past repair) and
# keeps its hold, which the shift paths need. The written SDC carries this into the later stages.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_tree.sdc
if {[info exists ::env(RDS_TREE_ONLY)]} {
    error "clock_repair.tcl: stopped after the tree, as RDS_TREE_ONLY asks"
}

# TIMING REPAIR
# Setup and then hold at the slow and fast corners together.
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# The summary must not cost the stage its database.
set ::rds_stage "clock tree"
if {[catch {source [file join [file dirname [info script]] stage_figures.tcl]} message]} {
    puts "clock_repair.tcl: no stage summary: $message"
}

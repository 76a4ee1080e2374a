set views $::env(RDS_VIEWS)
set design rds_scanner
set clocks {core_clk ring_clk}
set corners {SS TT FF}
array set corner_voltage {SS 0.63 TT 0.7 FF 0.77}    ;# V, of the kit's libraries
array set corner_temperature {SS 100 TT 25 FF 0}    ;# C
set failures 0

proc fail {item message} {
    puts "FAIL views $item: $message"
    incr ::failures
}

proc pass {item message} {
    puts "PASS views $item: $message"
}

proc lines_of {path} {
    if {![file readable $path]} {
        fail files "no file $path"
        return {}
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [split $text \n]
}

# ABSTRACT
# Returns the macro's name, its size in um, its signal pins {name direction} and its supply pins.
proc parse_lef {path} {
    set macro ""
    set size {}
    set pins {}
    set supplies {}
    set pin ""
    set obs 0
    set obs_layers {}
    foreach line [lines_of $path] {
        set words [regexp -all -inline {[^\s;]+} $line]
        if {$obs && [lindex $words 0] eq "LAYER"} {
            lappend obs_layers [lindex $words 1]
        }
        switch -- [lindex $words 0] {
            OBS {
                set obs 1
            }
            MACRO {
                if {$macro eq ""} {
                    set macro [lindex $words 1]
                }
            }
            SIZE {
                if {$pin eq "" && [llength $size] == 0} {
                    set size [list [lindex $words 1] [lindex $words 3]]
                }
            }
            PIN {
                set pin [lindex $words 1]
                set direction ""
                set use SIGNAL
            }
            DIRECTION {
                set direction [string tolower [lindex $words 1]]
            }
            USE {
                set use [lindex $words 1]
            }
            END {
                if {$obs && [llength $words] == 1} {
                    set obs 0
                }
                if {$pin ne "" && [lindex $words 1] eq $pin} {
                    if {$use in {POWER GROUND}} {
                        lappend supplies $pin
                    } else {
                        dict set pins $pin $direction
                    }
                    set pin ""
                }
            }
        }
    }
    return [list $macro $size $pins [lsort $supplies] [lsort -unique $obs_layers]]
}

# TIMING MODEL
# Every line must parse. Returns a dict: library, cell, nominal voltage and temperature, the default operating
# conditions, pins {name {direction clock}}, supply pins and the largest clock-to-output delay of each
# registered output at the smallest load.
proc parse_model {path} {
    set model [dict create library "" cell "" nom_voltage "" nom_temperature "" default_conditions "" \
        conditions {} pins {} supplies {} clock_to_output {}]
    set lines [lines_of $path]
    if {[llength $lines] == 0} {
        return $model
    }
    set text [regsub -all {\\\n} [join $lines \n] {}]
    set stack {}
    set number 0
    foreach line [split $text \n] {
        incr number
        set line [string trim $line]
        set context [lmap group $stack {lindex $group 0}]
        if {$line eq ""} {
            continue
        }
        if {[regexp {^(\w+)\s*\(\s*"?([^"()]*)"?\s*\)\s*\{$} $line -> group name]} {
            lappend stack [list $group $name]
            switch -- $group {
                library {
                    dict set model library $name
                }
                cell {
                    if {[dict get $model cell] eq ""} {
                        dict set model cell $name
                    }
                }
                bus {
                    set bus_direction ""
                }
                pin {
                    set pin_direction [expr {[lindex $context end] eq "bus" ? $bus_direction : ""}]
                    set pin_clock false
                }
                pg_pin {
                    dict lappend model supplies $name
                }
                timing {
                    set timing_type ""
                    set delays {}
                }
            }
            continue
        }
        if {$line eq "\}"} {
            if {[llength $stack] == 0} {
                fail model "[file tail $path] line $number closes a group that was never opened"
                return $model
            }
            lassign [lindex $stack end] group name
            set stack [lrange $stack 0 end-1]
            if {$group eq "pin" && "cell" in $context} {
                dict set model pins $name [list $pin_direction $pin_clock]
            }
            if {$group eq "timing" && $timing_type in {rising_edge falling_edge} && $pin_direction eq "output" \
                    && [llength $delays]} {
                set pin [lindex [lindex $stack end] 1]
                set delay [tcl::mathfunc::max {*}$delays]
                if {[dict exists $model clock_to_output $pin]} {
                    set delay [expr {max($delay, [dict get $model clock_to_output $pin])}]
                }
                dict set model clock_to_output $pin $delay
            }
            continue
        }
        if {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line -> key value]} {
            set group [lindex $context end]
            if {$group eq "library" && $key in {nom_voltage nom_temperature default_operating_conditions}} {
                dict set model [expr {$key eq "default_operating_conditions" ? "default_conditions" : $key}] $value
            } elseif {$group eq "operating_conditions" && $key in {voltage temperature}} {
                dict set model conditions [lindex [lindex $stack end] 1] $key $value
            } elseif {$group eq "bus" && $key eq "direction"} {
                set bus_direction $value
            } elseif {$group eq "pin" && $key eq "direction"} {
                set pin_direction $value
            } elseif {$group eq "pin" && $key eq "clock"} {
                set pin_clock $value
            } elseif {$group eq "timing" && $key eq "timing_type"} {
                set timing_type $value
            }
            continue
        }
        if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> key value]} {
            if {$key eq "values" && [lindex $context end] in {cell_rise cell_fall} && [lindex $context end-1] eq "timing"} {
                lappend delays [string trim [lindex [split $value ,] 0] {" }]
            }
            continue
        }
        fail model "[file tail $path] line $number does not parse: $line"
        return $model
    }
    if {[llength $stack]} {
        fail model "[file tail $path] ends inside the group [lindex $stack end]"
    }
    return $model
}

# NETLIST
# Returns the ports {name direction} of the design's module, bus ports bit by bit.
proc parse_netlist {path design} {
    set ports {}
    set inside 0
    set found 0
    foreach line [lines_of $path] {
        if {[regexp {^\s*module\s+([A-Za-z_][\w$]*)} $line -> name]} {
            set inside [expr {$name eq $design}]
            set found [expr {$found || $inside}]
            continue
        }
        if {[regexp {^\s*endmodule\M} $line]} {
            set inside 0
            continue
        }
        if {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);} $line -> direction msb lsb names]} {
            foreach name [split $names ,] {
                set name [string trim $name]
                if {$msb eq ""} {
                    dict set ports $name $direction
                    continue
                }
                for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
        }
    }
    if {!$found} {
        fail netlist "[file tail $path] has no module $design"
    }
    return $ports
}

# PIN ORDER
# Returns the pins {name direction}. The first line is a comment on where the file comes from.
proc parse_pin_order {path} {
    set pins {}
    set lines [lines_of $path]
    if {[llength $lines] == 0} {
        return $pins
    }
    if {![string match "# *" [lindex $lines 0]]} {
        fail pin_order "[file tail $path] does not begin with a comment line"
    }
    if {[lindex $lines 1] ne "name,direction,side,layer,x_um,y_um"} {
        fail pin_order "[file tail $path] has the header '[lindex $lines 1]'"
    }
    set number 2
    foreach line [lrange $lines 2 end] {
        incr number
        if {$line eq ""} {
            continue
        }
        set fields [split $line ,]
        lassign $fields name direction side layer x y
        if {[llength $fields] != 6 || $side ni {north east south west} || ![string is double -strict $x] \
                || ![string is double -strict $y]} {
            fail pin_order "[file tail $path] line $number does not parse: $line"
            continue
        }
        dict set pins $name $direction
    }
    return $pins
}

# Differences of one pin list from the netlist's ports, at most five of each kind.
proc compare_pins {label pins ports} {
    set missing {}
    set extra {}
    set turned {}
    dict for {name direction} $ports {
        if {![dict exists $pins $name]} {
            lappend missing "$name ($direction)"
        } elseif {[dict get $pins $name] ne $direction} {
            lappend turned "$name ([dict get $pins $name], netlist $direction)"
        }
    }
    foreach name [dict keys $pins] {
        if {![dict exists $ports $name]} {
            lappend extra $name
        }
    }
    set problems {}
    foreach {words names} [list lacks $missing "has no port" $extra "turns" $turned] {
        if {[llength $names]} {
            set shown [join [lrange $names 0 4] ", "]
            set more [expr {[llength $names] > 5 ? " and [expr {[llength $names] - 5}] more" : ""}]
            lappend problems "$label $words $shown$more"
        }
    }
    return $problems
}

# DIE
# The test cases give their die as a DEF.
if {[info exists ::env(RDS_DEF)]} {
    read_lef $::env(RDS_TECH_LEF)
    read_def $::env(RDS_DEF)
} else {
    read_db $::env(RDS_ODB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# VIEWS
# The abstract and the models must also read in OpenROAD.
lassign [parse_lef $views/$design.lef] macro size lef_pins lef_supplies obs_layers
if {[file readable $views/$design.lef] && [catch {read_lef $views/$design.lef} message]} {
    fail abstract "OpenROAD cannot read the LEF: $message"
}
# An abstract for chip integration obstructs routing and cut layers only.
set problems {}
set routing_obs 0
foreach name $obs_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
        lappend problems "the LEF obstructs $name, which the technology lacks"
    } elseif {[$layer getType] ni {ROUTING CUT}} {
        lappend problems "the LEF obstructs $name, a layer of type [$layer getType]"
    } elseif {[$layer getType] eq "ROUTING"} {
        incr routing_obs
    }
}
if {$routing_obs == 0} {
    lappend problems "the LEF obstructs no routing layer"
}
foreach problem $problems {
    fail obstructions $problem
}
if {[llength $problems] == 0} {
    pass obstructions "routing and cut layers only: [join $obs_layers {, }]"
}
set ports [parse_netlist $views/$design.v $design]
set order_pins [parse_pin_order $views/${design}_pins.csv]
foreach corner $corners {
    set models($corner) [parse_model $views/${design}_$corner.lib]
    if {[file readable $views/${design}_$corner.lib] && [catch {read_liberty $views/${design}_$corner.lib} message]} {
        fail model "OpenROAD cannot read the $corner model: $message"
    }
}

# SIZE
if {$macro ne $design} {
    fail size "the LEF describes the macro '$macro', not $design"
} elseif {[llength $size] != 2 || ![string is double -strict [lindex $size 0]] || ![string is double -strict [lindex $size 1]]} {
    fail size "the LEF has no SIZE for $design"
} elseif {abs([lindex $size 0] - $die_width) > 0.5 / $dbu || abs([lindex $size 1] - $die_height) > 0.5 / $dbu} {
    fail size [format "LEF %s x %s um, die %.3f x %.3f um" {*}$size $die_width $die_height]
} else {
    pass size [format "LEF %s x %s um, equal to the die" {*}$size]
}

# PINS
set problems {}
if {[dict size $ports] == 0} {
    lappend problems "the netlist has no ports"
}
lappend problems {*}[compare_pins LEF $lef_pins $ports]
lappend problems {*}[compare_pins "pin order" $order_pins $ports]
foreach corner $corners {
    set model_pins [dict map {name attributes} [dict get $models($corner) pins] {lindex $attributes 0}]
    lappend problems {*}[compare_pins "$corner model" $model_pins $ports]
}
foreach problem $problems {
    fail pins $problem
}
if {[llength $problems] == 0} {
    pass pins "[dict size $ports] signal pins with the same directions in the LEF, the netlist, the pin order and the SS, TT and FF models"
}

# SUPPLIES
set problems {}
if {[llength $lef_supplies] == 0} {
    lappend problems "the LEF has no supply pin"
}
foreach corner $corners {
    set supplies [lsort [dict get $models($corner) supplies]]
    if {$supplies ne $lef_supplies} {
        lappend problems "$corner model has the supply pins {$supplies}, the LEF {$lef_supplies}"
    }
}
foreach problem $problems {
    fail supplies $problem
}
if {[llength $problems] == 0} {
    pass supplies "$lef_supplies in the LEF and as pg_pin in every model"
}

# CORNERS
set problems {}
set found {}
foreach corner $corners {
    set model $models($corner)
    set library [dict get $model library]
    if {$library ne "${design}_$corner"} {
        lappend problems "$corner model is the library '$library'"
    }
    if {[dict get $model cell] ne $design} {
        lappend problems "$corner model describes the cell '[dict get $model cell]'"
    }
    set voltage [dict get $model nom_voltage]
    set temperature [dict get $model nom_temperature]
    if {![string is double -strict $voltage] || abs($voltage - $corner_voltage($corner)) > 1e-6} {
        lappend problems "$corner model has nom_voltage '$voltage', the corner $corner_voltage($corner) V"
    }
    if {![string is double -strict $temperature] || abs($temperature - $corner_temperature($corner)) > 1e-6} {
        lappend problems "$corner model has nom_temperature '$temperature', the corner $corner_temperature($corner) C"
    }
    set conditions [dict get $model default_conditions]
    if {![dict exists $model conditions $conditions voltage] || ![dict exists $model conditions $conditions temperature]} {
        lappend problems "$corner model has no default operating conditions"
    } elseif {abs([dict get $model conditions $conditions voltage] - $corner_voltage($corner)) > 1e-6 \
            || abs([dict get $model conditions $conditions temperature] - $corner_temperature($corner)) > 1e-6} {
        lappend problems "$corner model's operating conditions $conditions are not the corner's"
    }
    lappend found "$corner $voltage V $temperature C"
}
foreach problem $problems {
    fail corners $problem
}
if {[llength $problems] == 0} {
    pass corners "[join $found {, }], as nominal and default operating conditions"
}

# CLOCKS
set problems {}
foreach corner $corners {
    set pins [dict get $models($corner) pins]
    foreach clock $clocks {
        if {![dict exists $pins $clock] || ![string is true -strict [lindex [dict get $pins $clock] 1]]} {
            lappend problems "$corner model does not mark $clock as a clock"
        }
    }
}
foreach problem $problems {
    fail clocks $problem
}
if {[llength $problems] == 0} {
    pass clocks "$clocks marked as clocks in every model"
}

# CLOCK TO OUTPUT
# Each corner must give every registered output its own delay, slowest at SS and fastest at FF.
set problems {}
set slow [dict get $models(SS) clock_to_output]
if {[dict size $slow] == 0} {
    lappend problems "SS model has no registered output"
}
dict for {pin delay} $slow {
    set delays [list $delay]
    foreach corner {TT FF} {
        set timed [dict get $models($corner) clock_to_output]
        lappend delays [expr {[dict exists $timed $pin] ? [dict get $timed $pin] : "none"}]
    }
    set delays [lmap delay $delays {expr {[string is double -strict $delay] ? [format %.1f $delay] : $delay}}]
    lassign $delays ss tt ff
    if {![string is double -strict $tt] || ![string is double -strict $ff] || !($ss > $tt && $tt > $ff)} {
        lappend problems "$pin: SS $ss ps, TT $tt ps, FF $ff ps, not slowest at SS and fastest at FF"
    }
}
foreach problem [lrange $problems 0 4] {
    fail clock_to_output $problem
}
if {[llength $problems] > 5} {
    fail clock_to_output "and [expr {[llength $problems] - 5}] more outputs"
}
if {[llength $problems] == 0} {
    set pin [expr {[dict exists $slow refresh_valid] ? "refresh_valid" : [lindex [dict keys $slow] 0]}]
    pass clock_to_output [format "%d registered outputs slowest at SS and fastest at FF; %s %.1f, %.1f and %.1f ps" \
        [dict size $slow] $pin [dict get $slow $pin] [dict get $models(TT) clock_to_output $pin] \
        [dict get $models(FF) clock_to_output $pin]]
}

if {$failures} {
    puts "check_views: $failures failed"
    exit 1
}
puts "check_views: every check passed"

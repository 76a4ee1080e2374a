# LIBRARIES
# Only this corner's cells and the SRAMs are loaded. With several corners in one session every model would get
# the slow clock-to-output.
foreach lib $::env(RDS_LIBS) {
    read_liberty $lib
}

# ROUTED DESIGN
read_db $::env(RDS_ODB)
read_spef $::env(RDS_SPEF)

# CONSTRAINTS
# The models read a copy of the block's SDC without set_driving_cell, because write_timing_model would count
# the driver's delay into every arc. The port budgets count from the register nearest the mean clock arrival,
# which is chosen on the routed tree and written into the handed-over SDC as the delays' reference pin.
set ::clock_tree_built 1
read_sdc $::env(RDS_SDC)

if {[info exists ::env(RDS_HANDOFF_SDC)]} {
    write_sdc -no_timestamp $::env(RDS_HANDOFF_SDC)
    exit
}

# TIMING MODEL
set corner $::env(RDS_CORNER)
set model $::env(RDS_MODEL)
write_timing_model -library_name rds_scanner_$corner -cell_name rds_scanner $model

# SUPPLY PINS
# write_timing_model lists the supply ports as plain inputs. They are rewritten as pg_pin groups under a voltage
# map, with the operating conditions of the corner's cell libraries, so that the model's signal pins match the
# netlist's ports.
set channel [open $model]
set text [read $channel]
close $channel

foreach attribute {nom_process nom_temperature nom_voltage} {
    if {![regexp "\n\\s*$attribute\\s*:\\s*(\[-0-9.\]+)\\s*;" $text -> value]} {
        error "timing_model.tcl: $model has no $attribute"
    }
    set nominal($attribute) [format %g $value]
}
set conditions [format "PVT_%sV_%sC" [string map {. P} $nominal(nom_voltage)] $nominal(nom_temperature)]

set voltage_map {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {$type eq "POWER"} {
        set pg_type primary_power
        set voltage $nominal(nom_voltage)
    } else {
        set pg_type primary_ground
        set voltage 0
    }
    append voltage_map "  voltage_map ($name, $voltage);\n"
    set pg_pin "pg_pin(\"$name\") \{\n      voltage_name : \"$name\";\n      pg_type : $pg_type;\n    \}"
    if {[regsub "pin\\(\"$name\"\\) \\{\[^\{\}\]*\\}" $text $pg_pin text] != 1} {
        error "timing_model.tcl: $model has no plain pin $name to turn into a supply"
    }
}

set header "$voltage_map
  operating_conditions ($conditions) \{
    process : $nominal(nom_process);
    temperature : $nominal(nom_temperature);
    voltage : $nominal(nom_voltage);
  \}
  default_operating_conditions : $conditions;
"
if {![regsub "(\n\\s*nom_voltage\\s*:\[^\n\]*\n)" $text "\\1$header" text]} {
    error "timing_model.tcl: no place for the voltage map in $model"
}

set channel [open $model w]
puts -nonewline $channel $text
close $channel
puts "timing_model.tcl: $model at $conditions"

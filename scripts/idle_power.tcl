# LIBRARIES AND LAYOUT
foreach lib $::env(RDS_LIBS) {
    read_liberty $lib
}
read_db $::env(RDS_ODB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(RDS_SDC)

# PARASITICS
if {$::env(RDS_SPEF) eq "none"} {
    puts "idle_power_window: no parasitics"
} else {
    read_spef $::env(RDS_SPEF)
}

# ACTIVITY
read_vcd -scope $::env(RDS_SCOPE) $::env(RDS_VCD)
report_activity_annotation
report_activity_annotation -report_unannotated > $::env(RDS_UNANNOTATED)

# POWER
# The report's groups are summed by the calling script, which keeps the macros apart.
report_power -digits 6

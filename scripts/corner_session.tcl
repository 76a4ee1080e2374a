# ONE CORNER AND ONE MODE IN A SESSION OF THEIR OWN
# Sourced by scripts/revision_slack.tcl and scripts/endpoint_path.tcl: reads the corner's libraries (the
# flow's vars.sh names them), the database, its extraction and the block's SDC in the mode that RDS_MODE
# names, as sign-off times a corner. RDS_CORNER is WC (setup, max delays) or BC (hold, min delays); sets
# corner and delay in the caller's scope.
set corner $::env(RDS_CORNER)
set delay [dict get {WC max BC min} $corner]
foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(RDS_ODB)
read_spef $::env(RDS_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(RDS_MODE)
read_sdc [file join [file dirname [file normalize [info script]]] .. flow rds_scanner.sdc]

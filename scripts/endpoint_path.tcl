# PATH TO ONE ENDPOINT
# The worst path to one pin at one corner and mode, with its clock paths expanded and each net's capacitance,
# so that two layouts of the same path can be compared stage by stage. RDS_ODB, RDS_SPEF, RDS_CORNER (WC
# for setup, BC for hold), RDS_MODE and RDS_PIN name it; the flow's vars.sh gives the libraries. A pin that
# names no endpoint fails the session.
set script_dir [file dirname [file normalize [info script]]]
set corner $::env(RDS_CORNER)
set delay [dict get {WC max BC min} $corner]
foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(RDS_ODB)
read_spef $::env(RDS_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(RDS_MODE)
read_sdc [file join $script_dir .. flow rds_scanner.sdc]
set pin [get_pins -quiet $::env(RDS_PIN)]
if {$pin eq ""} {
    error "endpoint_path: no pin $::env(RDS_PIN)"
}
report_checks -path_delay $delay -to $pin -format full_clock_expanded -fields {capacitance slew fanout} \
    -digits 2

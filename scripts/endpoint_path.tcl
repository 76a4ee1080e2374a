# PATH TO ONE ENDPOINT
# The worst path to one pin at one corner and mode, with its clock paths expanded and each net's capacitance,
# so that two layouts of the same path can be compared stage by stage. RDS_ODB, RDS_SPEF, RDS_CORNER (WC
# for setup, BC for hold), RDS_MODE and RDS_PIN name it; the flow's vars.sh gives the libraries. A pin that
# names no endpoint fails the session.
source [file join [file dirname [file normalize [info script]]] corner_session.tcl]
set pin [get_pins -quiet $::env(RDS_PIN)]
if {$pin eq ""} {
    error "endpoint_path: no pin $::env(RDS_PIN)"
}
report_checks -path_delay $delay -to $pin -format full_clock_expanded -fields {capacitance slew fanout} \
    -digits 2

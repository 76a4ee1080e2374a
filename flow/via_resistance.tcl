# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, so extraction would count every via as a short. Each cut
# layer takes the platform's per-cut value, which its setRC.tcl gives in kohm for the estimates.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
        incr cuts
    }
}
close $channel
if {$cuts < 8} {
    error "via_resistance.tcl: found $cuts via resistances in the platform's setRC.tcl"
}

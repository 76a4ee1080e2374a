# The loading of rev B's stages: the slow and the fast corner of the flow in one session, WC first, whose
# delays are the later at every pin, then BC, each with its own libraries; then the database, its constraints,
# the wire parasitics and the global router's settings.
proc eco_load {odb sdc} {
    define_corners WC BC
    foreach corner {WC BC} {
        foreach lib $::env(${corner}_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
    read_db $odb
    read_sdc $sdc
    uplevel #0 [list source $::env(PLATFORM_DIR)/setRC.tcl]
    uplevel #0 [list source $::env(FASTROUTE_TCL)]
}

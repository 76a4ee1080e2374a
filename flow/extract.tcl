# EXTRACTION
# A session of its own, because extract_parasitics drops the router's patches from the database it reads.
read_db $::env(RDS_ODB)
source [file join [file dirname [info script]] via_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RDS_SPEF)

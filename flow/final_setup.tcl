source [file join [file dirname [info script]] derates.tcl]
source [file join [file dirname [info script]] via_resistance.tcl]

# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report (PSM-0021).
# The values are the extraction rules' sheet resistances. No signal runs there, so capacitance stays negligible.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Strap resistance for the final report

# The platform gives M8 and M9 no resistance, and the drop analysis stops on that (PSM-0021). The values are
# those of the platform's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

source [file join [file dirname [info script]] eco_setup.tcl]

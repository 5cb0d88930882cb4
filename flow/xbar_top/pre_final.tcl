# Top final report setup

source [file join [file dirname [info script]] .. common pre_final.tcl]

# Give M8 and M9 a resistance for the flow's drop analysis
# The platform sets none for them, and the top's straps on both stop that analysis at PSM-0021. The values are
# the extraction rules' resistance per um of a minimum-width wire on each layer.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

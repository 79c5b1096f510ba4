# =============================================================================
# wire_rc.tcl : wire capacitance fitted to the routed extraction
# =============================================================================
# The platform's layer values read the capacitance of M3, M4, M6 and M7 8 to
# 34% below OpenRCX's extraction of this block's routed wires (run J1, the
# 200 worst setup paths, net capacitance fitted against length by layer), and
# the routed database then read setup 48 ps worse on average than global
# route had estimated. Those four layers take the fitted values here, and the
# placement wire model takes the ratio of the paths' routed to estimated net
# capacitance (1.09). Resistance stays as the platform gives it, since the
# routed fit lies 6% below it. M2 and M5 keep the platform's capacitance,
# because the fit of M2 is not reliable and that of M5 lies 4% below.

set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.658E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.115E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.363E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.874E-01

set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.889E-01

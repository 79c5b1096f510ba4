# =============================================================================
# global_route.tcl : routing capacity by layer
# =============================================================================
# M2 carries most pin access and M1 to M4 are blocked over the macros, so the
# lower layers keep more of their tracks back for the detailed router.

set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.20

# =============================================================================
# Repair effort
# =============================================================================
# Global-route parasitics put 2,112 endpoints behind (run N1), and repair
# over all of them took more than an hour without moving the worst slack
# past -45 ps. The repair after global route takes the worst 5% of them, and
# the routed database is mended by ECO.

set ::env(TNS_END_PERCENT) 5

# =============================================================================
# Antennas
# =============================================================================
# The ASAP7 technology LEF has no antenna rules, so repair has nothing to act
# on, while check_antennas over the global-route guides took more than 20
# minutes (run N1). Antennas are checked once more on the routed database.

set ::env(SKIP_ANTENNA_REPAIR) 1
set ::env(SKIP_REPORT_METRICS) 1

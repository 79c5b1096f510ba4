# =============================================================================
# connect_supplies.tcl : supply pins of newly added cells
# =============================================================================
# Buffers from placement and repair arrive without supply connections, so the
# grid's global connection rules are applied again after each such step.

global_connect

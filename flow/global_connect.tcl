# ============================================================================
# global_connect.tcl    Supply pins of cells added by the flow
# ============================================================================

# Port buffers and repair buffers arrive without supply connections, so
# the global connection rules of the grid are applied again.
global_connect

# After global placement: scan chains, then port buffers to their pins
source $::env(GUSSET_ROOT)/flow/scan_stitch.tcl
source $::env(GUSSET_ROOT)/flow/port_buffers.tcl

# Supplies of the cells added so far (placement, scan and port buffers), so that the globally
# placed database, which CI judges, has every supply pin connected
global_connect

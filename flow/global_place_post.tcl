# After global placement: scan chains, then port buffers to their pins
source $::env(GUSSET_ROOT)/flow/scan_stitch.tcl
source $::env(GUSSET_ROOT)/flow/port_buffers.tcl

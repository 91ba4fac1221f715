# OpenROAD-flow-scripts configuration of gusset_llr after placement: clock tree, routing and
# finishing. The steps up to placement read config.mk alone.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree. Our own steps around the tree builder: the trunk from the west pin, and the clock
# gates and SRAM clock pins taken off before (cts_pre.tcl, which also names the nets to build);
# after it, each gate hung where its flops meet the ungated ones, the SRAM leaves with leads
# from their slacks, the constraints again and timing repair (cts_post.tcl). BUFx12 in LVT, the
# first Vt named, gives the tree.
export PRE_CTS_TCL = $(GUSSET_ROOT)/flow/cts_pre.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_max_diameter 30 -distance_between_buffers 40 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(GUSSET_ROOT)/flow/cts_post.tcl

# Repair at both corners. The hold margin covers the difference between placement parasitics
# and the extracted ones.
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# Finishing
export PRE_FINAL_REPORT_TCL = $(GUSSET_ROOT)/flow/final_rc.tcl

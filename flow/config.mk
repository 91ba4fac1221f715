# OpenROAD-flow-scripts configuration of gusset_llr

include $(dir $(lastword $(MAKEFILE_LIST)))synth.mk

# Every step after synthesis loads the slow and the fast corner, so repair sees setup at SS and
# hold at FF. The SRAMs have one typical view, read in both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan: outline, regions, macros and pins. With FFE_TAPS at 3, the cells take 10,183 um2
# after the scan swap, taps included, and the SRAMs 4,635 um2; at 54% that is 27,440 um2, so
# 209.09 x 130.68 um at 1.6:1 (484 rows, top edge on the M4 track grid). Regions by content at
# the same density: equalizer, coefficient store and sequencer 44.5 um, histograms, estimator,
# ring node and BIST controller 112.5 um, buffer and mapper the remaining 52.1 um.
export DIE_AREA = 0 0 211.248 132.84
export CORE_AREA = 1.08 1.08 210.168 131.76
export GUSSET_WEST_WIDTH = 44.5
export GUSSET_MIDDLE_WIDTH = 112.5
export FOOTPRINT_TCL = $(GUSSET_ROOT)/flow/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export POST_FLOORPLAN_TCL = $(GUSSET_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(GUSSET_ROOT)/flow/pdn.tcl

# Bumps (um from the die origin): each rail on a 40 um grid, VSS 20 um off VDD in x and y,
# 16 um pads over the M9 straps. M9 pitch divides the bump grid. M8 and M9 at 4 um, each net's
# strap 1.6 um wide (2 um is the layer's maximum), halve the drop at the SRAM rows against 8 um
# (IR study of route-1's placed database in the run records).
export GUSSET_BUMP_PITCH = 40.0
export GUSSET_BUMP_VDD = 20.0 20.0
export GUSSET_BUMP_VSS = 0.0 0.0
export GUSSET_BUMP_PAD = 16.0
export GUSSET_M9_PITCH = 4.0
export GUSSET_M8_PITCH = 4.0
export GUSSET_TOP_WIDTH = 1.6

# Placement
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_TCL = $(GUSSET_ROOT)/flow/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(GUSSET_ROOT)/flow/place_supplies.tcl
export GUSSET_SCAN_CHAINS = 15

# Routing layers: signals on M2 to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

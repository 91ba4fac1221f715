# Synthesis of the logic that the LLR_CLIPPED ECO adds (eco/clip_logic.sv), with the settings
# of the design's own synthesis

include $(dir $(lastword $(MAKEFILE_LIST)))synth.mk

export DESIGN_NAME = clip_logic
export DESIGN_NICKNAME = clip_logic
export VERILOG_FILES = $(GUSSET_ROOT)/eco/clip_logic.sv
export VERILOG_INCLUDE_DIRS =

# Design, sources and synthesis settings of gusset_llr (included by config.mk)

export GUSSET_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
GUSSET_BUILD ?= $(GUSSET_ROOT)/build/flow

export DESIGN_NAME = gusset_llr
export DESIGN_NICKNAME = gusset_llr
export PLATFORM = asap7

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(shell python3 $(GUSSET_ROOT)/flow/rtl_files.py --root $(GUSSET_ROOT) files)
export VERILOG_INCLUDE_DIRS ?= $(shell python3 $(GUSSET_ROOT)/flow/rtl_files.py --root $(GUSSET_ROOT) include)
export GUSSET_CONSTRAINTS = $(GUSSET_ROOT)/constraints
export SDC_FILE = $(GUSSET_CONSTRAINTS)/flow.sdc

# SRAM views, Liberty from flow/macro_views.py
export GUSSET_MACRO_VIEWS = $(GUSSET_BUILD)/macros
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(GUSSET_MACRO_VIEWS)/fakeram_256x64.lib \
                         $(GUSSET_MACRO_VIEWS)/fakeregfile_64x64.lib \
                         $(GUSSET_MACRO_VIEWS)/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis at the slow corner. DONT_USE_CELLS is given on make's command line,
# because the platform overwrites it.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 964.5
export SYNTH_CANONICALIZE_TCL = $(GUSSET_ROOT)/flow/synth_canonicalize.tcl

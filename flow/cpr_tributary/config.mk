export PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = cpr_tributary
export DESIGN_NICKNAME = cpr_tributary

# DESIGN
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/cpr_pkg.sv \
  $(filter-out %/cpr_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/cpr_tributary/func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# The stock adder map and a single RVT library are too slow for 941 ps on
# ASAP7, so adders go through ABC with all three Vt flavours. LVT comes first,
# which makes the flops and clock buffers LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 941

# Pipeline arrays are collected as memories before they map to flops. The
# largest, a 16 by 288 bit FIR history, is over the stock 4,096 bit guard.
export SYNTH_MEMORY_MAX_BITS = 8192

# FLOORPLAN
# Outline for 56% at placement. Synthesis gives 9,479 um2 of cells and the
# scan swap adds 605 um2 (8,304 flops). Placement has grown that by 10.5%,
# to about 11,144 um2, which with 67 um2 of taps and 468 um2 of macros needs
# 20,860 um2 of core. At 3:2 the core is 178.20 um (3,300 sites) by
# 117.72 um (436 rows), 55.7% when placed. The die adds 0.54 um on every
# side, so it is a whole number of 2.16 um steps, the grid shared by rows,
# sites and M1 to M5 tracks on which the top places it.
export DIE_AREA = 0 0 179.28 118.80
export CORE_AREA = 0.54 0.54 178.74 118.26
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# MACROS
# Halo of 2.16 um (eight rows, 40 sites) around each delay line, so that its
# M4 pin escapes and their first turns onto M5 lie clear of cell pins.
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/tributary_macros.tcl
export MACRO_HALO = 2.16
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)

# POWER GRID
export PDN_TCL = $(FLOW_SCRIPTS)/tributary_pdn.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/tributary_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl

# ROUTING LAYERS
# M7 and above belong to the top.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = cpr
export DESIGN_NICKNAME = cpr

# DESIGN
# The partition is hardened on its own, and the top reads its abstract from
# the partition's run.
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/cpr_pkg.sv \
  $(filter-out %/cpr_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/cpr/func.sdc
export SYNTH_BLACKBOXES = cpr_tributary
export PARTITION_VIEWS = $(PROJECT_ROOT)/build/cpr_tributary/abstract

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PARTITION_VIEWS)/cpr_tributary.lef
# The delay-line wrapper is elaborated here too, though only the partition
# places it, so its macro's view is read as well. The partition's timing model
# stays out of synthesis, where its cell would clash with the black box that
# the RTL front end makes of cpr_tributary.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# As for the partition.
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth_top.tcl
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc -booth -arith_tree
export ADDER_MAP_FILE :=
export SYNTH_MEMORY_MAX_BITS = 8192

# FLOORPLAN
# The core is exactly one partition wide (170.64 um). Its height is the south
# strip (36.72 um), four partitions of 114.48 um and three channels of
# 6.48 um, 514.08 um in all. The die adds 2.16 um on every side, so every
# partition corner lands on the 2.16 um grid of rows, sites and M1 to M5
# tracks.
export DIE_AREA = 0 0 174.96 518.40
export CORE_AREA = 2.16 2.16 172.80 516.24
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# MACROS
# The strip is set by the window memories, 33.6 um tall with a 2.16 um
# keep-out, rounded up to the grid. That leaves about 47% of the strip used
# by the top's 2,174 um2 of logic once scan and placement growth are added.
# A channel is two 2.16 um keep-outs and eight rows (2.16 um) between them,
# which is room for the repeaters and lockup latches of one partition's
# south pins. The window gap gives 17 um of rows between the memories' pin
# edges for the window logic.
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/cpr_macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/cpr_pins.tcl
export MACRO_HALO = 2.16
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export SOUTH_STRIP = 36.72
export PARTITION_CHANNEL = 6.48
export WINDOW_GAP = 21.60

# The partitions fill the core's width, and the automatic macro placer,
# which runs only to confirm the fixed macros, refuses them if a halo is
# counted beyond the core. The keep-outs above are cut by tapcell instead.
export MACRO_PLACE_HALO = 0 0

# POWER GRID
export PDN_TCL = $(FLOW_SCRIPTS)/cpr_pdn.tcl

# PLACEMENT
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl

# ROUTING LAYERS
# M8 and M9 carry only power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

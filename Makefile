FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
BUILD ?= $(CURDIR)/build
PYTHON ?= python3
OPENROAD ?= openroad

LEVELS := cpr_tributary cpr

# INPUT DATES
# A tracked file whose content is unchanged gets back the date of that
# content, so that a fresh checkout reruns only the stages whose inputs
# changed. The record lives in the build folder.
ifneq ($(wildcard .git),)
$(shell $(PYTHON) scripts/restore_dates.py --record $(BUILD)/input_dates.json)
endif

# The platform sets DONT_USE_CELLS itself, so the list only holds from the
# command line. DFFHQx4 is barred because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  -f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/orfs.mk \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) PARTITION_BUILD=$(BUILD)/cpr_tributary \
  NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)' $(2)
results = $(BUILD)/$(1)/results/asap7/$(1)/base

.PHONY: $(foreach stage,synth floorplan place report-place,$(addprefix $(stage)-,$(LEVELS)))
.PHONY: global-place-cpr_tributary

# STAGES
# Each stage leaves its result in build/<level>/ under the flow's own name.
$(addprefix synth-,$(LEVELS)): synth-%:
	$(call orfs,$*,$(call results,$*)/1_2_yosys.v)
	cp $(call results,$*)/1_2_yosys.v $(BUILD)/$*/1_synth.v

$(addprefix floorplan-,$(LEVELS)): floorplan-%:
	$(call orfs,$*,floorplan)
	cp $(call results,$*)/1_2_yosys.v $(BUILD)/$*/1_synth.v
	cp $(call results,$*)/2_floorplan.odb $(BUILD)/$*/2_floorplan.odb

$(addprefix place-,$(LEVELS)): place-%:
	$(call orfs,$*,place)
	cp $(call results,$*)/1_2_yosys.v $(BUILD)/$*/1_synth.v
	cp $(call results,$*)/3_place.odb $(BUILD)/$*/3_place.odb

global-place-cpr_tributary:
	$(call orfs,cpr_tributary,$(call results,cpr_tributary)/3_3_place_gp.odb)
	cp $(call results,cpr_tributary)/1_2_yosys.v $(BUILD)/cpr_tributary/1_synth.v
	cp $(call results,cpr_tributary)/3_3_place_gp.odb $(BUILD)/cpr_tributary/3_3_place_gp.odb

$(addprefix report-place-,$(LEVELS)): report-place-%:
	$(call orfs,$*,do-report-placed)

# ROUTING STAGES
# A stage runs again only when the database it starts from is newer than its
# own result. The flow's do- steps are called, because its own targets would
# check every stage back to the RTL.
tributary = $(BUILD)/cpr_tributary
tributary_results = $(call results,cpr_tributary)
tributary_reports = $(BUILD)/cpr_tributary/reports/asap7/cpr_tributary/base
routed_eco_scripts = flow/scripts/routed_eco.tcl flow/scripts/eco_extract.tcl flow/scripts/eco_parasitics.tcl \
  flow/scripts/eco_ndr.tcl flow/scripts/eco_legalize.tcl

.PHONY: cts-cpr_tributary route-cpr_tributary eco-cpr_tributary finish-cpr_tributary
.PHONY: report-final-cpr_tributary views-cpr_tributary

# A level's placement is redone when the RTL, its constraints, its settings
# or a script of the stages up to placement changes. The top's is redone
# for new partition views as well. The partition's RTL is the file list of
# its design description, so a change to the top's own RTL leaves it alone.
tributary_rtl = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/cpr_tributary.json'))['files']))")
place_scripts = synth_coarse.tcl abc_single_round.tcl abc_single_round.script connect_supplies.tcl \
  pdn_macro_straps.tcl pdn_vias.tcl pdn_via_rules.tcl scan_enable_tree.tcl scan_swap.tcl
tributary_place_inputs = $(tributary_rtl) $(wildcard constraints/cpr_tributary/*.sdc) \
  flow/cpr_tributary/config.mk flow/cpr_tributary/pin_placement.tcl flow/orfs.mk \
  $(addprefix flow/scripts/,$(place_scripts) synth_partition.tcl tributary_macros.tcl tributary_pdn.tcl \
  tributary_pins.tcl tributary_detail_place.tcl scan_stitch.tcl scan_port_buffers.tcl)

$(tributary)/3_place.odb: $(tributary_place_inputs)
	$(MAKE) --no-print-directory place-cpr_tributary

cts-cpr_tributary: $(tributary)/4_cts.odb

$(tributary)/4_cts.odb: $(tributary)/3_place.odb flow/scripts/tributary_cts.tcl \
  flow/scripts/tributary_cts_repair.tcl
	$(call orfs,cpr_tributary,do-cts)
	cp $(tributary_results)/4_cts.odb $@

route-cpr_tributary: $(tributary)/5_route.odb

$(tributary)/5_route.odb: $(tributary)/4_cts.odb flow/scripts/tributary_global_route.tcl
	$(call orfs,cpr_tributary,do-5_1_grt do-5_2_route do-5_route.sdc)
	cp $(tributary_results)/5_2_route.odb $@

eco-cpr_tributary: $(tributary)/5_route_eco.odb

$(tributary)/5_route_eco.odb: $(tributary)/5_route.odb flow/scripts/tributary_eco.tcl flow/scripts/eco_legalize.tcl
	$(call orfs,cpr_tributary,do-eco)
	cp $(tributary_results)/5_route_eco.odb $@

# The Vt swap ECO takes the routed database and needs no new routing.
# The ECO stage above is kept apart until its incremental detailed route
# converges (doc/flow.rst, section ECO).
.PHONY: vt-eco-cpr_tributary

vt-eco-cpr_tributary: $(tributary)/5_route_vt.odb

$(tributary)/5_route_vt.odb: $(tributary)/5_route.odb flow/scripts/vt_swap_eco.tcl flow/scripts/eco_parasitics.tcl \
  flow/scripts/eco_extract.tcl
	$(call orfs,cpr_tributary,do-vt-eco VT_ECO_SOURCE=5_2_route.odb VT_ECO_SDC=5_route.sdc)
	cp $(tributary_results)/5_route_vt.odb $@

# The ECO on the routed database repairs the last misses after the Vt
# swap ECO and routes only the nets it changed (routed_eco.tcl), and
# finish takes its result.
.PHONY: routed-eco-cpr_tributary

routed-eco-cpr_tributary: $(tributary)/5_6_routed_eco.odb

$(tributary)/5_6_routed_eco.odb: $(tributary)/5_route_vt.odb $(routed_eco_scripts)
	$(call orfs,cpr_tributary,do-routed-eco ROUTED_ECO_SOURCE=5_route_vt.odb ROUTED_ECO_SDC=5_route.sdc)
	cp $(tributary_results)/5_6_routed_eco.odb $@

# The grid's via arrays on the delay lines' supply bars get one-track M4
# enclosures and the partition's own via names (grid_via_eco.tcl), so
# that the top's GDS merge keeps them apart from its own.
.PHONY: grid-eco-cpr_tributary

grid-eco-cpr_tributary: $(tributary)/5_7_grid_eco.odb

# The partition's routed ECO is left out of the chain (TRIBUTARY_ROUTED_ECO
# empty): on run 19's database a one-buffer change cost a 43-minute router
# pass that left 483 violations (doc/flow.rst, section Routed ECO).
TRIBUTARY_ROUTED_ECO ?=
grid_eco_source = $(if $(TRIBUTARY_ROUTED_ECO),5_6_routed_eco.odb,5_route_vt.odb)

$(tributary)/5_7_grid_eco.odb: $(tributary)/$(grid_eco_source) flow/scripts/grid_via_eco.tcl flow/scripts/pdn_vias.tcl \
  flow/scripts/pdn_via_rules.tcl
	$(call orfs,cpr_tributary,do-eco ECO_TCL=$(CURDIR)/flow/scripts/grid_via_eco.tcl ECO_LOG=5_7_grid_via_eco \
	  VIA_ECO_SOURCE=$(grid_eco_source) VIA_ECO_RESULT=5_7_grid_eco.odb)
	cp $(tributary_results)/5_7_grid_eco.odb $@

finish_source = $(tributary)/5_7_grid_eco.odb

finish-cpr_tributary: $(tributary)/6_final.gds

$(tributary)/6_final.gds: $(finish_source) flow/scripts/tributary_fill.tcl
	$(call orfs,cpr_tributary,do-fill FILL_SOURCE=$(finish_source))
	$(call orfs,cpr_tributary,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	cp $(foreach file,odb v spef sdc,$(tributary_results)/6_final.$(file)) $(tributary)/
	cp $(tributary_results)/6_final.gds $@

report-final-cpr_tributary: $(tributary)/6_final.gds
	$(call orfs,cpr_tributary,do-report-routed)

# HAND-OFF VIEWS
# The netlist, SPEF and GDS are the finish stage's. Timing views come at
# three corners, each in a session of its own, and the SDC of every mode is
# written with the reference register it finds on the final layout.
view_corners = slow typical fast
view_modes = func shift capture bist

views-cpr_tributary: $(tributary)/cpr_tributary_slow.lib

$(tributary)/cpr_tributary_slow.lib: $(tributary)/6_final.gds flow/scripts/tributary_views.tcl \
  flow/scripts/tributary_mode_sdc.tcl
	for corner in $(view_corners); do $(call orfs,cpr_tributary,do-view VIEW_CORNER=$$corner) || exit 1; done
	for mode in $(view_modes); do $(call orfs,cpr_tributary,do-mode-sdc VIEW_MODE=$$mode) || exit 1; done
	cp $(tributary_results)/cpr_tributary.lef $(tributary)/
	cp $(foreach corner,$(view_corners),$(tributary_results)/cpr_tributary_$(corner).lib) $(tributary)/
	cp $(foreach mode,$(view_modes),$(tributary_results)/cpr_tributary_$(mode).sdc) $(tributary)/

# PARTITION PINS
# The partition's signal pins are fixed by flow/cpr_tributary/pin_placement.tcl,
# which this target writes from a final database (run 9's when committed).
.PHONY: pin-list-cpr_tributary

pin-list-cpr_tributary:
	PIN_SOURCE_ODB=$(tributary)/6_final.odb PIN_SOURCE_NAME="run 9 (6_final.odb)" \
	  PIN_LIST=flow/cpr_tributary/pin_placement.tcl \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/tributary_pin_list.tcl

# PARTITION ABSTRACT
# The top reads the routed partition's abstract and timing views. The top's
# floorplan needs only the outline and pins, but every later stage of the top
# needs the routed clock latency, so no placed abstract is kept.
.PHONY: abstract-cpr_tributary

abstract-cpr_tributary: $(tributary)/abstract/cpr_tributary.lef

$(tributary)/abstract/cpr_tributary.lef: $(tributary)/cpr_tributary_slow.lib
	mkdir -p $(tributary)/abstract
	cp $(tributary)/cpr_tributary.lef $(tributary)/abstract/
	cp $(foreach corner,$(view_corners),$(tributary)/cpr_tributary_$(corner).lib) $(tributary)/abstract/

# EARLY ABSTRACT
# An abstract and timing views from the partition's clock-tree database,
# with placement parasitics, let the top start before the partition is
# routed. A top run on them (PARTITION_ABSTRACT=early_abstract) judges its
# grid, congestion and setup; its tree and hold need the routed views.
.PHONY: early-abstract-cpr_tributary
PARTITION_ABSTRACT ?= abstract

early-abstract-cpr_tributary: $(tributary)/early_abstract/cpr_tributary.lef

$(tributary)/early_abstract/cpr_tributary.lef: $(tributary)/4_cts.odb flow/scripts/tributary_views.tcl
	for corner in $(view_corners); do $(call orfs,cpr_tributary,do-view VIEW_CORNER=$$corner VIEW_STAGE=4_cts \
	  VIEW_DIR=$(tributary)/early_abstract) || exit 1; done

floorplan-cpr place-cpr: $(tributary)/$(PARTITION_ABSTRACT)/cpr_tributary.lef

# TOP STAGES
# As for the partition, from the top's placed database on. The finish stage
# merges the partition's GDS.
top = $(BUILD)/cpr
top_results = $(call results,cpr)

.PHONY: cts-cpr route-cpr finish-cpr report-final-cpr views-cpr

top_place_inputs = $(wildcard rtl/*.sv) $(wildcard constraints/cpr/*.sdc) flow/cpr/config.mk flow/orfs.mk \
  $(addprefix flow/scripts/,$(place_scripts) synth_top.tcl cpr_floorplan.tcl cpr_macros.tcl cpr_pdn.tcl \
  cpr_pins.tcl cpr_strip_region.tcl cpr_resize.tcl cpr_legalize.tcl cpr_scan_stitch.tcl) \
  $(tributary)/$(PARTITION_ABSTRACT)/cpr_tributary.lef

$(top)/3_place.odb: $(top_place_inputs)
	$(MAKE) --no-print-directory place-cpr

cts-cpr: $(top)/4_cts.odb

$(top)/4_cts.odb: $(top)/3_place.odb flow/scripts/cpr_cts.tcl flow/scripts/cpr_cts_repair.tcl
	$(call orfs,cpr,do-cts)
	cp $(top_results)/4_cts.odb $@

# The top's route stage is global routing alone, which judges congestion
# and setup. The ECO repairs on that database and routes the top in detail
# once (cpr_eco.tcl).
route-cpr: $(top)/5_1_grt.odb

$(top)/5_1_grt.odb: $(top)/4_cts.odb flow/scripts/cpr_global_route.tcl \
  flow/scripts/cpr_global_route_report.tcl
	$(call orfs,cpr,do-5_1_grt)
	cp $(top_results)/5_1_grt.odb $@

# The ECO's first part repairs with both corners loaded, the second repairs
# the register clocks' hold with the fast corner alone and routes.
.PHONY: eco-cpr

eco-cpr: $(top)/5_route_eco.odb

$(top)/5_route_eco.odb: $(top)/5_1_grt.odb flow/scripts/cpr_eco.tcl flow/scripts/eco_parasitics.tcl \
  flow/scripts/cpr_eco_constraints.tcl flow/scripts/cpr_eco_register_hold.tcl flow/scripts/cpr_legalize.tcl \
  flow/scripts/eco_ndr.tcl flow/scripts/eco_legalize.tcl flow/scripts/cpr_eco_far_pins.tcl \
  flow/scripts/copy_balance.tcl flow/scripts/eco_protect.tcl flow/scripts/sta_pins.tcl flow/cpr/config.mk
	$(call orfs,cpr,do-eco)
	$(call orfs,cpr,do-eco ECO_TCL=$(CURDIR)/flow/scripts/cpr_eco_register_hold.tcl ECO_LOG=5_4_eco_register_hold CORNERS=fast)
	$(call orfs,cpr,do-5_route.sdc)
	cp $(top_results)/5_route_eco.odb $@

# The Vt swap ECO follows on the ECO's routed database, and finish takes
# its result.
.PHONY: vt-eco-cpr

vt-eco-cpr: $(top)/5_route_vt.odb

$(top)/5_route_vt.odb: $(top)/5_route_eco.odb flow/scripts/vt_swap_eco.tcl flow/scripts/eco_parasitics.tcl \
  flow/scripts/eco_extract.tcl flow/scripts/copy_balance.tcl flow/scripts/copy_trim.tcl
	$(call orfs,cpr,do-vt-eco VT_ECO_SOURCE=5_route_eco.odb VT_ECO_SDC=5_route.sdc)
	cp $(top_results)/5_route_vt.odb $@

# As for the partition, the ECO on the routed database follows, and finish
# takes its result.
.PHONY: routed-eco-cpr

routed-eco-cpr: $(top)/5_6_routed_eco.odb

$(top)/5_6_routed_eco.odb: $(top)/5_route_vt.odb $(routed_eco_scripts) flow/scripts/cpr_eco_constraints.tcl \
  flow/scripts/cpr_legalize.tcl flow/scripts/cpr_global_route.tcl
	$(call orfs,cpr,do-routed-eco ROUTED_ECO_SOURCE=5_route_vt.odb ROUTED_ECO_SDC=5_route.sdc)
	cp $(top_results)/5_6_routed_eco.odb $@

# The last ECO steps registers that drive nets over the slew limit, and
# the leaf buffers of registers that miss hold, to a faster Vt
# (cpr_last_eco.tcl), so the routing stays as it is. A step must leave
# LAST_ECO_HOLD_MARGIN ps of hold on every path it touches. The wires are
# extracted first, in a session of their own.
.PHONY: last-eco-cpr
LAST_ECO_HOLD_MARGIN ?= 5
last_eco = LAST_ECO_SOURCE=5_route_vt.odb LAST_ECO_SDC=5_route.sdc LAST_ECO_SPEF=5_6_last_eco_input.spef \
  LAST_ECO_RESULT=5_6_last_eco.odb LAST_ECO_HOLD_MARGIN=$(LAST_ECO_HOLD_MARGIN)

last-eco-cpr: $(top)/5_6_last_eco.odb

$(top)/5_6_last_eco.odb: $(top)/5_route_vt.odb flow/scripts/cpr_last_eco.tcl flow/scripts/eco_extract.tcl \
  flow/scripts/eco_parasitics.tcl
	rm -f $(top_results)/5_6_last_eco_input.spef $(top_results)/5_6_last_eco.odb
	$(call orfs,cpr,do-eco ECO_TCL=$(CURDIR)/flow/scripts/eco_extract.tcl ECO_LOG=5_6_last_eco_extract \
	  ECO_EXTRACT_SOURCE=5_route_vt.odb ECO_EXTRACT_SDC=5_route.sdc ECO_EXTRACT_SPEF=5_6_last_eco_input.spef)
	$(call orfs,cpr,do-eco ECO_TCL=$(CURDIR)/flow/scripts/cpr_last_eco.tcl ECO_LOG=5_6_last_eco $(last_eco))
	cp $(top_results)/5_6_last_eco.odb $@

# The strip's upper M8 periods carry more power straps (cpr_strip_m8_eco.tcl).
.PHONY: grid-eco-cpr

grid-eco-cpr: $(top)/5_7_grid_eco.odb

# The top's routed ECO is out of the chain too (TOP_ROUTED_ECO empty): on
# run 22's database its incremental router pass took 43 minutes and left
# 3,452 violations (doc/flow.rst, section Routed ECO).
TOP_ROUTED_ECO ?=
top_grid_eco_source = $(if $(TOP_ROUTED_ECO),5_6_routed_eco.odb,5_6_last_eco.odb)

$(top)/5_7_grid_eco.odb: $(top)/$(top_grid_eco_source) flow/scripts/cpr_strip_m8_eco.tcl
	$(call orfs,cpr,do-eco ECO_TCL=$(CURDIR)/flow/scripts/cpr_strip_m8_eco.tcl ECO_LOG=5_7_strip_m8_eco \
	  M8_ECO_SOURCE=$(top_grid_eco_source) M8_ECO_RESULT=5_7_grid_eco.odb)
	cp $(top_results)/5_7_grid_eco.odb $@

top_finish_source = $(top)/5_7_grid_eco.odb

finish-cpr: $(top)/6_final.gds

$(top)/6_final.gds: $(top_finish_source) flow/scripts/cpr_layer_rc.tcl flow/scripts/tributary_fill.tcl \
  flow/scripts/cpr_fill_blockages.tcl
	$(call orfs,cpr,do-fill FILL_SOURCE=$(top_finish_source))
	$(call orfs,cpr,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	cp $(foreach file,odb v spef sdc,$(top_results)/6_final.$(file)) $(top)/
	cp $(top_results)/6_final.gds $@

report-final-cpr: $(top)/6_final.gds
	$(call orfs,cpr,do-report-routed)

# TOP HAND-OFF VIEWS
# As for the partition: a timing view at each corner in a session of its
# own, an abstract, and the SDC of every mode on the final layout.
views-cpr: $(top)/cpr_slow.lib

$(top)/cpr_slow.lib: $(top)/6_final.gds flow/scripts/cpr_views.tcl flow/scripts/tributary_mode_sdc.tcl
	for corner in $(view_corners); do $(call orfs,cpr,do-top-view VIEW_CORNER=$$corner) || exit 1; done
	for mode in $(view_modes); do $(call orfs,cpr,do-mode-sdc VIEW_MODE=$$mode) || exit 1; done
	cp $(top_results)/cpr.lef $(top)/
	cp $(foreach corner,$(view_corners),$(top_results)/cpr_$(corner).lib) $(top)/
	cp $(foreach mode,$(view_modes),$(top_results)/cpr_$(mode).sdc) $(top)/

# CHECKS
.PHONY: ci-flow check-placed check-floorplan test-check-floorplan test-check-scan test-checks

ci-flow: global-place-cpr_tributary
	$(MAKE) --no-print-directory -k check-placed check-floorplan test-check-floorplan test-check-scan

check-placed:
	$(call orfs,cpr_tributary,do-check-placed CHECK_STAGE=3_3_place_gp)

check-floorplan:
	$(OPENROAD) -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --config flow/cpr_tributary/config.mk --odb $(BUILD)/cpr_tributary/3_3_place_gp.odb

test-check-floorplan:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_check_floorplan.py

test-check-scan:
	SCAN_CASE_ODB=$(BUILD)/cpr_tributary/3_3_place_gp.odb \
	  $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_check_scan.py -k "not top"

# The own checks' tests use the partition's global placement and the top's
# synthesis, which CI builds, as their good inputs.
test-checks:
	CPR_PLACED_ODB=$(BUILD)/cpr_tributary/3_3_place_gp.odb CPR_TOP_NETLIST=$(BUILD)/cpr/1_synth.v \
	  $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_check_physical.py tests/test_check_ir_sum.py \
	  tests/test_check_reset_sim.py tests/test_check_flat_timing.py tests/test_check_clock_arrival.py \
	  tests/test_check_view_arcs.py

# OWN SIGN-OFF CHECKS
# These cover what the sign-off command does not measure. Each reads the
# final database or netlist of its level.
.PHONY: check-scan-cpr_tributary scan-flush-cpr_tributary scan-flush-broken-cpr_tributary
.PHONY: check-physical-cpr_tributary check-clock-arrival-cpr_tributary check-reset-sim-cpr_tributary
.PHONY: check-physical-cpr check-clock-arrival check-reset-sim-cpr check-flat-timing check-ir-sum own-checks-cpr_tributary
.PHONY: check-view-arcs-cpr
.PHONY: check-scan-cpr scan-flush-cpr scan-flush-broken-cpr test-check-scan-cpr own-checks-cpr

check-scan-cpr_tributary:
	$(OPENROAD) -no_init -no_splash -exit -python scripts/check_scan.py --odb $(tributary)/6_final.odb

scan-flush-cpr_tributary:
	$(OPENROAD) -no_init -no_splash -exit -python scripts/scan_flush.py --odb $(tributary)/6_final.odb \
	  --report $(tributary_reports)/scan_chains.rpt --work $(BUILD)/checks/scan_flush

# The same flush with one chain cut must fail.
scan-flush-broken-cpr_tributary:
	! $(OPENROAD) -no_init -no_splash -exit -python scripts/scan_flush.py --odb $(tributary)/6_final.odb \
	  --report $(tributary_reports)/scan_chains.rpt --work $(BUILD)/checks/scan_flush_broken --break-chain 5

check-physical-cpr_tributary:
	$(OPENROAD) -no_init -no_splash -exit -python scripts/check_physical.py partition --odb $(tributary)/6_final.odb

check-clock-arrival-cpr_tributary:
	$(PYTHON) scripts/check_clock_arrival.py partition --odb $(tributary)/6_final.odb \
	  --spef $(tributary)/6_final.spef --work $(BUILD)/checks/clock_arrival_cpr_tributary

check-reset-sim-cpr_tributary:
	$(PYTHON) scripts/check_reset_sim.py partition --netlist $(tributary)/6_final.v \
	  --work $(BUILD)/checks/reset_cpr_tributary

own-checks-cpr_tributary:
	$(MAKE) --no-print-directory -k check-scan-cpr_tributary scan-flush-cpr_tributary \
	  scan-flush-broken-cpr_tributary check-physical-cpr_tributary check-clock-arrival-cpr_tributary \
	  check-reset-sim-cpr_tributary

check-physical-cpr:
	$(OPENROAD) -no_init -no_splash -exit -python scripts/check_physical.py top --odb $(BUILD)/cpr/6_final.odb

check-clock-arrival:
	$(PYTHON) scripts/check_clock_arrival.py flat --work $(BUILD)/checks/clock_arrival

check-reset-sim-cpr:
	$(PYTHON) scripts/check_reset_sim.py top --work $(BUILD)/checks/reset_cpr

check-flat-timing:
	$(PYTHON) scripts/check_flat_timing.py --work $(BUILD)/checks/flat_timing

check-ir-sum:
	$(PYTHON) scripts/check_ir_sum.py

# The top's timing views must hold the arcs that scan and the TAP are
# closed through at the chip. The partitions' chains end in lockup latches
# that open on the falling edge of clk, and write_timing_model relates the
# register clock's port to the generated clock of its own name.
check-view-arcs-cpr:
	$(PYTHON) scripts/check_view_arcs.py $(foreach corner,$(view_corners),--lib $(top)/cpr_$(corner).lib) \
	  --arc 'scan_in[0:35]:clk:setup_rising+hold_rising' --arc 'scan_out[0:3]:clk:rising_edge' \
	  --arc 'scan_out[4:35]:clk:falling_edge' --arc 'tdo:tck:rising_edge' \
	  --arc 'reg_clk_out:clk|reg_clk_out:rising_edge+falling_edge'

# The top's flush runs its chains through the partition's final netlist and
# takes the partition's chain lengths from its chain report.
top_reports = $(BUILD)/cpr/reports/asap7/cpr/base

check-scan-cpr:
	$(OPENROAD) -no_init -no_splash -exit -python scripts/check_scan.py --level top --odb $(BUILD)/cpr/6_final.odb

scan-flush-cpr:
	$(OPENROAD) -no_init -no_splash -exit -python scripts/scan_flush.py --level top --odb $(BUILD)/cpr/6_final.odb \
	  --report $(top_reports)/scan_chains.rpt --partition-report $(tributary_reports)/scan_chains.rpt \
	  --partition-netlist $(tributary)/6_final.v --work $(BUILD)/checks/scan_flush_cpr

# The same flush with one of the top's own chains cut must fail, and on that
# chain, so that a flush that cannot run does not count.
scan-flush-broken-cpr:
	mkdir -p $(BUILD)/checks/scan_flush_broken_cpr
	$(OPENROAD) -no_init -no_splash -exit -python scripts/scan_flush.py --level top --odb $(BUILD)/cpr/6_final.odb \
	  --report $(top_reports)/scan_chains.rpt --partition-report $(tributary_reports)/scan_chains.rpt \
	  --partition-netlist $(tributary)/6_final.v --work $(BUILD)/checks/scan_flush_broken_cpr --break-chain 2 \
	  | tee $(BUILD)/checks/scan_flush_broken_cpr/flush.log
	grep -q "^SCAN FLUSH MISMATCH chain 2 " $(BUILD)/checks/scan_flush_broken_cpr/flush.log
	grep -q "^SCAN FLUSH FAIL" $(BUILD)/checks/scan_flush_broken_cpr/flush.log

# The top's chain check against its own faults, on the placed top, whose
# chains the flow stitched.
test-check-scan-cpr:
	SCAN_TOP_ODB=$(BUILD)/cpr/3_place.odb $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_check_scan.py -k top

own-checks-cpr:
	$(MAKE) --no-print-directory -k check-scan-cpr scan-flush-cpr scan-flush-broken-cpr check-physical-cpr \
	  check-clock-arrival check-reset-sim-cpr check-flat-timing check-ir-sum check-view-arcs-cpr

# CONTINUOUS INTEGRATION
# make ci is the project's test command. It runs the model's tests, checks
# that the committed cases equal their generator's output, runs the sign-off
# tool's function checks on both levels, takes the partition through global
# placement with the floorplan and scan checks, runs the early constraint
# checks of both levels and the tests of the own sign-off checks.
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

.PHONY: ci ci-model ci-cases ci-function ci-early

ci: ci-model ci-cases ci-function ci-flow ci-early test-checks

ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py tests/test_tables.py tests/test_restore_dates.py \
	  tests/test_check_rtl_freeze.py tests/test_model_draws.py
	$(PYTHON) scripts/check_rtl_freeze.py

ci-cases:
	$(PYTHON) tests/gen_cases.py > /dev/null
	test -z "$$(git status --porcelain -- tests/cases)" || { git status --short -- tests/cases; echo "tests/cases differ from tests/gen_cases.py"; exit 1; }

ci-function:
	$(SIGNOFF) run signoff/cpr_tributary.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/cpr_tributary.function
	$(SIGNOFF) run signoff/cpr.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/cpr.function

ci-early: synth-cpr
	$(SIGNOFF) run signoff/cpr_tributary.toml --early $(BUILD)/cpr_tributary/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/cpr_tributary.early
	$(SIGNOFF) run signoff/cpr.toml --early $(BUILD)/cpr/1_synth.v -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/cpr.early

# SIGN-OFF
# make signoff rebuilds each level from the sources, runs the sign-off
# command in every mode and the own checks. The partition runs first,
# because the top reads its views. At each level the own checks run after
# the sign-off command, so that check-ir-sum reads the report of the same
# run; they run when the sign-off command fails, and the rule fails when
# either does.
.PHONY: signoff signoff-cpr_tributary signoff-cpr

signoff: signoff-cpr_tributary signoff-cpr

signoff-cpr_tributary: finish-cpr_tributary views-cpr_tributary
	$(MAKE) --no-print-directory signoff-run-cpr_tributary; status=$$?; \
	$(MAKE) --no-print-directory -k own-checks-cpr_tributary || status=1; exit $$status

.PHONY: signoff-run-cpr_tributary
signoff-run-cpr_tributary:
	$(SIGNOFF) run signoff/cpr_tributary.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/cpr_tributary

signoff-cpr: finish-cpr views-cpr
	$(MAKE) --no-print-directory signoff-run-cpr; status=$$?; \
	$(MAKE) --no-print-directory -k own-checks-cpr || status=1; exit $$status

.PHONY: signoff-run-cpr
signoff-run-cpr:
	$(SIGNOFF) run signoff/cpr.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/cpr

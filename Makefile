FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
BUILD ?= $(CURDIR)/build
PYTHON ?= python3
OPENROAD ?= openroad

LEVELS := cpr_tributary cpr

# The platform sets DONT_USE_CELLS itself, so the list only holds from the
# command line. DFFHQx4 is barred because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  -f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/orfs.mk \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
  NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)' $(2)
results = $(BUILD)/$(1)/results/asap7/$(1)/base

.PHONY: $(foreach stage,synth floorplan place report-place,$(addprefix $(stage)-,$(LEVELS)))
.PHONY: global-place-cpr_tributary abstract-cpr_tributary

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

# PARTITION ABSTRACT
# The LEF abstract and timing model are taken from the placed partition until
# a routed one exists. The top's floorplan reads the abstract.
abstract-cpr_tributary:
	$(call orfs,cpr_tributary,do-generate_abstract ABSTRACT_SOURCE=3_place)
	mkdir -p $(BUILD)/cpr_tributary/abstract
	cp $(call results,cpr_tributary)/cpr_tributary.lef $(BUILD)/cpr_tributary/abstract/
	cp $(call results,cpr_tributary)/cpr_tributary_typ.lib $(BUILD)/cpr_tributary/abstract/cpr_tributary.lib

floorplan-cpr place-cpr: $(BUILD)/cpr_tributary/abstract/cpr_tributary.lef

$(BUILD)/cpr_tributary/abstract/cpr_tributary.lef:
	$(MAKE) --no-print-directory place-cpr_tributary abstract-cpr_tributary

# CHECKS
.PHONY: ci-flow check-placed check-floorplan test-check-floorplan

ci-flow: global-place-cpr_tributary
	$(MAKE) --no-print-directory -k check-placed check-floorplan test-check-floorplan

check-placed:
	$(call orfs,cpr_tributary,do-check-placed CHECK_STAGE=3_3_place_gp)

check-floorplan:
	$(OPENROAD) -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --config flow/cpr_tributary/config.mk --odb $(BUILD)/cpr_tributary/3_3_place_gp.odb

test-check-floorplan:
	$(PYTHON) -m pytest -q tests/test_check_floorplan.py

# CONTINUOUS INTEGRATION
# make ci is the project's test command. It runs the model's tests, checks
# that the committed cases equal their generator's output, runs the sign-off
# tool's function checks on both levels, takes the partition through global
# placement and runs the early constraint checks of both levels.
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

.PHONY: ci ci-model ci-cases ci-function ci-early

ci: ci-model ci-cases ci-function ci-flow ci-early

ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py tests/test_tables.py

ci-cases:
	$(PYTHON) tests/gen_cases.py > /dev/null
	test -z "$$(git status --porcelain -- tests/cases)" || { git status --short -- tests/cases; echo "tests/cases differ from tests/gen_cases.py"; exit 1; }

ci-function:
	$(SIGNOFF) run signoff/cpr_tributary.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/cpr_tributary.function
	$(SIGNOFF) run signoff/cpr.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/cpr.function

ci-early: synth-cpr
	$(SIGNOFF) run signoff/cpr_tributary.toml --early $(BUILD)/cpr_tributary/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/cpr_tributary.early
	$(SIGNOFF) run signoff/cpr.toml --early $(BUILD)/cpr/1_synth.v -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/cpr.early

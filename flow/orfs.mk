# PROJECT TARGETS
# These run in the flow's own environment, so the top-level Makefile reads
# this file after the flow's Makefile.

.PHONY: do-check-placed do-report-placed

do-check-placed:
	mkdir -p $(LOG_DIR)
	$(OPENROAD_CMD) -no_splash $(FLOW_SCRIPTS)/check_placed.tcl \
	  > $(LOG_DIR)/check_$(CHECK_STAGE).log 2>&1 \
	  || { grep "^CHECK" $(LOG_DIR)/check_$(CHECK_STAGE).log \
	       || tail -n 30 $(LOG_DIR)/check_$(CHECK_STAGE).log; exit 1; }
	grep "^CHECK" $(LOG_DIR)/check_$(CHECK_STAGE).log

do-report-placed:
	mkdir -p $(REPORTS_DIR)
	set -o pipefail; QT_QPA_PLATFORM=offscreen $(OPENROAD_CMD) -no_splash \
	  $(FLOW_SCRIPTS)/report_placed.tcl 2>&1 | tee $(LOG_DIR)/report_placed.log

# ROUTING STAGES
.PHONY: do-eco do-fill do-report-routed do-view do-mode-sdc

ECO_TCL ?= $(FLOW_SCRIPTS)/tributary_eco.tcl
ECO_LOG ?= 5_4_eco

do-eco:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	set -o pipefail; $(TIME_CMD) $(OPENROAD_CMD) -no_splash $(ECO_TCL) 2>&1 \
	  | tee $(LOG_DIR)/$(ECO_LOG).log

# The Vt swap ECO reads VT_ECO_SOURCE and VT_ECO_SDC from the results folder.
.PHONY: do-vt-eco

do-vt-eco:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	rm -f $(RESULTS_DIR)/5_5_vt_input.spef
	set -o pipefail; $(TIME_CMD) $(OPENROAD_CMD) -no_splash $(FLOW_SCRIPTS)/eco_extract.tcl 2>&1 \
	  | tee $(LOG_DIR)/5_5_vt_extract.log
	set -o pipefail; $(TIME_CMD) $(OPENROAD_CMD) -no_splash $(FLOW_SCRIPTS)/vt_swap_eco.tcl 2>&1 \
	  | tee $(LOG_DIR)/5_5_vt_eco.log

# The ECO on the routed database reads ROUTED_ECO_SOURCE and ROUTED_ECO_SDC
# from the results folder and extracts the source's wires first.
.PHONY: do-routed-eco
ROUTED_ECO_SPEF ?= 5_6_routed_eco_input.spef

do-routed-eco:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	rm -f $(RESULTS_DIR)/$(ROUTED_ECO_SPEF) $(RESULTS_DIR)/5_6_routed_eco.odb
	set -o pipefail; ECO_EXTRACT_SOURCE=$(ROUTED_ECO_SOURCE) ECO_EXTRACT_SDC=$(ROUTED_ECO_SDC) \
	  ECO_EXTRACT_SPEF=$(ROUTED_ECO_SPEF) $(TIME_CMD) $(OPENROAD_CMD) -no_splash $(FLOW_SCRIPTS)/eco_extract.tcl 2>&1 \
	  | tee $(LOG_DIR)/5_6_routed_eco_extract.log
	set -o pipefail; ROUTED_ECO_SOURCE=$(ROUTED_ECO_SOURCE) ROUTED_ECO_SDC=$(ROUTED_ECO_SDC) \
	  ROUTED_ECO_SPEF=$(ROUTED_ECO_SPEF) $(TIME_CMD) $(OPENROAD_CMD) -no_splash $(FLOW_SCRIPTS)/routed_eco.tcl 2>&1 \
	  | tee $(LOG_DIR)/5_6_routed_eco.log

do-fill:
	mkdir -p $(LOG_DIR)
	$(TIME_CMD) $(OPENROAD_CMD) -no_splash $(FLOW_SCRIPTS)/tributary_fill.tcl 2>&1 \
	  | tee $(LOG_DIR)/5_3_fillcell.log

do-report-routed:
	mkdir -p $(REPORTS_DIR)
	QT_QPA_PLATFORM=offscreen $(OPENROAD_CMD) -no_splash $(FLOW_SCRIPTS)/report_routed.tcl 2>&1 \
	  | tee $(LOG_DIR)/report_routed.log

# HAND-OFF VIEWS
do-view:
	$(TIME_CMD) $(OPENROAD_CMD) -no_splash $(FLOW_SCRIPTS)/tributary_views.tcl 2>&1 \
	  | tee $(LOG_DIR)/7_view_$(VIEW_CORNER).log

do-mode-sdc:
	$(OPENROAD_CMD) -no_splash $(FLOW_SCRIPTS)/tributary_mode_sdc.tcl 2>&1 \
	  | tee $(LOG_DIR)/7_sdc_$(VIEW_MODE).log

# TOP VIEWS
.PHONY: do-top-view

do-top-view:
	$(TIME_CMD) $(OPENROAD_CMD) -no_splash $(FLOW_SCRIPTS)/cpr_views.tcl 2>&1 \
	  | tee $(LOG_DIR)/7_view_$(VIEW_CORNER).log

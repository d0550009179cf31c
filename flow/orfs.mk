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

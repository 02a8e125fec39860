# CLOCK REPORT
# The tree by level, insertion delay, the common clock path of the worst hold
# end of each class and the clock power, one corner per session. Without a
# SPEF the parasitics are estimated from placement.
CLOCK_REPORT_DEF ?= $(PNR_DIR)/7_eco.def
CLOCK_REPORT_SPEF ?= $(PNR_DIR)/7_eco.spef
CLOCK_REPORT_DIR ?= $(PNR_DIR)
CLOCK_REPORT_CORNERS = SS TT FF

clock-report:
	@mkdir -p $(CLOCK_REPORT_DIR)
	@for corner in $(CLOCK_REPORT_CORNERS); do \
	    start=$$(date +%s); \
	    DEF=$(CLOCK_REPORT_DEF) SPEF=$(CLOCK_REPORT_SPEF) SDC=$(FUNC_SDC) CORNER=$$corner \
	    REPORT=$(CLOCK_REPORT_DIR)/clock_report_$$corner.txt \
	        openroad -no_init -no_splash -threads 4 -exit flow/clock_report.tcl \
	        > $(CLOCK_REPORT_DIR)/clock_report_$$corner.log 2>&1 \
	        || { tail -20 $(CLOCK_REPORT_DIR)/clock_report_$$corner.log; exit 1; }; \
	    echo "clock-report: $$corner done in $$(( $$(date +%s) - start )) s, $(CLOCK_REPORT_DIR)/clock_report_$$corner.txt"; \
	done

.PHONY: clock-report

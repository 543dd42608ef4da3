# ============================================================================
# views.mk : hand-off views from the final database
# ============================================================================

VIEWS_DIR := $(FLOW_DIR)/views

.PHONY: views check-lef-cases

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# One corner per session. A timing model written with both corners loaded takes the slow
# clock-to-output at the fast corner too.
# The final report extracts the SPEF that the timing views are written from. One set of RC rules
# serves both corners, so the one SPEF is handed off for each.
views: $(FLOW_DIR)/6_final.odb
	test -f $(FLOW_DIR)/6_final.spef || $(MAKE) final-report
	@mkdir -p $(VIEWS_DIR)
	CORNER=slow $(OPENROAD) flow/views.tcl > $(FLOW_DIR)/views_slow.log 2>&1 || (tail -20 $(FLOW_DIR)/views_slow.log; false)
	CORNER=fast $(OPENROAD) flow/views.tcl > $(FLOW_DIR)/views_fast.log 2>&1 || (tail -20 $(FLOW_DIR)/views_fast.log; false)
	cp $(FLOW_DIR)/6_final.gds $(VIEWS_DIR)/witten_rpa.gds
	cp $(FLOW_DIR)/6_final.spef $(VIEWS_DIR)/witten_rpa.spef
	$(PYTHON) scripts/check_lef.py $(VIEWS_DIR)/witten_rpa.lef

# ----------------------------------------------------------------------------
# LEF check on bad inputs
# ----------------------------------------------------------------------------

# Each case names on its "Fails:" line the one check that must fail on it. A missing file must
# fail as well.
LEF_CASES := $(wildcard tests/cases/lef_*.lef)

check-lef-cases:
	@mkdir -p $(FLOW_DIR)
	@for case in $(LEF_CASES); do \
	    report=$(FLOW_DIR)/check_$$(basename $$case .lef).rpt; \
	    expected=$$(sed -n 's/^# Fails: //p' $$case); \
	    if $(PYTHON) scripts/check_lef.py $$case > $$report 2>&1; then echo "passed: $$case"; exit 1; fi; \
	    [ -n "$$expected" ] && [ "$$(grep -c '^FAIL' $$report)" -eq 1 ] && grep -q "^FAIL  $$expected" $$report \
	        || { echo "$$case: expected only '$$expected' to fail"; cat $$report; exit 1; }; \
	done
	@! $(PYTHON) scripts/check_lef.py tests/cases/lef_none.lef > $(FLOW_DIR)/check_lef_none.rpt 2>&1
	@grep -q '^FAIL  LEF read' $(FLOW_DIR)/check_lef_none.rpt
	@echo "LEF check failed on each of $(words $(LEF_CASES)) bad cases and on a missing file"

# LAYOUT CHECKS
# The layout items run in one session, and the clock items in one session for each corner. A log
# without its closing line belongs to a session that stopped, and counts as a failed item.
LAYOUT_CHECK_SESSIONS ?= layout slow typical fast
LAYOUT_CHECK_VARIANT ?= recovered
LAYOUT_CHECK_LOGS = $(FLOW_WORK)/logs/asap7/cpr/$(LAYOUT_CHECK_VARIANT)
LAYOUT_CHECK_TARGETS := $(addprefix check_layout_,$(LAYOUT_CHECK_SESSIONS))

.PHONY: check_layout $(LAYOUT_CHECK_TARGETS)

check_layout: $(LAYOUT_CHECK_TARGETS)
	@failed=0; \
	for session in $(LAYOUT_CHECK_SESSIONS); do \
		log=$(LAYOUT_CHECK_LOGS)/check_layout_$$session.log; \
		grep -E '^(PASS|FAIL) |items left out' $$log || true; \
		failed=$$((failed + $$(grep -c '^FAIL ' $$log || true))); \
		if ! tail -n 1 $$log | grep -Eq '^(All items passed|[0-9]+ items failed)$$'; then \
			echo "FAIL $$session session stopped: $$(tail -n 1 $$log)"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "check_layout: $$failed items failed"; exit 1; fi; \
	echo "check_layout: all items passed"

# A failed item must not stop the other sessions, so the verdict is left to the summary above.
$(LAYOUT_CHECK_TARGETS): check_layout_%:
	@mkdir -p $(LAYOUT_CHECK_LOGS) && : >$(LAYOUT_CHECK_LOGS)/check_layout_$*.log
	CHECK_CORNER=$(filter-out layout,$*) CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb \
		$(call ORFS_VARIANT,$(LAYOUT_CHECK_VARIANT)) run RUN_SCRIPT=$(abspath scripts/check_layout.tcl) \
		RUN_LOG_NAME_STEM=check_layout_$* || true

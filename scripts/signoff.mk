# Full sign-off from a clean checkout

SIGNOFF_LOG ?= build/signoff/lisboa_acq.log
SIGNOFF_SUMMARY ?= $(CHECKS_DIR)/signoff_summary.txt
# The IR report reads the sign-off run's drop analysis, so it runs after that run; the other own
# checks read the final views and run beside it.
OWN_CHECKS ?= check-utilization check-slvt check-scan check-four-state check-four-state-rtl idle-power \
  check-port-skew
LATE_CHECKS ?= ir-report
SIGNOFF_RUN_OUT ?= build/signoff/signoff-run.out
# Extra arguments of the sign-off run, e.g. SIGNOFF_RUN_ARGS=--record to renew runs/signoff.csv
SIGNOFF_RUN_ARGS ?=

.PHONY: signoff signoff-run signoff-checks

# Shell functions for a run of steps. Each step runs whatever the others gave, and the summary
# lists every step with its time. Once the final database fails to build, the steps after it are
# listed as not run rather than run on older files.
STEP_FUNCTIONS = \
  results=(); failed=0; blocked=; \
  step() { \
    name=$$1; shift; \
    if [ -n "$$blocked" ]; then failed=$$((failed + 1)); verdict=skipped; results+=("$$name: not run, $$blocked"); return; fi; \
    echo "=== $$name"; start=$$(date +%s); \
    if "$$@"; then verdict=passed; else verdict=FAILED; failed=$$((failed + 1)); fi; \
    seconds=$$(( $$(date +%s) - start )); \
    echo "=== $$name $$verdict in $$seconds s"; \
    results+=("$$name: $$verdict in $$seconds s"); \
  }; \
  views_present() { \
    missing=0; \
    for view in $(FINAL_VIEWS) $(HANDOFF_VIEWS); do \
      [ -s $$view ] || { echo "views: $$view is missing"; missing=1; }; \
    done; \
    return $$missing; \
  }; \
  own_checks() { \
    for check in "$$@"; do \
      step $$check $(MAKE) --no-print-directory $$check; \
      step $$check-bad $(MAKE) --no-print-directory $$check-bad; \
    done; \
  }; \
  wait_signoff() { \
    [ -n "$$signoff_pid" ] || { echo "signoff-run: not started"; return 1; }; \
    wait $$signoff_pid; status=$$?; start=$$signoff_start; \
    tail -5 $(SIGNOFF_RUN_OUT); \
    echo "signoff-run: $$(( $$(date +%s) - signoff_start )) s from its start, output in $(SIGNOFF_RUN_OUT)"; \
    return $$status; \
  }; \
  summary() { \
    echo "=== summary"; \
    printf '%s\n' "$${results[@]}"; \
    echo "$$(( $${\#results[@]} - failed )) passed, $$failed failed"; \
  }

# Build the final database, the port-skew report of the tree and the hand-off views, start the
# sign-off command, run the floorplan check and the own checks with their twins beside it, and
# the IR report once it has ended. The manifest is written again last, so that it lists the IR
# report too.
signoff: | $(CHECKS_DIR)
	@$(STEP_FUNCTIONS); \
	step flow $(MAKE) --no-print-directory $(FLOW_DIR)/6_final.odb; \
	[ "$$verdict" = passed ] || blocked="the final database was not built"; \
	step port-skew-cts $(MAKE) --no-print-directory port-skew; \
	step handoff eval '$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff && views_present'; \
	signoff_pid=; \
	if [ -z "$$blocked" ]; then \
	  mkdir -p $(dir $(SIGNOFF_RUN_OUT)); signoff_start=$$(date +%s); \
	  echo "=== signoff-run started in the background, output in $(SIGNOFF_RUN_OUT)"; \
	  $(MAKE) --no-print-directory signoff-run > $(SIGNOFF_RUN_OUT) 2>&1 & signoff_pid=$$!; \
	fi; \
	step check-floorplan $(MAKE) --no-print-directory check-floorplan; \
	step check-floorplan-bad $(MAKE) --no-print-directory check-floorplan-bad; \
	own_checks $(OWN_CHECKS); \
	step signoff-run wait_signoff; \
	own_checks $(LATE_CHECKS); \
	step handoff-manifest $(MAKE) --no-print-directory handoff-manifest; \
	own_checks handoff-check; \
	summary | tee $(SIGNOFF_SUMMARY); \
	grep -E '^SIGNOFF ' $(SIGNOFF_LOG) 2>/dev/null | tail -1 | tee -a $(SIGNOFF_SUMMARY); \
	[ $$failed -eq 0 ]

# Whole sign-off run into build/signoff/lisboa_acq. It fails on a FAIL or ERROR verdict, and on
# a log without a verdict.
signoff-run:
	@mkdir -p $(dir $(SIGNOFF_LOG))
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_RUN_ARGS) 2>&1 | tee $(SIGNOFF_LOG)
	@grep -q -E '^SIGNOFF (PASS|OPEN)\b' $(SIGNOFF_LOG) || { echo "signoff-run: no PASS or OPEN verdict in $(SIGNOFF_LOG)"; exit 1; }

# Own checks and their twins alone, on the files that build/ holds. The floorplan check is left
# out, since its prerequisites are flow stages that make would rebuild.
signoff-checks: | $(CHECKS_DIR)
	@$(STEP_FUNCTIONS); \
	own_checks $(OWN_CHECKS) $(LATE_CHECKS); \
	summary | tee $(SIGNOFF_SUMMARY); \
	[ $$failed -eq 0 ]

# Own checks beside the sign-off command

# Inputs, by default the final views. An empty CHECK_NETLIST takes the netlist from CHECK_DATABASE,
# and an empty CHECK_SPEF estimates parasitics from its placement, so the same checks run on an
# earlier database, e.g. make check-slvt CHECK_DATABASE=build/flow/4_2_place.odb CHECK_NETLIST= CHECK_SPEF=
CHECK_DATABASE ?= $(FLOW_DIR)/6_final.odb
CHECK_NETLIST ?= $(FLOW_DIR)/6_final.v
CHECK_SPEF ?= $(FLOW_DIR)/6_final.spef
CHECK_CHAINS ?= $(FLOW_DIR)/4_1_global_place.chains
CHECK_FLOORPLAN_DB ?= $(FLOW_DIR)/2_floorplan.odb
CHECK_SIGNOFF_RUN ?= build/signoff/lisboa_acq
IR_REPORT_RUN ?= lisboa_acq
CHECK_THREADS ?= 4
CHECKS_DIR ?= build/checks
HANDOFF_DIR ?= build/handoff
# The outline is fixed at RTL freeze for 53%. Cells that later RTL mends add raise the starting
# utilization inside it (54.23% in run r24, 53.90% in r21), so the band reaches 55%.
UTILIZATION_RANGE ?= 52 55
PORT_SKEW_CORNERS ?= SS TT FF
export CHECKS_DIR CHECK_THREADS

check_netlist = $(or $(CHECK_NETLIST),$(CHECK_DATABASE))
check_openroad = $(OPENROAD) -threads $(CHECK_THREADS)

.PHONY: check-four-state check-four-state-rtl check-scan check-slvt check-utilization idle-power check-port-skew \
  ir-report check-four-state-bad check-four-state-rtl-bad check-scan-bad check-slvt-bad check-utilization-bad \
  idle-power-bad check-port-skew-bad ir-report-bad

# Run a check into its log and show its progress. It passes on a clean exit with its PASS line.
# $(1) command, $(2) lines to show, $(3) PASS line
define run_check
	@echo "$@: running, log in $(CHECKS_DIR)/$@.log"
	@{ $(1); } 2>&1 | tee $(CHECKS_DIR)/$@.log | { grep --line-buffered -E '$(2)' || true; }
	@grep -q -E '$(3)' $(CHECKS_DIR)/$@.log || { echo "$@: no line like '$(3)' in $(CHECKS_DIR)/$@.log"; exit 1; }
endef

# Run a check on a broken input, which it must fail with every line of the case's expected_output
# $(1) case under tests/cases, $(2) command, $(3) lines to show
define expect_failure
	@echo "$@: running on the broken input of tests/cases/$(1), log in $(CHECKS_DIR)/$@.log"
	@if { $(2); } 2>&1 | tee $(CHECKS_DIR)/$@.log | { grep --line-buffered -E '$(3)' || true; }; then \
	  echo "$@: the check passed a broken input"; exit 1; \
	fi
	@grep -v '^#' tests/cases/$(1)/expected_output | while read -r line; do \
	  grep -q -E -- "$$line" $(CHECKS_DIR)/$@.log || { echo "$@: no line like '$$line'"; exit 1; }; \
	done
	@echo "$@: the check failed as expected"
endef

# Write a broken input with a case's script
# $(1) script, $(2) settings
define make_bad
	@echo "$@: writing the broken input with $(1)"
	@$(2) $(check_openroad) $(1) > $(CHECKS_DIR)/$@_input.log 2>&1 || \
	  { tail -5 $(CHECKS_DIR)/$@_input.log; echo "$@: $(1) failed"; exit 1; }
	@grep -E '^[a-z_]+_bad:' $(CHECKS_DIR)/$@_input.log
endef

$(CHECKS_DIR):
	@mkdir -p $@

# Scan shift through every chain
check-scan: | $(CHECKS_DIR)
	$(call run_check,scripts/scan_shift_sim.sh $(check_netlist) $(CHECK_CHAINS),.,^scan_shift_sim: PASS$$)

check-scan-bad: | $(CHECKS_DIR)
	$(call make_bad,tests/cases/scan_shift_sim_bad/make_bad.tcl,BAD_SOURCE=$(CHECK_DATABASE) BAD_CHAINS=$(CHECK_CHAINS) \
	  BAD_NETLIST=$(CHECKS_DIR)/scan_shift_sim_bad.v)
	$(call expect_failure,scan_shift_sim_bad,scripts/scan_shift_sim.sh $(CHECKS_DIR)/scan_shift_sim_bad.v $(CHECK_CHAINS),.)

# Four-state reset simulation of the netlist and of the RTL
check-four-state: | $(CHECKS_DIR)
	$(call run_check,scripts/four_state_sim.sh $(check_netlist),.,^four_state_sim: PASS$$)

# The broken netlist runs with 200 cycles of stimulus. Unknown values then reach every cell, and
# Icarus took over 11 minutes without finishing the full stimulus.
check-four-state-bad: | $(CHECKS_DIR)
	$(call make_bad,tests/cases/four_state_sim_bad/make_bad.tcl,BAD_SOURCE=$(CHECK_DATABASE) \
	  BAD_NETLIST=$(CHECKS_DIR)/four_state_sim_bad_netlist.v)
	$(call expect_failure,four_state_sim_bad,FOUR_STATE_STIMULUS_CYCLES=200 \
	  scripts/four_state_sim.sh $(CHECKS_DIR)/four_state_sim_bad_netlist.v,.)

check-four-state-rtl: | $(CHECKS_DIR)
	$(call run_check,scripts/four_state_sim.sh,.,^four_state_sim: PASS$$)

check-four-state-rtl-bad: | $(CHECKS_DIR)
	$(call expect_failure,four_state_sim_bad,scripts/four_state_sim.sh tests/cases/four_state_sim_bad,.)

# SLVT share of the cells
check-slvt: | $(CHECKS_DIR)
	$(call run_check,SLVT_DATABASE=$(CHECK_DATABASE) $(check_openroad) scripts/slvt_share.tcl,^slvt_share,^slvt_share: PASS$$)

check-slvt-bad: | $(CHECKS_DIR)
	$(call make_bad,tests/cases/slvt_share_bad/make_bad.tcl,BAD_SOURCE=$(CHECK_DATABASE) \
	  BAD_DATABASE=$(CHECKS_DIR)/slvt_share_bad.odb)
	$(call expect_failure,slvt_share_bad,SLVT_DATABASE=$(CHECKS_DIR)/slvt_share_bad.odb \
	  $(check_openroad) scripts/slvt_share.tcl,^slvt_share)

# Outline, and starting utilization on the floorplan
check-utilization: | $(CHECKS_DIR)
	$(call run_check,UTILIZATION_DATABASE=$(CHECK_DATABASE) UTILIZATION_FLOORPLAN=$(CHECK_FLOORPLAN_DB) \
	  UTILIZATION_RANGE="$(UTILIZATION_RANGE)" $(check_openroad) scripts/utilization.tcl,^utilization,^utilization: PASS$$)

check-utilization-bad: | $(CHECKS_DIR)
	$(call make_bad,tests/cases/utilization_bad/make_bad_outline.tcl,BAD_SOURCE=$(CHECK_DATABASE) \
	  BAD_DATABASE=$(CHECKS_DIR)/utilization_bad.odb)
	$(call make_bad,tests/cases/utilization_bad/make_bad.tcl,BAD_SOURCE=$(CHECK_FLOORPLAN_DB) \
	  BAD_DATABASE=$(CHECKS_DIR)/utilization_bad_floorplan.odb)
	$(call expect_failure,utilization_bad,UTILIZATION_DATABASE=$(CHECKS_DIR)/utilization_bad.odb \
	  UTILIZATION_FLOORPLAN=$(CHECKS_DIR)/utilization_bad_floorplan.odb UTILIZATION_RANGE="$(UTILIZATION_RANGE)" \
	  $(check_openroad) scripts/utilization.tcl,^utilization)

# Idle against workload power at SS (POWER_CORNER=TT or FF for another corner), with the idle
# clock power by section of the tree
idle-power: | $(CHECKS_DIR)
	$(call run_check,POWER_DATABASE=$(CHECK_DATABASE) $(if $(CHECK_NETLIST),POWER_NETLIST=$(CHECK_NETLIST)) \
	  $(if $(CHECK_SPEF),POWER_SPEF=$(CHECK_SPEF)) $(check_openroad) scripts/idle_power.tcl,^idle_power,^idle_power: PASS$$)

idle-power-bad: | $(CHECKS_DIR)
	$(call make_bad,tests/cases/idle_power_breakdown_bad/make_bad.tcl,BAD_SOURCE=$(CHECK_DATABASE) \
	  BAD_DATABASE=$(CHECKS_DIR)/idle_power_breakdown_bad.odb)
	$(call expect_failure,idle_power_breakdown_bad,POWER_DATABASE=$(CHECKS_DIR)/idle_power_breakdown_bad.odb \
	  $(if $(CHECK_NETLIST),POWER_NETLIST=$(CHECK_NETLIST)) $(if $(CHECK_SPEF),POWER_SPEF=$(CHECK_SPEF)) \
	  $(check_openroad) scripts/idle_power.tcl,^idle_power)
	$(call make_bad,tests/cases/idle_power_bad/make_bad.tcl,BAD_SOURCE=$(CHECK_DATABASE) \
	  BAD_DATABASE=$(CHECKS_DIR)/idle_power_bad.odb)
	$(call expect_failure,idle_power_bad,POWER_DATABASE=$(CHECKS_DIR)/idle_power_bad.odb \
	  $(if $(CHECK_SPEF),POWER_SPEF=$(CHECK_SPEF)) $(check_openroad) scripts/idle_power.tcl,^idle_power)

# Clock arrival at the port registers, at every corner
check-port-skew: | $(CHECKS_DIR)
	@failed=0; \
	for corner in $(PORT_SKEW_CORNERS); do \
	  log=$(CHECKS_DIR)/$@_$$corner.log; \
	  echo "$@: $$corner corner, log in $$log"; \
	  PORT_SKEW_DATABASE=$(CHECK_DATABASE) $(if $(CHECK_SPEF),PORT_SKEW_SPEF=$(CHECK_SPEF)) PORT_SKEW_CORNER=$$corner \
	    PORT_SKEW_THREADS=$(CHECK_THREADS) $(OPENROAD) scripts/port_skew.tcl 2>&1 | tee $$log | grep '^port skew: ' && \
	    grep -q "^port skew: PASS at $$corner$$" $$log || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ] || { echo "$@: failed at $$failed of the corners $(PORT_SKEW_CORNERS)"; exit 1; }

check-port-skew-bad: | $(CHECKS_DIR)
	$(call expect_failure,port_skew_bad,PORT_SKEW_DATABASE=$(CHECK_DATABASE) $(if $(CHECK_SPEF),PORT_SKEW_SPEF=$(CHECK_SPEF)) \
	  PORT_SKEW_DELAY="s_axis 6 scan 30" PORT_SKEW_THREADS=$(CHECK_THREADS) $(OPENROAD) scripts/port_skew.tcl,^port skew: )

# Power-virus IR report with its activity and drop map, from a whole sign-off run
ir-report: | $(CHECKS_DIR)
	$(call run_check,scripts/ir_report.sh $(CHECK_SIGNOFF_RUN) $(HANDOFF_DIR)/ir $(IR_REPORT_RUN),.,^ir_report: PASS$$)

ir-report-bad: | $(CHECKS_DIR)
	$(call expect_failure,ir_report_bad,scripts/ir_report.sh tests/cases/ir_report_bad $(CHECKS_DIR)/ir_report_bad,.)
	$(call expect_failure,ir_report_drop_bad,scripts/ir_report.sh tests/cases/ir_report_drop_bad \
	  $(CHECKS_DIR)/ir_report_drop_bad,.)

# Own checks beside the sign-off command
CHECK_PLACED_DB ?= $(FLOW_DIR)/4_2_place.odb
CHECK_FLOORPLAN_DB ?= $(FLOW_DIR)/2_floorplan.odb
UTILIZATION_RANGE ?= 52 54

.PHONY: check-four-state check-scan check-slvt check-utilization idle-power ir-report \
  check-four-state-bad check-scan-bad check-slvt-bad check-utilization-bad idle-power-bad

check-four-state:
	scripts/four_state_sim.sh

check-scan: $(FLOW_DIR)/4_1_global_place.odb
	scripts/scan_shift_sim.sh $(FLOW_DIR)/4_1_global_place.odb $(FLOW_DIR)/4_1_global_place.chains

check-slvt: $(CHECK_PLACED_DB)
	SLVT_DATABASE=$(CHECK_PLACED_DB) $(OPENROAD) scripts/slvt_share.tcl 2>&1 | grep '^slvt_share'

check-utilization: $(CHECK_FLOORPLAN_DB)
	UTILIZATION_DATABASE=$(CHECK_FLOORPLAN_DB) UTILIZATION_RANGE="$(UTILIZATION_RANGE)" \
	  $(OPENROAD) scripts/utilization.tcl 2>&1 | grep '^utilization'

idle-power: $(CHECK_PLACED_DB)
	POWER_DATABASE=$(CHECK_PLACED_DB) $(OPENROAD) -threads 4 scripts/idle_power.tcl 2>&1 | grep '^idle_power'

ir-report:
	scripts/ir_report.sh build/signoff/lisboa_acq build/handoff/ir

# Each check must fail on its broken input
check-four-state-bad:
	! scripts/four_state_sim.sh tests/cases/four_state_sim_bad

check-scan-bad: $(FLOW_DIR)/4_1_global_place.odb
	BAD_SOURCE=$(FLOW_DIR)/4_1_global_place.odb BAD_CHAINS=$(FLOW_DIR)/4_1_global_place.chains \
	  BAD_DATABASE=build/checks/scan_shift_sim_bad.odb $(OPENROAD) tests/cases/scan_shift_sim_bad/make_bad.tcl
	! scripts/scan_shift_sim.sh build/checks/scan_shift_sim_bad.odb $(FLOW_DIR)/4_1_global_place.chains

check-slvt-bad: $(CHECK_PLACED_DB)
	BAD_SOURCE=$(CHECK_PLACED_DB) BAD_DATABASE=build/checks/slvt_share_bad.odb \
	  $(OPENROAD) tests/cases/slvt_share_bad/make_bad.tcl
	! SLVT_DATABASE=build/checks/slvt_share_bad.odb $(OPENROAD) scripts/slvt_share.tcl

check-utilization-bad: $(CHECK_FLOORPLAN_DB)
	BAD_SOURCE=$(CHECK_FLOORPLAN_DB) BAD_DATABASE=build/checks/utilization_bad.odb \
	  $(OPENROAD) tests/cases/utilization_bad/make_bad.tcl
	! UTILIZATION_DATABASE=build/checks/utilization_bad.odb UTILIZATION_RANGE="$(UTILIZATION_RANGE)" \
	  $(OPENROAD) scripts/utilization.tcl

idle-power-bad: $(CHECK_PLACED_DB)
	BAD_SOURCE=$(CHECK_PLACED_DB) BAD_DATABASE=build/checks/idle_power_bad.odb \
	  $(OPENROAD) tests/cases/idle_power_bad/make_bad.tcl
	! POWER_DATABASE=build/checks/idle_power_bad.odb $(OPENROAD) -threads 4 scripts/idle_power.tcl

ir-report-bad:
	! scripts/ir_report.sh tests/cases/ir_report_bad build/checks/ir_report_bad

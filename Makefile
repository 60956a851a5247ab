# lisboa_acq build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN_JSON ?= design.json
FLOW_DIR ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
SIGNOFF ?= signoff
PYTHON_EXE ?= python3
SIGNOFF_CONFIG := signoff/lisboa_acq.toml
export DESIGN_JSON FLOW_DIR FLOW_HOME

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FLOW_COMMON := flow/config.tcl flow/load.tcl
FUNC_SDC := constraints/lisboa_acq_func.sdc
SHIFT_SDC := constraints/lisboa_acq_shift.sdc

SYNTH_INPUTS := $(DESIGN_JSON) $(RTL_FILES) flow/config.tcl flow/synth.tcl flow/reset_into_enable.v
FLOORPLAN_INPUTS := $(FLOW_DIR)/1_synth.v $(FLOW_COMMON) $(FUNC_SDC) flow/floorplan.tcl flow/scan_replace.tcl
PDN_INPUTS := $(FLOW_DIR)/2_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl
GLOBAL_PLACE_INPUTS := $(FLOW_DIR)/3_pdn.odb $(FLOW_COMMON) $(FUNC_SDC) flow/global_place.tcl flow/scan_stitch.tcl
PLACE_INPUTS := $(FLOW_DIR)/4_1_global_place.odb $(FLOW_COMMON) $(FUNC_SDC) flow/place.tcl

.PHONY: all synth floorplan pdn global-place place image ci-flow ci-flow-func ci-flow-shift ci-flow-bad check-floorplan \
  check-floorplan-bad bumps bumps-check ci clean-flow FORCE

all: place

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
global-place: $(FLOW_DIR)/4_1_global_place.odb
place: $(FLOW_DIR)/4_2_place.odb $(FLOW_DIR)/4_2_place.rpt

# Stage stamps hold the checksums of a stage's inputs. A stamp is rewritten only when the
# checksums change, so a stage reruns when the content of its inputs changes, not their dates.
define stamp
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Run one OpenROAD stage, keep its log and show its own progress lines
define openroad_stage
	@echo "$(1): running, log in $(FLOW_DIR)/logs/$(1).log"
	@$(OPENROAD) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/logs/$(1).log; echo "$(1): failed"; exit 1; }
	@grep -E '^(scan|floorplan|grid|place|cells|worst|total|standard):? ' $(FLOW_DIR)/logs/$(1).log || true
endef

$(FLOW_DIR)/1_synth.sum: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.sum
	@echo "synth: running, logs in $(FLOW_DIR)/logs/1_synth.log and 1_synth_units.log"
	@SYNTH_UNITS=1 $(YOSYS) -c flow/synth.tcl > $(FLOW_DIR)/logs/1_synth_units.log 2>&1 & units=$$!; \
	$(YOSYS) -c flow/synth.tcl > $(FLOW_DIR)/logs/1_synth.log 2>&1 || \
	  { grep -E 'ERROR|Error' $(FLOW_DIR)/logs/1_synth.log | tail -5; echo "synth: failed"; kill $$units; exit 1; }; \
	wait $$units || { grep -E 'ERROR|Error' $(FLOW_DIR)/logs/1_synth_units.log | tail -5; echo "synth: unit report failed"; exit 1; }
	@grep -E '^synth: ' $(FLOW_DIR)/logs/1_synth.log || true
	@cat $(FLOW_DIR)/1_synth.cells_by_unit.txt

$(FLOW_DIR)/2_floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.sum
	$(call openroad_stage,floorplan)

$(FLOW_DIR)/3_pdn.sum: $(PDN_INPUTS) FORCE
	$(call stamp,$(PDN_INPUTS))

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_pdn.sum
	$(call openroad_stage,pdn)

$(FLOW_DIR)/4_1_global_place.sum: $(GLOBAL_PLACE_INPUTS) FORCE
	$(call stamp,$(GLOBAL_PLACE_INPUTS))

$(FLOW_DIR)/4_1_global_place.odb: $(FLOW_DIR)/4_1_global_place.sum
	$(call openroad_stage,global_place)

$(FLOW_DIR)/4_2_place.sum: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS))

$(FLOW_DIR)/4_2_place.odb: $(FLOW_DIR)/4_2_place.sum
	$(call openroad_stage,place)

# Timing by unit, threshold voltages, scan flops and clock gates of the placed design
$(FLOW_DIR)/4_2_place.rpt: $(FLOW_DIR)/4_2_place.odb flow/report_timing.tcl
	@echo "report: running, log in $(FLOW_DIR)/logs/report_timing.log"
	@REPORT_DATABASE=4_2_place.odb $(OPENROAD) flow/report_timing.tcl > $(FLOW_DIR)/logs/report_timing.log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/logs/report_timing.log; echo "report: failed"; exit 1; }
	@cat $@

# Layout picture of the placed design
image: $(FLOW_DIR)/4_2_place.png

$(FLOW_DIR)/4_2_place.png: $(FLOW_DIR)/4_2_place.odb flow/image.tcl flow/image.py
	IMAGE_DATABASE=4_2_place.odb $(OPENROAD) flow/image.tcl > $(FLOW_DIR)/logs/image.log 2>&1
	$(PYTHON_EXE) flow/image.py $(FLOW_DIR)/4_2_place.boxes $@ >> $(FLOW_DIR)/logs/image.log 2>&1
	@echo "image: $@"

# Flow through global placement, held to its constraints, macros and supplies in each mode
ci-flow: ci-flow-func ci-flow-shift

ci-flow-func ci-flow-shift: ci-flow-%: $(FLOW_DIR)/4_1_global_place.odb
	@echo "ci-flow: checking $* mode"
	@CHECK_DATABASE=4_1_global_place.odb CHECK_MODE=$* $(OPENROAD) flow/ci_checks.tcl \
	  > $(FLOW_DIR)/logs/ci_checks_$*.log 2>&1 || \
	  { grep -E '^ci-flow' $(FLOW_DIR)/logs/ci_checks_$*.log; tail -5 $(FLOW_DIR)/logs/ci_checks_$*.log; exit 1; }
	@grep -E '^ci-flow' $(FLOW_DIR)/logs/ci_checks_$*.log

# The same checks must fail on constraints that name a missing port
ci-flow-bad: $(FLOW_DIR)/4_1_global_place.odb
	@echo "ci-flow-bad: checking tests/cases/floorplan_bad/unmatched.sdc"
	@if CHECK_DATABASE=4_1_global_place.odb CHECK_MODE=func CHECK_SDC=tests/cases/floorplan_bad/unmatched.sdc \
	    $(OPENROAD) flow/ci_checks.tcl > $(FLOW_DIR)/logs/ci_checks_bad.log 2>&1; then \
	  grep -E '^ci-flow' $(FLOW_DIR)/logs/ci_checks_bad.log; echo "ci-flow-bad: the checks passed bad constraints"; exit 1; \
	fi
	@grep -E '^ci-flow: func constraints FAILED' $(FLOW_DIR)/logs/ci_checks_bad.log
	@echo "ci-flow-bad: the checks failed as expected"

# Floorplan and scan targets on the floorplan and the placed design
CHECK_PLACED ?= 4_1_global_place.odb
check-floorplan: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/$(CHECK_PLACED)
	@CHECK_STAGE=floorplan CHECK_DATABASE=$(FLOW_DIR)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  2>&1 | grep -E '^(PASS|FAIL|NOTE|floorplan check|Error)'
	@CHECK_STAGE=placed CHECK_DATABASE=$(FLOW_DIR)/$(CHECK_PLACED) $(OPENROAD) scripts/check_floorplan.tcl \
	  2>&1 | grep -E '^(PASS|FAIL|NOTE|floorplan check|Error)'

# The same check must fail on a floorplan built with rotated SRAMs and moved detector pins
BAD_DIR := $(FLOW_DIR)/floorplan_bad
check-floorplan-bad: $(FLOW_DIR)/1_synth.v
	@mkdir -p $(BAD_DIR)
	@cp $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/1_synth.unscanned $(BAD_DIR)/
	@echo "check-floorplan-bad: building a floorplan with tests/cases/floorplan_bad/config.tcl"
	@FLOW_DIR=$(BAD_DIR) FLOW_CONFIG_OVERLAY=tests/cases/floorplan_bad/config.tcl \
	  $(OPENROAD) flow/floorplan.tcl > $(BAD_DIR)/floorplan.log 2>&1
	@if CHECK_STAGE=floorplan CHECK_DATABASE=$(BAD_DIR)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BAD_DIR)/check.log 2>&1; then \
	  cat $(BAD_DIR)/check.log; echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	fi
	@grep -E '^FAIL' $(BAD_DIR)/check.log
	@for item in $$(grep -v '^#' tests/cases/floorplan_bad/expected_failures); do \
	  grep -q "^FAIL $$item:" $(BAD_DIR)/check.log || \
	    { echo "check-floorplan-bad: $$item was not reported"; exit 1; }; \
	done
	@echo "check-floorplan-bad: the check failed as expected"

# Copy the bump feed points into the sign-off configuration, or compare them, after the die changes
bumps: $(FLOW_DIR)/3_pdn.odb
	@tclsh flow/bump_sources.tcl copy $(FLOW_DIR)/3_pdn.sources.toml $(SIGNOFF_CONFIG)

bumps-check: $(FLOW_DIR)/3_pdn.odb
	@tclsh flow/bump_sources.tcl compare $(FLOW_DIR)/3_pdn.sources.toml $(SIGNOFF_CONFIG)

# Continuous integration
CI_DIR := build/ci
CI_STEPS := signoff-rtl signoff-rtl-eco flow signoff-early ci-flow-func ci-flow-shift ci-flow-bad check-floorplan check-floorplan-bad
CI_SIGNOFF_CHECKS := lock,design,bench,mutants,coverage

# Threads of each step, twelve in all at most on the 15 cores: the RTL sign-off runs of the base
# and of the ECO, one after the other, beside the flow, then the early run beside one
# single-thread check at a time. The flow's sessions take
# their count from .ci/threads.tcl in place of the thread count in flow/config.tcl. Each count is
# fixed, so that a CI run repeats exactly.
CI_JOBS ?= 2
CI_SIGNOFF_THREADS ?= 4
CI_FLOW_THREADS ?= 8
CI_EARLY_THREADS ?= 6
ci_flow_env = FLOW_CONFIG_OVERLAY=.ci/threads.tcl CI_FLOW_THREADS=$(1)

# The checks of the placed design name the stage files with -o, so that no second make reads or
# rewrites a stage stamp while another is at work on it
CI_STAGE_FILES := $(addprefix -o $(FLOW_DIR)/,1_synth.v 2_floorplan.odb 4_1_global_place.odb)
ci_make = $(MAKE) --no-print-directory $(CI_STAGE_FILES)

.PHONY: $(addprefix ci-step-,$(CI_STEPS))

# Run one step into its log, with its lines shown as they come under the step's name, and write
# its verdict. A step whose input step failed is not run, so that it never judges older files.
# $(1) step, $(2) input step or nothing, $(3) command
define ci_step
	@start=$$(date +%s); \
	if [ -n "$(2)" ] && ! grep -q "^passed" $(CI_DIR)/$(2).verdict 2>/dev/null; then \
	  echo "$(1): not run, $(2) did not pass" | tee $(CI_DIR)/$(1).log; verdict=FAILED; \
	else \
	  echo "=== $(1) started"; \
	  if { $(3); } 2>&1 | tee $(CI_DIR)/$(1).log | sed -u 's/^/$(1): /'; then verdict=passed; else verdict=FAILED; fi; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$verdict in $$seconds s" > $(CI_DIR)/$(1).verdict; \
	echo "=== $(1) $$verdict in $$seconds s"
endef

# The RTL sign-off run ends long before the flow, so it runs at low priority and leaves the flow
# its share of a loaded machine
ci-step-signoff-rtl:
	$(call ci_step,signoff-rtl,,nice -n 10 $(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) \
	  -j $(CI_SIGNOFF_THREADS) --out $(CI_DIR)/signoff-rtl)

# The ECO's RTL checks run on the patched copy once the base's have ended, so the two never
# share the cores with the flow at once
ci-step-signoff-rtl-eco: ci-step-signoff-rtl
	$(call ci_step,signoff-rtl-eco,,nice -n 10 $(MAKE) --no-print-directory eco-sources && \
	  nice -n 10 $(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) -j $(CI_SIGNOFF_THREADS) \
	  --out $(CI_DIR)/signoff-rtl-eco)

ci-step-flow:
	$(call ci_step,flow,,$(call ci_flow_env,$(CI_FLOW_THREADS)) $(MAKE) --no-print-directory global-place)

ci-step-signoff-early: ci-step-flow
	$(call ci_step,signoff-early,flow,$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_1_global_place.odb \
	  -j $(CI_EARLY_THREADS) --out $(CI_DIR)/signoff-early)

ci-step-ci-flow-func ci-step-ci-flow-shift ci-step-ci-flow-bad: ci-step-ci-flow-%: ci-step-flow
	$(call ci_step,ci-flow-$*,flow,$(call ci_flow_env,1) $(ci_make) ci-flow-$*)

ci-step-check-floorplan: ci-step-flow
	$(call ci_step,check-floorplan,flow,$(ci_make) check-floorplan)

ci-step-check-floorplan-bad: ci-step-flow
	$(call ci_step,check-floorplan-bad,flow,$(ci_make) check-floorplan-bad)

# Run the steps side by side, then list every verdict; a step without one counts as failed
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix ci-step-,$(CI_STEPS)); \
	passed=0; failed=0; \
	echo "=== summary"; \
	for step in $(CI_STEPS); do \
	  verdict=$$(cat $(CI_DIR)/$$step.verdict 2>/dev/null || echo "FAILED, no verdict"); \
	  case $$verdict in passed*) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
	  echo "$$step: $$verdict"; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s in all"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean-flow:
	rm -rf $(FLOW_DIR)/*.sum $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.v $(FLOW_DIR)/logs

FORCE:

# Own checks beside the sign-off command
include scripts/checks.mk

# Clock tree, routing, finishing and views
include flow/backend.mk

# Hand-off views of the final database
include flow/handoff.mk

# Full sign-off from a clean checkout
include scripts/signoff.mk

# Functional ECO on the final database
include flow/eco.mk

# lisboa_acq hand-off views

# The folder takes the views of one run's final database, as FLOW_DIR holds it; make handoff
# builds no flow stage. HANDOFF_RUN names that run in the manifest, e.g. make handoff HANDOFF_RUN=r12.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= $(FLOW_DIR)/handoff
HANDOFF_RUN ?= unnamed
# Each session runs on one thread; make signoff runs two at a time
HANDOFF_JOBS ?= 2
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_BAD := $(HANDOFF_WORK)/bad
export HANDOFF_DIR HANDOFF_WORK

HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/lisboa_acq_$(mode).sdc)
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lisboa_acq_$(corner).lib)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lisboa_acq_$(corner).spef)
HANDOFF_LAYOUT := $(addprefix $(HANDOFF_DIR)/,lisboa_acq.lef lisboa_acq.v lisboa_acq_supply.v lisboa_acq.scan)
HANDOFF_VIEWS := $(HANDOFF_DIR)/lisboa_acq.gds $(HANDOFF_LAYOUT) $(HANDOFF_SDC) $(HANDOFF_LIBERTY) $(HANDOFF_SPEF)
HANDOFF_COPY_INPUTS := $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.spef
HANDOFF_LAYOUT_INPUTS := $(FLOW_DIR)/6_final.odb flow/config.tcl flow/handoff.tcl scripts/handoff_scan.tcl $(SHIFT_SDC)
HANDOFF_SDC_INPUTS := $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef flow/config.tcl flow/handoff_sdc.tcl
HANDOFF_MODEL_INPUTS := $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef $(HANDOFF_WORK)/lisboa_acq_model.sdc \
  flow/config.tcl flow/handoff_model.tcl

.PHONY: handoff handoff-manifest handoff-check handoff-check-bad handoff-paths
# Keep the stamps that pattern rules write, or make deletes them and reruns every session
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc_$(mode).sum) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/model_$(corner).sum)

handoff: $(HANDOFF_VIEWS)
	@$(MAKE) --no-print-directory handoff-manifest

handoff-manifest:
	@scripts/handoff_manifest.sh $(HANDOFF_DIR) $(HANDOFF_RUN) $(FLOW_DIR)

# Run one hand-off session into its log
# $(1) log name, $(2) settings, $(3) script
define handoff_session
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@echo "handoff: $(1), log in $(HANDOFF_WORK)/$(1).log"
	@echo 1000 > /proc/self/oom_score_adj; $(2) $(OPENROAD) -threads 1 $(3) > $(HANDOFF_WORK)/$(1).log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/$(1).log; echo "handoff: $(1) failed"; exit 1; }
	@grep -E '^(handoff|scan)' $(HANDOFF_WORK)/$(1).log | grep -v '^scan: chain' || true
endef

# Stages stamp their inputs' content, and name no flow file as a prerequisite, so that a copied
# database is taken as it stands

# Copy the layout and the parasitics. ASAP7 has one extraction rule set, so the SPEF of every
# corner is the routed design's one extraction, as sign-off extracts it for each corner.
$(HANDOFF_WORK)/copy.sum: FORCE
	$(call stamp,$(HANDOFF_COPY_INPUTS))

$(HANDOFF_DIR)/lisboa_acq.gds: $(HANDOFF_WORK)/copy.sum
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/6_final.gds $@

$(HANDOFF_SPEF): $(HANDOFF_DIR)/lisboa_acq_%.spef: $(HANDOFF_WORK)/copy.sum
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/6_final.spef $@

# Abstract, netlists and scan chains from one reading of the database
$(HANDOFF_WORK)/layout.sum: FORCE
	$(call stamp,$(HANDOFF_LAYOUT_INPUTS))

$(HANDOFF_LAYOUT) &: $(HANDOFF_WORK)/layout.sum
	$(call handoff_session,layout,,flow/handoff.tcl)

# Constraints of each mode, evaluated on the database into plain SDC; the functional mode also
# gives the timing model's constraints
$(HANDOFF_WORK)/sdc_%.sum: FORCE
	$(call stamp,constraints/lisboa_acq_$*.sdc $(HANDOFF_SDC_INPUTS))

$(HANDOFF_DIR)/lisboa_acq_%.sdc: $(HANDOFF_WORK)/sdc_%.sum
	$(call handoff_session,sdc_$*,HANDOFF_MODE=$*,flow/handoff_sdc.tcl)

$(HANDOFF_WORK)/lisboa_acq_model.sdc: $(HANDOFF_DIR)/lisboa_acq_func.sdc

# One timing model a session, each with its own corner alone
$(HANDOFF_WORK)/model_%.sum: $(HANDOFF_WORK)/lisboa_acq_model.sdc FORCE
	$(call stamp,$(HANDOFF_MODEL_INPUTS))

$(HANDOFF_DIR)/lisboa_acq_%.lib: $(HANDOFF_WORK)/model_%.sum
	$(call handoff_session,model_$*,HANDOFF_CORNER=$*,flow/handoff_model.tcl)

# Hold the views to the netlist, the stitch report and the bump feed points, and read each
# mode's constraints alone with the netlist
handoff-check:
	@echo "handoff-check: running, log in $(HANDOFF_WORK)/check.log"
	@mkdir -p $(HANDOFF_WORK)
	@failed=0; \
	CHECK_HANDOFF=$(HANDOFF_DIR) CHECK_CHAINS=$(FLOW_DIR)/4_1_global_place.chains CHECK_BUMPS=$(SIGNOFF_CONFIG) \
	  tclsh scripts/check_handoff.tcl > $(HANDOFF_WORK)/check.log 2>&1 || failed=1; \
	grep -E '^check handoff' $(HANDOFF_WORK)/check.log || tail -5 $(HANDOFF_WORK)/check.log; \
	for mode in $(HANDOFF_MODES); do \
	  CHECK_SDC=$(HANDOFF_DIR)/lisboa_acq_$$mode.sdc CHECK_NETLIST=$(HANDOFF_DIR)/lisboa_acq.v \
	    CHECK_EXPECTED=$(HANDOFF_WORK)/lisboa_acq_$$mode.session.sdc \
	    sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl > $(HANDOFF_WORK)/check_sdc_$$mode.log 2>&1 || failed=1; \
	  grep -E '^check sdc' $(HANDOFF_WORK)/check_sdc_$$mode.log || tail -5 $(HANDOFF_WORK)/check_sdc_$$mode.log; \
	done; \
	[ $$failed -eq 0 ] || { echo "handoff-check: FAIL"; exit 1; }; \
	echo "handoff-check: PASS"

# The same checks must fail on broken views: a folder without its scan description, a fast model
# copied from the slow one, a LEF without its VSS pins and with clk on another layer, a netlist
# without its VSS port, a SPEF of another design, a chain described one flop short, constraints
# that still source the sign-off procedures, and constraints with one budget changed
handoff-check-bad:
	@echo "handoff-check-bad: writing broken views into $(HANDOFF_BAD)"
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/views $(HANDOFF_BAD)/incomplete
	@cp -rl $(HANDOFF_DIR)/* $(HANDOFF_BAD)/views/
	@cp -rl $(HANDOFF_DIR)/* $(HANDOFF_BAD)/incomplete/ && rm $(HANDOFF_BAD)/incomplete/lisboa_acq.scan
	@tclsh tests/cases/handoff_bad/make_bad.tcl $(HANDOFF_DIR) $(HANDOFF_BAD)/views
	@failed=0; \
	for folder in views incomplete; do \
	  CHECK_HANDOFF=$(HANDOFF_BAD)/$$folder CHECK_CHAINS=$(FLOW_DIR)/4_1_global_place.chains CHECK_BUMPS=$(SIGNOFF_CONFIG) \
	    tclsh scripts/check_handoff.tcl > $(HANDOFF_BAD)/check_$$folder.log 2>&1 && failed=1; \
	done; \
	for case in source:constraints/lisboa_acq_func.sdc budget:$(HANDOFF_BAD)/views/lisboa_acq_func.sdc; do \
	  CHECK_SDC=$${case#*:} CHECK_NETLIST=$(HANDOFF_DIR)/lisboa_acq.v CHECK_EXPECTED=$(HANDOFF_WORK)/lisboa_acq_func.session.sdc \
	    sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl > $(HANDOFF_BAD)/check_sdc_$${case%%:*}.log 2>&1 && failed=1; \
	done; \
	cat $(HANDOFF_BAD)/check_*.log | grep -E 'FAIL' ; \
	[ $$failed -eq 0 ] || { echo "handoff-check-bad: a check passed a broken input"; exit 1; }
	@cat $(HANDOFF_BAD)/check_*.log > $(HANDOFF_BAD)/all.log
	@grep -v '^#' tests/cases/handoff_bad/expected_output | while read -r line; do \
	  grep -q -E -- "$$line" $(HANDOFF_BAD)/all.log || { echo "handoff-check-bad: no line like '$$line'"; exit 1; }; \
	done
	@echo "handoff-check-bad: the checks failed as expected"

# Worst stream paths as the timing models and as the flat design time them, at SS for setup and
# FF for hold, for the integration notes. The wrapper takes each corner's mean clock arrival from
# its model's log.
handoff-paths:
	@for corner in SS FF; do \
	  latency=$$(sed -n 's/^handoff model: '$$corner' corner, mean clock arrival at the registers \([0-9.]*\) ps$$/\1/p' \
	    $(HANDOFF_WORK)/model_$$corner.log); \
	  [ -n "$$latency" ] || { echo "handoff-paths: no mean clock arrival in $(HANDOFF_WORK)/model_$$corner.log"; exit 1; }; \
	  for view in model flat; do \
	    echo "handoff-paths: $$view at $$corner, log in $(HANDOFF_WORK)/paths_$${view}_$$corner.log"; \
	    PATHS_VIEW=$$view PATHS_CORNER=$$corner PATHS_LATENCY=$$latency \
	      sta -no_init -no_splash -exit scripts/handoff_paths.tcl > $(HANDOFF_WORK)/paths_$${view}_$$corner.log 2>&1 || \
	      { tail -5 $(HANDOFF_WORK)/paths_$${view}_$$corner.log; exit 1; }; \
	    grep -E '^paths: ' $(HANDOFF_WORK)/paths_$${view}_$$corner.log; \
	  done; \
	done

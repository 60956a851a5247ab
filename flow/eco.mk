# lisboa_acq functional ECO on the released database

# The start is release 1.1's final database as the flow above builds it in START_DIR. The patched
# sources are a copy of the project's sources, scripts and tests with eco/*.patch applied, in
# which the own checks of the ECO run; the ECO's stages write into ECO_DIR.
START_DIR ?= $(FLOW_DIR)
ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(shell find rtl tb model tests scripts flow constraints signoff -type f | sort) design.json Makefile
ECO_SIGNOFF_CONFIG := signoff/lisboa_acq_eco.toml
ECO_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_START_FILES := $(addprefix $(START_DIR)/,1_synth.v 6_final.odb 6_final.v 6_final.spef 4_1_global_place.chains)

.PHONY: eco-sources eco-synth eco-patch eco-route eco-final eco-checks eco-signoff eco-start-check

eco-sources: $(ECO_DIR)/design.json
eco-synth: $(ECO_DIR)/1_synth.v
eco-patch: $(ECO_DIR)/7_1_patch.odb
eco-route: $(ECO_DIR)/7_2_route.odb
eco-final: $(ECO_DIR)/6_final.odb

# Apply the patches to a copy of the release's sources, and point a design description at it
$(ECO_DIR)/sources.sum: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES))

$(ECO_DIR)/design.json: $(ECO_DIR)/sources.sum
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r --parents $(ECO_SOURCES) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	  design["files"] = [prefix + f for f in design["files"]]; \
	  design["inc"] = [prefix + f for f in design["inc"]]; \
	  design["bench"]["files"] = [prefix + f for f in design["bench"]["files"]]; \
	  design["bench"]["data"] = [prefix + f for f in design["bench"]["data"]]; \
	  design["bench"]["plusargs"] = [p + " +cases=" + prefix + "tests/cases/" for p in design["bench"]["plusargs"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC)/design.json $(ECO_SRC) $@
	@echo "eco: patched sources in $(ECO_SRC), design description $@"

# Synthesize the patched RTL with the release's script; this netlist is the ECO's files.synth
$(ECO_DIR)/1_synth.sum: $(ECO_DIR)/design.json flow/config.tcl flow/synth.tcl flow/reset_into_enable.v FORCE
	$(call stamp,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) $(ECO_DIR)/design.json flow/config.tcl flow/synth.tcl \
	  flow/reset_into_enable.v)

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.sum
	@echo "eco synth: running, log in $(ECO_DIR)/logs/1_synth.log"
	@mkdir -p $(ECO_DIR)/logs
	@DESIGN_JSON=$(ECO_DIR)/design.json FLOW_DIR=$(ECO_DIR) $(YOSYS) -c flow/synth.tcl > $(ECO_DIR)/logs/1_synth.log 2>&1 || \
	  { grep -E 'ERROR|Error' $(ECO_DIR)/logs/1_synth.log | tail -5; echo "eco synth: failed"; exit 1; }
	@grep -E '^synth: ' $(ECO_DIR)/logs/1_synth.log || true

# Compare the two netlists and write the patch
$(ECO_DIR)/7_1_patch.sum: $(ECO_DIR)/1_synth.v FORCE
	$(call stamp,$(ECO_DIR)/1_synth.v $(ECO_START_FILES) flow/eco_netlist.py flow/eco_patch.tcl flow/config.tcl \
	  $(FUNC_SDC))

$(ECO_DIR)/7_1_patch.json: $(ECO_DIR)/7_1_patch.sum
	@echo "eco netlist: running, log in $(ECO_DIR)/logs/eco_netlist.log"
	@python3 flow/eco_netlist.py $(START_DIR)/1_synth.v $(ECO_DIR)/1_synth.v $(START_DIR)/6_final.v $(ECO_LIB_DIR) $@ \
	  > $(ECO_DIR)/logs/eco_netlist.log 2>&1 || { tail -5 $(ECO_DIR)/logs/eco_netlist.log; echo "eco netlist: failed"; exit 1; }
	@grep -v ' changed ' $(ECO_DIR)/logs/eco_netlist.log

# Patch, place and repair on the start database, and route the changed nets globally
$(ECO_DIR)/7_1_patch.odb: $(ECO_DIR)/7_1_patch.json
	@echo "eco patch: running, log in $(ECO_DIR)/logs/eco_patch.log"
	@start=$$(date +%s); \
	ECO_START=$(START_DIR)/6_final.odb ECO_START_SPEF=$(START_DIR)/6_final.spef \
	  ECO_START_CHAINS=$(START_DIR)/4_1_global_place.chains ECO_PATCH=$< FLOW_DIR=$(ECO_DIR) \
	  $(OPENROAD) flow/eco_patch.tcl > $(ECO_DIR)/logs/eco_patch.log 2>&1 || \
	  { tail -20 $(ECO_DIR)/logs/eco_patch.log; echo "eco patch: failed"; exit 1; }; \
	echo "eco patch: finished in $$(( $$(date +%s) - start )) s"
	@grep -E '^eco: ' $(ECO_DIR)/logs/eco_patch.log | grep -v spliced

# Route the unwired nets in detail, on jemalloc as the release's router. The router stops with
# DRT-1231 (a pin without an access point) on some pins of release 1.1's database whenever it
# reroutes it, even unchanged: flow/eco_unwire.txt lists those found so far, and their nets lose
# their wires before the first attempt. An attempt that stops on another such pin adds it to the
# list, and the next attempt routes its net too.
ECO_PATCH_ROUTE_ATTEMPTS ?= 8
$(ECO_DIR)/7_2_route.odb: export LD_PRELOAD = $(JEMALLOC)
$(ECO_DIR)/7_2_route.odb: export MALLOC_CONF = $(JEMALLOC_CONF)
$(ECO_DIR)/7_2_route.sum: $(ECO_DIR)/7_1_patch.odb FORCE
	$(call stamp,$(ECO_DIR)/7_1_patch.odb flow/eco_unwire.txt flow/eco_route.tcl flow/config.tcl)

$(ECO_DIR)/7_2_route.odb: $(ECO_DIR)/7_2_route.sum
	@grep -v '^#' flow/eco_unwire.txt > $(ECO_DIR)/7_2_route.unwire
	@for attempt in $$(seq $(ECO_PATCH_ROUTE_ATTEMPTS)); do \
	  log=$(ECO_DIR)/logs/eco_route_$$attempt.log; \
	  echo "eco route: attempt $$attempt, log in $$log"; start=$$(date +%s); \
	  if ECO_PLACED=$(ECO_DIR)/7_1_patch.odb ECO_ROUTED=$@ ECO_UNWIRE=$(ECO_DIR)/7_2_route.unwire FLOW_DIR=$(ECO_DIR) \
	      /usr/bin/time -v $(OPENROAD) flow/eco_route.tcl > $$log 2>&1; then \
	    echo "eco route: finished in $$(( $$(date +%s) - start )) s"; \
	    grep -E '^eco route: |^\[INFO DRT-0199\]|Maximum resident' $$log | tail -4; \
	    exit 0; \
	  fi; \
	  pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | sort -u); \
	  if [ -z "$$pins" ]; then tail -20 $$log; echo "eco route: failed"; exit 1; fi; \
	  echo "eco route: no access point on $$pins, their nets lose their wires"; \
	  echo "$$pins" >> $(ECO_DIR)/7_2_route.unwire; \
	done; \
	echo "eco route: failed after $(ECO_PATCH_ROUTE_ATTEMPTS) attempts"; exit 1

# Extract the routed ECO database, repair it by threshold-voltage swaps as the release flow does,
# and finish it with the release's stage
$(ECO_DIR)/7_2_extract.sum: $(ECO_DIR)/7_2_route.odb FORCE
	$(call stamp,$(ECO_DIR)/7_2_route.odb flow/extract.tcl flow/config.tcl)

$(ECO_DIR)/7_2_route.spef: $(ECO_DIR)/7_2_extract.sum
	@echo "eco extract: running, log in $(ECO_DIR)/logs/extract.log"
	@EXTRACT_DATABASE=$(ECO_DIR)/7_2_route.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl > $(ECO_DIR)/logs/extract.log 2>&1 || \
	  { tail -20 $(ECO_DIR)/logs/extract.log; echo "eco extract: failed"; exit 1; }

$(ECO_DIR)/7_3_vt_eco.sum: $(ECO_DIR)/7_2_route.spef FORCE
	$(call stamp,$(ECO_DIR)/7_2_route.odb $(ECO_DIR)/7_2_route.spef flow/vt_eco.tcl $(BACKEND_COMMON))

$(ECO_DIR)/7_3_vt_eco.odb: $(ECO_DIR)/7_3_vt_eco.sum
	@echo "eco vt_eco: running, log in $(ECO_DIR)/logs/vt_eco.log"
	@start=$$(date +%s); \
	ECO_INPUT=$(ECO_DIR)/7_2_route.odb ECO_SPEF=$(ECO_DIR)/7_2_route.spef ECO_OUTPUT=$@ FLOW_DIR=$(ECO_DIR) \
	  $(OPENROAD) flow/vt_eco.tcl > $(ECO_DIR)/logs/vt_eco.log 2>&1 || \
	  { tail -20 $(ECO_DIR)/logs/vt_eco.log; echo "eco vt_eco: failed"; exit 1; }; \
	echo "eco vt_eco: finished in $$(( $$(date +%s) - start )) s"
	@grep -E '^vt eco: ' $(ECO_DIR)/logs/vt_eco.log || true

# Route again the nets of the violations that the detailed router left, on jemalloc
$(ECO_DIR)/7_4_drc_repair.sum: $(ECO_DIR)/7_3_vt_eco.odb FORCE
	$(call stamp,$(ECO_DIR)/7_3_vt_eco.odb $(ECO_DIR)/7_2_route.drc.rpt flow/eco_drc_repair.tcl flow/config.tcl)

$(ECO_DIR)/7_4_drc_repair.odb: export LD_PRELOAD = $(JEMALLOC)
$(ECO_DIR)/7_4_drc_repair.odb: export MALLOC_CONF = $(JEMALLOC_CONF)
$(ECO_DIR)/7_4_drc_repair.odb: $(ECO_DIR)/7_4_drc_repair.sum
	@echo "eco drc repair: running, log in $(ECO_DIR)/logs/drc_repair.log"
	@start=$$(date +%s); \
	REPAIR_INPUT=$(ECO_DIR)/7_3_vt_eco.odb REPAIR_REPORT=$(ECO_DIR)/7_2_route.drc.rpt REPAIR_OUTPUT=$@ FLOW_DIR=$(ECO_DIR) \
	  $(OPENROAD) flow/eco_drc_repair.tcl > $(ECO_DIR)/logs/drc_repair.log 2>&1 || \
	  { tail -20 $(ECO_DIR)/logs/drc_repair.log; echo "eco drc repair: failed"; exit 1; }; \
	echo "eco drc repair: finished in $$(( $$(date +%s) - start )) s"
	@grep -E '^drc repair: |^\[INFO DRT-0199\]' $(ECO_DIR)/logs/drc_repair.log | tail -4

$(ECO_DIR)/6_final.sum: $(ECO_DIR)/7_4_drc_repair.odb FORCE
	$(call stamp,$(ECO_DIR)/7_4_drc_repair.odb flow/finish.tcl $(BACKEND_COMMON))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.sum
	@echo "eco finish: running, log in $(ECO_DIR)/logs/finish.log"
	@start=$$(date +%s); \
	FINISH_DATABASE=$(ECO_DIR)/7_4_drc_repair.odb FLOW_DIR=$(ECO_DIR) $(OPENROAD) flow/finish.tcl > $(ECO_DIR)/logs/finish.log 2>&1 || \
	  { tail -20 $(ECO_DIR)/logs/finish.log; echo "eco finish: failed"; exit 1; }; \
	echo "eco finish: finished in $$(( $$(date +%s) - start )) s"
	@grep -E '^finish: ' $(ECO_DIR)/logs/finish.log || true

# Release 1.1's final database, as run r21 wrote it: the checksum of its DEF
START_REFERENCE := runs/r21_final_def.sha256

# Compare the rebuilt start with run r21's final database
eco-start-check:
	@test -s $(START_DIR)/6_final.def || { echo "eco start: $(START_DIR)/6_final.def is missing"; exit 1; }
	@echo "eco start: $$(grep -c ' + PLACED\| + FIXED' $(START_DIR)/6_final.def) placed components in $(START_DIR)/6_final.def"
	@rebuilt=$$(sha256sum $(START_DIR)/6_final.def | cut -c1-64); reference=$$(grep -v '^#' $(START_REFERENCE) | cut -c1-64); \
	echo "eco start: DEF checksum $$rebuilt, run r21's $$reference"; \
	[ "$$rebuilt" = "$$reference" ] || { echo "eco start: the rebuilt start differs from run r21's final database"; exit 1; }; \
	echo "eco start: the rebuilt start equals run r21's final database"

# Own checks of the ECO database run in the patched copy, whose testbench, cases, RTL and
# scripts they read, on the ECO's views
ECO_ABS := $(abspath $(ECO_DIR))
ECO_CHECKS_DIR := $(ECO_ABS)/checks
ECO_SIGNOFF_OUT := build/signoff/lisboa_acq_eco
ECO_SIGNOFF_LOG := $(ECO_SIGNOFF_OUT).log
ECO_SIGNOFF_RUN_OUT := build/signoff/signoff-eco-run.out
eco_copy_make = $(MAKE) --no-print-directory -C $(ECO_SRC) FLOW_DIR=$(ECO_ABS) CHECKS_DIR=$(ECO_CHECKS_DIR) \
  HANDOFF_DIR=$(ECO_ABS)/handoff HANDOFF_WORK=$(ECO_ABS)/handoff_work SIGNOFF_CONFIG=signoff/lisboa_acq_eco.toml \
  CHECK_FLOORPLAN_DB=$(abspath $(START_DIR))/2_floorplan.odb CHECK_SIGNOFF_RUN=$(abspath $(ECO_SIGNOFF_OUT)) \
  IR_REPORT_RUN=lisboa_acq_eco HANDOFF_RUN=$(HANDOFF_RUN)

# Floorplan and scan targets: the start's floorplan, and the ECO database with its spliced chains
eco-check-floorplan:
	@CHECK_STAGE=floorplan CHECK_DATABASE=$(START_DIR)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  2>&1 | grep -E '^(PASS|FAIL|NOTE|floorplan check|Error)'
	@CHECK_STAGE=placed CHECK_DATABASE=$(ECO_DIR)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  2>&1 | grep -E '^(PASS|FAIL|NOTE|floorplan check|Error)'

# Whole sign-off of the ECO into build/signoff/lisboa_acq_eco
eco-signoff-run:
	@mkdir -p $(dir $(ECO_SIGNOFF_LOG))
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_RUN_ARGS) 2>&1 | tee $(ECO_SIGNOFF_LOG)
	@grep -q -E '^SIGNOFF (PASS|OPEN)\b' $(ECO_SIGNOFF_LOG) || { echo "eco-signoff-run: no PASS or OPEN verdict in $(ECO_SIGNOFF_LOG)"; exit 1; }

# Release 1.2 from a clean checkout: rebuild release 1.1's final database, compare it with run
# r21's, apply the ECO, build the ECO's hand-off views, start the sign-off command on the ECO
# configuration, and run the floorplan check and the own checks with their twins beside it
eco-signoff:
	@mkdir -p $(ECO_CHECKS_DIR)
	@$(STEP_FUNCTIONS); \
	step start $(MAKE) --no-print-directory $(START_DIR)/6_final.odb; \
	[ "$$verdict" = passed ] || blocked="the start database was not built"; \
	step start-check $(MAKE) --no-print-directory eco-start-check; \
	step eco eval 'start=$$(date +%s); $(MAKE) --no-print-directory $(ECO_DIR)/6_final.odb && \
	  echo "eco: $$(( $$(date +%s) - start )) s from the start database to GDS" | tee $(ECO_DIR)/eco_time.txt'; \
	[ "$$verdict" = passed ] || blocked="the ECO database was not built"; \
	step frozen-list $(MAKE) --no-print-directory eco-frozen-check; \
	step handoff eval '$(eco_copy_make) -j$(HANDOFF_JOBS) handoff'; \
	signoff_pid=; \
	if [ -z "$$blocked" ]; then \
	  mkdir -p $(dir $(ECO_SIGNOFF_RUN_OUT)); signoff_start=$$(date +%s); \
	  echo "=== eco-signoff-run started in the background, output in $(ECO_SIGNOFF_RUN_OUT)"; \
	  $(MAKE) --no-print-directory eco-signoff-run > $(ECO_SIGNOFF_RUN_OUT) 2>&1 & signoff_pid=$$!; \
	fi; \
	step check-floorplan $(MAKE) --no-print-directory eco-check-floorplan; \
	step check-floorplan-bad $(MAKE) --no-print-directory check-floorplan-bad; \
	for check in $(OWN_CHECKS); do \
	  step $$check $(eco_copy_make) $$check; \
	  step $$check-bad $(eco_copy_make) $$check-bad; \
	done; \
	step signoff-run eval 'wait $$signoff_pid; status=$$?; tail -5 $(ECO_SIGNOFF_RUN_OUT); exit $$status'; \
	for check in $(LATE_CHECKS); do \
	  step $$check $(eco_copy_make) $$check; \
	  step $$check-bad $(eco_copy_make) $$check-bad; \
	done; \
	step handoff-manifest $(eco_copy_make) handoff-manifest; \
	step handoff-check $(eco_copy_make) handoff-check; \
	step handoff-check-bad $(eco_copy_make) handoff-check-bad; \
	summary | tee $(ECO_CHECKS_DIR)/signoff_summary.txt; \
	grep -E '^SIGNOFF ' $(ECO_SIGNOFF_LOG) 2>/dev/null | tail -1 | tee -a $(ECO_CHECKS_DIR)/signoff_summary.txt; \
	[ $$failed -eq 0 ]

# Copy the start cells that the patch stage removed, resized or moved into the ECO configuration's
# [frozen] except list, or compare the two
eco-frozen: $(ECO_DIR)/7_1_patch.odb
	@python3 flow/eco_frozen.py copy $(ECO_DIR)/7_1_patch.cells $(ECO_SIGNOFF_CONFIG)

eco-frozen-check: $(ECO_DIR)/7_1_patch.odb
	@python3 flow/eco_frozen.py compare $(ECO_DIR)/7_1_patch.cells $(ECO_SIGNOFF_CONFIG)

# Layout picture of the ECO database with the patch's new cells marked
eco-image: $(ECO_DIR)/6_final_marked.png

$(ECO_DIR)/6_final_marked.png: $(ECO_DIR)/6_final.odb flow/image.tcl flow/image.py
	@IMAGE_DATABASE=6_final.odb IMAGE_MARK=$(ECO_DIR)/7_1_patch.cells FLOW_DIR=$(ECO_DIR) $(OPENROAD) flow/image.tcl \
	  > $(ECO_DIR)/logs/image.log 2>&1
	@$(PYTHON_EXE) flow/image.py $(ECO_DIR)/6_final.boxes $@ >> $(ECO_DIR)/logs/image.log 2>&1
	@echo "eco image: $@"

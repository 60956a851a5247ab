# lisboa_acq clock tree, routing and finishing

VIEW_CORNERS := SS TT FF
BACKEND_COMMON := flow/config.tcl $(FUNC_SDC)
CTS_INPUTS := $(FLOW_DIR)/4_2_place.odb $(BACKEND_COMMON) flow/cts.tcl flow/scan_enable_join.tcl
GLOBAL_ROUTE_INPUTS := $(FLOW_DIR)/5_cts.odb $(BACKEND_COMMON) flow/global_route.tcl flow/scan_hold_pad.tcl
DETAIL_ROUTE_INPUTS := $(FLOW_DIR)/6_1_grt.odb flow/config.tcl flow/detail_route.tcl
EXTRACT_INPUTS := $(FLOW_DIR)/6_2_route.odb flow/config.tcl flow/extract.tcl
ECO_PLACE_INPUTS := $(FLOW_DIR)/6_3_vt_eco.odb $(FLOW_DIR)/6_2_route.spef $(BACKEND_COMMON) flow/eco.tcl
ECO_INPUTS := $(FLOW_DIR)/6_3_eco.placed.odb flow/config.tcl flow/eco_route.tcl
VT_ECO_INPUTS := $(FLOW_DIR)/6_2_route.odb $(FLOW_DIR)/6_2_route.spef $(BACKEND_COMMON) flow/vt_eco.tcl
LEAKAGE_ECO_INPUTS := $(FLOW_DIR)/6_3_vt_eco.odb $(FLOW_DIR)/6_2_route.spef $(BACKEND_COMMON) flow/leakage_eco.tcl
# The routed database that finishing reads: 6_4_leakage after the threshold-voltage repair and the
# leakage recovery, neither of which changes a wire. make finish FINISH_SOURCE=6_3_vt_eco finishes
# without the leakage recovery, FINISH_SOURCE=6_3_eco from the ECO stage, which repairs and
# reroutes only what changed, and FINISH_SOURCE=6_2_route straight from the router. The ECO stage
# is not in the default chain, since its detailed route has not yet ended on run r12.
FINISH_SOURCE ?= 6_4_leakage
FINISH_INPUTS := $(FLOW_DIR)/$(FINISH_SOURCE).odb $(BACKEND_COMMON) flow/finish.tcl
PORT_SKEW_INPUTS := $(FLOW_DIR)/5_cts.odb $(BACKEND_COMMON) scripts/port_skew.tcl
FINAL_VIEWS := $(addprefix $(FLOW_DIR)/,6_final.def 6_final.v 6_final.spef 6_final.sdc 6_final.gds 6_final.png)

.PHONY: cts global-route route eco vt-eco leakage-eco finish views port-skew port-skew-bad

cts: $(FLOW_DIR)/5_cts.odb $(FLOW_DIR)/5_cts.port_skew.rpt
global-route: $(FLOW_DIR)/6_1_grt.odb
route: $(FLOW_DIR)/6_2_route.odb
eco: $(FLOW_DIR)/6_3_eco.odb
vt-eco: $(FLOW_DIR)/6_3_vt_eco.odb
leakage-eco: $(FLOW_DIR)/6_4_leakage.odb
finish: $(FLOW_DIR)/6_final.odb
# The abstract and the timing models are written with the other hand-off views (flow/handoff.mk)
views: handoff
port-skew: $(FLOW_DIR)/5_cts.port_skew.rpt

# Run one back-end stage, keep its log with its run time and show its own progress lines
define backend_stage
	@echo "$(1): running, log in $(FLOW_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	$(OPENROAD) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/logs/$(1).log; echo "$(1): failed"; exit 1; }; \
	echo "$(1): finished in $$(( $$(date +%s) - start )) s"
	@grep -E '^(clock|timing|cells|finish|views): ' $(FLOW_DIR)/logs/$(1).log || true
endef

$(FLOW_DIR)/5_cts.sum: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS))

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/5_cts.sum
	$(call backend_stage,cts)

$(FLOW_DIR)/6_1_grt.sum: $(GLOBAL_ROUTE_INPUTS) FORCE
	$(call stamp,$(GLOBAL_ROUTE_INPUTS))

# Route globally and repair on the routed estimates; the congestion report comes with it
$(FLOW_DIR)/6_1_grt.odb: $(FLOW_DIR)/6_1_grt.sum
	$(call backend_stage,global_route)
	@grep -E 'overflow' $(FLOW_DIR)/logs/global_route.log | tail -2 || true

$(FLOW_DIR)/6_2_route.sum: $(DETAIL_ROUTE_INPUTS) FORCE
	$(call stamp,$(DETAIL_ROUTE_INPUTS))

# Run the router on jemalloc (Debian package libjemalloc2). On glibc's allocator the detailed
# router kept the memory of its finished workers, reached 44 GB in its first pass and ran the
# machine out of memory; jemalloc hands it back and peaks near 34 GB. Capping glibc's arenas
# instead made pin access six times slower.
JEMALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
# Dirty pages go back to the system after a second, in a background thread.
JEMALLOC_CONF ?= background_thread:true,dirty_decay_ms:1000,muzzy_decay_ms:0
$(FLOW_DIR)/6_2_route.odb: export LD_PRELOAD = $(JEMALLOC)
$(FLOW_DIR)/6_2_route.odb: export MALLOC_CONF = $(JEMALLOC_CONF)

$(FLOW_DIR)/6_2_route.odb: $(FLOW_DIR)/6_2_route.sum
	$(if $(wildcard $(JEMALLOC)),,$(error $(JEMALLOC) is missing: install libjemalloc2 for the detailed router))
	$(call backend_stage,detail_route)
	@grep -E '^\[INFO DRT-0199\]' $(FLOW_DIR)/logs/detail_route.log | tail -1 || true

$(FLOW_DIR)/6_2_extract.sum: $(EXTRACT_INPUTS) FORCE
	$(call stamp,$(EXTRACT_INPUTS))

$(FLOW_DIR)/6_2_route.spef: $(FLOW_DIR)/6_2_extract.sum
	@echo "extract: running, log in $(FLOW_DIR)/logs/extract.log"
	@EXTRACT_DATABASE=$(FLOW_DIR)/6_2_route.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl \
	  > $(FLOW_DIR)/logs/extract.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/extract.log; echo "extract: failed"; exit 1; }

$(FLOW_DIR)/6_3_eco_place.sum: $(ECO_PLACE_INPUTS) FORCE
	$(call stamp,$(ECO_PLACE_INPUTS))

# Repair the threshold-voltage repair's database on its extracted wires and legalize the changed
# cells; the changed nets get guides and lose their wires
$(FLOW_DIR)/6_3_eco.placed.odb: export ECO_INPUT = $(FLOW_DIR)/6_3_vt_eco.odb
$(FLOW_DIR)/6_3_eco.placed.odb: $(FLOW_DIR)/6_3_eco_place.sum
	$(call backend_stage,eco)
	@grep -E '^eco: ' $(FLOW_DIR)/logs/eco.log || true

$(FLOW_DIR)/6_3_eco.sum: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS))

# Route the changed nets in detail, on jemalloc as above. An attempt that stops on a pin without
# an access point (DRT-1231) adds that pin to the list whose nets lose their wires, and the next
# attempt routes them too.
ECO_ROUTE_ATTEMPTS ?= 4
$(FLOW_DIR)/6_3_eco.odb: export LD_PRELOAD = $(JEMALLOC)
$(FLOW_DIR)/6_3_eco.odb: export MALLOC_CONF = $(JEMALLOC_CONF)
$(FLOW_DIR)/6_3_eco.odb: $(FLOW_DIR)/6_3_eco.sum
	@rm -f $(FLOW_DIR)/6_3_eco.unwire; touch $(FLOW_DIR)/6_3_eco.unwire
	@for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	  log=$(FLOW_DIR)/logs/eco_route_$$attempt.log; \
	  echo "eco_route: attempt $$attempt, log in $$log"; start=$$(date +%s); \
	  if $(OPENROAD) flow/eco_route.tcl > $$log 2>&1; then \
	    echo "eco_route: finished in $$(( $$(date +%s) - start )) s"; \
	    grep -E '^eco route: |^\[INFO DRT-0199\]' $$log | tail -3; \
	    exit 0; \
	  fi; \
	  pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | sort -u); \
	  if [ -z "$$pins" ]; then tail -20 $$log; echo "eco_route: failed"; exit 1; fi; \
	  echo "eco_route: no access point on $$pins, their nets lose their wires"; \
	  echo "$$pins" >> $(FLOW_DIR)/6_3_eco.unwire; \
	done; \
	echo "eco_route: failed after $(ECO_ROUTE_ATTEMPTS) attempts"; exit 1

$(FLOW_DIR)/6_3_vt_eco.sum: $(VT_ECO_INPUTS) FORCE
	$(call stamp,$(VT_ECO_INPUTS))

# Swap threshold-voltage flavors on the routed design's failing paths; no wire changes
$(FLOW_DIR)/6_3_vt_eco.odb: $(FLOW_DIR)/6_3_vt_eco.sum
	$(call backend_stage,vt_eco)
	@grep -E '^vt eco: ' $(FLOW_DIR)/logs/vt_eco.log || true

$(FLOW_DIR)/6_4_leakage.sum: $(LEAKAGE_ECO_INPUTS) FORCE
	$(call stamp,$(LEAKAGE_ECO_INPUTS))

# Give LVT logic with setup slack to spare its RVT flavor; no wire changes
$(FLOW_DIR)/6_4_leakage.odb: $(FLOW_DIR)/6_4_leakage.sum
	$(call backend_stage,leakage_eco)
	@grep -E '^leakage eco: ' $(FLOW_DIR)/logs/leakage_eco.log || true

$(FLOW_DIR)/6_final.sum: $(FINISH_INPUTS) FORCE
	$(call stamp,$(FINISH_INPUTS))

$(FLOW_DIR)/6_final.odb: export FINISH_DATABASE = $(FLOW_DIR)/$(FINISH_SOURCE).odb
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.sum
	$(call backend_stage,finish)

$(FINAL_VIEWS): $(FLOW_DIR)/6_final.odb

$(FLOW_DIR)/5_port_skew.sum: $(PORT_SKEW_INPUTS) FORCE
	$(call stamp,$(PORT_SKEW_INPUTS))

# Port register skew against the mean arrival, at every corner
$(FLOW_DIR)/5_cts.port_skew.rpt: $(FLOW_DIR)/5_port_skew.sum
	@rm -f $@.new
	@for corner in $(VIEW_CORNERS); do \
	  echo "port-skew: $$corner corner"; \
	  PORT_SKEW_DATABASE=$(FLOW_DIR)/5_cts.odb PORT_SKEW_CORNER=$$corner $(OPENROAD) scripts/port_skew.tcl \
	    > $(FLOW_DIR)/logs/port_skew_$$corner.log 2>&1; status=$$?; \
	  grep -E '^port skew: ' $(FLOW_DIR)/logs/port_skew_$$corner.log | tee -a $@.new; \
	  [ $$status -eq 0 ] || { echo "port-skew: failed at $$corner"; exit 1; }; \
	done
	@mv $@.new $@

# The same check must fail on a limit of 1 ps and on a pin register whose clock is delayed
port-skew-bad: $(FLOW_DIR)/5_cts.odb
	@echo "port-skew-bad: limit of 1 ps"
	@if PORT_SKEW_DATABASE=$(FLOW_DIR)/5_cts.odb PORT_SKEW_LIMIT_PS=1 $(OPENROAD) scripts/port_skew.tcl \
	    > $(FLOW_DIR)/logs/port_skew_bad_limit.log 2>&1; then \
	  echo "port-skew-bad: the check passed a limit of 1 ps"; exit 1; \
	fi
	@grep -E '^port skew: ' $(FLOW_DIR)/logs/port_skew_bad_limit.log
	@echo "port-skew-bad: an s_axis pin register behind six more buffers"
	@if PORT_SKEW_DATABASE=$(FLOW_DIR)/5_cts.odb PORT_SKEW_DELAY="s_axis 6" $(OPENROAD) scripts/port_skew.tcl \
	    > $(FLOW_DIR)/logs/port_skew_bad_delay.log 2>&1; then \
	  echo "port-skew-bad: the check passed a delayed pin register"; exit 1; \
	fi
	@grep -E '^port skew: ' $(FLOW_DIR)/logs/port_skew_bad_delay.log
	@echo "port-skew-bad: the check failed as expected"

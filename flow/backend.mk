# lisboa_acq clock tree, routing and views

VIEW_CORNERS := SS TT FF
BACKEND_COMMON := flow/config.tcl $(FUNC_SDC)
CTS_INPUTS := $(FLOW_DIR)/4_2_place.odb $(BACKEND_COMMON) flow/cts.tcl
ROUTE_INPUTS := $(FLOW_DIR)/5_cts.odb $(BACKEND_COMMON) flow/route.tcl
FINISH_INPUTS := $(FLOW_DIR)/6_2_route.odb $(BACKEND_COMMON) flow/finish.tcl
VIEWS_INPUTS := $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final.model.sdc flow/config.tcl flow/finish.tcl
PORT_SKEW_INPUTS := $(FLOW_DIR)/5_cts.odb $(BACKEND_COMMON) scripts/port_skew.tcl
FINAL_VIEWS := $(addprefix $(FLOW_DIR)/,6_final.def 6_final.v 6_final.spef 6_final.sdc 6_final.model.sdc \
  6_final.gds 6_final.png lisboa_acq.lef)
TIMING_MODELS := $(foreach corner,$(VIEW_CORNERS),$(FLOW_DIR)/lisboa_acq_$(corner).lib)

.PHONY: cts route finish views port-skew port-skew-bad

cts: $(FLOW_DIR)/5_cts.odb $(FLOW_DIR)/5_cts.port_skew.rpt
route: $(FLOW_DIR)/6_2_route.odb
finish: $(FLOW_DIR)/6_final.odb
views: $(TIMING_MODELS)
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

$(FLOW_DIR)/6_route.sum: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS))

# Cap glibc's malloc arenas for the router's eight threads. With the default the detailed
# router's resident memory reached 44 GB in its first pass and the machine ran out.
$(FLOW_DIR)/6_2_route.odb: export MALLOC_ARENA_MAX = 2

# The global route and its congestion report come with the detailed route
$(FLOW_DIR)/6_2_route.odb: $(FLOW_DIR)/6_route.sum
	$(call backend_stage,route)
	@grep -E '^\[INFO DRT-0199\]|Number of violations|overflow' $(FLOW_DIR)/logs/route.log | tail -3 || true

$(FLOW_DIR)/6_final.sum: $(FINISH_INPUTS) FORCE
	$(call stamp,$(FINISH_INPUTS))

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.sum
	$(call backend_stage,finish)

$(FINAL_VIEWS): $(FLOW_DIR)/6_final.odb

$(FLOW_DIR)/6_views.sum: $(VIEWS_INPUTS) FORCE
	$(call stamp,$(VIEWS_INPUTS))

# One timing model a session, each at its own corner
$(TIMING_MODELS): $(FLOW_DIR)/lisboa_acq_%.lib: $(FLOW_DIR)/6_views.sum
	@echo "views: $* corner, log in $(FLOW_DIR)/logs/views_$*.log"
	@VIEW_CORNER=$* $(OPENROAD) flow/finish.tcl > $(FLOW_DIR)/logs/views_$*.log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/logs/views_$*.log; echo "views: $* failed"; exit 1; }
	@grep -E '^views: ' $(FLOW_DIR)/logs/views_$*.log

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

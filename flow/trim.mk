# ==============================================================
#  trim.mk  Trim stage on the repaired layout
# ==============================================================

# The trim stage takes the repair stage's database (7_eco.odb) as it is and
# changes it as little as it can: trim_route.tcl routes again the nets that
# run too close to the wide clock-trunk wires and the nets of
# flow/trim_nets.txt, and trim.tcl swaps threshold-voltage flavours on the
# new extraction (setup, signal slew, clock skew, hold). The route runs
# again, at most three times, while the router names new pins without an
# access point. The signed-off
# layout is the trim stage's, in a flow variant of its own, as in eco.mk.
TRIM_VARIANT = trim
TRIM_RESULTS = $(FLOW_WORK)/results/asap7/l2c_slice/$(TRIM_VARIANT)

.PHONY: trim-route trim

# The route and the swaps have stamps of their own, so that a change to the
# swaps keeps the route.
trim-route: eco
	@mkdir -p $(FLOW_STAMPS)
	@stamp=$$($(call flow_hash,eco,$(addprefix $(FLOW_ROOT)/flow/,trim_route.tcl trim_nets.txt trunk_keepout.tcl trunk_spacing.tcl) $(FLOW_SDC),Corners Routing)); \
	if [ -f $(FLOW_RESULTS)/8_trim_routed.odb ] && [ "$$stamp" = "$$(cat $(FLOW_STAMPS)/trim-route.sha 2>/dev/null)" ]; then \
	    echo "trim-route: inputs unchanged, 8_trim_routed.odb kept"; \
	else \
	    rm -f $(FLOW_STAMPS)/trim-route.sha $(FLOW_RESULTS)/8_trim_routed.odb $(FLOW_RESULTS)/8_trim_no_access.txt && \
	    for attempt in 1 2 3; do \
	        before=$$(cat $(FLOW_RESULTS)/8_trim_no_access.txt 2>/dev/null | wc -l); \
	        if $(BACKEND_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/trim_route.tcl RUN_LOG_NAME_STEM=8_1_trim_route_$$attempt \
	               ECO_SDC=$(FLOW_SDC) $(ECO_CORNERS); then break; fi; \
	        after=$$(cat $(FLOW_RESULTS)/8_trim_no_access.txt 2>/dev/null | wc -l); \
	        if [ $$attempt = 3 ] || [ $$after = $$before ]; then exit 1; fi; \
	    done && \
	    test -f $(FLOW_RESULTS)/8_trim_routed.odb && \
	    echo $$stamp > $(FLOW_STAMPS)/trim-route.sha; \
	fi

trim: trim-route
	@mkdir -p $(FLOW_STAMPS)
	@stamp=$$($(call flow_hash,trim-route,$(addprefix $(FLOW_ROOT)/flow/,trim.tcl trim.mk) $(FLOW_SDC),Corners Finishing)); \
	if [ -f $(FLOW_RESULTS)/8_trim.gds ] && [ "$$stamp" = "$$(cat $(FLOW_STAMPS)/trim.sha 2>/dev/null)" ]; then \
	    echo "trim: inputs unchanged, 8_trim.gds kept"; \
	else \
	    rm -f $(FLOW_STAMPS)/trim.sha $(FLOW_RESULTS)/8_trim.* && \
	    $(BACKEND_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/trim.tcl RUN_LOG_NAME_STEM=8_2_trim \
	        ECO_SDC=$(FLOW_SDC) $(ECO_CORNERS) && \
	    test -f $(FLOW_RESULTS)/8_trim.odb && \
	    rm -rf $(TRIM_RESULTS) && mkdir -p $(TRIM_RESULTS) && \
	    cp $(FLOW_RESULTS)/8_trim.odb $(TRIM_RESULTS)/6_1_fill.odb && \
	    cp $(FLOW_RESULTS)/8_trim.sdc $(TRIM_RESULTS)/6_1_fill.sdc && \
	    $(BACKEND_ORFS) FLOW_VARIANT=$(TRIM_VARIANT) POST_FINAL_REPORT_TCL= do-6_report do-gds && \
	    cp $(TRIM_RESULTS)/6_final.gds $(FLOW_RESULTS)/8_trim.gds && \
	    echo $$stamp > $(FLOW_STAMPS)/trim.sha; \
	fi

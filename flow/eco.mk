# ==============================================================
#  eco.mk  Repair stage on the finished layout
# ==============================================================

# The flow's final report and GDS steps read fixed names, so they run on a
# copy of the repaired database in a flow variant of its own, and the GDS
# comes back to the main results folder as 7_eco.gds. The finishing hook is
# left out there, because eco_route.tcl has reported every corner on the
# new extraction.
#
# eco.tcl repairs and routes globally; eco_route.tcl routes in detail in a
# process of its own, and runs again, up to eight times in all, while the
# router names a new pin without an access point in each. Runs F29 and F30
# stopped on a third such pin. After its route, eco_route.tcl routes again
# the nets beside the clock trunk and those at the router's last markers,
# in up to two clean-up rounds.
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/l2c_slice/$(ECO_VARIANT)

# The stage times the typical corner as well, where the sign-off judges
# clock slew and finds hold misses of its own. The platform's typical lists
# are expanded inside the flow's make.
ECO_CORNERS = CORNERS='slow typical fast' \
              TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

.PHONY: eco

eco: final
	@mkdir -p $(FLOW_STAMPS)
	@stamp=$$($(call flow_hash,final,$(addprefix $(FLOW_ROOT)/flow/,eco.tcl eco_route.tcl trunk_spacing.tcl trunk_keepout.tcl regions.tcl region_buffers.tcl eco.mk) $(FLOW_SDC),Corners Placement Routing Finishing)); \
	if [ -f $(FLOW_RESULTS)/7_eco.gds ] && [ "$$stamp" = "$$(cat $(FLOW_STAMPS)/eco.sha 2>/dev/null)" ]; then \
	    echo "eco: inputs unchanged, 7_eco.gds kept"; \
	else \
	    rm -f $(FLOW_STAMPS)/eco.sha $(FLOW_RESULTS)/7_eco.* $(FLOW_RESULTS)/7_eco_* && \
	    $(BACKEND_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_1_eco ECO_SDC=$(FLOW_SDC) \
	        $(ECO_CORNERS) && \
	    for attempt in 1 2 3 4 5 6 7 8; do \
	        before=$$(cat $(FLOW_RESULTS)/7_eco_no_access.txt 2>/dev/null | wc -l); \
	        if $(BACKEND_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=7_2_eco_route_$$attempt \
	               ECO_SDC=$(FLOW_SDC) $(ECO_CORNERS); then break; fi; \
	        after=$$(cat $(FLOW_RESULTS)/7_eco_no_access.txt 2>/dev/null | wc -l); \
	        if [ $$attempt = 8 ] || [ $$after = $$before ]; then exit 1; fi; \
	    done && \
	    test -f $(FLOW_RESULTS)/7_eco.odb && \
	    rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) && \
	    cp $(FLOW_RESULTS)/7_eco.odb $(ECO_RESULTS)/6_1_fill.odb && \
	    cp $(FLOW_RESULTS)/7_eco.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	    $(BACKEND_ORFS) FLOW_VARIANT=$(ECO_VARIANT) POST_FINAL_REPORT_TCL= do-6_report do-gds && \
	    cp $(ECO_RESULTS)/6_final.gds $(FLOW_RESULTS)/7_eco.gds && \
	    echo $$stamp > $(FLOW_STAMPS)/eco.sha; \
	fi

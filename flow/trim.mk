# ==============================================================
#  trim.mk  Trim stage on the repaired layout
# ==============================================================

# The trim stage takes the repair stage's database (7_eco.odb) as it is and
# swaps threshold-voltage flavours on its extraction (flow/trim.tcl: setup,
# signal slew, clock skew, hold), so that no wire changes. The signed-off
# layout is the trim stage's, in a flow variant of its own, as in eco.mk.
#
# A route of the nets beside the clock trunk ahead of the swaps
# (flow/trim_route.tcl, flow/trim_nets.txt) ran as a step of this stage at
# commit 4550881 (runs F25 and F26). It cleared the M6 spacing faults, but
# the router's repair turned F24's M3 spacing fault into a short against
# VSS, and the sign-off found eight places where the database and the GDS
# disagree (runs/f25_trim_stage.rst). It is kept in the tree and is not part
# of the flow. Its keep-out strips (flow/trunk_keepout.tcl) serve the repair
# stage's route and clean-up rounds (flow/eco_route.tcl).
TRIM_VARIANT = trim
TRIM_RESULTS = $(FLOW_WORK)/results/asap7/l2c_slice/$(TRIM_VARIANT)

.PHONY: trim

trim: eco
	@mkdir -p $(FLOW_STAMPS)
	@stamp=$$($(call flow_hash,eco,$(addprefix $(FLOW_ROOT)/flow/,trim.tcl trim.mk) $(FLOW_SDC),Corners Finishing)); \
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

# ==============================================================
#  backend.mk  Clock tree, routing, finishing and hand-off views
# ==============================================================

BACKEND_CORES ?= 8
BACKEND_VIEWS  = $(FLOW_ROOT)/build/views

BACKEND_ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(BACKEND_CORES) \
               DONT_USE_CELLS='$(FLOW_DONT_USE)'

# A stage runs again only when the content of its inputs changes, as in
# flow.mk: the stamp of the stage before, its own files, the settings
# sections of config.mk that it reads and the command-line overrides.
# $(1) stage, $(2) stage before, $(3) files, $(4) config sections, $(5) result, $(6) ORFS targets
define backend_stage
	@mkdir -p $(FLOW_STAMPS)
	@stamp=$$($(call flow_hash,$(2),$(3),$(4))); \
	if [ -f $(FLOW_RESULTS)/$(5) ] && [ "$$stamp" = "$$(cat $(FLOW_STAMPS)/$(1).sha 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged, $(5) kept"; \
	else \
	    rm -f $(FLOW_STAMPS)/$(1).sha && \
	    $(BACKEND_ORFS) $(6) && \
	    echo $$stamp > $(FLOW_STAMPS)/$(1).sha; \
	fi
endef

# --------------------------------------------------------------
#  Stages
# --------------------------------------------------------------

.PHONY: cts global-route route final views

cts: place
	$(call backend_stage,cts,place,$(addprefix $(FLOW_ROOT)/flow/,cts.tcl post_cts.tcl regions.tcl region_buffers.tcl) $(FLOW_SDC),\
	    CTS,4_cts.odb,do-4_1_cts do-4_cts)

global-route: cts
	$(call backend_stage,global-route,cts,$(addprefix $(FLOW_ROOT)/flow/,route.tcl post_global_route.tcl regions.tcl region_buffers.tcl),\
	    Routing,5_1_grt.odb,do-5_1_grt)

route: global-route
	$(call backend_stage,route,global-route,$(addprefix $(FLOW_ROOT)/flow/,route.tcl detail_route.tcl),Routing,5_route.odb,\
	    do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

final: route
	$(call backend_stage,final,route,$(addprefix $(FLOW_ROOT)/flow/,final_names.tcl final.tcl),Finishing,6_final.gds,\
	    do-finish do-gds)

# --------------------------------------------------------------
#  Hand-off views
# --------------------------------------------------------------

# Each timing model is written in a session of its own, at one corner and
# in one mode, from the sign-off run's extraction of that corner. The views
# therefore need a sign-off run of this very database, whose inputs
# record the database's hash.
VIEW_CORNERS  = SS TT FF
VIEW_MODES    = func shift
VIEW_SIGNOFF ?= $(FLOW_ROOT)/build/signoff/full
VIEW_SPEFS    = $(foreach corner,$(VIEW_CORNERS),$(VIEW_SIGNOFF)/parasitics/$(corner).spef)
VIEW_SDCS     = $(foreach mode,$(VIEW_MODES),$(FLOW_ROOT)/constraints/l2c_slice_$(mode).sdc)
VIEW_WORK     = $(FLOW_WORK)/views-check
VIEW_PORTS    = $(FLOW_WORK)/objects/views

VIEW_ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=4 \
            DONT_USE_CELLS='$(FLOW_DONT_USE)' FLOW_VARIANT=trim

.PHONY: views-check views-check-cases

views: trim
	@mkdir -p $(FLOW_STAMPS) $(BACKEND_VIEWS)
	@stamp=$$($(call flow_hash,trim,$(addprefix $(FLOW_ROOT)/flow/,views.tcl views_parasitics.py) \
	    $(VIEW_SDCS) $(VIEW_SPEFS),Finishing)); \
	if [ -f $(BACKEND_VIEWS)/l2c_slice.gds ] && [ "$$stamp" = "$$(cat $(FLOW_STAMPS)/views.sha 2>/dev/null)" ]; then \
	    echo "views: inputs unchanged, $(BACKEND_VIEWS) kept"; \
	else \
	    rm -f $(FLOW_STAMPS)/views.sha && rm -rf $(BACKEND_VIEWS) && mkdir -p $(BACKEND_VIEWS) && \
	    python3 $(FLOW_ROOT)/flow/views_parasitics.py $(VIEW_SIGNOFF) $(SIGNED_RESULTS)/6_final.odb $(VIEW_CORNERS) \
	        --ports $(VIEW_PORTS) && \
	    $(VIEW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_abstract \
	        VIEW=abstract VIEW_DIR=$(BACKEND_VIEWS) && \
	    for mode in $(VIEW_MODES); do \
	        for corner in $(VIEW_CORNERS); do \
	            $(VIEW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$${mode}_$$corner \
	                VIEW=model VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_DIR=$(BACKEND_VIEWS) \
	                VIEW_SDC=$(FLOW_ROOT)/constraints/l2c_slice_$$mode.sdc \
	                VIEW_SPEF=$(VIEW_SIGNOFF)/parasitics/$$corner.spef \
	                VIEW_PORT_SPEF=$(VIEW_PORTS)/l2c_slice_ports_$${corner,,}.spef || exit 1; \
	            test -f $(BACKEND_VIEWS)/l2c_slice_$${mode}_$${corner,,}.lib || exit 1; \
	            test -f $(BACKEND_VIEWS)/l2c_slice_$${mode}_$${corner,,}_early.lib || exit 1; \
	        done; \
	    done && \
	    test -f $(BACKEND_VIEWS)/l2c_slice.lef && \
	    cp $(SIGNED_RESULTS)/6_final.gds $(BACKEND_VIEWS)/l2c_slice.gds && \
	    cp $(SIGNED_RESULTS)/6_final.v   $(BACKEND_VIEWS)/l2c_slice.v && \
	    for mode in $(VIEW_MODES); do \
	        cp $(FLOW_ROOT)/constraints/l2c_slice_$$mode.sdc $(BACKEND_VIEWS)/l2c_slice_$$mode.sdc || exit 1; \
	    done && \
	    for corner in $(VIEW_CORNERS); do \
	        cp $(VIEW_SIGNOFF)/parasitics/$$corner.spef $(BACKEND_VIEWS)/l2c_slice_$${corner,,}.spef || exit 1; \
	    done && \
	    echo $$stamp > $(FLOW_STAMPS)/views.sha; \
	fi

# The views against the final database, and the same check on each bad
# input in tests/cases, where it must fail
VIEW_CHECK = $(PYTHON) $(FLOW_ROOT)/scripts/check_views.py --views $(BACKEND_VIEWS) \
             --db $(SIGNED_RESULTS)/6_final.odb --signoff $(VIEW_SIGNOFF) --platform $(FLOW_HOME)/platforms/asap7

views-check: views
	$(VIEW_CHECK) --work $(VIEW_WORK)/views

views-check-cases: views
	@mkdir -p $(VIEW_WORK)
	@for case in $(FLOW_ROOT)/tests/cases/views_*.sed; do \
	    name=$$(basename $$case .sed); \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    if $(VIEW_CHECK) --work $(VIEW_WORK)/$$name --case $$case > $(VIEW_WORK)/$$name.log 2>&1; then \
	        echo "FAIL  $$name: the check passed on a bad input"; status=1; \
	    elif [ -z "$$expect" ] || ! grep -qF "$$expect" $(VIEW_WORK)/$$name.log; then \
	        echo "FAIL  $$name: the check failed, but not with '$$expect'"; status=1; \
	    else \
	        echo "PASS  $$name: $$(grep -F "$$expect" $(VIEW_WORK)/$$name.log | head -1)"; \
	    fi; \
	done; exit $${status:-0}

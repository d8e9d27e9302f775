# ==============================================================
#  flow.mk  Make targets of the place-and-route flow
# ==============================================================

FLOW_HOME    ?= /opt/orfs/flow
FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_CONFIG   = $(FLOW_ROOT)/flow/config.mk
FLOW_WORK     = $(FLOW_ROOT)/build/orfs
FLOW_STAMPS   = $(FLOW_WORK)/stamps
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/l2c_slice/base

# The signed-off layout is the one that the trim stage writes after the
# repair stage on the finished layout (TRIM_RESULTS in trim.mk), in a flow
# variant of its own.
SIGNED_RESULTS = $(FLOW_WORK)/results/asap7/l2c_slice/trim

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 is added because it has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=8 \
       DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_VERILOG = $(or $(VERILOG_FILES),$(addprefix $(FLOW_ROOT)/,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/design.json)))
FLOW_SDC     = $(or $(SDC_FILE),$(FLOW_ROOT)/constraints/l2c_slice_func.sdc)

# --------------------------------------------------------------
#  Stage stamps
# --------------------------------------------------------------

# A stage runs again only when the content of its inputs changes. Its stamp
# hashes the stamp of the stage before, its own files, the settings sections
# of config.mk that it reads and the command-line overrides.
flow_sections = awk -v want='$(1)' 'BEGIN { split(want, names, " ") } \
    /^\#  [A-Z]/ { keep = 0; for (i in names) if ($$0 == "\#  " names[i]) keep = 1 } keep' $(FLOW_CONFIG)

# THREADS sets only the sign-off command's parallelism, so it is left out.
flow_hash = { cat $(FLOW_STAMPS)/$(1).sha 2>/dev/null; cat $(2); $(call flow_sections,$(3)); \
    echo '$(filter-out THREADS=%,$(MAKEOVERRIDES))'; } | sha256sum | cut -c1-64

# $(1) stage, $(2) stage before, $(3) files, $(4) config sections, $(5) result, $(6) ORFS targets
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@stamp=$$($(call flow_hash,$(2),$(3),$(4))); \
	if [ -f $(FLOW_RESULTS)/$(5) ] && [ "$$stamp" = "$$(cat $(FLOW_STAMPS)/$(1).sha 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged, $(5) kept"; \
	else \
	    rm -f $(FLOW_STAMPS)/$(1).sha && \
	    $(ORFS) $(6) && \
	    echo $$stamp > $(FLOW_STAMPS)/$(1).sha; \
	fi
endef

# --------------------------------------------------------------
#  Stages
# --------------------------------------------------------------

.PHONY: synth floorplan global-place place ci-place place-report

# Synthesis reads only these keys of design.json, so a change to the bench
# entry does not synthesise the design again.
FLOW_DESIGN_KEYS = $(FLOW_STAMPS)/design_keys.json

synth:
	@rm -f $(FLOW_RESULTS)/clock_period.txt
	@mkdir -p $(FLOW_STAMPS)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    print(json.dumps({k: d.get(k) for k in ("top", "files", "inc", "defines", "clocks", "reset", "more_resets")}, sort_keys=True))' \
	    $(FLOW_ROOT)/design.json > $(FLOW_DESIGN_KEYS)
	$(call flow_stage,synth,none,$(FLOW_DESIGN_KEYS) $(FLOW_VERILOG) $(FLOW_SDC) $(addprefix $(FLOW_ROOT)/flow/,synth_keep.tcl synth_dff_bits.v),Design Synthesis Corners,1_synth.odb,\
	    do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call flow_stage,floorplan,synth,$(addprefix $(FLOW_ROOT)/flow/,floorplan.tcl pins.tcl pdn.tcl pdn_extend.tcl parasitics.tcl scan_replace.tcl),\
	    Floorplan Power Scan,2_floorplan.odb,do-floorplan)

global-place: floorplan
	$(call flow_stage,global-place,floorplan,$(addprefix $(FLOW_ROOT)/flow/,placed_cells.tcl scan_stitch.tcl region_buffers.tcl),Placement,3_3_place_gp.odb,\
	    do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: global-place
	$(call flow_stage,place,global-place,$(addprefix $(FLOW_ROOT)/flow/,placed_cells.tcl scan_stitch.tcl region_buffers.tcl),Placement,3_place.odb,\
	    do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

ci-place: global-place
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/ci_check.tcl RUN_LOG_NAME_STEM=3_ci_check

place-report: place
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_report
	openroad -python -exit $(FLOW_ROOT)/flow/layout_image.py $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/place.png

# --------------------------------------------------------------
#  Pictures of a routed run
# --------------------------------------------------------------

# The clock tree of the final database and the drop map of the sign-off's
# drop analysis, written to runs/images under the run's name, as in
# make images IMAGE_RUN=f9. The drop map needs a full sign-off run first.
# Outside CI.
IMAGE_RUN     ?=
IMAGE_ODB     ?= $(SIGNED_RESULTS)/6_final.odb
IMAGE_SIGNOFF ?= $(FLOW_ROOT)/build/signoff/full
IMAGE_DIR     ?= $(FLOW_ROOT)/runs/images

.PHONY: images

images:
	@test -n "$(IMAGE_RUN)" || { echo "images: IMAGE_RUN is not set (make images IMAGE_RUN=f9)"; exit 1; }
	@mkdir -p $(IMAGE_DIR)
	python3 $(FLOW_ROOT)/scripts/clock_tree_image.py $(IMAGE_ODB) $(IMAGE_DIR)/$(IMAGE_RUN)_clock_tree.png \
	    --run $(IMAGE_RUN)
	python3 $(FLOW_ROOT)/scripts/drop_map_image.py $(IMAGE_SIGNOFF)/ir/VDD.voltage.csv $(IMAGE_SIGNOFF)/ir/VSS.voltage.csv \
	    $(IMAGE_DIR)/$(IMAGE_RUN)_drop_map.png --database $(IMAGE_ODB) \
	    --limits $(FLOW_ROOT)/signoff/l2c_slice.limits.toml --run $(IMAGE_RUN) \
	    --note "Estimate based on the macro power of the typical-only views"

# --------------------------------------------------------------
#  Grid estimate
# --------------------------------------------------------------

# A static drop estimate of the grid in GRID_TCL, built afresh on a placed
# database, with the macros at their planned power plus GRID_MACRO_LIBERTY_MW
# and the rest of GRID_TOTAL_MW spread over the cells. Both figures are the
# F8 sign-off's power run (every macro drew 2.28 to 2.57 mW by its Liberty
# view, 2.15 of it internal). GRID_POWER, an instances.tsv of a sign-off
# power run, sets each instance's power instead, and an empty GRID_TCL keeps
# the grid already in the database. Outside CI.
GRID_ODB      ?= $(FLOW_RESULTS)/3_place.odb
GRID_TCL      ?= $(FLOW_ROOT)/flow/pdn.tcl
GRID_POST_TCL ?= $(FLOW_ROOT)/flow/pdn_extend.tcl
GRID_TOTAL_MW ?= 136
GRID_OUT      ?= $(FLOW_WORK)/grid
GRID_POWER    ?=
GRID_SPICE    ?= 0
GRID_MACRO_LIBERTY_MW ?= 2.29
GRID_THREADS  ?= 4

.PHONY: grid-solve

grid-solve:
	@mkdir -p $(GRID_OUT)
	python3 $(FLOW_ROOT)/scripts/bump_sources.py --pdn $(or $(GRID_TCL),$(FLOW_ROOT)/flow/pdn.tcl) --tcl $(GRID_OUT)/sources.tcl > /dev/null
	env GRID_ODB=$(GRID_ODB) GRID_TCL=$(GRID_TCL) GRID_POST_TCL=$(GRID_POST_TCL) GRID_SOURCES=$(GRID_OUT)/sources.tcl GRID_POWER=$(GRID_POWER) \
	    GRID_MACRO_MW="$$(python3 -c 'import sys, tomllib; \
	        print(" ".join(f"{k} {v}" for k, v in tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"].items()))' \
	        $(FLOW_ROOT)/signoff/l2c_slice.limits.toml)" \
	    GRID_TOTAL_MW=$(GRID_TOTAL_MW) GRID_MACRO_LIBERTY_MW=$(GRID_MACRO_LIBERTY_MW) GRID_VOLTS=0.7 GRID_OUT=$(GRID_OUT) GRID_SPICE=$(GRID_SPICE) \
	    openroad -exit -no_init -threads $(GRID_THREADS) $(FLOW_ROOT)/flow/grid_solve.tcl > $(GRID_OUT)/grid_solve.log 2>&1
	@grep -E "^(Net|Worstcase IR drop|Percentage drop)" $(GRID_OUT)/grid_solve.log

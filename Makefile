# ==============================================================
#  Makefile  Build, test and sign-off of the L2C slice
# ==============================================================

SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG  := signoff/l2c_slice.toml
THREADS ?= 8

export TMPDIR := /tmp

.PHONY: all test ci model pytest bench mutants early floorplan-check signoff views clean

all: test

# --------------------------------------------------------------
#  Tests run on every landing
# --------------------------------------------------------------

test: pytest bench ci-place early floorplan-check

ci: test

pytest:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

early: ci-place
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED_ODB) --out build/signoff/ci-early

floorplan-check: ci-place
	openroad -exit -no_init -python scripts/check_floorplan.py $(PLACED_ODB)

# --------------------------------------------------------------
#  Protocol models, outside CI
# --------------------------------------------------------------

model:
	bash proto/run_models.sh

# --------------------------------------------------------------
#  Physical flow
# --------------------------------------------------------------

-include flow/flow.mk
-include flow/backend.mk
-include flow/eco.mk
-include flow/trim.mk

PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

# --------------------------------------------------------------
#  Sign-off, outside CI
# --------------------------------------------------------------

.PHONY: own-checks

SIGNOFF_OUT  = build/signoff/full
OWN_WORK     = build/own
OWN_DB      ?= $(SIGNED_RESULTS)/6_final.odb
OWN_NETLIST ?= $(SIGNED_RESULTS)/6_final.v
OWN_CHAINS  ?= $(FLOW_RESULTS)/scan_chains.json
OWN_SIGNOFF ?= $(SIGNOFF_OUT)
OWN_TIMEOUT  = 3600
OWN_VERDICT  = ^(SHIFT|XPROP|CLOCK|SLVT|LATENCY) (PASS|FAIL)|^check_floorplan:

# The own checks run even when the sign-off command fails, so that one
# run shows every miss. The run writes its figures to runs/signoff.csv, so
# that the record check of the next run at the same commit compares with it.
signoff: trim
	signoff run $(CONFIG) -j $(THREADS) --record --out $(SIGNOFF_OUT); status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# $(1) check, $(2) command. Each check has its own folder and log, and a
# check that fails or can't run is listed at the end.
define own_check
	@rm -rf $(OWN_WORK)/$(1) && mkdir -p $(OWN_WORK)/$(1)
	@log=$(OWN_WORK)/$(1)/$(1).log; \
	if timeout $(OWN_TIMEOUT) $(2) > $$log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	line=$$(grep -E '$(OWN_VERDICT)' $$log | tail -1); \
	printf '%-4s  %-15s  %s\n' $$verdict $(1) "$${line:-no verdict line, see $$log}" | tee -a $(OWN_WORK)/summary.txt
endef

own-checks:
	@mkdir -p $(OWN_WORK) && rm -f $(OWN_WORK)/summary.txt
	$(call own_check,scan_shift_sim,$(PYTHON) scripts/scan_shift_sim.py $(OWN_NETLIST) $(OWN_CHAINS) \
	    --work $(OWN_WORK)/scan_shift_sim/work)
	$(call own_check,xprop_check,env XPROP_NETLIST=$(OWN_NETLIST) XPROP_WORK=$(OWN_WORK)/xprop_check/work \
	    bash scripts/xprop_check.sh)
	$(call own_check,clock_report,env CLOCK_REPORT_DB=$(OWN_DB) CLOCK_REPORT_WORK=$(OWN_WORK)/clock_report/work \
	    CLOCK_REPORT_SPEF_DIR=$(OWN_SIGNOFF)/parasitics \
	    openroad -no_init -no_splash -exit scripts/clock_report.tcl)
	$(call own_check,slvt_share,$(PYTHON) scripts/slvt_share.py $(OWN_DB))
	$(call own_check,check_floorplan,openroad -exit -no_init -no_splash -python scripts/check_floorplan.py $(OWN_DB))
	$(call own_check,hit_latency,$(PYTHON) scripts/hit_latency.py $(OWN_SIGNOFF))
	@failed=$$(awk '$$1 == "FAIL" { print $$2 }' $(OWN_WORK)/summary.txt | xargs); \
	if [ -n "$$failed" ]; then echo "own checks failed: $$failed"; exit 1; fi; \
	echo "own checks: all pass"

clean:
	rm -rf build/orfs build/signoff

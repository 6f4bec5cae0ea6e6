# Dunstable-DPE: tests, implementation and sign-off, run from the project root
SHELL := /bin/bash
NUM_CORES ?= 8
SIGNOFF_CORES ?= 6
export TMPDIR := /tmp

include flow/flow.mk
include model/model.mk
include scripts/checks.mk
include flow/views.mk
include eco/eco.mk
include flow/huf_ci.mk

.PHONY: all unit sim ci ci-function ci-flow early signoff signoff-huf huf-paths lock

all: place

# Unit testbenches
unit:
	tests/unit/run.sh

# Sign-off groups that need only the sources
lock:
	signoff lock

ci-function:
	signoff run signoff/dpe.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-function

# Flow through global placement, then the constraints and floorplan checks on the placed database
ci-flow: place check-floorplan check-floorplan-fails early check-reset check-scan check-layout

early:
	signoff run signoff/dpe.toml --early $(DPE_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early

ci:
	scripts/ci.sh

# Whole sign-off of both levels, dpe and then dpe_huf from dpe's final database, each followed by
# the project's own checks, each run whatever the others give. The stepping's layout is made
# while dpe's sign-off runs, with its log in build/huf_layout.log. Add SIGNOFF_ARGS=--record to
# renew runs/signoff.csv.
signoff: | $(DPE_FINAL)/6_final.gds
	@status=0; \
	$(MAKE) --no-print-directory $(HUF_RESULTS)/6_final.gds > build/huf_layout.log 2>&1 & huf=$$!; \
	signoff run signoff/dpe.toml -j $(SIGNOFF_CORES) --out build/signoff/dpe $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k checks check-floorplan check-floorplan-fails check-cases || status=1; \
	wait $$huf || { status=1; tail -20 build/huf_layout.log; }; \
	$(MAKE) --no-print-directory signoff-huf || status=1; \
	exit $$status

# The second stepping: its layout, sign-off on its own configuration, and the checks on its
# final database and sign-off's extraction of it
signoff-huf: | $(HUF_RESULTS)/6_final.gds
	@status=0; \
	$(MAKE) --no-print-directory huf-src || status=1; \
	signoff run signoff/dpe_huf.toml -j $(SIGNOFF_CORES) --out build/signoff/dpe_huf $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k checks DPE_FINAL=$(HUF_RESULTS) \
	  SIGNOFF_PARASITICS=$(CURDIR)/build/signoff/dpe_huf/parasitics CHECKS_WORK=$(CURDIR)/build/checks/huf || status=1; \
	$(MAKE) --no-print-directory check-clock-wires || status=1; \
	exit $$status

# Worst paths through the stepping's changed logic, setup at slow and hold at fast, on the
# layout and extraction of build/signoff/dpe_huf (after signoff-huf); a report, not a check
HUF_PATHS_WORK = $(CURDIR)/build/checks/huf/paths
HUF_PATHS_LIB = /opt/orfs/flow/platforms/ihp-sg13g2/lib
HUF_PATHS_SO = $(CURDIR)/build/signoff/dpe_huf
HUF_PATHS_LIBS = $(HUF_PATHS_LIB)/sg13g2_stdcell_$(1).lib \
  $(foreach sram,512x64 64x64,$(HUF_PATHS_SO)/liberty$(HUF_PATHS_LIB)/RM_IHPSG13_1P_$(sram)_c2_bm_bist_$(2).lib)
huf-paths: | $(HUF_RESULTS)/6_final.odb
	mkdir -p $(HUF_PATHS_WORK)
	ECO_START=$(DPE_FINAL)/6_final.odb ECO_FINAL=$(HUF_RESULTS)/6_final.odb ECO_CELLS=$(HUF_PATHS_WORK)/cells.txt \
	  timeout 1800 openroad -no_init -no_splash -exit -threads 1 flow/eco_cells.tcl > $(HUF_PATHS_WORK)/cells.log 2>&1
	SIGNOFF_OUT=$(HUF_PATHS_SO) SDC=$(CURDIR)/constraints/dpe_func.sdc CELLS=$(HUF_PATHS_WORK)/cells.txt \
	  CORNER=slow_1p08V_125C KIND=max LIBS="$(call HUF_PATHS_LIBS,slow_1p08V_125C,slow_1p08V_125C)" \
	  timeout 1800 openroad -no_init -no_splash -exit -threads 1 scripts/huf_paths.tcl > $(HUF_PATHS_WORK)/setup_slow.log 2>&1 & s=$$!; \
	SIGNOFF_OUT=$(HUF_PATHS_SO) SDC=$(CURDIR)/constraints/dpe_func.sdc CELLS=$(HUF_PATHS_WORK)/cells.txt \
	  CORNER=fast_1p32V_m40C KIND=min LIBS="$(call HUF_PATHS_LIBS,fast_1p32V_m40C,fast_1p32V_m55C)" \
	  timeout 1800 openroad -no_init -no_splash -exit -threads 1 scripts/huf_paths.tcl > $(HUF_PATHS_WORK)/hold_fast.log 2>&1 || status=1; \
	wait $$s || status=1; \
	grep -E "^huf_paths|^Startpoint|^Endpoint|slack" $(HUF_PATHS_WORK)/setup_slow.log $(HUF_PATHS_WORK)/hold_fast.log; \
	exit $${status:-0}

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

.PHONY: all unit sim ci ci-function ci-flow early signoff signoff-huf lock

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
	exit $$status

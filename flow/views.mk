# dpe hand-off views of both revisions
FLOW_HOME ?= /opt/orfs/flow
DPE_RESULTS ?= $(CURDIR)/build/dpe/results/ihp-sg13g2/dpe/base
VIEWS_DIR ?= $(CURDIR)/build/dpe/views
VIEWS_HUF_DIR ?= $(CURDIR)/build/dpe/views_huf
VIEWS_HUF_RESULTS ?= $(CURDIR)/build/dpe/results/ihp-sg13g2/dpe/huf
VIEWS_HUF_PARASITICS ?= $(CURDIR)/build/signoff/dpe_huf/parasitics
VIEWS_THREADS ?= 1
VIEWS_OPENROAD = timeout 3600 openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)

.PHONY: views views-base views-huf views-revision check-views check-views-case power-sources

views: views-base views-huf

# Each revision from its final database and the extraction of its own sign-off run
VIEWS_BASE_RESULTS ?= $(or $(DPE_FINAL),$(DPE_RESULTS))

views-base:
	$(MAKE) --no-print-directory views-revision VIEWS_NAME=dpe VIEWS_INPUT=$(VIEWS_BASE_RESULTS) \
	  VIEWS_PARASITICS=$(CURDIR)/build/signoff/dpe/parasitics VIEWS_OUT=$(VIEWS_DIR)

views-huf:
	$(MAKE) --no-print-directory views-revision VIEWS_NAME=dpe_huf VIEWS_INPUT=$(VIEWS_HUF_RESULTS) \
	  VIEWS_PARASITICS=$(VIEWS_HUF_PARASITICS) VIEWS_OUT=$(VIEWS_HUF_DIR)

# One revision
VIEWS_NAME ?= dpe
VIEWS_INPUT ?= $(DPE_RESULTS)
VIEWS_PARASITICS ?= $(CURDIR)/build/signoff/dpe/parasitics
VIEWS_OUT ?= $(VIEWS_DIR)
VIEWS_ODB = $(VIEWS_INPUT)/6_final.odb

# Corners as sign-off names them, with the Liberty of the cells and both SRAMs
VIEWS_CORNER_slow = slow_1p08V_125C
VIEWS_CORNER_typ = typ_1p20V_25C
VIEWS_CORNER_fast = fast_1p32V_m40C
VIEWS_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
VIEWS_CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib
VIEWS_SRAM_LIBS = $(foreach sram,$(VIEWS_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_$(1).lib)
VIEWS_LIBS_slow = $(call VIEWS_CELL_LIBS,slow_1p08V_125C) $(call VIEWS_SRAM_LIBS,slow_1p08V_125C)
VIEWS_LIBS_typ = $(call VIEWS_CELL_LIBS,typ_1p20V_25C) $(call VIEWS_SRAM_LIBS,typ_1p20V_25C)
VIEWS_LIBS_fast = $(call VIEWS_CELL_LIBS,fast_1p32V_m40C) $(call VIEWS_SRAM_LIBS,fast_1p32V_m55C)

VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/dpe_$(corner).lib)
VIEWS_FILES = $(VIEWS_OUT)/dpe.gds $(VIEWS_OUT)/dpe.lef $(VIEWS_OUT)/dpe.v $(VIEWS_OUT)/dpe_pg.v \
  $(VIEWS_OUT)/dpe_pins.csv $(VIEWS_LIBERTY) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/dpe_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/dpe_$(mode).sdc)
VIEWS_ENV = FLOW_HOME=$(FLOW_HOME) VIEW_ODB=$(VIEWS_ODB) VIEW_DIR=$(VIEWS_OUT)

views-revision: $(VIEWS_FILES)
	status=0; python3 scripts/views_clock_to_output.py $(VIEWS_LIBERTY) > $(VIEWS_OUT)/clock_to_output.log 2>&1 \
	  || status=$$?; cat $(VIEWS_OUT)/clock_to_output.log; exit $$status

$(VIEWS_OUT):
	mkdir -p $@

$(VIEWS_OUT)/dpe.gds: $(VIEWS_INPUT)/6_final.gds | $(VIEWS_OUT)
	cp $< $@

# Sign-off's extraction, one file a corner. The flow's own 6_final.spef is one corner only.
$(VIEWS_OUT)/dpe_%.spef: $(VIEWS_ODB) | $(VIEWS_OUT)
	test $(VIEWS_PARASITICS)/$(VIEWS_CORNER_$*).spef -nt $(VIEWS_ODB) \
	  || { echo "$(VIEWS_PARASITICS)/$(VIEWS_CORNER_$*).spef is missing or older than $(VIEWS_ODB): run the revision's sign-off first"; exit 1; }
	cp $(VIEWS_PARASITICS)/$(VIEWS_CORNER_$*).spef $@

VIEWS_CELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

$(VIEWS_OUT)/dpe.lef $(VIEWS_OUT)/dpe_pins.csv $(VIEWS_OUT)/dpe.v $(VIEWS_OUT)/dpe_pg.v &: $(VIEWS_ODB) flow/views_netlist.tcl | $(VIEWS_OUT)
	$(VIEWS_ENV) VIEW_CELL_LEF=$(VIEWS_CELL_LEF) $(VIEWS_OPENROAD) flow/views_netlist.tcl > $(VIEWS_OUT)/netlist.log 2>&1

# With several corners loaded, the fast model would get the slow corner's clock-to-output
# delays, so every corner is written in a session of its own.
$(VIEWS_OUT)/dpe_%.lib: $(VIEWS_OUT)/dpe_%.spef $(VIEWS_INPUT)/6_final.sdc flow/views_liberty.tcl
	$(VIEWS_ENV) VIEW_LIBS="$(VIEWS_LIBS_$*)" VIEW_SPEF=$< VIEW_SDC=$(VIEWS_INPUT)/6_final.sdc \
	  VIEW_LIBRARY=$(VIEWS_NAME)_$* VIEW_OUT=$@ $(VIEWS_OPENROAD) flow/views_liberty.tcl > $(VIEWS_OUT)/liberty_$*.log 2>&1

$(VIEWS_OUT)/dpe_%.sdc: $(VIEWS_OUT)/dpe_typ.spef constraints/dpe_%.sdc flow/views_sdc.tcl
	$(VIEWS_ENV) VIEW_LIBS="$(VIEWS_LIBS_typ)" VIEW_SPEF=$< VIEW_SDC=constraints/dpe_$*.sdc VIEW_OUT=$@ \
	  $(VIEWS_OPENROAD) flow/views_sdc.tcl > $(VIEWS_OUT)/sdc_$*.log 2>&1

# Clock-to-output check on each revision's views, and on its bad case, where it must fail
check-views:
	python3 scripts/views_clock_to_output.py $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dpe_$(corner).lib)
	python3 scripts/views_clock_to_output.py $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_HUF_DIR)/dpe_$(corner).lib)

VIEWS_CASE = tests/cases/views_clock_to_output
VIEWS_CASE_LOG ?= $(CURDIR)/build/checks/cases/views_clock_to_output.log
check-views-case:
	mkdir -p $(dir $(VIEWS_CASE_LOG))
	status=0; python3 scripts/views_clock_to_output.py $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CASE)/dpe_$(corner).lib) \
	  > $(VIEWS_CASE_LOG) 2>&1 || status=$$?; cat $(VIEWS_CASE_LOG); \
	[ $$status -eq 1 ] && grep -q "FAIL: reg_ack from fw_clk" $(VIEWS_CASE_LOG)

# Feed points for the IR-drop check of sign-off. The grid is complete from the floorplan on.
POWER_SOURCES_ODB ?= $(DPE_RESULTS)/2_floorplan.odb

power-sources:
	DPE_ODB=$(POWER_SOURCES_ODB) DPE_SOURCES=signoff/dpe_power_sources.toml \
	  $(VIEWS_OPENROAD) scripts/power_sources.tcl

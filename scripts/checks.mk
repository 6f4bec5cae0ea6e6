# dpe checks beside sign-off, run from the project root on the flow's results
DPE_RESULTS ?= $(CURDIR)/build/dpe/results/ihp-sg13g2/dpe/base
CHECKS_WORK = $(CURDIR)/build/checks
CHECK_THREADS = 4
CHECK_OPENROAD = timeout 7200 openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)

# The final layout that sign-off judges, and sign-off's extraction of it
DPE_FINAL ?= $(DPE_RESULTS)
SIGNOFF_PARASITICS ?= $(CURDIR)/build/signoff/dpe/parasitics

# First database of a list that exists, in the final layout's folder and then in the flow's, or nothing
latest = $(firstword $(wildcard $(addprefix $(DPE_FINAL)/,$(1)) $(addprefix $(DPE_RESULTS)/,$(1))))

.PHONY: check-clock-wires checks check-reset check-scan check-clock clock-estimate check-layout check-cases antenna-strict

checks: check-reset check-scan check-clock check-layout

# Each recipe runs every one of its checks and fails at the end if any failed, so that a miss on
# the clock-tree database does not hide the final one.

# Four-state reset on the synthesized netlist, and on the final one once it exists
check-reset:
	status=0; \
	scripts/reset_xcheck $(DPE_RESULTS)/1_2_yosys.v || status=1; \
	$(if $(wildcard $(DPE_FINAL)/6_final.v),scripts/reset_xcheck $(DPE_FINAL)/6_final.v || status=1;) \
	exit $$status

# Scan flush on the latest stitched database, with the flow's netlist when it wrote one
check-scan:
	scripts/scan_flush $(or $(call latest,6_final.odb 5_route.odb 4_cts.odb 3_place.odb),$(DPE_RESULTS)/3_place.odb) \
	  $(if $(call latest,6_final.odb),$(wildcard $(dir $(call latest,6_final.odb))6_final.v))

# Clock tree of the final layout on sign-off's extraction at each corner, in both modes. The
# clock-tree stage's placement estimate is reported apart (clock-estimate) and not judged, since
# the target is the delivered layout's.
check-clock:
	CLOCK_DATABASE=$(DPE_FINAL)/6_final.odb CLOCK_SPEF_DIR=$(SIGNOFF_PARASITICS) $(CHECK_OPENROAD) scripts/clock_tree.tcl

clock-estimate: | $(DPE_RESULTS)/4_cts.odb
	-CLOCK_DATABASE=$(DPE_RESULTS)/4_cts.odb $(CHECK_OPENROAD) scripts/clock_tree.tcl

# Every clock net of the stepping's final layout keeps the base's wire
check-clock-wires:
	BEFORE=$(ECO_RESULTS)/6_final.odb AFTER=$(HUF_RESULTS)/6_final.odb $(CLOCK_WIRES)

# Utilization and top-metal rules at floorplan and on the latest placed or routed database
check-layout:
	status=0; \
	LAYOUT_DATABASE=$(DPE_RESULTS)/2_floorplan.odb $(CHECK_OPENROAD) scripts/layout_rules.tcl || status=1; \
	$(if $(call latest,6_final.odb 5_route.odb 3_place.odb), \
	  LAYOUT_DATABASE=$(call latest,6_final.odb 5_route.odb 3_place.odb) $(CHECK_OPENROAD) scripts/layout_rules.tcl || status=1;) \
	exit $$status

# Each check on its own failing case, which must fail for the reason given
CASES = $(CURDIR)/tests/cases
CASES_WORK = $(CHECKS_WORK)/cases

# $(call case_database,SCRIPT,NETLIST,DATABASE[,LAYER])
case_database = mkdir -p $(CASES_WORK) && CASE_NETLIST=$(CASES)/$(2) CASE_DATABASE=$(CASES_WORK)/$(3) \
  $(if $(4),CASE_LAYER=$(4)) $(CHECK_OPENROAD) $(CASES)/$(1)/build_database.tcl > $(CASES_WORK)/$(3).log 2>&1

# $(call expect_failure,NAME,REASON,COMMAND)
expect_failure = status=0; $(3) > $(CASES_WORK)/$(1).log 2>&1 || status=$$?; \
  if [ $$status -ne 0 ] && grep -q "$(2)" $(CASES_WORK)/$(1).log; then \
    echo "check-cases: $(1) fails as expected: $$(grep -m1 "$(2)" $(CASES_WORK)/$(1).log)"; \
  else \
    tail -5 $(CASES_WORK)/$(1).log; echo "check-cases: $(1) did not fail on '$(2)'"; failed=$$((failed + 1)); \
  fi

check-cases:
	@mkdir -p $(CASES_WORK); failed=0; \
	$(call expect_failure,reset_xcheck,reg_err is x, \
	  scripts/reset_xcheck $(CASES)/reset_xcheck/reg_err_without_reset.v $(CASES_WORK)/reset_xcheck); \
	$(call case_database,scan_flush,scan_flush/scan_enable_tied_low.v,scan_enable_tied_low.odb) \
	  || { echo "check-cases: cannot build the scan_flush case"; exit 1; }; \
	$(call expect_failure,scan_flush,chain 5 does not flush, \
	  scripts/scan_flush $(CASES_WORK)/scan_enable_tied_low.odb "" $(CASES_WORK)/scan_flush); \
	$(call case_database,clock_tree,clock_tree/late_register.v,late_register.odb) \
	  || { echo "check-cases: cannot build the clock_tree case"; exit 1; }; \
	$(call expect_failure,clock_tree,OVER: skew, \
	  CLOCK_DATABASE=$(CASES_WORK)/late_register.odb $(CHECK_OPENROAD) scripts/clock_tree.tcl); \
	for layer in TopMetal1 TopMetal2; do \
	  $(call case_database,layout_rules,layout_rules/one_register.v,straps_on_$$layer.odb,$$layer) \
	    || { echo "check-cases: cannot build the layout_rules case on $$layer"; exit 1; }; \
	done; \
	$(call expect_failure,layout_rules_spacing,TopMetal1 spacing under 5 um, \
	  LAYOUT_DATABASE=$(CASES_WORK)/straps_on_TopMetal1.odb $(CHECK_OPENROAD) scripts/layout_rules.tcl); \
	$(call expect_failure,layout_rules_top_metal,shapes on TopMetal2, \
	  LAYOUT_DATABASE=$(CASES_WORK)/straps_on_TopMetal2.odb $(CHECK_OPENROAD) scripts/layout_rules.tcl); \
	mkdir -p $(CASES_WORK) && CASE_UNPLACED=1 CASE_NETLIST=$(CASES)/layout_rules/one_register.v \
	  CASE_DATABASE=$(CASES_WORK)/unplaced.odb CASE_LAYER=TopMetal1 \
	  $(CHECK_OPENROAD) $(CASES)/layout_rules/build_database.tcl > $(CASES_WORK)/unplaced.odb.log 2>&1 \
	  || { echo "check-cases: cannot build the utilization case"; exit 1; }; \
	$(call expect_failure,layout_rules_utilization,at floorplan is more than 3 points, \
	  LAYOUT_DATABASE=$(CASES_WORK)/unplaced.odb $(CHECK_OPENROAD) scripts/layout_rules.tcl); \
	CASE_DATABASE=$(CASES_WORK)/late_register.odb CASE_OUT=$(CASES_WORK) \
	  openroad -python -no_splash -exit $(CASES)/clock_wires/build_databases.py > $(CASES_WORK)/clock_wires_build.log 2>&1 \
	  || { echo "check-cases: cannot build the clock_wires case"; exit 1; }; \
	$(call expect_failure,clock_wires,1 clock nets differ, \
	  BEFORE=$(CASES_WORK)/clock_wires_base.odb AFTER=$(CASES_WORK)/clock_wires_moved.odb $(CLOCK_WIRES)); \
	if tclsh tests/cases/eco_gate/bad_results.tcl $(CASES_WORK) > $(CASES_WORK)/eco_gate.log 2>&1; then \
	  echo "check-cases: eco_gate refuses each bad result: $$(grep -c refused $(CASES_WORK)/eco_gate.log) refusals"; \
	else \
	  tail -5 $(CASES_WORK)/eco_gate.log; echo "check-cases: eco_gate did not refuse its bad results"; failed=$$((failed + 1)); \
	fi; \
	[ $$failed -eq 0 ] && echo "check-cases: PASS: every check fails on its case for the expected reason" \
	  || { echo "check-cases: FAIL: $$failed checks did not fail as expected"; exit 1; }

# The kit's antenna deck, made stricter so that it no longer passes a net through the driver that
# only a higher metal joins, on the final GDS. It runs once for the record (runs/), not in
# make signoff: on a GDS of this size it takes over half an hour. The deck is written into the
# build folder from the kit's own.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
antenna-strict: | $(DPE_FINAL)/6_final.gds
	mkdir -p $(CHECKS_WORK)/antenna_strict
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(CHECKS_WORK)/antenna_strict/strict.drc
	klayout -b -r $(CHECKS_WORK)/antenna_strict/strict.drc -rd input=$(DPE_FINAL)/6_final.gds -rd topcell=dpe \
	  -rd report=$(CHECKS_WORK)/antenna_strict/antenna.lyrdb > $(CHECKS_WORK)/antenna_strict/klayout.log 2>&1
	python3 scripts/antenna_summary.py $(CHECKS_WORK)/antenna_strict/antenna.lyrdb $(DPE_FINAL)/6_final.def

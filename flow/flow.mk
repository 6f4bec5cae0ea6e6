# dpe implementation stages, run from the project root into build/dpe
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
DPE_WORK ?= $(CURDIR)/build/dpe
DPE_RESULTS = $(DPE_WORK)/results/ihp-sg13g2/dpe/base
DPE_REPORTS = $(DPE_WORK)/reports/ihp-sg13g2/dpe/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(DPE_WORK) NUM_CORES=$(NUM_CORES)

# Fingerprint of a stage's database (flow/fingerprint.py): cells, routed wire length and hashes
# of the placement and the routing, into the stage's log folder and build/dpe/fingerprints.txt,
# so that two builds can be compared stage by stage. $(1) is the database, $(2) the stage's name.
define fingerprint
	FINGERPRINT_DB=$(1) FINGERPRINT_STAGE=$(2) openroad -python -no_splash $(CURDIR)/flow/fingerprint.py \
	  > $(DPE_WORK)/fingerprint_$(2).log 2>&1 || { cat $(DPE_WORK)/fingerprint_$(2).log; exit 1; }
	grep 'FLW-0931' $(DPE_WORK)/fingerprint_$(2).log | tee -a $(DPE_WORK)/fingerprints.txt
endef

.PHONY: synth synth-once floorplan place cts grt route route-resume finish eco huf huf-repair huf-finish rc-fit congestion check-floorplan check-floorplan-fails

synth:
	$(ORFS) clean_synth
	$(ORFS) synth
	$(call fingerprint,$(DPE_RESULTS)/1_synth.odb,1_synth)

floorplan: | $(DPE_RESULTS)/1_synth.odb
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	$(call fingerprint,$(DPE_RESULTS)/2_floorplan.odb,2_floorplan)

place: | $(DPE_RESULTS)/2_floorplan.odb
	$(ORFS) clean_place
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_timing.tcl RUN_LOG_NAME_STEM=3_place_timing
	$(call fingerprint,$(DPE_RESULTS)/3_place.odb,3_place)

# The tree builder's clusters depend on its thread count, so the stage runs at a fixed count.
CTS_CORES = 4

cts: | $(DPE_RESULTS)/3_place.odb
	$(ORFS) clean_cts
	$(ORFS) NUM_CORES=$(CTS_CORES) do-cts
	$(call fingerprint,$(DPE_RESULTS)/4_cts.odb,4_cts)

# Repair on global-route parasitics takes two passes, since the first one's rerouted nets detour
# again (run signoff-1).
GRT_REPAIR = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair
# Its hold margin covers the difference between these parasitics and sign-off's extraction at the
# fast corner: on the 300 endpoints of least hold slack of run route-10, sign-off read a median of
# 0.023 ns less, 0.052 ns less at the 5th percentile and 0.104 ns less at worst (cmd_task[3]).
GRT_HOLD_MARGIN = 0.10
GRT_REPAIR_TIMING = $(ORFS) DPE_GRT_REPAIR_DESIGN=0 HOLD_SLACK_MARGIN=$(GRT_HOLD_MARGIN) run RUN_SCRIPT=$(CURDIR)/flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair
# Antenna diodes go in on the global route, after the repairs (flow/grt_antenna.tcl).
GRT_ANTENNA = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_antenna.tcl RUN_LOG_NAME_STEM=5_1_grt_antenna
# Then a full global route with the diodes in place (flow/grt_reroute.tcl), at the thread count
# of run route-9. On run route-10 the full route left 345 nets over the antenna rule; a second
# round of diodes and a full route left 190. A last pass then repairs the timing that the new
# routes and diodes moved, without repair_design (flow/grt_repair.tcl).
GRT_REROUTE = $(ORFS) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/flow/grt_reroute.tcl RUN_LOG_NAME_STEM=5_1_regrt

grt: | $(DPE_RESULTS)/4_cts.odb
	rm -f $(DPE_RESULTS)/5_*.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	$(GRT_REPAIR)1
	$(GRT_REPAIR)2
	$(GRT_ANTENNA)
	$(GRT_REROUTE)
	$(GRT_ANTENNA)2
	$(GRT_REROUTE)2
	$(GRT_REPAIR_TIMING)3
	$(call fingerprint,$(DPE_RESULTS)/5_1_grt.odb,5_1_grt)

# The detailed router's result depends on its thread count too.
ROUTE_CORES = 12

route: | $(DPE_RESULTS)/5_1_grt.odb
	rm -f $(DPE_RESULTS)/5_2_route.odb $(DPE_RESULTS)/5_3_fillcell.odb $(DPE_RESULTS)/5_route.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call fingerprint,$(DPE_RESULTS)/5_route.odb,5_route)

# The detailed router's result is kept as 5_2_route_drt.odb before antenna repair (route_post.tcl).
# Where a stop ended the stage after that, it is resumed from there.
route-resume: | $(DPE_RESULTS)/5_2_route_drt.odb
	rm -f $(DPE_RESULTS)/5_2_route.odb $(DPE_RESULTS)/5_3_fillcell.odb $(DPE_RESULTS)/5_route.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/route_resume.tcl RUN_LOG_NAME_STEM=5_2_route_resume
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call fingerprint,$(DPE_RESULTS)/5_route.odb,5_route)

finish: | $(DPE_RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds

# Timing ECO on the routed database (flow/route_eco.tcl), in a flow variant of its own, so that
# the base result stays as the detailed router left it: repair on extracted parasitics, then
# incremental routing of the touched nets, fill and GDS. It takes four passes: each pass's
# repairs estimate the nets that they change from placement, and those nets come out longer once
# routed, so each further pass repairs on the extraction of the one before (after one pass,
# setup -0.094 ns and 34 slew misses at slow at sign-off on run route-12; after two, -0.018 ns
# and one slew miss on run route-13). The first pass also moves registers that lie far from
# their clock leaf onto nearer leaves, and every pass delays early clock leaves on the
# extraction (flow/eco_common.tcl). Delaying them from the first pass on keeps each pass's
# skew from rising above its input's: on run route-20 the routed base read 0.651 ns, over the
# budget, and the first pass, which then delayed none, gave 0.658 ns, and the gate stopped the
# stage. The
# last pass mends what the routes of the one before left, with a small setup margin, so that it
# changes few cells: on route-15 a pass that sized two gates and added one hold buffer left
# 6 pins over the slew limit on a net that its routes had moved.
ECO_LAST_SETUP_MARGIN = 0.05
# The ECO's router runs at a count of its own.
ECO_CORES = 12
# The ECO's extraction is sign-off's own, so its hold repair keeps only a small margin.
ECO_HOLD_MARGIN = 0.02
# The ECO's router runs a few passes at a time, and then routes the nets in what violations
# remain again, or puts diodes on the nets over the antenna rule and routes those again
# (flow/route_eco.tcl, flow/eco_reroute.tcl).
ECO_ROUTE_ROUNDS = 6
ECO_ROUTE_PASSES = 12
ECO_RESULTS = $(DPE_WORK)/results/ihp-sg13g2/dpe/eco
ECO_COPY = 1_2_yosys.v 1_synth.sdc clock_period.txt 5_1_grt.sdc 5_route.sdc

# Each pass stops the stage (flow/eco_common.tcl, dpe_eco_gate; flow/eco_finish.tcl) where its
# router leaves violations, where its result's clock insertion delay or skew at slow is over the
# tree's budget (2.7 and 0.60 ns) and worse than its input's, and, after the last pass, where the
# result is over that budget at all or holds a pin within 1% of a slew or capacitance limit. The
# base's passes repair with the stepping's 1% margin on those limits: with none, a clean rebuild
# of release 1.0 left 601.3 fF against 600 fF on u_directory/entry_wanted[21]. No final
# database or GDS is written after a failed pass.
ECO_LIMITS = DPE_ECO_LIMIT_MARGIN=1
ECO_REPORTS = $(DPE_WORK)/reports/ihp-sg13g2/dpe/eco

# The ECO's result is the final layout, which sign-off and the project's checks judge.
DPE_FINAL = $(ECO_RESULTS)

$(ECO_RESULTS)/6_final.gds: | $(DPE_RESULTS)/5_route.odb
	$(MAKE) --no-print-directory eco

eco: | $(DPE_RESULTS)/5_route.odb
	rm -rf $(ECO_RESULTS) $(DPE_WORK)/logs/ihp-sg13g2/dpe/eco $(DPE_WORK)/reports/ihp-sg13g2/dpe/eco
	mkdir -p $(ECO_RESULTS)
	cp $(addprefix $(DPE_RESULTS)/,$(ECO_COPY)) $(ECO_RESULTS)/
	cp $(DPE_RESULTS)/5_route.odb $(ECO_RESULTS)/5_4_routed.odb
	$(call eco_pass,eco,5_4_routed.odb,,DPE_ECO_RELEAF=1 DPE_ECO_SKEW=1 $(ECO_LIMITS))
	$(call eco_keep_pass,eco,pass1)
	$(call fingerprint,$(ECO_RESULTS)/5_4_pass1.odb,eco_pass1)
	$(call eco_pass,eco,5_4_pass1.odb,,DPE_ECO_SKEW=1 $(ECO_LIMITS),$(ECO_REPORTS)/pass1/5_4_eco_before_clock.txt)
	$(call eco_keep_pass,eco,pass2)
	$(call fingerprint,$(ECO_RESULTS)/5_4_pass2.odb,eco_pass2)
	$(call eco_pass,eco,5_4_pass2.odb,,DPE_ECO_SKEW=1 $(ECO_LIMITS),$(ECO_REPORTS)/pass2/5_4_eco_before_clock.txt)
	$(call eco_keep_pass,eco,pass3)
	$(call fingerprint,$(ECO_RESULTS)/5_4_pass3.odb,eco_pass3)
	$(call eco_pass,eco,5_4_pass3.odb,,DPE_ECO_SKEW=1 DPE_ECO_SETUP_MARGIN=$(ECO_LAST_SETUP_MARGIN) $(ECO_LIMITS),$(ECO_REPORTS)/pass3/5_4_eco_before_clock.txt)
	$(ORFS) FLOW_VARIANT=eco DPE_EXTRACT_INPUT=5_route.odb DPE_EXTRACT_NAME=5_4_eco_after \
	  DPE_ECO_GATE_INPUT=$(ECO_REPORTS)/5_4_eco_before_clock.txt DPE_ECO_GATE_FINAL=1 \
	  run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_after
	$(ORFS) FLOW_VARIANT=eco do-finish
	$(ORFS) FLOW_VARIANT=eco do-gds
	$(call fingerprint,$(ECO_RESULTS)/6_final.odb,eco_6_final)

# A pass's result kept as 5_4_$(2).odb, with its reports and logs in a folder $(2), before the
# next pass of flow variant $(1)
define eco_keep_pass
	mv $(DPE_WORK)/results/ihp-sg13g2/dpe/$(1)/5_route.odb $(DPE_WORK)/results/ihp-sg13g2/dpe/$(1)/5_4_$(2).odb
	mkdir -p $(DPE_WORK)/reports/ihp-sg13g2/dpe/$(1)/$(2) $(DPE_WORK)/logs/ihp-sg13g2/dpe/$(1)/$(2)
	mv $(DPE_WORK)/reports/ihp-sg13g2/dpe/$(1)/5_4_* $(DPE_WORK)/reports/ihp-sg13g2/dpe/$(1)/$(2)/
	mv $(DPE_WORK)/logs/ihp-sg13g2/dpe/$(1)/5_4_* $(DPE_WORK)/logs/ihp-sg13g2/dpe/$(1)/$(2)/
endef

# The stepping's passes, patch and repairs, keep the base's clock tree with its wires: no clock
# net is routed again, and the cells on clock nets keep their size (flow/eco_common.tcl,
# dpe_clock_frozen).
eco_frozen = $(if $(filter huf,$(1)),DPE_ECO_CLOCK_FROZEN=1)

# One pass of the ECO in flow variant $(1) on database $(2) with the patch script $(3) and the
# further variables $(4), whose input extraction is gated against the clock file $(5) of the
# pass before, where given (the result of that pass): the
# extraction (skipped for a patch), the changes and a first route, further routes each in a
# session of its own while violations remain, then fill into 5_route.odb.
define eco_pass
	$(if $(3),,$(ORFS) FLOW_VARIANT=$(1) DPE_EXTRACT_INPUT=$(2) DPE_EXTRACT_NAME=5_4_eco_before \
	  DPE_ECO_GATE_INPUT=$(5) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_before)
	$(ORFS) FLOW_VARIANT=$(1) NUM_CORES=$(ECO_CORES) DPE_ECO_INPUT=$(2) DPE_ECO_EDIT=$(3) $(4) $(call eco_frozen,$(1)) \
	  DPE_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) DPE_ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) \
	  run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco
	round=1; \
	while { [ -s $(DPE_WORK)/reports/ihp-sg13g2/dpe/$(1)/5_4_eco_$${round}_drc.rpt ] \
	  || [ "$$(cat $(DPE_WORK)/reports/ihp-sg13g2/dpe/$(1)/5_4_eco_$${round}_antennas.txt)" != 0 ]; } \
	  && [ $$round -lt $(ECO_ROUTE_ROUNDS) ]; do \
	  round=$$((round + 1)); \
	  $(ORFS) FLOW_VARIANT=$(1) NUM_CORES=$(ECO_CORES) DPE_ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) DPE_ECO_ROUND=$$round $(call eco_frozen,$(1)) \
	    run RUN_SCRIPT=$(CURDIR)/flow/eco_reroute.tcl RUN_LOG_NAME_STEM=5_4_eco_round$$round || exit 1; \
	done; \
	$(ORFS) FLOW_VARIANT=$(1) DPE_ECO_ROUND=$$round run RUN_SCRIPT=$(CURDIR)/flow/eco_finish.tcl RUN_LOG_NAME_STEM=5_4_eco_finish
endef

# Hit-under-fill stepping dpe_huf, as a functional ECO on dpe's final database in the flow variant
# huf: the gate-level patch (flow/huf_edit.tcl) with only its nets routed again, then a repair
# pass on its own extraction as for the base, fill and GDS. The patched RTL's synthesis
# (make huf-synth, eco/eco.mk) lands in the same folder and is kept.
HUF_RESULTS = $(DPE_WORK)/results/ihp-sg13g2/dpe/huf
HUF_REPORTS = $(DPE_WORK)/reports/ihp-sg13g2/dpe/huf
# The repair pass on the patched layout's own extraction; runs huf-1 and huf-2 were finished
# without it (HUF_REPAIR=0), for lack of time. Its setup margin is smaller than the base's, since each
# cell that it changes counts against the ECO limit of 400.
HUF_REPAIR ?= 1
HUF_SETUP_MARGIN = 0.05
# The first repair pass works on the worst endpoint only, so that sizing cannot spend the ECO
# limit of 400 on a path that it does not mend (run huf-4: 102 buffers and 121 sizes for
# -1.49 ns). Two more passes, each on the routes of the one before, then repair every endpoint.
# On run huf-6 the first pass's estimates read +0.050 ns at slow and its routes -1.088 ns, on a
# reset net and an ahead flag's net that the ECO's router had moved, and the second pass's
# +0.087 and -0.994 ns, on fill 1's bank number broadcast, which the patch's multiplexers join.
HUF_REPAIR_TNS = 0
# The repair passes keep their new wires off clock nets whose register pins reach 0.150 ns at
# slow on the extraction, sign-off's clock slew limit at typical (on route-17 only
# clknet_leaf_11_clk_regs, 0.190 ns at slow and 146.3 ps at typical), and take pins within 1% of
# a slew or capacitance limit as over it: run huf-7 failed sign-off by 3.7 ps of coupling on that
# leaf and by 0.3 fF on fanout8758 (flow/eco_common.tcl, dpe_clock_guard and dpe_electrical_nets).
HUF_CLOCK_GUARD = 0.150
HUF_LIMIT_MARGIN = 1
# The repair passes keep every base cell outside the stepping's frozen exceptions from the
# resizer (flow/route_eco.tcl), so that the exceptions hold on any rebuild of the base: the
# units whose logic the patch changes, and the spare flops that it renames. This expression and
# [frozen] except in signoff/dpe_huf.toml name the same cells.
HUF_FROZEN_EXCEPT = ^(u_directory/|g_bank\[[0-9]+\]\.u_bank/|spare_)
HUF_REPAIR_VARS = DPE_ECO_SETUP_MARGIN=$(HUF_SETUP_MARGIN) DPE_ECO_CLOCK_GUARD=$(HUF_CLOCK_GUARD) \
  DPE_ECO_LIMIT_MARGIN=$(HUF_LIMIT_MARGIN) DPE_ECO_FROZEN_EXCEPT='$(HUF_FROZEN_EXCEPT)'

# The stepping's routed result is checked against the base's clock wires before its fill and GDS
# (scripts/clock_wires.py): sign-off's frozen check compares the tree's cells, places and
# sinks, not its wires.
CLOCK_WIRES = timeout 1800 openroad -python -no_splash -exit $(CURDIR)/scripts/clock_wires.py

$(HUF_RESULTS)/6_final.gds: | $(DPE_FINAL)/6_final.gds
	$(MAKE) --no-print-directory huf

huf: | $(DPE_FINAL)/6_final.gds
	test -f $(HUF_RESULTS)/1_2_yosys.v || $(MAKE) --no-print-directory huf-synth
	rm -rf $(DPE_WORK)/logs/ihp-sg13g2/dpe/huf $(DPE_WORK)/reports/ihp-sg13g2/dpe/huf
	find $(HUF_RESULTS) -maxdepth 1 -name '[56]_*' -delete
	cp $(addprefix $(DPE_FINAL)/,1_synth.sdc clock_period.txt 5_1_grt.sdc 5_route.sdc) $(HUF_RESULTS)/
	cp $(DPE_FINAL)/6_final.odb $(HUF_RESULTS)/5_4_base.odb
	$(call eco_pass,huf,5_4_base.odb,$(CURDIR)/flow/huf_edit.tcl)
ifeq ($(HUF_REPAIR),1)
	$(call eco_keep_pass,huf,patched)
	$(call fingerprint,$(HUF_RESULTS)/5_4_patched.odb,huf_patched)
	$(MAKE) --no-print-directory huf-repair
else
	$(MAKE) --no-print-directory huf-finish
endif

# The repair passes, restarted from the patched database that make huf keeps
huf-repair:
	test -f $(HUF_RESULTS)/5_4_patched.odb && test -f $(HUF_RESULTS)/5_4_base_cells.txt
	rm -rf $(addprefix $(HUF_REPORTS)/,repair1 repair2 5_4_*) $(addprefix $(DPE_WORK)/logs/ihp-sg13g2/dpe/huf/,repair1 repair2 5_4_*)
	rm -f $(addprefix $(HUF_RESULTS)/,5_route.odb 5_4_repair1.odb 5_4_repair2.odb 6_final.odb 6_final.gds)
	$(call eco_pass,huf,5_4_patched.odb,,$(HUF_REPAIR_VARS) DPE_ECO_REPAIR_TNS=$(HUF_REPAIR_TNS))
	$(call eco_keep_pass,huf,repair1)
	$(call fingerprint,$(HUF_RESULTS)/5_4_repair1.odb,huf_repair1)
	$(call eco_pass,huf,5_4_repair1.odb,,$(HUF_REPAIR_VARS),$(HUF_REPORTS)/repair1/5_4_eco_before_clock.txt)
	$(call eco_keep_pass,huf,repair2)
	$(call fingerprint,$(HUF_RESULTS)/5_4_repair2.odb,huf_repair2)
	$(call eco_pass,huf,5_4_repair2.odb,,$(HUF_REPAIR_VARS),$(HUF_REPORTS)/repair2/5_4_eco_before_clock.txt)
	$(MAKE) --no-print-directory huf-finish

huf-finish:
	$(ORFS) FLOW_VARIANT=huf DPE_EXTRACT_INPUT=5_route.odb DPE_EXTRACT_NAME=5_4_eco_after \
	  $(if $(filter 1,$(HUF_REPAIR)),DPE_ECO_GATE_INPUT=$(HUF_REPORTS)/5_4_eco_before_clock.txt) DPE_ECO_GATE_FINAL=1 \
	  run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_after
	BEFORE=$(DPE_FINAL)/6_final.odb AFTER=$(HUF_RESULTS)/5_route.odb $(CLOCK_WIRES) > $(HUF_REPORTS)/clock_wires.txt 2>&1 \
	  || { tail -20 $(HUF_REPORTS)/clock_wires.txt; exit 1; }
	$(ORFS) FLOW_VARIANT=huf do-finish
	$(ORFS) FLOW_VARIANT=huf do-gds
	$(call fingerprint,$(HUF_RESULTS)/6_final.odb,huf_6_final)

# flow/rc.tcl from the final DEF and the extraction of the last make signoff; RC_RUN names the
# run in its header. Its inputs change the flow from the clock tree on.
RC_SPEF = $(CURDIR)/build/signoff/dpe/parasitics
RC_OUT ?= $(CURDIR)/flow/rc.tcl
rc-fit: | $(DPE_RESULTS)/6_final.def
	test -n "$(RC_RUN)"
	python3 scripts/rc_fit.py $(DPE_RESULTS)/6_final.def $(RC_SPEF)/typ_1p20V_25C.spef \
	  $(RC_SPEF)/slow_1p08V_125C.spef $(RC_SPEF)/fast_1p32V_m40C.spef $(RC_RUN) > $(RC_OUT).tmp
	mv $(RC_OUT).tmp $(RC_OUT)

congestion: | $(DPE_RESULTS)/3_place.odb
	DPE_ODB=$(DPE_RESULTS)/3_place.odb DPE_OUT=$(DPE_REPORTS)/congestion QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_splash -threads $(NUM_CORES) $(CURDIR)/flow/congestion.tcl
	klayout -b -r $(CURDIR)/flow/pictures.py -rd data=$(DPE_REPORTS)/congestion \
	  -rd placement_png=$(DPE_REPORTS)/congestion/placement.png -rd congestion_png=$(DPE_REPORTS)/congestion/congestion.png

check-floorplan: | $(DPE_RESULTS)/3_place.odb
	DPE_ODB=$(DPE_RESULTS)/3_place.odb openroad -exit -no_splash $(CURDIR)/scripts/check_floorplan.tcl

# The mistakes of tests/cases/floorplan_mistakes.tcl must each be reported.
check-floorplan-fails: | $(DPE_RESULTS)/3_place.odb
	! DPE_ODB=$(DPE_RESULTS)/3_place.odb DPE_CASE=$(CURDIR)/tests/cases/floorplan_mistakes.tcl \
	  openroad -exit -no_splash $(CURDIR)/scripts/check_floorplan.tcl > $(DPE_REPORTS)/check_floorplan_mistakes.log
	grep -q "FAIL: bank 4 is MX" $(DPE_REPORTS)/check_floorplan_mistakes.log
	grep -q "FAIL: port reg_ack is on the north edge" $(DPE_REPORTS)/check_floorplan_mistakes.log
	grep -q "FAIL: scan chain 8 ends on synchronizer first stage" $(DPE_REPORTS)/check_floorplan_mistakes.log

$(DPE_RESULTS)/3_place.odb: | $(DPE_RESULTS)/2_floorplan.odb
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_timing.tcl RUN_LOG_NAME_STEM=3_place_timing
	$(call fingerprint,$(DPE_RESULTS)/3_place.odb,3_place)

$(DPE_RESULTS)/1_synth.odb:
	$(ORFS) synth
	$(call fingerprint,$(DPE_RESULTS)/1_synth.odb,1_synth)

# The base synthesis unless it is there already
synth-once: | $(DPE_RESULTS)/1_synth.odb

$(DPE_RESULTS)/2_floorplan.odb: | $(DPE_RESULTS)/1_synth.odb
	$(ORFS) do-floorplan
	$(call fingerprint,$(DPE_RESULTS)/2_floorplan.odb,2_floorplan)

$(DPE_RESULTS)/4_cts.odb: | $(DPE_RESULTS)/3_place.odb
	$(ORFS) NUM_CORES=$(CTS_CORES) do-cts
	$(call fingerprint,$(DPE_RESULTS)/4_cts.odb,4_cts)

$(DPE_RESULTS)/5_1_grt.odb: | $(DPE_RESULTS)/4_cts.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	$(GRT_REPAIR)1
	$(GRT_REPAIR)2
	$(GRT_ANTENNA)
	$(GRT_REROUTE)
	$(GRT_ANTENNA)2
	$(GRT_REROUTE)2
	$(GRT_REPAIR_TIMING)3
	$(call fingerprint,$(DPE_RESULTS)/5_1_grt.odb,5_1_grt)

$(DPE_RESULTS)/5_route.odb: | $(DPE_RESULTS)/5_1_grt.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call fingerprint,$(DPE_RESULTS)/5_route.odb,5_route)

$(DPE_RESULTS)/6_final.gds: | $(DPE_RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds

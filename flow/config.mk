# dpe on IHP SG13G2, OpenROAD-flow-scripts design configuration
export DESIGN_NAME = dpe
export DESIGN_NICKNAME = dpe
export PLATFORM = ihp-sg13g2

export DPE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export DPE_FLOW = $(DPE_ROOT)/flow

# Macros and corners
# The SRAM views come from the PDK, whose Liberty gives A_DOUT a 0.064 pF load limit. The copy
# in the flow's platform folder has 6.4e-14 pF there, which stops the resizer.
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast

# Synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(DPE_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LINES 24
export SDC_FILE = $(DPE_ROOT)/constraints/dpe_flow.sdc
export SYNTH_SCRIPT = $(DPE_FLOW)/synth.tcl
# Synthesis maps against the slow corner, where setup is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 8333
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1

# A group of fewer than four flops keeps its enable muxes, since a gate (30.8 um2) would save
# little area there and add a sink to the clock tree.
export CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
# The macros take 1.852 mm2 (12 x 784.48 x 191.34 um plus 784.48 x 64.36 um) and the cells about
# 0.65 mm2 after scan and repair, so 52% utilization asks for 4.81 mm2 of core. At 3:2 that is
# about 2,690 x 1,790 um: three bank columns (2,353.44 um) with two 168 um vertical channels
# across, and the bands of macros.tcl upwards. The core is 2,690.40 x 1,791.72 um (5,605 sites
# by 474 rows, 4.820 mm2). The margin of 24.96 um in x and 26.46 um in y holds the supply ring
# and keeps the core's corner on the site, row and track grids.
export DIE_AREA = 0 0 2740.32 1844.64
export CORE_AREA = 24.96 26.46 2715.36 1818.18
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(DPE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(DPE_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(DPE_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(DPE_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(DPE_FLOW)/regions.tcl
# Depth in um of the cell-free areas at the vertical channels' mouths in the middle band
# (flow/macros.tcl); 0 leaves them out.
export DPE_MOUTH_KEEPOUT ?= 0
export TAPCELL_TCL = $(DPE_FLOW)/tapcell.tcl
export PDN_TCL = $(DPE_FLOW)/pdn.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DPE_FLOW)/scan_chains.tcl
export PRE_IO_PLACEMENT_TCL = $(DPE_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(DPE_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(DPE_FLOW)/place_repair.tcl
export PLACE_DENSITY = 0.48

# A smaller step than the stock 1.05 keeps the regions from diverging (GPL-0307). The first
# placement, without pins, takes it from GLOBAL_PLACEMENT_ARGS.
export MAX_PLACE_STEP_COEF = 1.01
export GLOBAL_PLACEMENT_ARGS = -max_phi_coef $(MAX_PLACE_STEP_COEF)
export GPL_ROUTABILITY_DRIVEN = 0

# The placer's timing-driven mode stops in its first resizing pass (RSZ-2008) while the unit
# regions exist. Scan alone does not stop it. Timing is repaired after legalization instead.
export GPL_TIMING_DRIVEN = 0

# Clock tree
-include $(DPE_FLOW)/cts.mk

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(DPE_FLOW)/route_pre.tcl

# Global-route parasitics come from flow/rc.tcl, a fit of each layer's resistance and capacitance
# to sign-off's extraction (scripts/rc_fit.py). With the platform's figures, nets over 0.1 pF
# carried 1.5 times the estimated load at sign-off's slow corner, Metal5 2.3 times, and setup read
# -0.19 ns at the global route against -1.61 ns at sign-off (run route-9); with the fit, the
# sum over those nets is within 1%, and nine in ten nets within 12 to 18%. The repair on the
# global route keeps that much margin on slew and capacitance.
export DPE_GRT_SLEW_MARGIN = 15
export DPE_GRT_CAP_MARGIN = 15

# A global route that keeps some overflow is written all the same, so that detailed routing and
# sign-off judge the whole layout. The overflow is read from the log (runs/).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_DETAIL_ROUTE_TCL = $(DPE_FLOW)/fill.tcl
export POST_DETAIL_ROUTE_TCL = $(DPE_FLOW)/route_post.tcl
# Antenna diodes go in on the global route (flow/grt_antenna.tcl), with a margin of 20% on the
# ratio for the detailed router's longer wires. After detailed routing the antennas are only
# checked (route_post.tcl): a repair there moved 681 cells and restarted the router (run route-5).
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export DPE_ANTENNA_MARGIN = 20
export MAX_REPAIR_ANTENNAS_ITER_DRT =

# The router's violations are written after every iteration, so that where they lie can be read
# while it runs. The other arguments are the flow's own.
export DETAILED_ROUTE_ARGS = -verbose 1 -drc_report_iter_step 1

# Fill without decap cells, whose Metal1 breaks the kit's M1.b spacing. Fill is placed before
# detailed routing so that the router sees the final rows.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

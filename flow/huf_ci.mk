# dpe_huf in CI: the patched sources' checks, and the early sign-off on their synthesis
HUF_SIGNOFF_CORES ?= 4
HUF_SIGNOFF_OUT ?= build/signoff
HUF_SRC ?= $(CURDIR)/build/huf/src
HUF_SYNTH = $(DPE_WORK)/results/ihp-sg13g2/dpe/huf/1_2_yosys.v

.PHONY: ci-huf-function ci-huf-synth ci-huf-early

ci-huf-function:
	signoff run signoff/dpe_huf.toml --only lock,design,bench,coverage,mutants -j $(HUF_SIGNOFF_CORES) \
	  --out $(HUF_SIGNOFF_OUT)/ci-huf-function

# Synthesis of the patched RTL into the flow variant huf, with the base's settings
# The file list is globbed by the shell, since make huf-src writes the sources after this file is read.
ci-huf-synth:
	test -n "$$(ls $(HUF_SRC)/rtl/*.sv)"
	$(ORFS) FLOW_VARIANT=huf VERILOG_FILES="$$(ls $(HUF_SRC)/rtl/*.sv | sort | tr '\n' ' ')" clean_synth
	$(ORFS) FLOW_VARIANT=huf VERILOG_FILES="$$(ls $(HUF_SRC)/rtl/*.sv | sort | tr '\n' ' ')" synth

# The early sign-off judges the stepping's constraints on that netlist. No taps are judged, since the
# ECO places no new design of its own.
ci-huf-early: ci-huf-synth
	signoff run signoff/dpe_huf.toml --early $(HUF_SYNTH) -j $(HUF_SIGNOFF_CORES) --out $(HUF_SIGNOFF_OUT)/ci-huf-early

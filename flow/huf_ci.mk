# dpe_huf in CI: the patched sources' checks, and the early sign-off on their synthesis
HUF_SIGNOFF_CORES ?= 4
HUF_SIGNOFF_OUT ?= build/signoff
HUF_SYNTH = $(DPE_WORK)/results/ihp-sg13g2/dpe/huf/1_2_yosys.v

.PHONY: ci-huf-function ci-huf-early

# Both run on the sources of one make huf-src, which CI runs first. Neither makes them again,
# since huf-src empties the folder that the other one is reading.
ci-huf-function:
	signoff run signoff/dpe_huf.toml --only lock,design,bench,coverage,mutants -j $(HUF_SIGNOFF_CORES) \
	  --out $(HUF_SIGNOFF_OUT)/ci-huf-function

# The early sign-off judges the stepping's constraints on the patched RTL's netlist, where no taps
# are judged.
ci-huf-early:
	$(MAKE) --no-print-directory -o huf-src huf-synth
	signoff run signoff/dpe_huf.toml --early $(HUF_SYNTH) -j $(HUF_SIGNOFF_CORES) --out $(HUF_SIGNOFF_OUT)/ci-huf-early

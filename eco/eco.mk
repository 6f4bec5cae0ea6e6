# dpe_huf: the hit-under-fill patches on copies of the frozen sources, and their synthesis
HUF_WORK ?= $(CURDIR)/build/huf
HUF_RTL_PATCH = $(CURDIR)/eco/dpe_huf_rtl.patch
HUF_TB_PATCH = $(CURDIR)/eco/dpe_huf_tb.patch
HUF_PATCH = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch

.PHONY: huf-src huf-synth

# Patches apply with no fuzz, so a frozen source that has moved under a patch stops the target
# instead of being patched at a guess.
huf-src:
	rm -rf $(HUF_WORK)/src
	mkdir -p $(HUF_WORK)/src
	cp -r rtl tb $(HUF_WORK)/src/
	$(HUF_PATCH) -d $(HUF_WORK)/src < $(HUF_RTL_PATCH)
	if [ -f $(HUF_TB_PATCH) ]; then $(HUF_PATCH) -d $(HUF_WORK)/src < $(HUF_TB_PATCH); fi

# The file list is globbed by the shell, since huf-src writes the sources after this file is read.
HUF_VERILOG = $$(ls $(HUF_WORK)/src/rtl/*.sv | sort | tr '\n' ' ')

# Incremental: the modules of the source files that the RTL patch leaves unchanged keep the base
# synthesis's netlist (scripts/huf_splice.py says why), so the base is synthesised first.
huf-synth: huf-src | $(DPE_RESULTS)/1_synth.odb
	$(ORFS) FLOW_VARIANT=huf VERILOG_FILES="$(HUF_VERILOG)" clean_synth
	$(ORFS) FLOW_VARIANT=huf VERILOG_FILES="$(HUF_VERILOG)" synth
	python3 scripts/huf_splice.py --base $(DPE_RESULTS)/1_2_yosys.v --patch $(HUF_RTL_PATCH) --rtl rtl \
	  $(DPE_WORK)/results/ihp-sg13g2/dpe/huf/1_2_yosys.v

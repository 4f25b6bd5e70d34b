# Gate-level checks: scan shift and four-state reset simulation of a netlist

CHECK_NETLIST ?= $(BUILD)/final.v
GATESIMS      := $(abspath build/gatesims$(GRADE_SUFFIX)$(if $(ECO),_$(ECO)))
GATESIM_CELLS := $(GATESIMS)/cells
KIT_MODELS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: check-scan check-xprop check-gatesim-faults gatesim-cells

# Run-time copy of the kit's RVT models, also under the LVT and SLVT cell
# names. Every flop and latch output gets a 10 ps delay, so a register whose
# clock passes more zero-delay gates than its neighbour's cannot capture the
# data launched at the same edge.
gatesim-cells:
	@ls $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v > /dev/null 2>&1 || \
		{ echo "FAIL no cell models in $(KIT_MODELS)"; exit 1; }
	@mkdir -p $(GATESIM_CELLS)
	@for model in $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v; do \
		for vt in R L SL; do \
			sed -E -e "s/^(module [A-Za-z0-9_]+_ASAP7_75t)_R\b/\1_$$vt/" \
				-e 's/^\tbuf \((QN?), int_fwire_/\tbuf #0.01 (\1, int_fwire_/' \
				$$model > $(GATESIM_CELLS)/$$(basename $$model .v)_$$vt.v || exit 1; \
		done; \
	done

check-scan: gatesim-cells
	bash tests/scan/run_scan.sh $(abspath $(CHECK_NETLIST)) $(GATESIMS)/scan $(GATESIM_CELLS)

check-xprop: gatesim-cells
	bash tests/xprop/run_xprop.sh $(abspath $(CHECK_NETLIST)) $(GATESIMS)/xprop $(GATESIM_CELLS)

# Both checks on netlists with a known fault, each of which must fail
check-gatesim-faults: gatesim-cells
	bash tests/scan/run_faults.sh $(abspath $(CHECK_NETLIST)) $(GATESIMS)/faults/scan $(GATESIM_CELLS)
	bash tests/xprop/run_faults.sh $(abspath $(CHECK_NETLIST)) $(GATESIMS)/faults/xprop $(GATESIM_CELLS)

# Tool command lines of a metal fix, included by its make file in eco/

# the fix's logic, mapped onto the spare types alone
$(FIX_DIR)/logic/inputs.sha256: FORCE
	$(call content_stamp,sha256sum $(FIX_HOME)/fix_logic.sv tools/fix_synth.tcl; \
	  echo NUM_SEGMENTS=$(NUM_SEGMENTS) $(FIX_CELLS); $(GATESYN) --version)

$(FIX_LOGIC_NETLIST): $(FIX_DIR)/logic/inputs.sha256
	FIX_CELLS="$(FIX_CELLS)" FIX_TOP=cfg_ignored_fix FIX_LOGIC=$(FIX_HOME)/fix_logic.sv FIX_NETLIST=$@ \
	  NUM_SEGMENTS=$(NUM_SEGMENTS) TMPDIR=/tmp $(GATESYN) tools/fix_synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }
	@cat $@.cells

# Equivalence of the fixed layout's netlist with the patched RTL. The
# spare flops that hold new registers take those registers' names in the
# checked copy, so that the synthesis hints pair them.
FIX_EQUIV_DIR := $(FIX_DIR)/equiv
FIX_EQUIV = $(PYTHON) tools/equiv.py --eqcheck $(EQCHECK) --top $(TOP) --reference $(FIX_SYNTH_DIR)/reference.v \
  --stages $(FIX_SYNTH_DIR)/stages --remove-port scan_out --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S) \
  --liberty $(call SS_CELL_LIBS,LVT RVT SLVT) $(SRAM_LIBS)

.PHONY: fix-equiv
fix-equiv: fix fix-synth
	@mkdir -p $(FIX_EQUIV_DIR)
	PLACED_DB=$(FIX_RESULTS)/6_final.odb PLACED_NETLIST=$(FIX_EQUIV_DIR)/netlist.v $(LAYPNR) -exit tools/export_netlist.tcl \
	  > $(FIX_EQUIV_DIR)/export.log 2>&1 || { tail -n 20 $(FIX_EQUIV_DIR)/export.log; exit 1; }
	$(FIX_EQUIV) --netlist $(FIX_EQUIV_DIR)/netlist.v --rename $(FIX_DIR)/registers.txt \
	  --names $(FIX_SYNTH_DIR)/tauranga_dre.v --work $(FIX_EQUIV_DIR)/run

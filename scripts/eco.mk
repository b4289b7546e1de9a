# release 1.1: the speed mask, as a patch on release 1.0's RTL and as an ECO
# on its routed top

ECO_DIR := $(BUILD)/eco
ECO_RTL := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(filter rtl/%,$(TOP_RTL)))
ECO_SYNTH := $(BUILD)/sos_top_eco/synth

.PHONY: eco-rtl synth-eco

# the patched copy of rtl/, rebuilt whenever the RTL or the patch changes
$(STAMPS)/eco-rtl: FORCE
	@$(STAMP) $@ $(TOP_RTL) eco/rtl.patch

$(ECO_DIR)/rtl/applied: $(STAMPS)/eco-rtl
	@rm -rf $(ECO_DIR)/rtl && mkdir -p $(ECO_DIR)/rtl
	cp $(filter rtl/%,$(TOP_RTL)) $(ECO_DIR)/rtl/
	patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_DIR) < eco/rtl.patch
	@touch $@

eco-rtl: $(ECO_DIR)/rtl/applied

# the 1.1 testbench, a patched copy of release 1.0's bench and its run script
ECO_TB_FILES := tb/sos_tb.sv tb/run_bench.sh

.PHONY: eco-tb sim-eco signoff-mutants-eco

$(STAMPS)/eco-tb: FORCE
	@$(STAMP) $@ $(ECO_TB_FILES) eco/tb.patch

$(ECO_DIR)/tb/applied: $(STAMPS)/eco-tb
	@rm -rf $(ECO_DIR)/tb && mkdir -p $(ECO_DIR)/tb
	cp $(ECO_TB_FILES) $(ECO_DIR)/tb/
	patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_DIR) < eco/tb.patch
	@touch $@

eco-tb: $(ECO_DIR)/tb/applied

# the 1.1 runs, as make sim runs release 1.0's
sim-eco: eco-rtl eco-tb
	VERILATOR="$(VERILATOR)" FOUR_STATE_SIM="$(SIM_FOUR_STATE_CMD)" bash $(ECO_DIR)/tb/run_bench.sh

# bench, coverage and mutants of the 1.1 top
signoff-mutants-eco: eco-rtl eco-tb
	$(SIGNOFF) run signoff/sos_top_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) \
	    --out $(SIGNOFF_OUT)/sos_top_eco_function

# the patched top synthesized as release 1.0's was, for the equivalence of the
# ECO and as the reference of its netlist patch
$(STAMPS)/synth-eco: $(ECO_DIR)/rtl/applied FORCE | tech
	@$(STAMP) $@ $(ECO_RTL) constraints/sos_top_func.sdc $(SYNTH_INPUTS)

$(ECO_SYNTH)/synth.v: $(STAMPS)/synth-eco
	@mkdir -p $(ECO_SYNTH)
	$(SYNTH_CMD) top sos_top out $(ECO_SYNTH) tech $(TECH_DIR) \
	    sdc constraints/sos_top_func.sdc threads $(SYNTH_THREADS) files "$(ECO_RTL)" blackbox sos_part \
	    > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	@cat $(ECO_SYNTH)/cell_counts.txt

synth-eco: $(ECO_SYNTH)/synth.v

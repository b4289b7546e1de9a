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

# Each planted fault of the 1.1 RTL must fail its run of the 1.1 bench with the
# message given (dots stand for spaces).
ECO_PLANTED := eco_choice_from_working_copy:mask_load:result.of.region.0: \
               eco_mask_on_update_only:mask_cases:result.of.region.2: \
               eco_mask_port_reset:reg_reset:SPEED_MASK.read.in.the.first.cycle.after.a.register.reset

.PHONY: sim-eco-planted

sim-eco-planted: eco-rtl eco-tb
	@failed=0; \
	for fault in $(ECO_PLANTED); do \
	    IFS=: read -r name test text <<< "$$fault"; \
	    folder=$(ECO_DIR)/planted/$$name; \
	    rm -rf $$folder && mkdir -p $$folder && cp -r $(ECO_DIR)/rtl $$folder/; \
	    patch -p1 --no-backup-if-mismatch --quiet -d $$folder < tests/cases/$$name.patch || exit 1; \
	    log=$$folder/bench/sos_tb.test=$$test.two.log; \
	    if BENCH_RTL=$$folder/rtl BENCH_BUILD=$$folder/bench bash $(ECO_DIR)/tb/run_bench.sh $$test > $$folder/bench.log 2>&1; then \
	        echo "sim-eco-planted: $$name passed $$test"; failed=1; \
	    elif ! grep -q "BENCH FAIL $$test .*$$text" $$log; then \
	        tail -5 $$folder/bench.log; echo "sim-eco-planted: $$name failed $$test for another reason"; failed=1; \
	    else \
	        grep -m 1 "BENCH FAIL $$test .*$$text" $$log | cut -c1-200; \
	    fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "sim-eco-planted: PASS (every planted fault fails its run)"; \
	else echo "sim-eco-planted: FAIL"; exit 1; fi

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

# the logic that the ECO adds, synthesized alone
ECO_PATCH := $(BUILD)/sos_top_eco/patch

$(STAMPS)/synth-eco-patch: FORCE | tech
	@$(STAMP) $@ eco/netlist_patch.sv eco/netlist_patch.sdc $(SYNTH_INPUTS)

$(ECO_PATCH)/synth.v: $(STAMPS)/synth-eco-patch
	@mkdir -p $(ECO_PATCH)
	$(SYNTH_CMD) top sos_mask_patch out $(ECO_PATCH) tech $(TECH_DIR) \
	    sdc eco/netlist_patch.sdc threads 1 files eco/netlist_patch.sv \
	    > $(ECO_PATCH)/synth.log 2>&1 || { tail -20 $(ECO_PATCH)/synth.log; exit 1; }
	@cat $(ECO_PATCH)/cell_counts.txt

# the patch as lists for the layout session
$(ECO_PATCH)/patch.tcl: $(ECO_PATCH)/synth.v $(ECO_SYNTH)/synth.v eco/netlist_taps.txt scripts/eco_patch.py scripts/netlist.py
	$(PYTHON_EXE) scripts/eco_patch.py --patch $(ECO_PATCH)/synth.v --reference $(ECO_SYNTH)/synth.v \
	    --taps eco/netlist_taps.txt --out $@

# the ECO on release 1.0's routed top
# It runs inside the final report of its own flow variant, whose start is a
# copy of the routed top, and which then writes the layout and its GDS.
TOP_ECO_RESULTS := $(abspath $(BUILD))/sos_top/results/$(FLOW_PLATFORM)/sos_top/eco
TOP_ECO_LOGS := $(abspath $(BUILD))/sos_top/logs/$(FLOW_PLATFORM)/sos_top/eco
TOP_ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/scripts/eco_mask.tcl ECO_MASK_SETUP_MARGIN=0.07 \
    ECO_PATCH_TCL=$(abspath $(ECO_PATCH))/patch.tcl
ECO_SCRIPTS := $(addprefix flow/scripts/,eco_mask.tcl eco_common.tcl top_parasitics.tcl top_channel.tcl \
    top_clock_groups.tcl top_clock_views.tcl)

.PHONY: top-eco top-eco-picture

$(STAMPS)/sos_top-eco-mask: $(ECO_PATCH)/patch.tcl FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.sdc $(ECO_PATCH)/patch.tcl $(ECO_SCRIPTS) flow/sos_top/config.mk

$(TOP_ECO_RESULTS)/6_final.gds: $(STAMPS)/sos_top-eco-mask
	@mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ECO_FLOW) do-6_report
	@grep -h "FLW-020[0-2]\|before the patch\|after the" $(TOP_ECO_LOGS)/6_report.log
	$(TOP_ECO_FLOW) do-gds

top-eco: top-final
	@$(MAKE) --no-print-directory $(TOP_ECO_RESULTS)/6_final.gds

# the south band with the ECO's cells picked out
ECO_PICTURE_AREA ?= 1750 0 3500 400

top-eco-picture: top-eco
	@test -n "$(PICTURE_EXE)" || { echo "top-eco-picture: PICTURE_EXE is not set"; exit 1; }
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_ECO_RESULTS)/6_final.def PICTURE_WIRES=0 \
	    PICTURE_HIGHLIGHT=$(TOP_ECO_RESULTS)/eco_cells.txt PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	    PICTURE_WIDTH=1000 PICTURE_PNG=runs/sos_top_eco_placed.png QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_EXE) -gui -no_init flow/scripts/picture.tcl

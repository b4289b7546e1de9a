# the project's own checks, beside the sign-off command
# Each prints a last line with PASS or FAIL and fails when it can't run.

CHECKS := $(BUILD)/own_checks
SIGNOFF_OUT := $(BUILD)/signoff
# seconds for one session of the layout tool
CHECK_TIMEOUT ?= 1800
LIB_DIR = $(PLATFORM_DIR)/lib
LEF_DIR = $(PLATFORM_DIR)/lef
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
LIBS_slow = $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib
LIBS_fast = $(LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(LIB_DIR)/$(SRAM)_fast_1p32V_m55C.lib
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS = $(TECH_DIR)/sg13g2_sram/verilog/$(SRAM).v \
              $(TECH_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CLOCK_GATE_MODEL := tb/models/sg13g2_slgcp_1.v
PART_FINAL = $(PART_RESULTS)/6_final
TOP_FINAL = $(TOP_RESULTS)/6_final

.PHONY: check-global-place check-global-place-planted equiv-part equiv-part-planted \
        check-latency check-scan check-reset check-reset-data check-flat-timing check-clock top-final-check top-final-check-planted \
        checks-planted signoff signoff-build signoff-part signoff-top drc-full-top cell-account worst-paths

# after global placement of the partition
# The flow goes on past an unmatched name, an unconstrained endpoint, an
# overlapping macro and a supply pin on no net, so these are checked here.
global_place_check = CHECK_INPUT=$(1) CHECK_SDC=$(2) CHECK_PLANT=$(3) CHECK_LIBS="$(LIBS_slow)" \
    timeout $(CHECK_TIMEOUT) $(OPENROAD_EXE) -exit -no_init -threads 1 scripts/check_global_place.tcl

check-global-place: part-global-place
	$(call global_place_check,$(PART_RESULTS)/3_3_place_gp.odb,$(PART_SDC),)

# each planted fault must fail for its own reason
GLOBAL_PLACE_FAULTS = tests/cases/gp_unmatched.sdc::sdc: \
                      tests/cases/gp_no_output_delay.sdc::endpoints: \
                      $(PART_SDC):tests/cases/gp_macro_overlap.tcl:macros: \
                      $(PART_SDC):tests/cases/gp_open_supply.tcl:supply:

check-global-place-planted: part-global-place
	@mkdir -p $(CHECKS)/planted
	@failed=0; \
	for fault in $(GLOBAL_PLACE_FAULTS); do \
	    IFS=: read -r sdc plant reason <<< "$$fault"; \
	    log=$(CHECKS)/planted/global_place_$$(basename $${plant:-$$sdc}).log; \
	    if $(call global_place_check,$(PART_RESULTS)/3_3_place_gp.odb,$$sdc,$$plant) > $$log 2>&1; then \
	        echo "check-global-place-planted: $${plant:-$$sdc} passed"; failed=1; \
	    elif ! grep -q "^global_place_check: $$reason" $$log; then \
	        tail -5 $$log; echo "check-global-place-planted: $${plant:-$$sdc} failed for another reason"; failed=1; \
	    else \
	        grep "^global_place_check: $$reason" $$log; \
	    fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "check-global-place-planted: PASS (every planted fault is caught)"; \
	else echo "check-global-place-planted: FAIL"; exit 1; fi

# equivalence of the globally placed partition with the RTL
equiv_netlist = NETLIST_SOURCE=$(PART_RESULTS)/3_3_place_gp.odb NETLIST_TARGET=$(1) NETLIST_PLANT=$(2) \
    $(OPENROAD_EXE) -exit -no_init -threads 1 scripts/write_netlist.tcl > $(1).log 2>&1 || { cat $(1).log; exit 1; }
equiv = $(EQUIV_CMD) --top sos_part --rtl "$(PART_RTL)" --netlist $(1) --stages $(PART_SYNTH)/stages \
    $(foreach lib,$(LIBS_slow),--lib $(lib)) --clock clk --const scan_en=0 --const test_mode=0 \
    --remove-port scan_out --budget 1800 --threads $(EQUIV_THREADS) --out $(2)

equiv-part: part-global-place
	@mkdir -p $(CHECKS)/equiv
	@$(call equiv_netlist,$(CHECKS)/equiv/sos_part_gp.v,)
	$(call equiv,$(CHECKS)/equiv/sos_part_gp.v,$(CHECKS)/equiv/sos_part)

equiv-part-planted: part-global-place
	@mkdir -p $(CHECKS)/equiv
	@$(call equiv_netlist,$(CHECKS)/equiv/sos_part_swapped.v,tests/cases/equiv_swapped_bits.tcl)
	@if $(call equiv,$(CHECKS)/equiv/sos_part_swapped.v,$(CHECKS)/equiv/swapped) > $(CHECKS)/equiv/swapped.log 2>&1; then \
	    cat $(CHECKS)/equiv/swapped.log; echo "equiv-part-planted: the swapped bits passed"; exit 1; \
	elif ! grep -q "NOT-EQUIVALENT" $(CHECKS)/equiv/swapped.log; then \
	    cat $(CHECKS)/equiv/swapped.log; echo "equiv-part-planted: failed for another reason"; exit 1; \
	else \
	    grep "^equiv:" $(CHECKS)/equiv/swapped.log | cut -c1-120; \
	    echo "equiv-part-planted: PASS (the swapped bits are found)"; \
	fi

# read latency in the partition's final netlist
LATENCY_LEFS = --lef $(LEF_DIR)/sg13g2_stdcell.lef --lef $(LEF_DIR)/$(SRAM).lef

check-latency:
	$(PYTHON_EXE) scripts/read_latency $(LATENCY_LEFS) $(PART_FINAL).v

# scan shift through every chain of the final netlists, in the order that the
# layout stitched
scan_shift = NETLIST_SIM="$(NETLIST_SIM)" $(PYTHON_EXE) scripts/scan_shift --liberty $(word 1,$(LIBS_slow)) \
    --clock clk --clock reg_clk --high rst_n --high reg_rst_n --high test_mode --high scan_en

check-scan:
	$(scan_shift) --top sos_top --def $(PART_FINAL).def --def $(TOP_FINAL).def \
	    --netlist $(PART_FINAL).v --netlist $(TOP_FINAL).v \
	    --model $(CLOCK_GATE_MODEL) $(foreach model,$(SRAM_MODELS),--model $(model)) --out $(CHECKS)/scan_shift

# control outputs after reset, in four states
reset_x = NETLIST_SIM="$(NETLIST_SIM)" $(PYTHON_EXE) scripts/reset_x $(foreach model,$(CELL_MODELS),--model $(model))

check-reset:
	$(reset_x) $(foreach model,$(SRAM_MODELS),--model $(model)) \
	    --netlist $(PART_FINAL).v --netlist $(TOP_FINAL).v --out $(CHECKS)/reset_x

# synchronized resets into logic, in the final netlists
# Each reset synchronizer's output is asserted at any phase of its clock, so
# beyond reset pins, and flops that it resets, it may reach only a flop whose
# value alone decides the outcome. cfg_ack decides whether an access that
# meets a core reset is acknowledged. Each reset_load flop opens the clock
# gates of registers that the core reset holds, so either of its values leaves
# them in reset. The register port reset closes the held registers' gate, so
# that the core, which can still take a withdrawn request for a few cycles,
# finds them unchanged. Each partition synchronizes the core reset again.
reset_data = $(PYTHON_EXE) scripts/reset_data --liberty $(word 1,$(LIBS_slow)) --liberty $(word 2,$(LIBS_slow)) \
    --scan-pin SCD
RESET_SOURCES_sos_part := --source 'u_reset_sync.stage[1]'
RESET_SOURCES_sos_top := --source 'u_reset_sync.stage[1]' --source 'u_regs.u_request_reset.stage[1]' \
    --source 'u_regs.u_port_reset.stage[1]' --liberty $(PART_VIEWS_DIR)/sos_part_slow.lib \
    --allow 'u_regs.u_request_reset.stage[1]=u_regs.cfg_ack*/D' \
    --allow 'u_reset_sync.stage[1]=u_regs.reset_load*/D' --allow 'u_reset_sync.stage[1]=u_seq.reset_load*/D' \
    --allow 'u_reset_sync.stage[1]=u_cf.reset_load*/D' --allow 'u_reset_sync.stage[1]=u_part*/rst_n' \
    --allow 'u_regs.u_port_reset.stage[1]=u_regs.u_held_gate.u_cell/GATE'

check-reset-data:
	@failed=0; \
	echo "reset_data, sos_part:"; \
	$(reset_data) --netlist $(PART_FINAL).v $(RESET_SOURCES_sos_part) || failed=1; \
	echo "reset_data, sos_top:"; \
	$(reset_data) --netlist $(TOP_FINAL).v $(RESET_SOURCES_sos_top) || failed=1; \
	[ $$failed -eq 0 ]

# flat timing and clock tree through the partitions
# Both levels' netlists and parasitics are those of their sign-off runs, which
# name each parasitics file after its corner's library.
PARASITICS_slow := slow_1p08V_125C
PARASITICS_fast := fast_1p32V_m40C
flat = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=constraints/sos_top_$(1).sdc FLAT_LIBS="$(LIBS_$(2))" \
    FLAT_NETLISTS="$(SIGNOFF_OUT)/sos_part/layout/final.v $(SIGNOFF_OUT)/sos_top/layout/final.v" \
    FLAT_TOP=sos_top FLAT_BLOCK=sos_part \
    FLAT_TOP_SPEF=$(SIGNOFF_OUT)/sos_top/parasitics/$(PARASITICS_$(2)).spef \
    FLAT_BLOCK_SPEF=$(SIGNOFF_OUT)/sos_part/parasitics/$(PARASITICS_$(2)).spef \
    timeout $(CHECK_TIMEOUT) $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) scripts/$(3).tcl > $(CHECKS)/flat/$(3)_$(1)_$(2).log 2>&1

check-flat-timing:
	@mkdir -p $(CHECKS)/flat
	@failed=0; \
	$(call flat,func,slow,flat_timing) || failed=1; \
	$(call flat,func,fast,flat_timing) || failed=1; \
	$(call flat,shift,slow,flat_timing) || failed=1; \
	$(call flat,shift,fast,flat_timing) || failed=1; \
	grep -h "^flat_timing" $(CHECKS)/flat/flat_timing_*.log | grep -v ": PASS$$"; \
	if [ $$failed -eq 0 ]; then echo "flat_timing: PASS (setup and hold in func and shift, slow and fast)"; \
	else echo "flat_timing: FAIL"; exit 1; fi

# the limits are the slow corner's, and the fast corner's arrivals are
# reported for the chip's balancing
check-clock:
	@mkdir -p $(CHECKS)/flat
	@$(call flat,func,slow,clock_tree) || failed=1; \
	$(call flat,func,fast,clock_tree) || failed=1; \
	for corner in slow fast; do \
	    echo "clock_tree, $$corner corner:"; \
	    grep -h "^clock_tree\|^clk\b\|^reg_clk\b" $(CHECKS)/flat/clock_tree_func_$$corner.log; \
	done; \
	[ -z "$$failed" ]

# the ten worst setup and hold paths of each level, on the sign-off runs'
# netlists and parasitics: the partition alone and the top through its
# partitions
worst_paths = WORST_LEVEL=$(1) FLAT_CORNER=$(2) FLAT_SDC=constraints/$(1)_func.sdc FLAT_LIBS="$(LIBS_$(2))" \
    FLAT_NETLISTS="$(SIGNOFF_OUT)/sos_part/layout/final.v $(if $(filter sos_top,$(1)),$(SIGNOFF_OUT)/sos_top/layout/final.v)" \
    FLAT_TOP=sos_top FLAT_BLOCK=sos_part \
    FLAT_TOP_SPEF=$(SIGNOFF_OUT)/sos_top/parasitics/$(PARASITICS_$(2)).spef \
    FLAT_BLOCK_SPEF=$(SIGNOFF_OUT)/sos_part/parasitics/$(PARASITICS_$(2)).spef \
    timeout $(CHECK_TIMEOUT) $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) scripts/worst_paths.tcl \
    > $(CHECKS)/flat/worst_paths_$(1)_$(2).log 2>&1

worst-paths:
	@mkdir -p $(CHECKS)/flat
	@failed=0; \
	for level in sos_part sos_top; do \
	    for corner in slow fast; do \
	        $(MAKE) --no-print-directory worst-paths-$$level-$$corner || failed=1; \
	    done; \
	done; \
	sed -n '/^worst_paths .*worst paths$$/,/^worst_paths .*: \(PASS\|FAIL\)/p' $(CHECKS)/flat/worst_paths_*.log; \
	[ $$failed -eq 0 ]

worst-paths-%:
	@$(call worst_paths,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) || \
	    { tail -5 $(CHECKS)/flat/worst_paths_$(word 1,$(subst -, ,$*))_$(word 2,$(subst -, ,$*)).log; exit 1; }

# planted inputs of the checks above that need no layout
checks-planted: tech
	@mkdir -p $(CHECKS)/planted
	@failed=0; \
	if $(PYTHON_EXE) scripts/read_latency $(LATENCY_LEFS) tests/cases/read_latency_extra_stage.v \
	        > $(CHECKS)/planted/read_latency.log 2>&1 || \
	        ! grep -q "reaches its interpolated sample after \[6\]" $(CHECKS)/planted/read_latency.log; then \
	    cat $(CHECKS)/planted/read_latency.log; echo "checks-planted: the extra read stage is not caught"; failed=1; \
	fi; \
	if $(scan_shift) --top scan_case --def tests/cases/scan_open_enable.def --netlist tests/cases/scan_open_enable.v \
	        --out $(CHECKS)/planted/scan_shift > $(CHECKS)/planted/scan_shift.log 2>&1 || \
	        ! grep -q "chain 1 of 4 flops gave [1-9]" $(CHECKS)/planted/scan_shift.log; then \
	    cat $(CHECKS)/planted/scan_shift.log; echo "checks-planted: the open scan enable is not caught"; failed=1; \
	fi; \
	if $(reset_x) --netlist tests/cases/reset_x_unreset_valid.v --out $(CHECKS)/planted/reset_x \
	        > $(CHECKS)/planted/reset_x.log 2>&1 || \
	        ! grep -q "res_valid is unknown in [1-9]" $(CHECKS)/planted/reset_x.log; then \
	    cat $(CHECKS)/planted/reset_x.log; echo "checks-planted: the unreset valid is not caught"; failed=1; \
	fi; \
	if $(reset_data) --netlist tests/cases/reset_data_state.v --source 'u_sync.stage[1]' \
	        > $(CHECKS)/planted/reset_data.log 2>&1 || \
	        ! grep -q "DATA state\$$_DFF_PN0_/D$$" $(CHECKS)/planted/reset_data.log; then \
	    cat $(CHECKS)/planted/reset_data.log; echo "checks-planted: the reset as a state flop's data is not caught"; failed=1; \
	fi; \
	grep -h "after \[6\]\|gave [1-9]\|is unknown in\|DATA" $(CHECKS)/planted/read_latency.log \
	    $(CHECKS)/planted/scan_shift.log $(CHECKS)/planted/reset_x.log $(CHECKS)/planted/reset_data.log; \
	if [ $$failed -eq 0 ]; then echo "checks-planted: PASS (the extra read stage, the open scan enable, the unreset valid and the reset as data are caught)"; \
	else echo "checks-planted: FAIL"; exit 1; fi

# placed cells by kind, from the final databases
cell_account = ACCOUNT_LEVEL=$(1) ACCOUNT_DB=$(2).odb ACCOUNT_SYNTH=$(3)/synth.v \
    timeout $(CHECK_TIMEOUT) $(OPENROAD_EXE) -exit -no_init -threads 1 scripts/cell_account.tcl

cell-account:
	@mkdir -p $(CHECKS)
	@failed=0; \
	$(call cell_account,sos_part,$(PART_FINAL),$(PART_SYNTH)) > $(CHECKS)/cell_account_sos_part.log 2>&1 || failed=1; \
	$(call cell_account,sos_top,$(TOP_FINAL),$(TOP_SYNTH)) > $(CHECKS)/cell_account_sos_top.log 2>&1 || failed=1; \
	grep -h "^cell_account" $(CHECKS)/cell_account_sos_part.log $(CHECKS)/cell_account_sos_top.log; \
	if [ $$failed -eq 0 ]; then echo "cell_account: PASS (every placed cell of both levels has a kind)"; \
	else echo "cell_account: FAIL"; exit 1; fi

# total power at the slow, typical and fast corners, on the activity of the
# sign-off power runs
# Those runs must also keep the parasitics of every corner, as a run of the
# parasitics and power checks together does. The partition goes first, since
# the block's figure counts each copy at the partition's own power.
.PHONY: power-corners
POWER_CORNERS := slow typ fast
PARASITICS_typ := typ_1p20V_25C
LIBS_typ = $(LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(LIB_DIR)/$(SRAM)_typ_1p20V_25C.lib
POWER_ACTIVITY_sos_part ?= $(SIGNOFF_OUT)/sos_part/activity/activity.tcl
POWER_ACTIVITY_sos_top ?= $(SIGNOFF_OUT)/sos_top/activity/activity.tcl
POWER_LIBS_sos_top = $(PART_VIEWS_DIR)/sos_part_CORNER.lib
power_corners = POWER_LEVEL=$(1) POWER_CORNERS="$(POWER_CORNERS)" POWER_ACTIVITY=$(POWER_ACTIVITY_$(1)) \
    POWER_NETLIST=$(SIGNOFF_OUT)/$(1)/layout/final.v POWER_SDC=constraints/$(1)_func.sdc \
    $(foreach corner,$(POWER_CORNERS),POWER_LIBS_$(corner)="$(LIBS_$(corner)) $(subst CORNER,$(corner),$(POWER_LIBS_$(1)))" \
        POWER_SPEF_$(corner)=$(SIGNOFF_OUT)/$(1)/parasitics/$(PARASITICS_$(corner)).spef) \
    POWER_RESULT=$(CHECKS)/power/$(1).txt $(2) \
    timeout $(CHECK_TIMEOUT) $(OPENROAD_EXE) -exit -no_init -threads 1 scripts/power_corners.tcl > $(CHECKS)/power/$(1).log 2>&1

power-corners:
	@mkdir -p $(CHECKS)/power
	@rm -f $(CHECKS)/power/sos_part.txt $(CHECKS)/power/sos_top.txt
	@failed=0; \
	$(call power_corners,sos_part,) || failed=1; \
	$(call power_corners,sos_top,POWER_BLOCK=sos_part POWER_BLOCK_RESULT=$(CHECKS)/power/sos_part.txt) || failed=1; \
	grep -h "^power_corners" $(CHECKS)/power/sos_part.log $(CHECKS)/power/sos_top.log; \
	if [ $$failed -eq 0 ]; then echo "power_corners: PASS (both levels and the block at $(POWER_CORNERS))"; \
	else echo "power_corners: FAIL"; exit 1; fi

# floorplan check of the final top
# The routed layout also has fill and decap cells in the channels, which the
# check would take for logic there, so it reads a copy of the DEF without
# them and with its component count corrected.
FINAL_FLOORPLAN = $(CHECKS)/floorplan
final_floorplan_def = count=$$({ grep -c '^ *- [^ ]* sg13g2_\(fill\|decap\)' $(TOP_FINAL).def || true; }) && \
    awk -v dropped=$$count ' \
        /^COMPONENTS [0-9]+ ;/ { $$2 -= dropped; inside = 1 } \
        /^END COMPONENTS/ { inside = 0 } \
        !(inside && $$1 == "-" && $$3 ~ /^sg13g2_(fill|decap)/)' $(TOP_FINAL).def \
        $(if $(2),| sed -f $(2)) > $(1)

top-final-check:
	@mkdir -p $(FINAL_FLOORPLAN)
	@$(call final_floorplan_def,$(FINAL_FLOORPLAN)/sos_top.def,)
	$(call check_floorplan,$(FINAL_FLOORPLAN)/sos_top.def,flow/sos_top/config.mk,$(TOP_LEFS))

# a synthesized gate moved into the central channel must fail the keep-outs
FINAL_FLOORPLAN_PLANT := tests/cases/floorplan_channel_gate.sed

top-final-check-planted:
	@mkdir -p $(FINAL_FLOORPLAN)
	@$(call final_floorplan_def,$(FINAL_FLOORPLAN)/planted.def,$(FINAL_FLOORPLAN_PLANT))
	@$(call final_floorplan_def,$(FINAL_FLOORPLAN)/unplanted.def,)
	@if cmp -s $(FINAL_FLOORPLAN)/planted.def $(FINAL_FLOORPLAN)/unplanted.def; then \
	    echo "top-final-check-planted: $(FINAL_FLOORPLAN_PLANT) changed nothing"; exit 1; \
	fi
	@rm -f $(FINAL_FLOORPLAN)/unplanted.def
	@if $(call check_floorplan,$(FINAL_FLOORPLAN)/planted.def,flow/sos_top/config.mk,$(TOP_LEFS)) \
	        > $(FINAL_FLOORPLAN)/planted.log 2>&1; then \
	    echo "top-final-check-planted: the gate in the central channel passed"; exit 1; \
	elif ! grep -q "^FAIL keepout: 1 problem: _[0-9]*_ (sg13g2_nand2_[0-9]*) in the central channel$$" \
	        $(FINAL_FLOORPLAN)/planted.log; then \
	    grep "^FAIL\|^FLOORPLAN" $(FINAL_FLOORPLAN)/planted.log | cut -c1-300; \
	    echo "top-final-check-planted: failed for another reason"; exit 1; \
	else \
	    grep "^FAIL keepout" $(FINAL_FLOORPLAN)/planted.log; \
	    echo "top-final-check-planted: PASS (the gate in the central channel is caught)"; \
	fi

# the top's die area, pins and pin order against release 1.1's, so that the
# block drops into the chip's floorplan unchanged
PINS_REFERENCE := tests/cases/sos_top_pins_1_1.tsv

.PHONY: check-pins check-pins-planted

check-pins:
	$(PYTHON_EXE) scripts/check_pins.py --def $(TOP_FINAL).def --reference $(PINS_REFERENCE)

# a copy of the reference with one pin moved by 1 um must fail
check-pins-planted:
	@mkdir -p $(CHECKS)/planted
	@sed '/\tcfg_ack\t/s/\t3827900,/\t3826900,/' $(PINS_REFERENCE) > $(CHECKS)/planted/pins_moved.tsv
	@if cmp -s $(PINS_REFERENCE) $(CHECKS)/planted/pins_moved.tsv; then \
	    echo "check-pins-planted: the pin was not moved"; exit 1; fi
	@if $(PYTHON_EXE) scripts/check_pins.py --def $(TOP_FINAL).def --reference $(CHECKS)/planted/pins_moved.tsv \
	        > $(CHECKS)/planted/pins.log 2>&1; then \
	    cat $(CHECKS)/planted/pins.log; echo "check-pins-planted: the moved pin passed"; exit 1; \
	elif ! grep -q "1 pins differ in direction, layer, shape or place, first \['cfg_ack'\]" $(CHECKS)/planted/pins.log; then \
	    cat $(CHECKS)/planted/pins.log; echo "check-pins-planted: failed for another reason"; exit 1; \
	else \
	    grep "pins differ" $(CHECKS)/planted/pins.log; echo "check-pins-planted: PASS (the moved pin is caught)"; \
	fi

# sign-off
# Every level is built to GDS, the sign-off command runs whole with the
# release bars on the partition and then on the top, and the own checks
# follow. A build that fails leaves the rest unjudged, since they would read
# older layouts.
SIGNOFF_BARS := --release
SIGNOFF_BUILD_TARGETS = all part-final part-views top-final
SIGNOFF_STEPS = signoff-part signoff-top check-withdrawn part-check top-check top-final-check top-final-check-planted \
                check-pins check-pins-planted \
                check-latency check-scan check-reset check-reset-data check-flat-timing check-clock cell-account worst-paths \
                check-spares check-spares-planted

signoff-build:
	$(MAKE) --no-print-directory $(SIGNOFF_BUILD_TARGETS)

signoff_verdict = if [ -f $(SIGNOFF_OUT)/$(1)/report.json ]; then \
    $(PYTHON_EXE) -c 'import json, sys; verdict = json.load(open(sys.argv[1]))["verdict"]; \
    print(f"signoff $(1): {verdict}"); sys.exit(verdict != "PASS")' $(SIGNOFF_OUT)/$(1)/report.json; \
    else echo "signoff $(1): the run left no report"; exit 1; fi

signoff-part:
	-$(SIGNOFF) run signoff/sos_part.toml $(SIGNOFF_BARS) --out $(SIGNOFF_OUT)/sos_part -j $(SIGNOFF_THREADS)
	@$(call signoff_verdict,sos_part)

signoff-top:
	-$(SIGNOFF) run signoff/sos_top.toml $(SIGNOFF_BARS) --out $(SIGNOFF_OUT)/sos_top -j $(SIGNOFF_THREADS)
	@$(call signoff_verdict,sos_top)

# the top's DRC with the kit's extra rules, which its sign-off run leaves out
# (the partition's plain sign-off runs them every time)
DRC_FULL := $(BUILD)/drc_full

drc-full-top:
	@mkdir -p $(DRC_FULL)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/sos_top.toml > $(DRC_FULL)/sos_top.toml
	@grep -q '^extra_rules = true$$' $(DRC_FULL)/sos_top.toml || { echo "drc-full-top: no extra_rules line to turn on"; exit 1; }
	-$(SIGNOFF) run $(DRC_FULL)/sos_top.toml --only drc --out $(DRC_FULL)/sos_top -j $(SIGNOFF_THREADS)
	@$(PYTHON_EXE) -c 'import json, sys; verdict = json.load(open(sys.argv[1]))["verdict"]; \
	    print(f"drc-full-top: {verdict}"); sys.exit(verdict not in ("PASS", "PARTIAL"))' $(DRC_FULL)/sos_top/report.json

signoff:
	@mkdir -p $(CHECKS)
	@summary=$(CHECKS)/signoff_summary.txt; : > $$summary; failed=0; \
	if $(MAKE) --no-print-directory signoff-build; then \
	    printf '%-26s %s\n' build PASS >> $$summary; \
	    for step in $(SIGNOFF_STEPS); do \
	        echo "signoff: $$step"; \
	        if $(MAKE) --no-print-directory $$step; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	        printf '%-26s %s\n' $$step $$result >> $$summary; \
	    done; \
	else \
	    failed=1; printf '%-26s %s\n' build "FAIL, nothing judged" >> $$summary; \
	fi; \
	echo; cat $$summary; \
	if [ $$failed -eq 0 ]; then echo "make signoff: PASS (sos_part and sos_top signed off, every own check passed)"; \
	else echo "make signoff: FAIL ($$failed failed)"; exit 1; fi

# layout flow of both levels on OpenROAD-flow-scripts

FLOW_PLATFORM := ihp-sg13g2
PART_RESULTS := $(abspath $(BUILD))/sos_part/results/$(FLOW_PLATFORM)/sos_part/base
PART_LOGS := $(abspath $(BUILD))/sos_part/logs/$(FLOW_PLATFORM)/sos_part/base
TOP_RESULTS := $(abspath $(BUILD))/sos_top/results/$(FLOW_PLATFORM)/sos_top/base
PART_SDC := constraints/sos_part_flow.sdc
TOP_SDC := constraints/sos_top_flow.sdc
PART_VIEWS_DIR := $(abspath $(BUILD))/sos_part/views
PART_CORNERS := slow typ fast
PART_VIEWS := $(PART_VIEWS_DIR)/sos_part.lef $(foreach corner,$(PART_CORNERS),$(PART_VIEWS_DIR)/sos_part_$(corner).lib)

# The netlist and its constraints enter as the flow's synthesis results, so
# the flow's own synthesis never runs. make is told that they are old (-o),
# and the restart points below remove the stages that a change makes stale.
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(BUILD))/$(1) \
    PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD_EXE=$(OPENROAD_EXE) \
    SYNTH_NETLIST_FILES=$(abspath $(2))/synth.v SDC_FILE=$(CURDIR)/$(3) \
    -o $(4)/1_2_yosys.v -o $(4)/1_2_yosys.sdc
PART_FLOW = $(call flow_make,sos_part,$(PART_SYNTH),$(PART_SDC),$(PART_RESULTS))
TOP_FLOW = $(call flow_make,sos_top,$(TOP_SYNTH),$(TOP_SDC),$(TOP_RESULTS)) PART_VIEWS=$(PART_VIEWS_DIR)

# restart points
# A new netlist or SDC restarts a level at the netlist's database, a new
# setting, floorplan script or partition view at the floorplan, a placement
# script at global placement, a clock script at the tree and a routing script
# at global routing.
FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,tracks.tcl fastroute.tcl scan_swap.tcl \
    part_macros.tcl part_pins.tcl rows.tcl part_pdn.tcl grid_check.tcl \
    top_macros.tcl top_rows.tcl top_pins.tcl top_pdn.tcl top_part_straps.tcl)
PLACE_SCRIPTS := $(addprefix flow/scripts/,scan_stitch.tcl spares.tcl part_global_placed.tcl top_regions.tcl \
    top_global_placed.tcl top_repeaters.tcl top_channel.tcl tie_merge.tcl fanout_tree.tcl top_resize.tcl)
CTS_SCRIPTS := $(addprefix flow/scripts/,cts_macros.tcl post_cts.tcl top_clock_trunk.tcl \
    top_clock_balance.tcl top_clock_groups.tcl top_clock_views.tcl top_post_cts.tcl)
ROUTE_SCRIPTS := $(addprefix flow/scripts/,part_antennas.tcl top_global_route.tcl decap.tcl)

# a level's stamps leave out the other level's own scripts
level_scripts = $(filter-out flow/scripts/$(if $(filter sos_part,$(1)),top,part)_%,$(2))

# level, synthesis folder, SDC, results, prerequisite and views of the floorplan
define restart_points
$(STAMPS)/$(1)-netlist: $(2)/synth.v FORCE
	@$$(STAMP) $$@ $(2)/synth.v $(3)

$(STAMPS)/$(1)-floorplan: $(5) FORCE
	@$$(STAMP) $$@ flow/$(1)/config.mk $$(call level_scripts,$(1),$$(FLOORPLAN_SCRIPTS)) $(6)

$(STAMPS)/$(1)-place: FORCE
	@$$(STAMP) $$@ $$(call level_scripts,$(1),$$(PLACE_SCRIPTS))

$(STAMPS)/$(1)-cts: FORCE
	@$$(STAMP) $$@ $$(call level_scripts,$(1),$$(CTS_SCRIPTS))

$(STAMPS)/$(1)-route: FORCE
	@$$(STAMP) $$@ $$(call level_scripts,$(1),$$(ROUTE_SCRIPTS))

$(4)/1_2_yosys.v: $(STAMPS)/$(1)-netlist $(STAMPS)/$(1)-floorplan $(STAMPS)/$(1)-place $(STAMPS)/$(1)-cts \
        $(STAMPS)/$(1)-route
	@mkdir -p $(4)
	@if ! cmp -s $(2)/synth.v $$@ || ! cmp -s $(3) $(4)/1_2_yosys.sdc; then \
	    cp $(2)/synth.v $$@; cp $(3) $(4)/1_2_yosys.sdc; rm -f $(4)/1_synth.odb; \
	fi
	@for point in floorplan:2_1_floorplan place:3_3_place_gp cts:4_1_cts route:5_1_grt; do \
	    if [ $(STAMPS)/$(1)-$$$${point%%:*} -nt $$@ ]; then rm -fv $(4)/$$$${point#*:}.odb; fi; \
	done
	@touch $$@
endef

$(eval $(call restart_points,sos_part,$(PART_SYNTH),$(PART_SDC),$(PART_RESULTS),,))
$(eval $(call restart_points,sos_top,$(TOP_SYNTH),$(TOP_SDC),$(TOP_RESULTS),part-views,$(PART_VIEWS)))

# The flow's finish stage merges the GDS again on every call, and the new file
# differs from the old in its dates alone. A later call, such as the
# hand-off's, would then give a GDS that no sign-off run has judged, so the
# merge runs only where the GDS is missing or older than the DEF.
finish_level = $(1) $(2)/6_report.log $(3)/6_final.v $(3)/6_final.sdc && \
    { [ -f $(3)/6_final.gds ] && [ $(3)/6_final.gds -nt $(3)/6_final.def ] || $(1) do-gds; }

# Electrical limits on the final extracted wires, one corner a session, with
# every miss printed. The planted test passes its own faults and log name.
ELECTRICAL_SCRIPTS := flow/scripts/electrical.tcl flow/scripts/limits.tcl

electrical_check = { failed=0; \
    for corner in slow fast; do \
        $(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/electrical.tcl REPORT_STAGE=6_final PARASITICS_SCRIPT=$(3) \
            RUN_LOG_NAME_STEM=$(4)_$$corner CORNERS=$$corner $(5) > /dev/null 2>&1 || failed=1; \
        grep -h "^MISS\|^FAIL\|^PASS\|^REPORT" $(2)/$(4)_$$corner.log; \
        grep -q "^PASS electrical" $(2)/$(4)_$$corner.log || failed=1; \
    done; \
    [ $$failed -eq 0 ]; }

# partition
PART_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

.PHONY: part-floorplan part-global-place part-place part-report part-cts part-route part-final part-picture part-check-antennas part-check-antennas-planted \
        part-routed-picture part-views \
        part-check part-check-planted

part-floorplan: $(PART_RESULTS)/1_2_yosys.v
	$(PART_FLOW) floorplan

part-global-place: part-floorplan
	$(PART_FLOW) $(PART_RESULTS)/3_3_place_gp.odb

part-place: part-floorplan
	$(PART_FLOW) place

part-report: part-place
	$(PART_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_report

part-cts: part-place
	$(PART_FLOW) cts
	@$(MAKE) --no-print-directory $(PART_LOGS)/4_cts_report.log

part-route: part-cts
	$(PART_FLOW) route
	@$(MAKE) --no-print-directory $(PART_LOGS)/5_route_report.log

# the eco runs inside the final report, which an edit of it starts again
$(STAMPS)/sos_part-eco: FORCE
	@$(STAMP) $@ $(addprefix flow/scripts/,part_eco.tcl eco_common.tcl part_parasitics.tcl)

part-final: part-route $(STAMPS)/sos_part-eco
	@if [ $(STAMPS)/sos_part-eco -nt $(PART_LOGS)/6_report.log ]; then rm -fv $(PART_LOGS)/6_report.log; fi
	$(call finish_level,$(PART_FLOW),$(PART_LOGS),$(PART_RESULTS))
	@$(MAKE) --no-print-directory $(PART_LOGS)/6_final_report.log $(PART_LOGS)/6_final_electrical.log

$(PART_LOGS)/6_final_electrical.log: $(PART_RESULTS)/6_final.odb $(ELECTRICAL_SCRIPTS) flow/scripts/part_parasitics.tcl
	@$(call electrical_check,$(PART_FLOW),$(PART_LOGS),part_parasitics.tcl,6_final_electrical,) > $@.part; \
	    status=$$?; cat $@.part; [ $$status -eq 0 ] && mv $@.part $@

# stage reports, one corner a session
$(PART_LOGS)/%_report.log: $(PART_RESULTS)/%.odb
	@for corner in slow fast; do \
	    $(PART_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/part_report.tcl REPORT_STAGE=$* \
	        RUN_LOG_NAME_STEM=$*_report_$$corner CORNERS=$$corner > /dev/null || exit 1; \
	done
	@grep -h "^REPORT" $(PART_LOGS)/$*_report_slow.log $(PART_LOGS)/$*_report_fast.log | tee $@

$(PART_RESULTS)/3_place.def: part-place
	DEF_SOURCE=$(PART_RESULTS)/3_place.odb DEF_TARGET=$@ \
	    $(OPENROAD_EXE) -exit -no_init -threads 1 flow/scripts/write_def.tcl

# the early sign-off check reads the placed partition
PART_EARLY_INPUT = $(PART_RESULTS)/3_place.def

# pictures stay under 300 KB, and the top's needs 3.5 um a pixel or less, or
# its cells are left out
part-picture: $(PART_RESULTS)/3_place.def
	@test -n "$(PICTURE_EXE)" || { echo "part-picture: PICTURE_EXE is not set"; exit 1; }
	PICTURE_LEFS="$(PART_LEFS)" PICTURE_DEF=$(PART_RESULTS)/3_place.def \
	    PICTURE_WIDTH=640 PICTURE_PNG=runs/sos_part_placed.png QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_EXE) -exit -no_init flow/scripts/picture.tcl

# The picture covers the die alone, so that the spare clusters can be
# outlined on it at the DEF's coordinates.
part-routed-picture: part-final
	@test -n "$(PICTURE_EXE)" || { echo "part-routed-picture: PICTURE_EXE is not set"; exit 1; }
	PICTURE_LEFS="$(PART_LEFS)" PICTURE_DEF=$(PART_RESULTS)/6_final.def PICTURE_WIRES=1 \
	    PICTURE_AREA="$$(awk '/^DIEAREA/ { print $$3 / 1000, $$4 / 1000, $$7 / 1000, $$8 / 1000; exit }' $(PART_RESULTS)/6_final.def)" \
	    PICTURE_WIDTH=560 PICTURE_PNG=runs/sos_part_routed.png QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_EXE) -exit -no_init flow/scripts/picture.tcl
	$(PYTHON_EXE) scripts/mark_picture.py --png runs/sos_part_routed.png --def $(PART_RESULTS)/6_final.def \
	    $(foreach lef,$(PART_LEFS),--lef $(lef))

# views for the top
# The views come from the routed partition. The timing models are written one
# corner a session, since with both corners loaded the fast model would take
# the slow clock-to-output. Each session writes the same abstract.
$(STAMPS)/sos_part-views: FORCE
	@$(STAMP) $@ flow/scripts/abstract.tcl flow/scripts/pin_antennas.tcl flow/scripts/part_parasitics.tcl \
	    $(PART_SDC) signoff/sos_part.toml

$(PART_VIEWS_DIR)/sos_part_%.lib: $(PART_RESULTS)/6_final.odb $(STAMPS)/sos_part-views
	$(PART_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$* \
	    CORNERS=$* ABSTRACT_SOURCE=6_final VIEWS_DIR=$(PART_VIEWS_DIR)

$(PART_VIEWS_DIR)/sos_part.lef: $(PART_VIEWS_DIR)/sos_part_slow.lib

$(PART_VIEWS_DIR)/sos_part.gds: $(PART_RESULTS)/6_final.gds
	cp $< $@

part-views: part-final
	@$(MAKE) --no-print-directory $(PART_VIEWS) $(PART_VIEWS_DIR)/sos_part.gds
	@grep -h "FLW-0070" $(PART_LOGS)/abstract_*.log
	@grep -h "FLW-0150" $(PART_LOGS)/abstract_slow.log

# antenna areas on the abstract's pins, read back in a fresh session
pin_antenna_check = CHECK_LEF=$(1) CHECK_LEFS="$(2)" CHECK_LAYOUT=$(3) CHECK_CONFIG=$(4) \
    $(OPENROAD_EXE) -exit -no_init -threads 1 scripts/check_pin_antennas.tcl

part-check-antennas: part-views
	$(call pin_antenna_check,$(PART_VIEWS_DIR)/sos_part.lef,$(PLATFORM_DIR)/lef/sg13g2_tech.lef,$(PART_RESULTS)/6_final.odb,signoff/sos_part.toml)

part-check-antennas-planted: tech
	@mkdir -p $(BUILD)/layout
	@if $(call pin_antenna_check,tests/cases/pin_antennas_bad.lef,$(PART_LEFS),tests/cases/pin_antennas_bad.def,signoff/sos_part.toml) \
	        > $(BUILD)/layout/pin_antennas_planted.log 2>&1; then \
	    cat $(BUILD)/layout/pin_antennas_planted.log; echo "part-check-antennas-planted: the bad abstract passed"; exit 1; \
	elif ! grep -q "FAIL pin_antennas" $(BUILD)/layout/pin_antennas_planted.log; then \
	    cat $(BUILD)/layout/pin_antennas_planted.log; echo "part-check-antennas-planted: failed for another reason"; exit 1; \
	else \
	    grep "FAIL pin_antennas" $(BUILD)/layout/pin_antennas_planted.log; \
	    echo "part-check-antennas-planted: the bad abstract is caught"; \
	fi

# floorplan check
# the check reads the legalized placement, since global placement still lets
# cells stand in the macros' halos
check_floorplan = CHECK_INPUT=$(1) CHECK_CONFIG=$(2) CHECK_LEFS="$(3)" \
    $(OPENROAD_EXE) -exit -no_init -threads 1 scripts/check_floorplan.tcl

part-check: part-place
	$(call check_floorplan,$(PART_RESULTS)/3_place.odb,flow/sos_part/config.mk,$(PART_LEFS))

part-check-planted: tech
	@mkdir -p $(BUILD)/layout
	@if $(call check_floorplan,tests/cases/floorplan_flipped_macro.def,flow/sos_part/config.mk,$(PART_LEFS)) \
	        > $(BUILD)/layout/check_planted.log 2>&1; then \
	    cat $(BUILD)/layout/check_planted.log; echo "part-check-planted: the flipped macro passed"; exit 1; \
	elif ! grep -q "FAIL orientation" $(BUILD)/layout/check_planted.log; then \
	    cat $(BUILD)/layout/check_planted.log; echo "part-check-planted: failed for another reason"; exit 1; \
	else \
	    grep "FAIL orientation" $(BUILD)/layout/check_planted.log; \
	    echo "part-check-planted: the flipped macro is caught"; \
	fi

# top
TOP_LEFS = $(PART_LEFS) $(PART_VIEWS_DIR)/sos_part.lef

.PHONY: top-floorplan top-place top-report top-picture top-check

top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

top-report: top-place
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_report

$(TOP_RESULTS)/3_place.def: top-place
	DEF_SOURCE=$(TOP_RESULTS)/3_place.odb DEF_TARGET=$@ \
	    $(OPENROAD_EXE) -exit -no_init -threads 1 flow/scripts/write_def.tcl

top-picture: $(TOP_RESULTS)/3_place.def
	@test -n "$(PICTURE_EXE)" || { echo "top-picture: PICTURE_EXE is not set"; exit 1; }
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_RESULTS)/3_place.def \
	    PICTURE_WIDTH=1100 PICTURE_PNG=runs/sos_top_placed.png QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_EXE) -exit -no_init flow/scripts/picture.tcl

top-check: top-place
	$(call check_floorplan,$(TOP_RESULTS)/3_place.odb,flow/sos_top/config.mk,$(TOP_LEFS))

TOP_LOGS := $(abspath $(BUILD))/sos_top/logs/$(FLOW_PLATFORM)/sos_top/base

.PHONY: top-cts top-route top-final top-routed-picture top-congestion-picture top-check-electrical-planted

top-cts: top-place
	$(TOP_FLOW) cts
	@$(MAKE) --no-print-directory $(TOP_LOGS)/4_cts_report.log $(TOP_LOGS)/4_cts_clock.log

top-route: top-cts
	$(TOP_FLOW) route

# the eco runs inside the final report, which an edit of it starts again
$(STAMPS)/sos_top-eco: FORCE
	@$(STAMP) $@ $(addprefix flow/scripts/,top_eco.tcl eco_common.tcl limits.tcl top_parasitics.tcl \
	    top_clock_groups.tcl top_clock_views.tcl top_channel.tcl)

top-final: top-route $(STAMPS)/sos_top-eco
	@if [ $(STAMPS)/sos_top-eco -nt $(TOP_LOGS)/6_report.log ]; then rm -fv $(TOP_LOGS)/6_report.log; fi
	$(call finish_level,$(TOP_FLOW),$(TOP_LOGS),$(TOP_RESULTS))
	@$(MAKE) --no-print-directory $(TOP_LOGS)/6_final_report.log $(TOP_LOGS)/6_final_clock.log \
	    $(TOP_LOGS)/6_final_electrical.log

$(TOP_LOGS)/6_final_electrical.log: $(TOP_RESULTS)/6_final.odb $(ELECTRICAL_SCRIPTS) flow/scripts/top_parasitics.tcl
	@$(call electrical_check,$(TOP_FLOW),$(TOP_LOGS),top_parasitics.tcl,6_final_electrical,) > $@.part; \
	    status=$$?; cat $@.part; [ $$status -eq 0 ] && mv $@.part $@

# Two planted faults on the routed top must each stop the check: a result pin
# loaded with 0.5 pF and a score map read data net with six large buffers on
# it. The check needs the routed top, so it stays out of CI.
top-check-electrical-planted:
	@test -f $(TOP_RESULTS)/6_final.odb || \
	    { echo "top-check-electrical-planted: no routed top, which make top-final builds"; exit 1; }
	@mkdir -p $(BUILD)/layout
	@if $(call electrical_check,$(TOP_FLOW),$(TOP_LOGS),top_parasitics.tcl,6_final_electrical_planted,\
	        ELECTRICAL_PLANT=$(CURDIR)/tests/cases/electrical_overload.tcl) > $(BUILD)/layout/electrical_planted.log 2>&1; then \
	    cat $(BUILD)/layout/electrical_planted.log; echo "top-check-electrical-planted: the planted overloads passed"; exit 1; \
	elif ! grep -q "^MISS 6_final slow capacitance net res_data\[0\] " $(BUILD)/layout/electrical_planted.log || \
	        ! grep -q "^MISS 6_final slow sram_load net .* pin u_num_map.u_macro/A_DOUT\[0\] " $(BUILD)/layout/electrical_planted.log; then \
	    cat $(BUILD)/layout/electrical_planted.log; echo "top-check-electrical-planted: failed for another reason"; exit 1; \
	else \
	    grep "^MISS 6_final slow .*res_data\[0\]\|^MISS 6_final slow sram_load" $(BUILD)/layout/electrical_planted.log; \
	    echo "top-check-electrical-planted: the planted overloads are caught"; \
	fi

# stage reports, one corner a session
$(TOP_LOGS)/%_report.log: $(TOP_RESULTS)/%.odb flow/scripts/top_report.tcl flow/scripts/top_parasitics.tcl
	@for corner in slow fast; do \
	    $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_report.tcl REPORT_STAGE=$* \
	        RUN_LOG_NAME_STEM=$*_report_$$corner CORNERS=$$corner > /dev/null || exit 1; \
	done
	@grep -h "^REPORT" $(TOP_LOGS)/$*_report_slow.log $(TOP_LOGS)/$*_report_fast.log | tee $@

# insertion and skew measured flat, one corner a session; the slow corner is
# held to the limits
$(TOP_LOGS)/%_clock.log: $(TOP_RESULTS)/%.odb flow/scripts/top_clock_report.tcl flow/scripts/top_parasitics.tcl
	@for corner in fast slow; do \
	    $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_clock_report.tcl REPORT_STAGE=$* \
	        RUN_LOG_NAME_STEM=$*_clock_$$corner CORNERS=$$corner \
	        $$([ $$corner = slow ] || echo CLOCK_LIMITS=) > /dev/null; \
	    status=$$?; \
	    grep -h "^corner\|^FAIL\|^PASS" $(TOP_LOGS)/$*_clock_$$corner.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done > $@.part
	@mv $@.part $@
	@cat $@

# The picture covers the die alone, so that the spare clusters can be
# outlined on it at the DEF's coordinates.
top-routed-picture: top-final
	@test -n "$(PICTURE_EXE)" || { echo "top-routed-picture: PICTURE_EXE is not set"; exit 1; }
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_WIRES=1 \
	    PICTURE_AREA="$$(awk '/^DIEAREA/ { print $$3 / 1000, $$4 / 1000, $$7 / 1000, $$8 / 1000; exit }' $(TOP_RESULTS)/6_final.def)" \
	    PICTURE_WIDTH=900 PICTURE_PNG=runs/sos_top_routed.png QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_EXE) -exit -no_init flow/scripts/picture.tcl
	$(PYTHON_EXE) scripts/mark_picture.py --png runs/sos_top_routed.png --def $(TOP_RESULTS)/6_final.def \
	    $(foreach lef,$(TOP_LEFS),--lef $(lef))

# the global router's overflow over the top's floorplan
top-congestion-picture: top-final
	$(PYTHON_EXE) scripts/congestion_map.py --def $(TOP_RESULTS)/6_final.def \
	    --report $(abspath $(BUILD))/sos_top/reports/$(FLOW_PLATFORM)/sos_top/base/congestion.rpt \
	    --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef --lef $(PART_VIEWS_DIR)/sos_part.lef \
	    --png $(BUILD)/sos_top_congestion.png

FLOW_TARGETS += part-place top-place
CI_FLOW_TARGETS += part-check part-check-planted part-check-antennas-planted

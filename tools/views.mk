# Hand-off views of each stepping: laypnr writes them from the stepping's routed layout, one view a session

STA := sta
STEPPING ?= 111
VIEWS_ROOT ?= $(BUILD)/views
VIEWS_CORNERS := slow typ fast
VIEWS_RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
VIEWS_THREADS ?= 4
VIEWS_TIMEOUT ?= 1800

# Steppings
# The first is the flow's routed database. The second is the ECO's, whose make include provides the target
# eco and leaves its layout in build/eco/final.
ECO_FINAL ?= $(BUILD)/eco/final
views_period_111 := 9.009
views_final_111 ?= $(PNR_FINAL)
views_layout_111 ?= $(PNR_DIR)/9_finish.odb
views_period_115 := 8.695
views_final_115 ?= $(ECO_FINAL)
views_layout_115 ?= $(ECO_FINAL)/$(TOP).def
views_builder_115 ?= eco

views_files = $(addprefix $(VIEWS_ROOT)/$(1)/$(TOP),.gds .lef .v .pg.v _nom.spef _func.sdc _shift.sdc \
	$(foreach corner,$(VIEWS_CORNERS),_$(corner).lib))

.PHONY: views views-111 views-115 views-check views-check-111 views-check-115
views: views-$(STEPPING)
views-check: views-check-$(STEPPING)
views-111: $(call views_files,111)
views-115: $(call views_files,115)

# $(call views_run,STEPPING,LOG,ENVIRONMENT)
define views_run
	@mkdir -p $(VIEWS_ROOT)/$(1) $(VIEWS_ROOT)/work/$(1)/logs
	$(3) PNR_DIR=$(VIEWS_ROOT)/work/$(1) PERIOD=$(views_period_$(1)) VIEWS_DIR=$(VIEWS_ROOT)/$(1) \
		VIEWS_LAYOUT=$(views_layout_$(1)) VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) \
		timeout $(VIEWS_TIMEOUT) $(LAYPNR) -threads $(VIEWS_THREADS) -no_splash -exit flow/views.tcl \
		> $(VIEWS_ROOT)/work/$(1)/logs/$(2).log 2>&1 || { tail -n 30 $(VIEWS_ROOT)/work/$(1)/logs/$(2).log; exit 1; }
	@grep -E '^(abstract|netlist)' $(VIEWS_ROOT)/work/$(1)/logs/$(2).log || true
endef

# The stamp holds the hashes of the view script and constraints and the stepping's settings. The final DEF
# of the stepping stands for its layout, since the flow and the ECO write it last.
VIEWS_SCRIPTS := flow/views.tcl $(PNR_COMMON) $(filter %.sdc,$(PNR_SDC)) $(CONSTRAINTS).common.sdc

.PRECIOUS: $(VIEWS_ROOT)/work/%/inputs.sha256
$(VIEWS_ROOT)/work/%/inputs.sha256: FORCE
	$(call content_stamp,$(VIEWS_SCRIPTS),stepping=$* period=$(views_period_$*) layout=$(views_layout_$*) rules=$(VIEWS_RCX_RULES) "$(shell $(LAYPNR) --version)")

VIEWS_INPUTS = $$(views_final_$$*)/$(TOP).def $(VIEWS_ROOT)/work/%/inputs.sha256 | $$(views_builder_$$*)

$(VIEWS_ROOT)/%/$(TOP).lef: $(VIEWS_INPUTS)
	$(call views_run,$*,lef,PNR_CORNERS=slow PNR_VIEW=lef)

$(VIEWS_ROOT)/%/$(TOP).v $(VIEWS_ROOT)/%/$(TOP).pg.v: $(VIEWS_INPUTS)
	$(call views_run,$*,netlist,PNR_CORNERS=slow PNR_VIEW=netlist)

$(VIEWS_ROOT)/%/$(TOP)_nom.spef: $(VIEWS_INPUTS)
	$(call views_run,$*,spef,PNR_CORNERS=slow PNR_VIEW=spef)

# Timing models, one corner a session
$(VIEWS_ROOT)/%/$(TOP)_slow.lib: $(VIEWS_ROOT)/%/$(TOP)_nom.spef $(VIEWS_INPUTS)
	$(call views_run,$*,lib_slow,PNR_CORNERS=slow PNR_VIEW=lib)

$(VIEWS_ROOT)/%/$(TOP)_typ.lib: $(VIEWS_ROOT)/%/$(TOP)_nom.spef $(VIEWS_INPUTS)
	$(call views_run,$*,lib_typ,PNR_CORNERS=typ PNR_VIEW=lib)

$(VIEWS_ROOT)/%/$(TOP)_fast.lib: $(VIEWS_ROOT)/%/$(TOP)_nom.spef $(VIEWS_INPUTS)
	$(call views_run,$*,lib_fast,PNR_CORNERS=fast PNR_VIEW=lib)

# GDS and constraints as the stepping wrote them
# A functional SDC whose core clock is not the stepping's period stops the views, and so does an SDC whose
# case analysis differs from that of its mode's constraints.
VIEWS_CASE_CHECK := scripts/check_case_analysis.py

$(VIEWS_ROOT)/%/$(TOP).gds: $$(views_final_$$*)/$(TOP).gds | $$(views_builder_$$*)
	@mkdir -p $(@D)
	cp -p $< $@

$(VIEWS_ROOT)/%/$(TOP)_func.sdc: $$(views_final_$$*)/$(TOP)_func.sdc $(VIEWS_CASE_CHECK) | $$(views_builder_$$*)
	@mkdir -p $(@D)
	awk -v wanted=$(views_period_$*) '$$1 == "create_clock" && $$3 == "clk_core" { found = $$5 } \
		END { if (found + 0 != wanted + 0) { print FILENAME ": clk_core period " found " ns, not " wanted; exit 1 } }' $<
	python3 $(VIEWS_CASE_CHECK) $< $(CONSTRAINTS).func.sdc $(CONSTRAINTS).common.sdc
	cp -p $< $@

$(VIEWS_ROOT)/%/$(TOP)_shift.sdc: $$(views_final_$$*)/$(TOP)_shift.sdc $(VIEWS_CASE_CHECK) | $$(views_builder_$$*)
	@mkdir -p $(@D)
	python3 $(VIEWS_CASE_CHECK) $< $(CONSTRAINTS).shift.sdc $(CONSTRAINTS).common.sdc
	cp -p $< $@

# Timing model against the layout
# One corner's model in a one-instance wrapper and the routed netlist with the same parasitics, on port
# paths of every interface. The slow corner is checked unless VIEWS_CHECK_CORNER names another.
VIEWS_CHECK_CORNER ?= slow
views_cells_slow := slow_1p08V_125C
views_srams_slow := slow_1p08V_125C
views_cells_typ := typ_1p20V_25C
views_srams_typ := typ_1p20V_25C
views_cells_fast := fast_1p32V_m40C
views_srams_fast := fast_1p32V_m55C
VIEWS_CHECK_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(views_cells_$(VIEWS_CHECK_CORNER)).lib \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(views_srams_$(VIEWS_CHECK_CORNER)).lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$(views_srams_$(VIEWS_CHECK_CORNER)).lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(views_srams_$(VIEWS_CHECK_CORNER)).lib
VIEWS_MODEL ?= $(VIEWS_ROOT)/$*/$(TOP)_$(VIEWS_CHECK_CORNER).lib

views-check-111 views-check-115: views-check-%: $(VIEWS_ROOT)/%/$(TOP)_$(VIEWS_CHECK_CORNER).lib $(VIEWS_ROOT)/%/$(TOP).pg.v \
		$(VIEWS_ROOT)/%/$(TOP)_nom.spef
	@mkdir -p $(VIEWS_ROOT)/work/$*/logs
	COMPARE_MODEL=$(VIEWS_MODEL) COMPARE_NETLIST=$(VIEWS_ROOT)/$*/$(TOP).pg.v COMPARE_SPEF=$(VIEWS_ROOT)/$*/$(TOP)_nom.spef \
		COMPARE_LIBS="$(VIEWS_CHECK_LIBS)" COMPARE_PERIOD=$(views_period_$*) \
		COMPARE_REPORT=$(VIEWS_ROOT)/work/$*/compare_$(VIEWS_CHECK_CORNER).rpt \
		timeout 1200 $(STA) -no_splash -threads $(VIEWS_THREADS) -exit scripts/compare_views.tcl \
		> $(VIEWS_ROOT)/work/$*/logs/compare_$(VIEWS_CHECK_CORNER).log 2>&1; status=$$?; \
	report=$(VIEWS_ROOT)/work/$*/compare_$(VIEWS_CHECK_CORNER).rpt; \
	cat $$report 2>/dev/null || tail -n 20 $(VIEWS_ROOT)/work/$*/logs/compare_$(VIEWS_CHECK_CORNER).log; \
	grep -q '^COMPARE PASS' $$report 2>/dev/null && [ $$status -eq 0 ]

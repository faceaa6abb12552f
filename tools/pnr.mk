# Layout stages: laypnr runs one script of flow/ per stage, each from the database of the stage before

LAYPNR := laypnr
KLAYOUT := klayout
OPENROAD := openroad

PNR_DIR := $(BUILD)/pnr
PNR_FINAL := $(PNR_DIR)/final
PNR_NETLIST := $(SYNTH_NETLIST)
PNR_MODES := func shift
PNR_SDC ?= $(foreach mode,$(PNR_MODES),$(mode) $(CONSTRAINTS).$(mode).sdc)
PNR_THREADS ?= $(THREADS)
PNR_TIMEOUT ?= 7200
PNR_COMMON := flow/common.tcl tools/pnr_hooks.tcl
PNR_HOOKS := tools/pnr_hooks.tcl
LAYOUT_NETLIST ?= $(PNR_FINAL)/$(TOP).v

export PNR_DIR PNR_NETLIST PNR_SDC PNR_HOOKS PERIOD

.PHONY: floorplan scan grid place cts route finish gds pnr-images
floorplan: $(PNR_DIR)/3_grid.odb
scan: $(PNR_DIR)/2_scan.odb
grid: $(PNR_DIR)/3_grid.odb
place: $(PNR_DIR)/4_place.odb
cts: $(PNR_DIR)/5_cts.odb
route: $(PNR_DIR)/8_fill.odb
finish gds: $(PNR_FINAL)/$(TOP).gds

# $(call pnr_run,SCRIPT,LOG,ENVIRONMENT)
define pnr_run
	@mkdir -p $(PNR_DIR)/logs
	$(3) timeout $(PNR_TIMEOUT) $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit $(1) > $(PNR_DIR)/logs/$(2).log 2>&1 \
		|| { tail -n 30 $(PNR_DIR)/logs/$(2).log; exit 1; }
	@grep -E '^(tns|wns|worst slack|Design area)' $(PNR_DIR)/logs/$(2).log || true
endef

# $(call pnr_script,SCRIPT,LOG,ENVIRONMENT) runs a script of the project's on one thread, outside the stages
define pnr_script
	$(3) timeout 900 $(LAYPNR) -threads 1 -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }
endef

# $(call pnr_write_def,DATABASE,DEF,LOG) writes a database out as DEF
pnr_write_def = $(call pnr_script,scripts/write_def.tcl,$(3),DEF_DB=$(1) DEF_OUT=$(2))

# Each stage's stamp holds the hashes of its script and of what it reads besides the previous database.
$(PNR_DIR)/stamps/1_floorplan.sha256: $(PNR_NETLIST) FORCE
	$(call content_stamp,flow/floorplan.tcl flow/pins.tcl $(PNR_COMMON) $(PNR_NETLIST) $(filter %.sdc,$(PNR_SDC)) $(CONSTRAINTS).common.sdc,period=$(PERIOD) "$(shell $(LAYPNR) --version)")

$(PNR_DIR)/stamps/4_place.sha256: FORCE
	$(call content_stamp,flow/place.tcl flow/spares.tcl $(PNR_COMMON),period=$(PERIOD))

$(PNR_DIR)/stamps/%.sha256: FORCE
	$(call content_stamp,flow/$(lastword $(subst _, ,$*)).tcl $(PNR_COMMON),period=$(PERIOD))

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/stamps/1_floorplan.sha256
	$(call pnr_run,flow/floorplan.tcl,1_floorplan)

$(PNR_DIR)/2_scan.odb: $(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/stamps/2_scan.sha256
	$(call pnr_run,flow/scan.tcl,2_scan)

$(PNR_DIR)/3_grid.odb: $(PNR_DIR)/2_scan.odb $(PNR_DIR)/stamps/3_grid.sha256
	$(call pnr_run,flow/grid.tcl,3_grid)

$(PNR_DIR)/4_place.odb: $(PNR_DIR)/3_grid.odb $(PNR_DIR)/stamps/4_place.sha256
	$(call pnr_run,flow/place.tcl,4_place)

$(PNR_DIR)/5_cts.odb: $(PNR_DIR)/4_place.odb $(PNR_DIR)/stamps/5_cts.sha256
	$(call pnr_run,flow/cts.tcl,5_cts)

$(PNR_DIR)/6_groute.odb: $(PNR_DIR)/5_cts.odb $(PNR_DIR)/stamps/6_groute.sha256
	$(call pnr_run,flow/groute.tcl,6_groute)

$(PNR_DIR)/7_droute.odb: $(PNR_DIR)/6_groute.odb $(PNR_DIR)/stamps/7_droute.sha256
	$(call pnr_run,flow/droute.tcl,7_droute)

$(PNR_DIR)/8_fill.odb: $(PNR_DIR)/7_droute.odb $(PNR_DIR)/stamps/8_fill.sha256
	$(call pnr_run,flow/fill.tcl,8_fill)

# Final database, DEF, netlist, parasitics and constraints, then the GDS merged from the kit's cells and SRAMs
$(PNR_FINAL)/$(TOP).def: $(PNR_DIR)/8_fill.odb $(PNR_DIR)/stamps/9_finish.sha256
	$(call pnr_run,flow/finish.tcl,9_finish)

$(PNR_FINAL)/$(TOP).v $(PNR_FINAL)/$(TOP).spef $(foreach mode,$(PNR_MODES),$(PNR_FINAL)/$(TOP)_$(mode).sdc): $(PNR_FINAL)/$(TOP).def

$(PNR_FINAL)/$(TOP).gds: $(PNR_FINAL)/$(TOP).def flow/merge_gds.py
	timeout 1800 $(KLAYOUT) -zz -rd def_file=$< -rd gds_file=$@ -r flow/merge_gds.py > $(PNR_DIR)/logs/9_gds.log 2>&1 \
		|| { tail -n 30 $(PNR_DIR)/logs/9_gds.log; exit 1; }
	@tail -n 3 $(PNR_DIR)/logs/9_gds.log

# Pictures of every stage that has been built
pnr-images:
	for def in $(wildcard $(PNR_DIR)/*.def); do \
		IMAGE_DEF=$$def IMAGE_PNG=$${def%.def}.png QT_QPA_PLATFORM=offscreen \
			timeout 600 $(OPENROAD) -no_init -exit flow/image.tcl > $${def%.def}.image.log 2>&1 || exit 1; \
	done

# Timing ECO of the 115 MHz stepping: laypnr runs the scripts of eco/ on a copy of the routed 111 MHz database
# Included after tools.mk and pnr.mk, whose kit, layout and equivalence settings it uses. The round rules
# find their inputs by secondary expansion, which the top Makefile turns on.

ECO_BASE ?= $(PNR_DIR)
ECO_DIR ?= $(BUILD)/eco
ECO_FINAL := $(ECO_DIR)/final
ECO_PERIOD := 8.695
ECO_ROUNDS ?= 1
ECO_SHARE := 3
ECO_THREADS := 4
ECO_TIMEOUT ?= 3600
ECO_ROUND_LIST := $(shell seq 1 $(ECO_ROUNDS))
ECO_SCRIPTS := flow/common.tcl $(PNR_HOOKS) $(wildcard $(CONSTRAINTS).*.sdc)
ECO_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(sram).lef)
comma := ,
ECO_LIBERTY = $(subst ' ','$(comma) ',$(foreach lib,$(SLOW_LIBS),'$(lib)'))
ECO_ENVIRONMENT := PNR_DIR=$(ECO_DIR) PNR_HOOKS=$(PNR_HOOKS) PNR_CORNERS="slow fast" PERIOD=$(ECO_PERIOD)

# State 0 is the frozen database, state N what round N wrote.
eco_previous = $(word $(1),0 1 2 3 4 5 6 7 8)
eco_db = $(if $(filter 0,$(1)),$(ECO_BASE)/9_finish.odb,$(ECO_DIR)/round_$(1)/$(TOP).odb)
eco_spef = $(if $(filter 0,$(1)),$(ECO_BASE)/final/$(TOP).spef,$(ECO_DIR)/round_$(1)/$(TOP).spef)
eco_def = $(if $(filter 0,$(1)),$(ECO_BASE)/final/$(TOP).def,$(ECO_DIR)/round_$(1)/$(TOP).def)
eco_count_gate = $(if $(filter 0,$(1)),,$(ECO_DIR)/round_$(1)/count.rpt)

.PHONY: eco eco-check diagnosis
eco: $(ECO_FINAL)/$(TOP).gds $(ECO_FINAL)/diagnosis.rpt
eco-check: $(foreach round,$(ECO_ROUND_LIST),$(ECO_DIR)/round_$(round)/count.rpt $(ECO_DIR)/round_$(round)/equiv/passed)
diagnosis: $(ECO_DIR)/round_1/diagnosis.rpt

# The frozen database is written by the flow's finish step, together with its final folder.
$(ECO_BASE)/9_finish.odb: $(ECO_BASE)/final/$(TOP).def
	@test -s $@

# $(call eco_run,SCRIPT,LOG,ENVIRONMENT)
define eco_run
	@mkdir -p $(dir $(2))
	$(ECO_ENVIRONMENT) $(3) timeout $(ECO_TIMEOUT) $(LAYPNR) -threads $(ECO_THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
		|| { tail -n 30 $(2); exit 1; }
endef

# Rules of round N
# Each round has its own rules, since make uses a pattern rule only once in a chain of prerequisites and
# round N needs round N-1 by the same rules.
define eco_round

# Diagnosis of the database that the round starts from. A round starts only once the round before it has
# passed its count.
$(ECO_DIR)/round_$(1)/diagnosis.rpt: $(call eco_db,$(call eco_previous,$(1))) $(call eco_spef,$(call eco_previous,$(1))) \
		$(call eco_count_gate,$(call eco_previous,$(1))) eco/diagnose.tcl $(ECO_SCRIPTS)
	$(call eco_run,eco/diagnose.tcl,$(ECO_DIR)/round_$(1)/diagnose.log,ECO_DB=$(call eco_db,$(call eco_previous,$(1))) \
		ECO_SPEF=$(call eco_spef,$(call eco_previous,$(1))) ECO_PARASITICS=$(ECO_DIR)/round_$(1)/diagnosis_parasitics)
	sed -n '/^ECO DIAGNOSIS /,/^ECO DIAGNOSIS END/p' $(ECO_DIR)/round_$(1)/diagnose.log > $$@
	sed -n '2,7p' $$@

# The round: repairs, legalization of the changed cells, rerouting, antennas, fill and the round's files
$(ECO_DIR)/round_$(1)/$(TOP).odb: $(ECO_DIR)/round_$(1)/diagnosis.rpt eco/round.tcl $(ECO_SCRIPTS)
	$(call eco_run,eco/round.tcl,$(ECO_DIR)/round_$(1)/round.log,ECO_ROUND=$(1) ECO_ROUND_DIR=$(ECO_DIR)/round_$(1) \
		ECO_INPUT_DB=$(call eco_db,$(call eco_previous,$(1))) ECO_INPUT_SPEF=$(call eco_spef,$(call eco_previous,$(1))))
	grep -E '^(scene|func_|shift_|cells |antenna check|ECO ROUND)' $(ECO_DIR)/round_$(1)/round.log

$(ECO_DIR)/round_$(1)/$(TOP).def $(ECO_DIR)/round_$(1)/$(TOP).v $(ECO_DIR)/round_$(1)/$(TOP).spef: $(ECO_DIR)/round_$(1)/$(TOP).odb
	@test -s $$@

# Instances changed against the round before, with macros, pins and the clock tree held to the frozen
# database
$(ECO_DIR)/round_$(1)/count.rpt: $(ECO_DIR)/round_$(1)/$(TOP).def eco/count_changes.py
	python3 eco/count_changes.py --round $(1) --frozen $(ECO_BASE)/final/$(TOP).def \
		--before $(call eco_def,$(call eco_previous,$(1))) --after $$< --lef $(ECO_LEF) --limit $(ECO_SHARE) > $$@.next; \
		status=$$$$?; cat $$@.next; if [ $$$$status -ne 0 ]; then rm -f $$@.next; exit 1; fi
	mv $$@.next $$@
endef

.PRECIOUS: $(foreach round,$(ECO_ROUND_LIST),$(addprefix $(ECO_DIR)/round_$(round)/$(TOP),.def .v .spef .odb))
$(foreach round,$(ECO_ROUND_LIST),$(eval $(call eco_round,$(round))))

# Equivalence of a round's netlist with the frozen one
# Both sides are compared in functional mode, register by register: scan_en is held low and scan_out is
# taken off both netlists, as for the layout netlist against the RTL. eqcheck refuses inputs in its working
# folder, so they go one folder below it. Only exit 0 is a proof.
$(ECO_DIR)/round_%/equiv/passed: $(ECO_DIR)/round_%/$(TOP).v $(ECO_BASE)/final/$(TOP).v tools/drop_port.py
	rm -rf $(@D) && mkdir -p $(@D)/in
	python3 tools/drop_port.py --top $(TOP) $(ECO_BASE)/final/$(TOP).v $(@D)/in/frozen.v scan_out
	python3 tools/drop_port.py --top $(TOP) $< $(@D)/in/round.v scan_out
	{ echo "input_paths: ['in/frozen.v', 'in/round.v']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(ECO_LIBERTY)]"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk_core', 'clk_csr']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "budget_wall_s: $(EQCHECK_BUDGET)"; \
	  echo "threads: $(ECO_THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(@D)/job.yaml
	cd "$$(realpath $(@D))" && timeout $$(( $(EQCHECK_BUDGET) + 300 )) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep -h 'Verdict' eqcheck.out; \
		if [ $$status -ne 0 ]; then tail -n 20 eqcheck.out; echo "eqcheck exit $$status: not proved" >&2; exit 1; fi
	touch $@

# Final database: the last round's files under the names of the flow's final folder, and the GDS merged
# as the flow merges it
ECO_FINAL_FILES := $(TOP).def $(TOP).odb $(TOP).v $(TOP)_physical.v $(TOP).spef $(foreach mode,$(PNR_MODES),$(TOP)_$(mode).sdc)

# Each round reroutes the nets it touched, which moves the worst slack by a few tens of ps either way, so
# the round that ends with the best worst setup slack at slow is the one kept. A later round that lost
# is still counted and proved, since it was built from the kept one or from a round after it.
$(ECO_FINAL)/$(TOP).def: $(foreach round,$(ECO_ROUND_LIST),$(ECO_DIR)/round_$(round)/$(TOP).odb $(ECO_DIR)/round_$(round)/count.rpt)
	rm -rf $(ECO_FINAL) && mkdir -p $(ECO_FINAL)
	best=$$(for round in $(ECO_ROUND_LIST); do \
		awk -v round=$$round '/^ECO ROUND [0-9]+ after/ {after = 1; next} after && /^func_slow / {print $$2, round; exit}' \
			$(ECO_DIR)/round_$$round/round.log; done | sort -s -g -k1,1 | tail -n 1); \
	test -n "$$best" || { echo "no round reported its slack" >&2; exit 1; }; \
	round=$${best#* }; echo "kept: round $$round, worst setup slack $${best% *} ns at slow" | tee $(ECO_FINAL)/kept_round.txt; \
	for file in $(ECO_FINAL_FILES); do cp $(ECO_DIR)/round_$$round/$$file $(ECO_FINAL)/ || exit 1; done

$(ECO_FINAL)/$(TOP).odb $(ECO_FINAL)/$(TOP).v $(ECO_FINAL)/$(TOP).spef: $(ECO_FINAL)/$(TOP).def
	@test -s $@

$(ECO_FINAL)/$(TOP).gds: $(ECO_FINAL)/$(TOP).def flow/merge_gds.py
	@mkdir -p $(ECO_DIR)/logs
	timeout 1800 $(KLAYOUT) -zz -rd def_file=$< -rd gds_file=$@ -r flow/merge_gds.py > $(ECO_DIR)/logs/gds.log 2>&1 \
		|| { tail -n 30 $(ECO_DIR)/logs/gds.log; exit 1; }
	@tail -n 3 $(ECO_DIR)/logs/gds.log

$(ECO_FINAL)/diagnosis.rpt: $(ECO_FINAL)/$(TOP).odb $(ECO_FINAL)/$(TOP).spef eco/diagnose.tcl $(ECO_SCRIPTS)
	$(call eco_run,eco/diagnose.tcl,$(@D)/diagnose.log,ECO_DB=$(ECO_FINAL)/$(TOP).odb ECO_SPEF=$(ECO_FINAL)/$(TOP).spef \
		ECO_PARASITICS=$(ECO_DIR)/final_parasitics)
	sed -n '/^ECO DIAGNOSIS /,/^ECO DIAGNOSIS END/p' $(@D)/diagnose.log > $@
	sed -n '2,7p' $@

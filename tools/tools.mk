# Tool commands: gatesyn (synthesis), eqcheck (equivalence), Poppy (simulation)

GATESYN := gatesyn
EQCHECK := eqcheck
POPPY := poppy

# Kit views, slow corner
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

# A FLOWS other than the RTL's own is passed as a parameter of the top, for trial runs.
TOP_PARAMETERS := $(if $(filter-out $(RTL_FLOWS),$(FLOWS)),FLOWS=$(FLOWS))

# Synthesis
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).synth.v
SYNTH_SDC := $(CONSTRAINTS).func.sdc
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl $(SYNTH_SDC) $(CONSTRAINTS).common.sdc /opt/signoff/sdc.tcl $(SLOW_LIBS)
SYNTH_TIMEOUT ?= 3600

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/$(TOP).groups.rpt

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),period=$(PERIOD) parameters=$(TOP_PARAMETERS) "$(shell $(GATESYN) --version)")

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	timeout $(SYNTH_TIMEOUT) $(GATESYN) tools/synth.tcl -out $(SYNTH_DIR) -top $(TOP) -threads $(THREADS) -period $(PERIOD) \
		-sdc $(SYNTH_SDC) -parameters "$(TOP_PARAMETERS)" -files "$(RTL_FILES)" > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/$(TOP).summary.rpt

# Worst endpoints by register group
# Bit indexes and cell tags are taken off the endpoint names, so that each bus counts once. The last column
# counts the group's failing endpoints among the 5,000 worst.
$(SYNTH_DIR)/$(TOP).groups.rpt: $(SYNTH_NETLIST)
	awk '/^Endpoint / { \
		name = $$2; sub(/,$$/, "", name); sub(/\/[A-Z_]+$$/, "", name); sub(/\$$_[A-Z0-9_]+$$/, "", name); \
		gsub(/\[[0-9]+\]/, "", name); slack = $$4 + 0; \
		if (!(name in worst)) { worst[name] = slack; start[name] = $$6; order[++groups] = name } \
		if (slack < 0) failing[name]++ } \
		END { printf "%-60s %10s %9s  %s\n", "endpoint group", "worst_ns", "failing", "worst from"; \
		for (i = 1; i <= groups && i <= 20; i++) { name = order[i]; \
		printf "%-60s %10.3f %9d  %s\n", name, worst[name], failing[name], start[name] } }' \
		$(SYNTH_DIR)/$(TOP).endpoints.rpt > $@
	cat $@

# Equivalence
# eqcheck refuses paths through the build link and inputs in its working folder: each job runs in the real
# folder, with its reference, netlist and hints one folder below. Only exit 0 is a proof.
EQUIV_DIR := $(BUILD)/equiv
EQCHECK_BUDGET ?= 3600
EQCHECK_INPUTS := $(RTL_FILES) tools/eqcheck.yaml.in tools/drop_port.py $(SLOW_LIBS)

# $(call eqcheck_job,NETLIST,DROPPED OUTPUTS,CONSTANTS)
define eqcheck_job
	rm -rf $(@D)/in $(@D)/report.json $(@D)/eqcheck.log $(@D)/eqcheck.out
	mkdir -p $(@D)/in
	timeout 600 $(GATESYN) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
		$(foreach parameter,$(TOP_PARAMETERS),-G $(parameter)) $(foreach port,$(2),--remove-port $(port)) \
		--findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(RTL_FILES) > $(@D)/ref.log 2>&1 \
		|| { tail -n 30 $(@D)/ref.log; exit 1; }
	python3 tools/drop_port.py --top $(TOP) $(1) $(@D)/in/net.v $(2)
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|" -e "s|,\]|]|" \
		-e "s|@CONSTANTS@|$(3)|" -e "s|@BUDGET@|$(EQCHECK_BUDGET)|" -e "s|@THREADS@|$(THREADS)|" \
		tools/eqcheck.yaml.in > $(@D)/job.yaml
	cd "$$(realpath $(@D))" && timeout $$(( $(EQCHECK_BUDGET) + 300 )) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep -h 'Verdict' eqcheck.out; \
		if [ $$status -ne 0 ]; then tail -n 20 eqcheck.out; echo "eqcheck exit $$status: not proved" >&2; exit 1; fi
	touch $@
endef

equiv: $(EQUIV_DIR)/synth/passed

$(EQUIV_DIR)/synth/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(EQCHECK_INPUTS),parameters=$(TOP_PARAMETERS) budget=$(EQCHECK_BUDGET) "$(shell $(EQCHECK) --version)")

$(EQUIV_DIR)/synth/passed: $(EQUIV_DIR)/synth/inputs.sha256
	$(call eqcheck_job,$(SYNTH_NETLIST),,)

# The layout netlist, with its scan chains stitched, is compared in functional mode: scan_en held low and the
# scan outputs, which the RTL ties low, taken off both sides. LAYOUT_NETLIST comes from the layout flow.
equiv-layout: $(EQUIV_DIR)/layout/passed

$(EQUIV_DIR)/layout/inputs.sha256: $$(LAYOUT_NETLIST) $(SYNTH_NETLIST) FORCE
	@test -n "$(LAYOUT_NETLIST)" || { echo "LAYOUT_NETLIST is not set" >&2; exit 1; }
	$(call content_stamp,$(LAYOUT_NETLIST) $(SYNTH_NETLIST) $(EQCHECK_INPUTS),parameters=$(TOP_PARAMETERS) budget=$(EQCHECK_BUDGET) "$(shell $(EQCHECK) --version)")

$(EQUIV_DIR)/layout/passed: $(EQUIV_DIR)/layout/inputs.sha256
	$(call eqcheck_job,$(LAYOUT_NETLIST),scan_out,constants: {scan_en: 0})

# Simulation
# Each run of the product's testbench is simulated with the kit's cell and SRAM models, on the RTL or on
# a netlist. A run passes when the simulator exits 0 and its last line is BENCH PASS. Specify blocks are off:
# without delays the SRAM models' hold checks fire at every clock edge.
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/verilog/$(sram).v) \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
TB_TOP := $(call design,[design["bench"]["top"]])
TB_FILES := $(call design,design["bench"]["files"])
TB_TIMESCALE := $(call design,[design["bench"].get("timescale") or "1ns/1ps"])
SIM_DIR := $(BUILD)/sim
SIM_TIMEOUT ?= 300
SEED ?= 1

# $(call simulate,NAME,DESIGN FILES)
define simulate
	mkdir -p $(SIM_DIR)/$(1)
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))' > $(SIM_DIR)/$(1)/runs.txt
	failed=0; while read -r run; do \
		log=$(SIM_DIR)/$(1)/$$(echo $$run | tr -d '+' | tr ' =' ',_').log; \
		timeout $(SIM_TIMEOUT) $(POPPY) sim -nospecify --timescale $(TB_TIMESCALE) --seed $(SEED) --threads $(THREADS) \
			$(2) $(CELL_MODELS) $(TB_FILES) --top $(TB_TOP) $$run +period_ns=$(PERIOD) > $$log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "pass $$run"; \
		else echo "FAIL $$run (exit $$status, $$log)"; failed=1; fi; \
	done < $(SIM_DIR)/$(1)/runs.txt; exit $$failed
endef

.PHONY: sim sim-synth sim-layout
sim:
	$(call simulate,rtl,$(RTL_FILES))

sim-synth: $(SYNTH_NETLIST)
	$(call simulate,synth,$(SYNTH_NETLIST))

sim-layout: $$(LAYOUT_NETLIST)
	@test -n "$(LAYOUT_NETLIST)" || { echo "LAYOUT_NETLIST is not set" >&2; exit 1; }
	$(call simulate,layout,$(LAYOUT_NETLIST))

# Random-start runs
# Every run of RANDOM_START_RUNS once for each seed, with the design instance in two states drawn from the seed
# and the testbench in four. A run passes as in the runs above.
.PHONY: random-start
random-start:
	mkdir -p $(RANDOM_START_DIR)
	failed=0; for run in $(RANDOM_START_RUNS); do for seed in $(RANDOM_START_SEEDS); do \
		log=$(RANDOM_START_DIR)/$$run.seed$$seed.log; \
		timeout $(SIM_TIMEOUT) $(POPPY) sim -nospecify --timescale $(TB_TIMESCALE) --seed $(SEED) --threads $(OWNCHECK_THREADS) \
			$(RANDOM_START_RTL) $(CELL_MODELS) $(TB_FILES) tests/random_start_tb.sv +incdir+tb \
			+define+RANDOM_START_BENCH=$(TB_TOP) +define+RANDOM_START_CORE=$(RANDOM_START_CORE) --top random_start_tb \
			--two-state=random:$$seed --two-state-scope random_start_tb.bench.dut +test=$$run +period_ns=$(PERIOD) \
			> $$log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "pass $$run seed $$seed"; \
		else echo "FAIL $$run seed $$seed (exit $$status, $$log): $$(grep -m1 -E 'ERROR|BENCH FAIL|rror' $$log)"; failed=1; fi; \
	done; done; exit $$failed

# Scan shift
# The testbench is written from the layout's chain file and shifts through all eight chains of the routed
# netlist at once. The chain file and the netlist are copied first, because the layout may be rebuilt
# meanwhile. Specify blocks are off, as in the runs above.
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.txt
SCAN_NETLIST ?= $(LAYOUT_NETLIST)
SCAN_DIR ?= $(OWNCHECK_DIR)/scan

.PHONY: scan-shift
scan-shift:
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	cp $(SCAN_CHAINS) $(SCAN_DIR)/scan_chains.txt
	cp $(SCAN_NETLIST) $(SCAN_DIR)/$(TOP).v
	python3 scripts/scan_shift_tb.py --chains $(SCAN_DIR)/scan_chains.txt --netlist $(SCAN_DIR)/$(TOP).v --top $(TOP) \
		--out $(SCAN_DIR)/scan_shift_tb.sv
	start=$$(date +%s); timeout 1200 $(POPPY) sim -nospecify --timescale 1ns/1ps --seed $(SEED) --threads $(OWNCHECK_THREADS) \
		$(SCAN_DIR)/$(TOP).v $(CELL_MODELS) $(SCAN_DIR)/scan_shift_tb.sv --top scan_shift_tb > $(SCAN_DIR)/sim.log 2>&1; \
	status=$$?; echo "simulation exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -A 8 '^chain  flops' $(SCAN_DIR)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/sim.log; then \
		tail -n 12 $(SCAN_DIR)/sim.log; echo "scan-shift: FAIL ($(SCAN_DIR)/sim.log)" >&2; exit 1; fi
	grep '^SCAN SHIFT PASS' $(SCAN_DIR)/sim.log

# Four-state reset check
# The main testbench's workload run on the RTL, and tests/xcheck_tb.sv on the RTL and on the routed netlist,
# all in four states with the SRAM contents unknown. Timing checks are off because the models carry no delays.
# The product's top is passed to tests/xcheck_tb.sv as XCHECK_TOP.
XCHECK_NETLIST ?= $(LAYOUT_NETLIST)
XCHECK_DIR ?= $(OWNCHECK_DIR)/xcheck
XCHECK_SIM = timeout $(SIM_TIMEOUT) $(POPPY) sim -notimingchecks --timescale $(TB_TIMESCALE) --seed $(SEED) \
	--threads $(OWNCHECK_THREADS)

# $(call xcheck_verdict,LOG,PASS LINE)
xcheck_verdict = status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^$(2)' $(1); then echo "pass $(1)"; \
	else tail -n 12 $(1); echo "FAIL $(1) (exit $$status)"; failed=1; fi

.PHONY: xcheck
xcheck:
	rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	cp $(XCHECK_NETLIST) $(XCHECK_DIR)/$(TOP).v
	failed=0; \
	$(XCHECK_SIM) $(RTL_FILES) $(CELL_MODELS) $(TB_FILES) +incdir+tb --top $(TB_TOP) +test=workload \
		> $(XCHECK_DIR)/rtl_workload.log 2>&1; $(call xcheck_verdict,$(XCHECK_DIR)/rtl_workload.log,BENCH PASS); \
	$(XCHECK_SIM) $(RTL_FILES) $(CELL_MODELS) +define+XCHECK_TOP=$(TOP) tests/xcheck_tb.sv --top xcheck_tb \
		> $(XCHECK_DIR)/rtl.log 2>&1; $(call xcheck_verdict,$(XCHECK_DIR)/rtl.log,XCHECK PASS); \
	$(XCHECK_SIM) $(XCHECK_DIR)/$(TOP).v $(CELL_MODELS) +define+XCHECK_TOP=$(TOP) tests/xcheck_tb.sv --top xcheck_tb \
		> $(XCHECK_DIR)/netlist.log 2>&1; $(call xcheck_verdict,$(XCHECK_DIR)/netlist.log,XCHECK PASS); \
	exit $$failed

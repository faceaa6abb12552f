# Damodar-ACR build: synthesis, equivalence, layout and models
# The tool commands live in tools/; see tools/README.rst.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDEXPANSION:

THREADS ?= 8
PERIOD ?= 9.009

# Products
# PRODUCT selects the 48-flow block (damodar_acr) or its 64-flow derivative (damodar_acr_f64). Each has its
# own design file, top, sign-off configurations and build folder, and both use the same constraints.
PRODUCT ?= damodar_acr
ifeq ($(PRODUCT),damodar_acr)
DESIGN_FILE := design.json
BUILD := build
SIGNOFF_111 := signoff/damodar_acr_b.toml
SIGNOFF_115 := signoff/damodar_acr_b_115.toml
RANDOM_START_CORE := bench.dut
else ifeq ($(PRODUCT),damodar_acr_f64)
DESIGN_FILE := designs/damodar_acr_f64.json
BUILD := build/f64
SIGNOFF_111 := signoff/damodar_acr_f64.toml
SIGNOFF_115 := signoff/damodar_acr_f64_115.toml
RANDOM_START_CORE := bench.dut.u_acr
else
$(error PRODUCT is damodar_acr or damodar_acr_f64)
endif
CONSTRAINTS := constraints/damodar_acr
export PRODUCT

# RTL
# The design file lists the RTL files and the testbench; the top sets the number of flows.
design = $(shell python3 -c 'import json; design = json.load(open("$(DESIGN_FILE)")); print(" ".join($(1)))')
TOP := $(call design,[design["top"]])
RTL_FILES := $(call design,design["files"])
$(if $(RTL_FILES),,$(error $(DESIGN_FILE) gives no RTL files))
export DESIGN_TOP := $(TOP)
RTL_FLOWS := $(shell sed -n 's/^ *\(localparam\|parameter\) *FLOWS *= *\([0-9][0-9]*\).*/\2/p' rtl/$(TOP).v)
FLOWS ?= $(RTL_FLOWS)

.PHONY: all synth equiv equiv-layout floorplan scan grid place cts route finish gds views model clean FORCE
all: synth equiv

# Content stamps
# A stage depends on a stamp that holds the sha256 of its inputs and settings, not on the inputs themselves.
# The stamp is rewritten only when that text changes, so a fresh checkout, whose files all have new dates,
# rebuilds nothing that a restored build/ already holds.
# $(call content_stamp,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && printf '%s\n' $(2); } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "$@: inputs changed"; fi
endef

FORCE:

# The own checks of the routed block work in build/owncheck, on at most four threads.
OWNCHECK_DIR := $(BUILD)/owncheck
OWNCHECK_THREADS ?= 4

include tools/tools.mk

# Layout
# The floorplan, scan, power grid, placement, clock tree, routing and GDS stages come from the layout
# flow's own make include.
-include tools/pnr.mk

# Closure rounds of the first stepping
# The flow's repairs time the routed layout against lighter parasitics than sign-off's, which on revision
# B's netlist left about 0.36 ns at 9.009 ns. The ECO's round script therefore repairs the routed database
# at the first stepping's own period with sign-off's parasitics. Each round is counted and proved equal
# to the layout's netlist like an ECO round, and the best one is the first stepping's database, from
# which the second stepping's ECO starts.
CLOSE_DIR := $(BUILD)/close111
CLOSE_ROUNDS := 4
CLOSE_FINAL := $(CLOSE_DIR)/final
ECO_BASE ?= $(CLOSE_DIR)
views_final_111 := $(CLOSE_FINAL)
views_layout_111 := $(CLOSE_FINAL)/$(TOP).odb
views_builder_111 := close-111

.PHONY: close-111
close-111: gds
	$(MAKE) --no-print-directory ECO_PERIOD=9.009 ECO_BASE=$(PNR_DIR) ECO_DIR=$(CLOSE_DIR) ECO_ROUNDS=$(CLOSE_ROUNDS) \
		$(CLOSE_FINAL)/$(TOP).gds eco-check
	ln -sfn final/$(TOP).odb $(CLOSE_DIR)/9_finish.odb

-include tools/views.mk

# Timing ECO of the second stepping, on a copy of the first stepping's database
# The derivative's first stepping misses 8.695 ns on about four times as many endpoints, and two rounds of
# a few cells each left it 0.093 ns short, so it takes up to four rounds.
ECO_ROUNDS ?= $(if $(filter damodar_acr_f64,$(PRODUCT)),4,2)
-include tools/eco.mk
ifeq ($(wildcard tools/pnr.mk),)
floorplan scan grid place cts route finish gds views:
	@echo "$@: the layout flow (tools/pnr.mk) is not in this checkout" >&2; exit 1
endif

# Protocol models
-include model/model.mk
ifeq ($(wildcard model/model.mk),)
model:
	@echo "$@: the protocol models (model/model.mk) are not in this checkout" >&2; exit 1
endif

clean:
	rm -rf $(BUILD)/synth $(EQUIV_DIR)

# Supported sizes
# The RTL is built and run with random traffic at both ends of the FLOWS range, with its assertions on, and
# must refuse a size outside it.
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MODEL_FILES := $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
	RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(KIT_VERILOG)/sg13g2_sram/verilog/$(sram).v) \
	$(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v
FLOWS_DIR := $(BUILD)/flows

.PHONY: flows-check
flows-check:
	@mkdir -p $(FLOWS_DIR)
	for flows in 48 64 72; do \
		timeout 900 verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Werror-USERFATAL -j 4 -GFLOWS=$$flows \
			--top-module flows_tb -Mdir $(FLOWS_DIR)/$$flows -o flows $(RTL_FILES) tests/flows_tb.sv $(MODEL_FILES) \
			> $(FLOWS_DIR)/$$flows.build.log 2>&1 && timeout 300 $(FLOWS_DIR)/$$flows/flows > $(FLOWS_DIR)/$$flows.log 2>&1; \
		echo $$? > $(FLOWS_DIR)/$$flows.status; \
	done
	grep -h "^FLOWS" $(FLOWS_DIR)/48.log $(FLOWS_DIR)/64.log
	test "$$(cat $(FLOWS_DIR)/48.status)" = 0 && test "$$(cat $(FLOWS_DIR)/64.status)" = 0
	@if test "$$(cat $(FLOWS_DIR)/72.status)" = 0; then echo "FLOWS 72 was not refused" >&2; exit 1; fi
	@echo "FLOWS 72 refused: $$(grep -m1 'FLOWS must' $(FLOWS_DIR)/72.build.log)"

# Continuous integration
# For the derivative: the function checks with mutants and coverage, the flow through placement with its
# own checks, equivalence of the placed netlist with the RTL, the sign-off constraint checks on the placed
# DEF, the floorplan and scan targets, and the spare-cell check failing on a layout with a cluster taken
# out. For the 48-flow block, whose flow make signoff carries: the lock, design and bench checks. Beside
# them, the random-start runs of both products and their failing copy. Then both ends of the FLOWS range.
CI_DIR := $(BUILD)/ci
CI_CHECKS ?= lock,design,bench,mutants,coverage
PLACED_DEF := $(PNR_DIR)/4_place.def
PLACED_NETLIST := $(CI_DIR)/$(TOP).placed.v
KIT_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: ci ci-product ci-function ci-flow ci-early floorplan-check
# The 48-flow block's checks run beside the derivative's, in a build folder of their own.
ci:
	@mkdir -p $(BUILD)/ci
	failed=""; \
	$(MAKE) --no-print-directory PRODUCT=damodar_acr ci-function CI_CHECKS=lock,design,bench > $(BUILD)/ci/function_48.log 2>&1 & other=$$!; \
	{ status=0; for product in damodar_acr damodar_acr_f64; do \
		$(MAKE) --no-print-directory PRODUCT=$$product random-start || status=1; done; \
		$(MAKE) --no-print-directory random-start-cut || status=1; exit $$status; } > $(BUILD)/ci/random_start.log 2>&1 & starts=$$!; \
	$(MAKE) --no-print-directory PRODUCT=damodar_acr_f64 ci-product || failed="$$failed damodar_acr_f64"; \
	wait $$other || failed="$$failed damodar_acr"; \
	wait $$starts || failed="$$failed random-start"; \
	cat $(BUILD)/ci/function_48.log; \
	grep -E '^(pass|FAIL)|random-start exit' $(BUILD)/ci/random_start.log; \
	$(MAKE) --no-print-directory flows-check || failed="$$failed flows"; \
	if [ -n "$$failed" ]; then echo "ci: FAIL:$$failed" >&2; exit 1; fi; echo "ci: PASS"

ci-product: ci-function ci-flow ci-early floorplan-check $(if $(filter damodar_acr_f64,$(PRODUCT)),floorplan-check-cut)

ci-function:
	@mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_111) --only $(CI_CHECKS) --out $(CI_DIR)/function -j $(THREADS)

ci-flow: place
	@mkdir -p $(CI_DIR)
	DEF_FILE=$(PLACED_DEF) VERILOG_FILE=$(PLACED_NETLIST) timeout 600 openroad -no_init -exit scripts/def_to_verilog.tcl \
		> $(CI_DIR)/def_to_verilog.log 2>&1 || { tail -n 20 $(CI_DIR)/def_to_verilog.log; exit 1; }
	$(MAKE) equiv-layout LAYOUT_NETLIST=$(PLACED_NETLIST)

ci-early: place
	signoff run $(SIGNOFF_111) --early $(PLACED_DEF) --out $(CI_DIR)/early -j $(THREADS)

# FLOORPLAN_DEF and FLOORPLAN_CHAINS select another layout, such as the final one, which is then not rebuilt.
FLOORPLAN_DEF ?= $(PLACED_DEF)
FLOORPLAN_CHAINS ?= $(PNR_DIR)/scan_chains_placed.txt

# The derivative carries spare cell clusters, which the check counts and spaces.
FLOORPLAN_SPARES := $(if $(filter damodar_acr_f64,$(PRODUCT)),--spares)
FLOORPLAN_LEF := $(KIT_LEF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef "$(KIT_LEF)/sg13g2_sram/lef/RM_IHPSG13_*_c2_bm_bist.lef"

floorplan-check: $(if $(filter $(PLACED_DEF),$(FLOORPLAN_DEF)),place)
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --settings flow/*.tcl --chains $(FLOORPLAN_CHAINS) \
		$(FLOORPLAN_SPARES) --lef $(FLOORPLAN_LEF)

# The spare check must fail on the placed layout with one cluster taken out. The check's report is kept in
# $(CI_DIR)/floorplan_cut.log, and the target fails if the check passes or does not report the gap.
SPARE_CUT ?= 0

.PHONY: floorplan-check-cut
floorplan-check-cut: place
	@test "$(PRODUCT)" = damodar_acr_f64 || { echo "$@: only the derivative carries spare cells" >&2; exit 1; }
	@mkdir -p $(CI_DIR)
	python3 scripts/cut_spare_cluster.py --cluster $(SPARE_CUT) $(PLACED_DEF) $(CI_DIR)/cut_spare.def
	python3 scripts/check_floorplan.py --def $(CI_DIR)/cut_spare.def --settings flow/*.tcl --chains $(FLOORPLAN_CHAINS) \
		$(FLOORPLAN_SPARES) --lef $(FLOORPLAN_LEF) > $(CI_DIR)/floorplan_cut.log; echo "check exit $$?" >> $(CI_DIR)/floorplan_cut.log
	grep -E '^FAIL|failures|check exit' $(CI_DIR)/floorplan_cut.log
	grep -q '^check exit 1$$' $(CI_DIR)/floorplan_cut.log && grep -q '^FAIL  every row within' $(CI_DIR)/floorplan_cut.log

# Spare-cell detour
# Extra delay of a fix that reaches a spare cell, by distance, at the slow corner on the placed database.
# The floorplan document's spare-cell pitch is derived from this table.
DETOUR_DIR := $(BUILD)/detour

.PHONY: spare-detour
spare-detour: place
	@mkdir -p $(DETOUR_DIR)
	$(call pnr_script,scripts/spare_detour.tcl,$(DETOUR_DIR)/detour.log,DETOUR_DB=$(PNR_DIR)/4_place.odb PNR_DIR=$(DETOUR_DIR) \
		PNR_CORNERS=slow PNR_SDC="func $(CONSTRAINTS).func.sdc")
	grep -v '^\[' $(DETOUR_DIR)/detour.log | sed -n '/^distance/,/^detour_sg13g2_nand2_2/p;/Wire capacitance/p'

# Random-start runs
# The testbench's reset runs start with every register and SRAM word of the design drawn at random, from
# fixed seeds, inside tests/random_start_tb.sv (simulation target in tools/tools.mk). random-start-cut runs
# them on a copy of the RTL whose register port keeps its read data through reset, and fails unless every
# run fails on that read data.
RANDOM_START_DIR ?= $(BUILD)/random_start
RANDOM_START_RUNS ?= core_reset csr_reset both_resets
RANDOM_START_SEEDS ?= 1 2 3 4
RANDOM_START_RTL ?= $(RTL_FILES)
RANDOM_START_CUT := $(RANDOM_START_DIR)/cut

.PHONY: random-start-cut
random-start-cut:
	rm -rf $(RANDOM_START_CUT) && mkdir -p $(RANDOM_START_CUT)/rtl
	cp $(RTL_FILES) $(RANDOM_START_CUT)/rtl/
	sed -i '/csr_rdata *<= *32.d0;/d' $(RANDOM_START_CUT)/rtl/acr_csr.v
	test "$$(diff rtl/acr_csr.v $(RANDOM_START_CUT)/rtl/acr_csr.v | grep -c '^<')" = 1
	$(MAKE) --no-print-directory random-start RANDOM_START_DIR=$(RANDOM_START_CUT)/runs \
		RANDOM_START_RTL="$(addprefix $(RANDOM_START_CUT)/,$(RTL_FILES))" > $(RANDOM_START_CUT)/runs.log 2>&1; \
		echo "random-start exit $$?" >> $(RANDOM_START_CUT)/runs.log
	grep -E '^(pass|FAIL)|exit' $(RANDOM_START_CUT)/runs.log
	test "$$(grep -c '^FAIL.*csr_rdata is' $(RANDOM_START_CUT)/runs.log)" = $(words $(foreach run,$(RANDOM_START_RUNS),$(RANDOM_START_SEEDS)))
	! grep -q '^pass' $(RANDOM_START_CUT)/runs.log && grep -q '^random-start exit 2$$' $(RANDOM_START_CUT)/runs.log

# Own checks of the routed block
# Scan shift through every chain and the four-state reset check (simulation targets in tools/tools.mk), the
# clock figures at slow, fast and typical, and the floorplan check of the final DEF. The final database is
# copied once to build/owncheck/database, and every check reads that copy, so a layout rebuilt meanwhile
# cannot mix two databases. Every check runs, and any failure fails the target.
OWNCHECK_DATABASE := $(OWNCHECK_DIR)/database
OWNCHECK_FILES := $(PNR_FINAL)/$(TOP).v $(PNR_FINAL)/$(TOP).def $(PNR_FINAL)/$(TOP).spef $(PNR_DIR)/scan_chains.txt

.PHONY: own-checks clock-report picture
own-checks:
	rm -rf $(OWNCHECK_DATABASE) && mkdir -p $(OWNCHECK_DATABASE)
	cp -p $(OWNCHECK_FILES) $(OWNCHECK_DATABASE)/
	tail -n 1 $(OWNCHECK_DATABASE)/$(TOP).v | grep -q endmodule && tail -n 1 $(OWNCHECK_DATABASE)/$(TOP).def | grep -q 'END DESIGN' \
		|| { echo "own-checks: the final netlist or DEF is cut short, perhaps still being written" >&2; exit 1; }
	ls -l --time-style=+%H:%M:%S $(OWNCHECK_DATABASE)
	failed=""; database=$(OWNCHECK_DATABASE); \
	for check in "scan-shift SCAN_CHAINS=$$database/scan_chains.txt SCAN_NETLIST=$$database/$(TOP).v" \
		"xcheck XCHECK_NETLIST=$$database/$(TOP).v" \
		"clock-report CLOCK_DEF=$$database/$(TOP).def CLOCK_SPEF=$$database/$(TOP).spef" \
		"floorplan-check FLOORPLAN_DEF=$$database/$(TOP).def FLOORPLAN_CHAINS=$$database/scan_chains.txt"; do \
		echo "=== $${check%% *}"; start=$$(date +%s); \
		$(MAKE) --no-print-directory $$check || failed="$$failed $${check%% *}"; \
		echo "=== $${check%% *}: $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed" >&2; exit 1; fi; echo "own-checks: PASS"

# README pictures
# Macros, unit placement and pin sides of the routed 111 MHz layout of each product. The PNG names its DEF
# in its metadata, and both pictures in doc/images are committed from this target.
PICTURE := doc/images/layout_units$(if $(filter damodar_acr_f64,$(PRODUCT)),_f64).png

picture: $(CLOSE_FINAL)/$(TOP).def scripts/layout_picture.py
	python3 scripts/layout_picture.py $(CLOSE_FINAL)/$(TOP).def $(PICTURE)

# Clock figures
# Slew at every clock-tree pin against the clock-path limit of the constraints, in every mode, with the
# insertion delay and skew at the flops and the lead of every SRAM clock pin on its read flops, from the
# routed DEF and its parasitics. Each corner has a session of its own, because one session with several
# corners mixes their delays, and the three run side by side on one thread each.
CLOCK_DEF ?= $(PNR_FINAL)/$(TOP).def
CLOCK_SPEF ?= $(PNR_FINAL)/$(TOP).spef
CLOCK_SDC ?= $(CONSTRAINTS).func.sdc $(CONSTRAINTS).shift.sdc
CLOCK_CORNERS := slow typ fast
CLOCK_DIR ?= $(OWNCHECK_DIR)/clock

clock-report:
	mkdir -p $(CLOCK_DIR)/layout
	rm -f $(CLOCK_DIR)/*.log $(CLOCK_DIR)/*.status $(CLOCK_DIR)/*.sdc
	cp $(CLOCK_DEF) $(CLOCK_DIR)/layout/$(TOP).def
	cp $(CLOCK_SPEF) $(CLOCK_DIR)/layout/$(TOP).spef
	@for corner in $(CLOCK_CORNERS); do \
		( start=$$(date +%s); \
		CLOCK_CORNER=$$corner CLOCK_DEF=$(CLOCK_DIR)/layout/$(TOP).def CLOCK_SPEF=$(CLOCK_DIR)/layout/$(TOP).spef \
			CLOCK_SDC="$(CLOCK_SDC)" CLOCK_DIR=$(CLOCK_DIR) \
			timeout 900 openroad -no_init -threads 1 -exit scripts/clock_report.tcl > $(CLOCK_DIR)/$$corner.log 2>&1; \
		echo "$$? $$(( $$(date +%s) - start ))" > $(CLOCK_DIR)/$$corner.status ) & \
	done; wait
	@failed=""; for corner in $(CLOCK_CORNERS); do \
		log=$(CLOCK_DIR)/$$corner.log; status=missing; seconds=""; \
		[ -f $(CLOCK_DIR)/$$corner.status ] && read status seconds < $(CLOCK_DIR)/$$corner.status; \
		if grep -q '^CLOCK REPORT' $$log 2>/dev/null; then sed -n '/^Clock report of/,$$p' $$log | grep -v '^\[INFO'; \
		else echo "clock-report: the $$corner session wrote no report"; tail -n 20 $$log 2>/dev/null; fi; \
		echo "clock-report: $$corner exit $$status after $${seconds:-?} s"; \
		if [ "$$status" != 0 ] || ! grep -qx "CLOCK REPORT PASS ($$corner)" $$log 2>/dev/null; then failed="$$failed $$corner"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "clock-report: FAIL:$$failed"; exit 1; fi; echo "clock-report: PASS"

# The layout starts from the synthesized netlist
$(PNR_DIR)/stamps/1_floorplan.sha256: $(PNR_NETLIST)

# Release 1.0 floorplan
# Revision B keeps release 1.0's outline, pins and pin order. Release 1.0 is built from its own commit in a
# folder of its own, as far as the floorplan, and its DEF is the start of revision B's [frozen] check.
RELEASE_10 := 32b8dfe
RELEASE_10_DIR := $(BUILD)/release_1.0
RELEASE_10_DEF := $(RELEASE_10_DIR)/$(TOP).floorplan.def

$(RELEASE_10_DEF): scripts/write_def.tcl
	rm -rf $(RELEASE_10_DIR) && mkdir -p $(RELEASE_10_DIR)/source
	git archive $(RELEASE_10) | tar -x -C $(RELEASE_10_DIR)/source
	$(MAKE) -C $(RELEASE_10_DIR)/source THREADS=$(THREADS) build/pnr/1_floorplan.odb > $(RELEASE_10_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(RELEASE_10_DIR)/build.log; exit 1; }
	$(call pnr_write_def,$(RELEASE_10_DIR)/source/build/pnr/1_floorplan.odb,$@,$(RELEASE_10_DIR)/write_def.log)

# Pin map of the floorplan, regenerated from release 1.0's floorplan DEF
.PHONY: pin-map
pin-map: $(RELEASE_10_DEF) scripts/pin_map.py
	python3 scripts/pin_map.py $(RELEASE_10_DEF) flow/pins.tcl

# Sign-off
# For each product, rebuilds both steppings (the layout to GDS, then the ECO rounds on its copy) with their
# hand-off views, runs the sign-off command on each, side by side, and then the project's own checks on
# each database, with the ECO's per-round counts and equivalence, and the random-start runs of the RTL. Everything runs to the end; any failure
# fails the target. SIGNOFF_PRODUCTS may name one product for a working run. SIGNOFF_ARGS=--record writes
# each run's figures to runs/signoff.csv, for a new layout whose figures the record check would otherwise
# hold to the last recorded ones.
SIGNOFF_THREADS ?= 7
SIGNOFF_ARGS ?=
SIGNOFF_PRODUCTS ?= damodar_acr_f64 damodar_acr

.PHONY: signoff signoff-product
signoff:
	failed=""; for product in $(SIGNOFF_PRODUCTS); do \
		echo "=== sign-off of $$product"; \
		$(MAKE) --no-print-directory PRODUCT=$$product signoff-product || failed="$$failed $$product"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed" >&2; exit 1; fi; echo "signoff: PASS"

signoff-product: close-111 views-111 eco eco-check views-115 $(if $(filter damodar_acr,$(PRODUCT)),$(RELEASE_10_DEF))
	failed=""; \
	signoff run $(SIGNOFF_111) $(SIGNOFF_ARGS) -j $(SIGNOFF_THREADS) > $(BUILD)/signoff_111.log 2>&1 & first=$$!; \
	signoff run $(SIGNOFF_115) $(SIGNOFF_ARGS) -j $(SIGNOFF_THREADS) > $(BUILD)/signoff_115.log 2>&1 & second=$$!; \
	wait $$first || failed="$$failed sign-off-111"; \
	wait $$second || failed="$$failed sign-off-115"; \
	grep -E '^(PASS|FAIL|ERROR|SIGNOFF)|^ +(fail|error)' $(BUILD)/signoff_111.log $(BUILD)/signoff_115.log; \
	$(MAKE) --no-print-directory own-checks PNR_FINAL=$(CLOSE_FINAL) OWNCHECK_DIR=$(CLOSE_DIR)/owncheck || failed="$$failed own-checks-111"; \
	$(MAKE) --no-print-directory own-checks PNR_FINAL=$(ECO_FINAL) OWNCHECK_DIR=$(ECO_DIR)/owncheck || failed="$$failed own-checks-115"; \
	$(MAKE) --no-print-directory views-compare || failed="$$failed views"; \
	$(MAKE) --no-print-directory random-start || failed="$$failed random-start"; \
	if [ -n "$$failed" ]; then echo "signoff-product: $(PRODUCT) FAIL:$$failed" >&2; exit 1; fi; echo "signoff-product: $(PRODUCT) PASS"

# Hand-off timing models against their layouts
# Every corner's model of both steppings is compared with its routed netlist and parasitics.
.PHONY: views-compare
views-compare:
	failed=""; for stepping in 111 115; do for corner in slow typ fast; do \
		echo "=== views $$stepping $$corner"; \
		$(MAKE) --no-print-directory views-check-$$stepping VIEWS_CHECK_CORNER=$$corner || failed="$$failed $$stepping/$$corner"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "views-compare: FAIL:$$failed" >&2; exit 1; fi; echo "views-compare: PASS"

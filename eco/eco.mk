# Release 1.3: the frozen sources with the patches of eco/series

ECO_DIR = $(BUILD_DIR)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(shell sed -e 's/\#.*//' eco/series)
FROZEN_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f model/*.sv))

# Copy the frozen sources and apply each patch in turn, failing on any patch that
# does not apply exactly
$(BUILD_DIR)/digest/eco-src: $(FROZEN_SOURCES) eco/series $(addprefix eco/,$(ECO_PATCHES))
$(ECO_SRC)/.done: $(BUILD_DIR)/digest/eco-src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		echo "eco-src: applying $$patch"; \
		patch -s -p1 -F 0 --no-backup-if-mismatch -d $(ECO_SRC) < eco/$$patch || exit 1; \
	done
	cd $(ECO_SRC) && find rtl tb model -type f | sort | xargs sha256sum > .done

.PHONY: eco-src
eco-src: $(ECO_SRC)/.done

# Rebuilt release 1.2: each hand-off view must equal the release run's by hash. The GDS
# holds the time it was written, so it is compared with its dates zeroed.
RELEASE_RUN = r17
RELEASE_MANIFESTS ?= runs
RELEASE_COMPARE = $(BUILD_DIR)/eco/release_compare
release_hashes = grep -E '^[0-9a-f]{64}  ' $(1) | grep -v "  $(2).gds$$" | sort -k 2

.PHONY: release-check
release-check: handoff
	@mkdir -p $(RELEASE_COMPARE)
	@failed=0; for level in bcp_group bcp_top; do \
		$(call release_hashes,$(RELEASE_MANIFESTS)/$(RELEASE_RUN)_$$level.manifest,$$level) > $(RELEASE_COMPARE)/$$level.expected; \
		$(call release_hashes,$(HANDOFF_DIR)/$$level.manifest,$$level) > $(RELEASE_COMPARE)/$$level.built; \
		views=$$(wc -l < $(RELEASE_COMPARE)/$$level.expected); \
		if [ $$views -lt 9 ]; then echo "release-check: $$level: only $$views views in the release manifest"; failed=1; \
		elif diff $(RELEASE_COMPARE)/$$level.expected $(RELEASE_COMPARE)/$$level.built; then \
			echo "release-check: $$level: $$views views equal to run $(RELEASE_RUN)"; \
		else echo "release-check: $$level differs from run $(RELEASE_RUN)"; failed=1; fi; \
	done; test $$failed -eq 0

# The comparison must fail on a manifest with one view's hash changed
RELEASE_CASE = $(BUILD_DIR)/eco/release_case
.PHONY: release-check-case
release-check-case: handoff
	@rm -rf $(RELEASE_CASE); mkdir -p $(RELEASE_CASE)
	cp runs/$(RELEASE_RUN)_bcp_group.manifest runs/$(RELEASE_RUN)_bcp_top.manifest $(RELEASE_CASE)/
	sed -i -E '/  bcp_group.lef$$/s/^[0-9a-f]{8}/00000000/' $(RELEASE_CASE)/$(RELEASE_RUN)_bcp_group.manifest
	if $(MAKE) --no-print-directory release-check RELEASE_MANIFESTS=$(RELEASE_CASE) > $(RELEASE_CASE).txt 2>&1; then \
		echo "release-check-case: the comparison passed a changed hash"; exit 1; fi
	grep -q '^release-check: bcp_group differs' $(RELEASE_CASE).txt
	@echo "release-check-case: the comparison failed on the changed hash"

# Function checks of the ECO configurations, in CI
ECO_CI_CHECKS = lock,design,bench
.PHONY: ci-eco-group ci-eco-top
ci-eco-group: eco-src
	$(call signoff_run,bcp_group_eco,--only $(ECO_CI_CHECKS),ci_group_eco)
ci-eco-top: eco-src
	$(call signoff_run,bcp_top_eco,--only $(ECO_CI_CHECKS),ci_top_eco)

# The runs that release 1.3 adds, and test=link at seed 1 and the seeds that failed at
# release 1.2. Each runs with the patched testbenches and model, once on the frozen RTL
# and once on the patched RTL, and the release testbench runs test=link on the frozen RTL.
ECO_GROUP_RUNS = link core_reset_settings arbiter_blocked urgent_row
ECO_TOP_RUNS = link assertions_reached core_reset_settings ledger_hold
ECO_SEEDS = 1,21,24
eco_sweep = python3 scripts/seeds.py --models $(BENCH_MODELS) --jobs $(SEED_JOBS) --seeds $(ECO_SEEDS)

# Both levels' runs: $(1) RTL replacement options, $(2) folder, $(3) - to go on after a failed run
define eco_runs
	$(3)$(eco_sweep) --bench bcp_group_eco $(addprefix --run ,$(ECO_GROUP_RUNS)) $(1) --work $(2)/group | tee $(2)_group.txt
	$(3)$(eco_sweep) --bench bcp_top_eco $(addprefix --run ,$(ECO_TOP_RUNS)) $(1) --work $(2)/top | tee $(2)_top.txt
endef

.PHONY: eco-tests-frozen eco-tests
eco-tests-frozen: eco-src
	@mkdir -p $(ECO_DIR)
	$(call eco_runs,--replace build/eco/src/rtl rtl,$(ECO_DIR)/tests_frozen,-)
	-$(eco_sweep) --bench bcp_top --run link --work $(ECO_DIR)/tests_release | tee $(ECO_DIR)/tests_release.txt
	@for result in tests_frozen_group tests_frozen_top tests_release; do \
		grep -q '^seeds: [0-9]* passed' $(ECO_DIR)/$$result.txt || { echo "eco-tests-frozen: $$result did not run"; exit 1; }; done
eco-tests: eco-src
	@mkdir -p $(ECO_DIR)
	$(call eco_runs,,$(ECO_DIR)/tests)

# Planted faults of the runs that release 1.3 adds, outside CI: the core reset's
# settings at both levels, the reach of the two top assertions, and a block that
# stops counting a waiting discarded frame, which test=link must fail at seed 21
# with the count of release 1.2's model reversed
QUEUED_CASE = $(ECO_DIR)/cases/queued_discard_uncounted
.PHONY: eco-cases eco-case-queued
eco-case-queued: eco-src
	rm -rf $(QUEUED_CASE); mkdir -p $(QUEUED_CASE)
	cp -r rtl $(QUEUED_CASE)/rtl
	patch -s -p1 -d $(QUEUED_CASE) < tests/cases/queued_discard_uncounted.patch
	if python3 scripts/seeds.py --models $(BENCH_MODELS) --jobs $(SEED_JOBS) --seeds 21 --bench bcp_top_eco --run link \
		--replace build/eco/src/rtl $(QUEUED_CASE)/rtl --work $(QUEUED_CASE)/runs | tee $(QUEUED_CASE).txt; then \
		echo "eco-case-queued: test=link passed a block that does not count a waiting discarded frame"; exit 1; fi
	grep -q '^FAIL .*reads 0x00000600, expected 0x00000700' $(QUEUED_CASE).txt
	@echo "eco-case-queued: test=link failed on the planted fault"
eco-cases: eco-case-queued assertion-reach-control assertion-reach-faults
	bash eco/tests/core_reset_settings_cases.sh $(ECO_DIR)/cases/core_reset_settings

# Synthesis of the patched RTL at each level that a fix changes
ECO_TOP_RTL = $(call json_files,designs/bcp_top_eco.json)
$(BUILD_DIR)/digest/bcp_top-eco-synth: $(ECO_SRC)/.done constraints/bcp_top.sdc tools/synth.tcl $(BUILD_DIR)/digest/platform
$(BUILD_DIR)/digest/bcp_top-eco-synth: private SETTINGS = $(DONT_USE_CELLS) $(SYNTH_VTS)
$(ECO_DIR)/bcp_top/synth/bcp_top.v: $(BUILD_DIR)/digest/bcp_top-eco-synth | $(PLATFORM_READY)
	$(call synthesize,bcp_top,$(ECO_TOP_RTL),bcp_group)

.PHONY: eco-top-synth
eco-top-synth: $(ECO_DIR)/bcp_top/synth/bcp_top.v

# Functional ECO of the top on its routed release layout, in a flow variant of its own
# that starts from the release's final database and ends in the flow's final stages
ECO_TOP_RESULTS = $(BUILD_DIR)/bcp_top/results/asap7/bcp_top/eco
orfs_eco = $(call orfs_back,$(1)) FLOW_VARIANT=eco
orfs_eco_views = $(call orfs,$(1)) FLOW_VARIANT=eco
$(BUILD_DIR)/digest/bcp_top-eco-layout: $(BUILD_DIR)/bcp_top/final.done $(ECO_DIR)/bcp_top/synth/bcp_top.v flow/eco_functional.tcl \
	flow/bcp_top/eco_ledger_hold.tcl flow/bcp_top/backend.mk $(BACKEND_SETTINGS) $(FINAL_INPUTS_bcp_top)
$(ECO_DIR)/bcp_top/final.done: $(BUILD_DIR)/digest/bcp_top-eco-layout $(ECO_DIR)/bcp_top/start.def
	rm -rf $(ECO_TOP_RESULTS) $(BUILD_DIR)/bcp_top/logs/asap7/bcp_top/eco $(BUILD_DIR)/bcp_top/reports/asap7/bcp_top/eco
	mkdir -p $(ECO_TOP_RESULTS)
	cp $(call results,bcp_top)/6_final.odb $(ECO_TOP_RESULTS)/6_0_start.odb
	cp $(call results,bcp_top)/6_final.sdc $(ECO_TOP_RESULTS)/6_0_start.sdc
	cp $(call results,bcp_top)/1_2_yosys.v $(call results,bcp_top)/1_2_yosys.sdc $(ECO_TOP_RESULTS)/
	$(call timed,bcp_top,functional eco,$(call orfs_eco,bcp_top) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_functional.tcl \
		RUN_LOG_NAME_STEM=6_0_eco ECO_EDITS=$(PROJECT_DIR)/flow/bcp_top/eco_ledger_hold.tcl)
	cp $(ECO_TOP_RESULTS)/6_0_start.sdc $(ECO_TOP_RESULTS)/5_route.sdc
	$(call orfs_eco,bcp_top) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call orfs_eco,bcp_top) do-gds
	cp $(ECO_TOP_RESULTS)/6_final.def $(ECO_DIR)/bcp_top/6_final.def
	sha256sum $(ECO_TOP_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/6_final.gds > $@

.PHONY: eco-top-layout
eco-top-layout: $(ECO_DIR)/bcp_top/final.done

# Hand-off views of release 1.3: the partition's of release 1.2, and the top's from
# its ECO layout, one timing view a corner, each in a session of its own
ECO_HANDOFF = $(ECO_DIR)/handoff
.PHONY: eco-handoff
eco-handoff: $(ECO_DIR)/bcp_top/final.done handoff
	rm -rf $(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)
	cd $(HANDOFF_DIR) && cp bcp_group.gds bcp_group.lef bcp_group_*.lib bcp_group.v bcp_group.spef bcp_group.latency \
		bcp_group_func.sdc bcp_group_shift.sdc $(ECO_HANDOFF)/
	grep -v '^set_driving_cell' constraints/bcp_top.sdc > $(ECO_TOP_RESULTS)/view.sdc
	$(foreach view,WC:slow TC:typical BC:fast,$(call orfs_eco_views,bcp_top) run RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff_views.tcl \
		RUN_LOG_NAME_STEM=handoff_$(lastword $(subst :, ,$(view))) CORNER=$(firstword $(subst :, ,$(view))) \
		VIEW_NAME=$(lastword $(subst :, ,$(view))) VIEW_DIR=$(ECO_HANDOFF) VIEW_SDC=$(ECO_TOP_RESULTS)/view.sdc > /dev/null;)
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_HANDOFF)/bcp_top.gds
	cp $(ECO_TOP_RESULTS)/6_final.v $(ECO_HANDOFF)/bcp_top.v
	cp $(ECO_TOP_RESULTS)/6_final.spef $(ECO_HANDOFF)/bcp_top.spef
	$(foreach mode,func shift,$(call orfs_eco_views,bcp_top) run RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff_modes.tcl RUN_LOG_NAME_STEM=handoff_$(mode) \
		MODE_NAME=$(mode) MODE_SDC=$(PROJECT_DIR)/constraints/bcp_top$(if $(filter shift,$(mode)),_shift).sdc \
		MODE_OUT=$(ECO_HANDOFF)/bcp_top_$(mode).sdc > /dev/null;)
	$(MAKE) --no-print-directory HANDOFF_DIR=$(ECO_HANDOFF) eco-manifests

.PHONY: eco-manifests
eco-manifests:
	$(call handoff_manifest,bcp_group)
	$(call handoff_manifest,bcp_top)
	@cat $(HANDOFF_DIR)/bcp_group.manifest $(HANDOFF_DIR)/bcp_top.manifest

# The own checks on the final layouts of release 1.3: the partition's of release 1.2,
# and the top's after its ECO, with the ECO configuration's netlist and extraction
ECO_SIGNOFF_TOP = $(SIGNOFF_OUT)/bcp_top_eco
ECO_SIGNOFF_GROUP = $(SIGNOFF_OUT)/bcp_group_eco
FINAL_CHECKS_ECO = $(FINAL_CHECKS) FLAT_GROUP_NETLIST=$(ECO_SIGNOFF_GROUP)/layout/final.v \
	FLAT_GROUP_SPEF=$(ECO_SIGNOFF_GROUP)/parasitics/CORNER.spef GROUP_CLOCK_SPEF=$(ECO_SIGNOFF_GROUP)/parasitics/CORNER.spef \
	PORT_SPEND_GROUP_NETLIST=$(ECO_SIGNOFF_GROUP)/layout/final.v PORT_SPEND_GROUP_SPEF=$(ECO_SIGNOFF_GROUP)/parasitics/CORNER.spef \
	TOP_ODB=$(ECO_TOP_RESULTS)/6_final.odb TOP_CLOCK_ODB=$(ECO_TOP_RESULTS)/6_final.odb \
	TOP_SPEF=$(ECO_HANDOFF)/bcp_top.spef FLAT_TOP_NETLIST=$(ECO_SIGNOFF_TOP)/layout/final.v \
	FLAT_TOP_SPEF=$(ECO_SIGNOFF_TOP)/parasitics/CORNER.spef TOP_CLOCK_SPEF=$(ECO_SIGNOFF_TOP)/parasitics/CORNER.spef \
	RESET_TOP_RTL="$(ECO_TOP_RTL)" RESET_TOP_SYNTH=$(ECO_DIR)/bcp_top/synth/bcp_top.v \
	IR_TOP_DEF=$(ECO_DIR)/bcp_top/6_final.def IR_TOP_SIGNOFF=$(ECO_SIGNOFF_TOP) \
	PORT_SPEND_TOP_NETLIST=$(ECO_SIGNOFF_TOP)/layout/final.v PORT_SPEND_TOP_SPEF=$(ECO_SIGNOFF_TOP)/parasitics/CORNER.spef
.PHONY: final-checks-eco
final-checks-eco: eco-handoff
	$(MAKE) -k --no-print-directory $(FINAL_CHECKS_ECO) checks check-cases port-spend port-spend-case release-check-case

# Sign-off of one ECO configuration, passing only on SIGNOFF PASS: $(1) level
define signoff_eco
	signoff run signoff/$(1)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1)_eco \
		| tee $(BUILD_DIR)/signoff/$(1)_eco.txt
	@tail -n 1 $(BUILD_DIR)/signoff/$(1)_eco.txt | grep -q '^SIGNOFF PASS'
endef
.PHONY: signoff-group-eco signoff-top-eco
signoff-group-eco: eco-handoff eco-start
	$(call signoff_eco,bcp_group)
signoff-top-eco: eco-handoff eco-start
	$(call signoff_eco,bcp_top)

# Requirement targets of both levels

TARGETS_DIR = $(BUILD_DIR)/targets
TARGET_LEFS = $(SYNTH_LEFS) $(GROUP)/handoff/bcp_group.lef
# The rates come from the top's testbench: the partition's sign-off runs its own testbench,
# which prints none.
TARGET_BENCH ?= $(BUILD_DIR)/signoff/bcp_top/bench/run.test=one_row.log
TARGET_PATHS ?= $(BUILD_DIR)/signoff/bcp_group/timing/func/SS/setup.rpt

# Target check of both levels' final layouts, placements, netlists and constraints: $(1) final DEF of the top
target_check = python3 scripts/targets.py $(addprefix --lef ,$(TARGET_LEFS)) \
	--final bcp_group=$(GROUP)/6_final.def --final bcp_top=$(1) \
	--place bcp_group=$(GROUP)/3_place.def --place bcp_top=$(TOP)/3_place.def \
	--netlist bcp_group=$(GROUP)/handoff/bcp_group.v --netlist bcp_top=$(TOP)/handoff/bcp_top.v \
	--synthesis bcp_group=$(GROUP)/synth/bcp_group.v --synthesis bcp_top=$(TOP)/synth/bcp_top.v \
	--sdc bcp_group=constraints/bcp_group.sdc --sdc bcp_group=constraints/bcp_group_shift.sdc \
	--sdc bcp_top=constraints/bcp_top.sdc --sdc bcp_top=constraints/bcp_top_shift.sdc \
	--limits bcp_group=signoff/bcp_group.limits.toml --limits bcp_top=signoff/bcp_top.limits.toml \
	--bench '$(TARGET_BENCH)' --paths $(TARGET_PATHS)

# The check reads the layouts as they are and never rebuilds them, so it has no prerequisites.
.PHONY: targets targets-case
targets:
	@mkdir -p $(TARGETS_DIR)
	$(call target_check,$(TOP)/6_final.def) | tee $(TARGETS_DIR)/targets.txt

# The check must fail on a signal wire moved to M8 in the top's final DEF, as the top's highest signal
# layer and as a signal wire on a power layer, and on nothing else that the real layout passes.
targets-case:
	@mkdir -p $(TARGETS_DIR)
	awk '/^NETS / { nets = 1 } nets && !done && /\+ ROUTED M[1-7] / { sub(/\+ ROUTED M[1-7] /, "+ ROUTED M8 "); done = 1 } { print }' \
		$(TOP)/6_final.def > $(TARGETS_DIR)/signal_on_m8.def
	-$(call target_check,$(TOP)/6_final.def) > $(TARGETS_DIR)/baseline.txt
	if $(call target_check,$(TARGETS_DIR)/signal_on_m8.def) > $(TARGETS_DIR)/case.txt; then \
		echo "targets: the check passed a signal wire on M8"; exit 1; fi
	grep '^FAIL' $(TARGETS_DIR)/case.txt
	grep -q '^FAIL  highest signal routing layer, bcp_top: missed, M8 against M7$$' $(TARGETS_DIR)/case.txt
	grep -q '^FAIL  M8 and M9 power only, bcp_top: missed, signal wires M8 1,' $(TARGETS_DIR)/case.txt
	diff <(grep '^FAIL' $(TARGETS_DIR)/baseline.txt) \
		<(grep '^FAIL' $(TARGETS_DIR)/case.txt | grep -v -e '^FAIL  highest signal routing layer, bcp_top' -e '^FAIL  M8 and M9 power only, bcp_top')

# Port spend at the top

# Each partition pin timed flat on the sign-off command's netlists and extraction,
# against the partition's port budgets. CORNER in a parasitics path stands for the
# corner of the session.
PORT_SPEND_DIR ?= $(BUILD_DIR)/port_spend
PORT_SPEND_THREADS ?= 2
PORT_SPEND_TOP_NETLIST ?= $(SIGNOFF_OUT)/bcp_top/layout/final.v
PORT_SPEND_GROUP_NETLIST ?= $(SIGNOFF_OUT)/bcp_group/layout/final.v
PORT_SPEND_TOP_SPEF ?= $(SIGNOFF_OUT)/bcp_top/parasitics/CORNER.spef
PORT_SPEND_GROUP_SPEF ?= $(SIGNOFF_OUT)/bcp_group/parasitics/CORNER.spef
port_spend = TIMER="$(LAYOUT) -no_init -exit -threads $(PORT_SPEND_THREADS)" TOP_NETLIST=$(PORT_SPEND_TOP_NETLIST) \
	GROUP_NETLIST=$(PORT_SPEND_GROUP_NETLIST) TOP_SPEF=$(PORT_SPEND_TOP_SPEF) GROUP_SPEF=$(PORT_SPEND_GROUP_SPEF) \
	SDC_FILE=constraints/bcp_top.sdc PARTITION_SDC=$(1) PORT_SPEND_DIR=$(2) tclsh scripts/port_spend.tcl

.PHONY: port-spend port-spend-case
port-spend:
	$(call port_spend,constraints/bcp_group.sdc,$(PORT_SPEND_DIR))

# A missing partition SDC, and the partition's budgets with no room for the top's spend,
# where the check must fail
port-spend-case:
	@mkdir -p $(PORT_SPEND_DIR)
	! $(call port_spend,tests/cases/port_spend_missing.sdc,$(PORT_SPEND_DIR)/missing) | tee $(PORT_SPEND_DIR)/missing.txt
	grep -q '^port_spend: FAIL bcp_group SS inputs present: missing tests/cases/port_spend_missing.sdc' $(PORT_SPEND_DIR)/missing.txt
	! $(call port_spend,tests/cases/port_spend_top_budgets.sdc,$(PORT_SPEND_DIR)/case) | tee $(PORT_SPEND_DIR)/case.txt
	grep -q '^port_spend: FAIL bcp_top SS mac_inputs need' $(PORT_SPEND_DIR)/case.txt
	grep -q '^port_spend: FAIL bcp_top SS switch_inputs need' $(PORT_SPEND_DIR)/case.txt
	@echo "port-spend-case: the check failed on a missing input and on budgets that leave the top no spend"

checks: port-spend
check-cases: port-spend-case

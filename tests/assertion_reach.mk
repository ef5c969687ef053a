# Reach of the top's assertions

# The top bench reads only the top's ports, so counters bound into the ledger and the
# register port show that test=assertions_reached at seed 1 meets the cases of
# settings_held_for_grant and cut_counts_old_grant. The bench runs as it stands in tb/,
# which carries the run. Each patch under tests/cases/assertion_reach plants one
# fault, with the acknowledge at its normal time, and is named after the assertion
# that must catch it.
ASSERTION_REACH_DIR = $(BUILD_DIR)/assertion_reach
ASSERTION_REACH_CASES = $(sort $(basename $(notdir $(wildcard tests/cases/assertion_reach/*.patch))))
assertion_reach = python3 tests/assertion_reach.py --jobs $(NUM_CORES) --bench-patch none

.PHONY: assertion-reach assertion-reach-control assertion-reach-faults $(addprefix assertion-reach-fault-,$(ASSERTION_REACH_CASES))
assertion-reach:
	$(assertion_reach) --work $(ASSERTION_REACH_DIR)/bench

# The same bench in a run that does not reach the cases must fail the count.
assertion-reach-control: assertion-reach
	@if $(assertion_reach) --work $(ASSERTION_REACH_DIR)/bench --test meets; then \
		echo "assertion-reach: test=meets passed the count, which it must fail"; exit 1; fi
	@echo "assertion-reach: the count failed test=meets, which does not reach the cases"

assertion-reach-faults: $(addprefix assertion-reach-fault-,$(ASSERTION_REACH_CASES))
	@echo "assertion-reach: each of $(words $(ASSERTION_REACH_CASES)) assertions fired on its planted fault"

$(addprefix assertion-reach-fault-,$(ASSERTION_REACH_CASES)): assertion-reach-fault-%:
	$(assertion_reach) --work $(ASSERTION_REACH_DIR)/$* --rtl-patch tests/cases/assertion_reach/$*.patch --expect-fire $*

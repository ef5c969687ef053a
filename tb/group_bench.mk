# Partition testbench

GROUP_BENCH_DIR = $(BUILD_DIR)/group_bench
GROUP_BENCH_TESTS = $(shell python3 -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("designs/bcp_group.json"))["bench"]["plusargs"]))')
GROUP_BENCH_SEED ?= 1
GROUP_BENCH_FILES = $(BENCH_MODELS) $(GROUP_RTL) model/bcp_ref_pkg.sv tb/bcp_group_tb.sv

# Build the bench in Verilator: $(1) folder
group_bench_build = verilator --binary --timing -Wno-fatal --top-module bcp_group_tb --timescale 1ns/1ps -j 2 \
	-Mdir $(1)/obj -o bench $(GROUP_BENCH_FILES) > $(1)/build.log 2>&1

# Run one test, passing on BENCH PASS alone: $(1) folder, $(2) test, $(3) seed
group_bench_run = $(1)/obj/bench +test=$(2) +seed=$(3) +period_ns=1.176 > $(1)/$(2).log 2>&1; \
	grep -q '^BENCH PASS' $(1)/$(2).log && ! grep -q '^BENCH FAIL\|%Error' $(1)/$(2).log

# Every run of the partition bench, failing on any failed run
.PHONY: group-bench
group-bench:
	@mkdir -p $(GROUP_BENCH_DIR)
	@echo "group-bench: building in $(GROUP_BENCH_DIR)"
	@$(call group_bench_build,$(GROUP_BENCH_DIR)) || { tail -20 $(GROUP_BENCH_DIR)/build.log; exit 1; }
	@failed=0; for test in $(GROUP_BENCH_TESTS); do \
		if $(call group_bench_run,$(GROUP_BENCH_DIR),$$test,$(GROUP_BENCH_SEED)); then \
			echo "group-bench: test=$$test seed=$(GROUP_BENCH_SEED) passed"; \
		else \
			echo "group-bench: test=$$test seed=$(GROUP_BENCH_SEED) failed"; grep '^MISS' $(GROUP_BENCH_DIR)/$$test.log | head -5; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "group-bench: $$failed of $(words $(GROUP_BENCH_TESTS)) runs failed"; test $$failed -eq 0

# Planted faults, each a patch of the RTL or the bench under tests/cases, with
# the test that must fail on it and the check that must report it
GROUP_CASES_DIR = $(BUILD_DIR)/group_bench_cases
GROUP_BENCH_CASES = \
	group_reset_stage:workload:reset \
	group_stall_full_slots:workload:rate \
	group_release_not_free:pool:rrdy \
	group_fixed_turn:pool:rrdy \
	group_early_grant:grants:rrdy \
	group_missing_ack:grants:lend \
	group_stale_held:workload:held \
	group_cut_ignored:grants:rrdy \
	group_settings_unheld:settings:hold \
	group_discard_stored:discards:frames \
	group_held_entries_stuck:discard_random:rrdy \
	group_store_bit:workload:frames \
	group_counts_swapped:discards:registers \
	group_link_with_frames:link:link \
	group_abandoned_credit:link:registers \
	group_base_fit_lag:base_share:link \
	group_arbiter_1_7:short_frames_lowest:rate \
	group_held_discard_lost:short_frames_errors:frames

# Apply each patch to a copy of the sources, and pass only when the bench
# fails with the expected check.
.PHONY: group-bench-cases
group-bench-cases:
	@failed=0; for entry in $(GROUP_BENCH_CASES); do \
		name=$${entry%%:*}; rest=$${entry#*:}; test=$${rest%%:*}; check=$${rest#*:}; \
		dir=$(GROUP_CASES_DIR)/$$name; rm -rf $$dir; mkdir -p $$dir; \
		cp -r rtl tb model sim designs $$dir/; \
		if ! patch -s -p1 -d $$dir < tests/cases/$$name.patch; then \
			echo "group-bench-cases: $$name does not apply"; failed=$$((failed + 1)); continue; fi; \
		if ! ( cd $$dir && $(call group_bench_build,$$dir) ); then \
			echo "group-bench-cases: $$name does not build"; tail -5 $$dir/build.log; failed=$$((failed + 1)); continue; fi; \
		if $(call group_bench_run,$$dir,$$test,1); then \
			echo "group-bench-cases: $$name passed test=$$test"; failed=$$((failed + 1)); \
		elif grep -q "^MISS cycle [0-9]*: $$check: " $$dir/$$test.log; then \
			echo "group-bench-cases: $$name fails test=$$test on check $$check: $$(grep -m1 "^MISS cycle [0-9]*: $$check: " $$dir/$$test.log | cut -c1-160)"; \
		else \
			echo "group-bench-cases: $$name fails test=$$test without a miss of check $$check"; \
			grep -m3 '^MISS' $$dir/$$test.log; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "group-bench-cases: $$failed of $(words $(GROUP_BENCH_CASES)) cases not caught as expected"; test $$failed -eq 0

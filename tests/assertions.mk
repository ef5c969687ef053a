# Assertion cases

# Each patch under tests/cases/assertions plants one fault in a copy of the RTL and is
# named after the assertion that must catch it. Its header line "Run:" names the
# testbench run. The unmodified RTL is run too, and must pass with no assertion.
ASSERTION_CASE_DIR = tests/cases/assertions
ASSERTION_CASES = $(sort $(basename $(notdir $(wildcard $(ASSERTION_CASE_DIR)/*.patch))))
ASSERTION_DIR = $(BUILD_DIR)/assertion_cases
ASSERTION_RUNS = $(sort $(foreach case,$(ASSERTION_CASES),$(shell sed -n 's/^Run: //p' $(ASSERTION_CASE_DIR)/$(case).patch)))

# Build the C++ without optimization, which takes under half the time of a default
# build, and a short testbench run then takes about ten seconds.
ASSERTION_BENCH = verilator --binary --timing -Wno-fatal --top-module bcp_top_tb --timescale 1ns/1ps -j 2 \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# Assertion failures do not stop the run, so that every assertion that fires is listed.
ASSERTION_RUN_OPTIONS = +period_ns=1.176 +verilator+error+limit+1000

# Build the testbench on the copy of the RTL in a folder: $(1) folder
define assertion_build
	$(ASSERTION_BENCH) -Mdir $(1)/obj -o bench $(BENCH_MODELS) $(addprefix $(1)/,$(TOP_RTL)) \
		model/bcp_ref_pkg.sv tb/bcp_top_tb.sv > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

.PHONY: assertion-cases assertion-control $(addprefix assertion-case-,$(ASSERTION_CASES))
assertion-cases: assertion-control $(addprefix assertion-case-,$(ASSERTION_CASES))
	@echo "assertion-cases: each of $(words $(ASSERTION_CASES)) assertions fired on its planted fault"

# Run the unmodified RTL, where no assertion may fire
assertion-control:
	@echo "assertion-cases: control, unmodified RTL, runs $(ASSERTION_RUNS)"
	@rm -rf $(ASSERTION_DIR)/control; mkdir -p $(ASSERTION_DIR)/control; cp -r rtl $(ASSERTION_DIR)/control/rtl
	@$(call assertion_build,$(ASSERTION_DIR)/control)
	@for run in $(ASSERTION_RUNS); do \
		log=$(ASSERTION_DIR)/control/$$run.log; \
		$(ASSERTION_DIR)/control/obj/bench +$$run $(ASSERTION_RUN_OPTIONS) > $$log 2>&1; \
		if grep -q 'Assertion failed' $$log || ! grep -q '^BENCH PASS' $$log; then \
			grep -m 5 'Assertion failed\|BENCH' $$log; echo "assertion-cases: control failed in $$run"; exit 1; fi; \
		echo "assertion-cases: control passed $$run with no assertion"; \
	done

# Plant one fault and run, passing only when the named assertion fires
$(addprefix assertion-case-,$(ASSERTION_CASES)): assertion-case-%:
	@echo "assertion-cases: $* started"
	@rm -rf $(ASSERTION_DIR)/$*; mkdir -p $(ASSERTION_DIR)/$*; cp -r rtl $(ASSERTION_DIR)/$*/rtl
	@patch -p1 --forward --no-backup-if-mismatch -s -d $(ASSERTION_DIR)/$* < $(ASSERTION_CASE_DIR)/$*.patch
	@$(call assertion_build,$(ASSERTION_DIR)/$*)
	@run=$$(sed -n 's/^Run: //p' $(ASSERTION_CASE_DIR)/$*.patch); log=$(ASSERTION_DIR)/$*/run.log; \
	$(ASSERTION_DIR)/$*/obj/bench +$$run $(ASSERTION_RUN_OPTIONS) > $$log 2>&1; \
	fired=$$(grep -o 'Assertion failed in bcp_top_tb\.dut\.[^:]*' $$log | sed 's/.*\.//' | sort -u | tr '\n' ' '); \
	echo "assertion-cases: $* with $$run, fired: $${fired:-none}"; \
	grep -m 1 "Assertion failed in [^:]*\.$*:" $$log || { echo "assertion-cases: $* did not fire"; exit 1; }

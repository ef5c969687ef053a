# Testbench runs at many seeds, outside CI

SEEDS ?= 1-24
SEED_JOBS ?= 2
SEEDS_DIR = $(BUILD_DIR)/seeds

# Each bench is named by its design file designs/NAME.json.
SEED_BENCHES = bcp_top bcp_group

seed_sweep = python3 scripts/seeds.py $(addprefix --bench ,$(SEED_BENCHES)) --seeds $(1) --jobs $(SEED_JOBS) \
	--models $(BENCH_MODELS)

.PHONY: seeds seeds-case
seeds:
	@mkdir -p $(SEEDS_DIR)
	$(call seed_sweep,$(SEEDS)) --work $(SEEDS_DIR)/sweep | tee $(SEEDS_DIR)/sweep.txt

# The sweep must fail on RTL in which a frame's last row may be written in the cycle in which
# a cut frame ends, which takes that cycle's descriptor push and so loses the frame.
SEED_CASE = tests/cases/seeds_lost_descriptor.patch
SEED_CASE_DIR = $(SEEDS_DIR)/case
seeds-case:
	@rm -rf $(SEED_CASE_DIR); mkdir -p $(SEED_CASE_DIR)
	cp -r rtl $(SEED_CASE_DIR)/rtl
	patch -s -d $(SEED_CASE_DIR) -p1 < $(SEED_CASE)
	if $(call seed_sweep,1-2) --replace rtl $(SEED_CASE_DIR)/rtl --work $(SEED_CASE_DIR) | tee $(SEED_CASE_DIR).txt; then \
		echo "seeds-case: the sweep passed RTL with a planted fault"; exit 1; fi
	grep -q '^FAIL .*frame credit of' $(SEED_CASE_DIR).txt
	@echo "seeds-case: the sweep failed on the planted fault"

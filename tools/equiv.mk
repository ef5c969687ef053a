# Equivalence check of the placed partition

EQUIVALENCE = eqcheck
REFERENCE = $(SYNTHESIS) ref

# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs one folder below.
EQUIV_DIR = $(shell readlink -m $(BUILD_DIR))/bcp_group/equiv
EQUIV_REMOVED_PORTS = scan_out
EQUIV_CONSTANTS = scan_en: 0
EQUIV_BUDGET_S = 1200
GROUP_CLOCKS = $(shell python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' designs/bcp_group.json)

$(BUILD_DIR)/digest/bcp_group-equiv: $(GROUP_RTL) $(GROUP)/3_place.v tools/equiv.mk tools/equiv_job.yaml $(BUILD_DIR)/digest/platform
$(BUILD_DIR)/digest/bcp_group-equiv: private SETTINGS = $(GROUP_CLOCKS) $(EQUIV_CONSTANTS) $(EQUIV_REMOVED_PORTS) $(EQUIV_BUDGET_S)
$(EQUIV_DIR)/passed: $(BUILD_DIR)/digest/bcp_group-equiv | $(PLATFORM_READY)
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence: reference of bcp_group from its RTL"
	$(REFERENCE) --top bcp_group $(addprefix --lib ,$(SYNTH_LIBS) $(MEMORY_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
		--threads $(NUM_CORES) --findings $(EQUIV_DIR)/reference.findings -o $(EQUIV_DIR)/in/reference.v $(GROUP_RTL) \
		> $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	@echo "equivalence: netlist of bcp_group at 3_place without $(EQUIV_REMOVED_PORTS)"
	sed $(foreach port,$(EQUIV_REMOVED_PORTS),-e '/^    $(port),$$/d' -e 's/^ output \(\[[0-9]*:0\] \)\{0,1\}$(port);/ wire \1$(port);/') \
		$(GROUP)/3_place.v > $(EQUIV_DIR)/in/netlist.v
	sed -e "s|@TOP@|bcp_group|" -e "s|@CONSTANTS@|$(EQUIV_CONSTANTS)|" \
		-e "s|@LIBERTY@|$$(readlink -f $(SYNTH_LIBS) $(MEMORY_LIBS) | sed "s/.*/'&'/" | paste -sd, -)|" \
		-e "s|@CLOCKS@|$$(printf "'%s'\n" $(GROUP_CLOCKS) | paste -sd, -)|" \
		-e "s|@THREADS@|$(NUM_CORES)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml
	@echo "equivalence: proving bcp_group, at most $(EQUIV_BUDGET_S) s"
	@cd $(EQUIV_DIR) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -ho 'Verdict: [^:]*' run.log | tail -1; \
	if [ $$status -ne 0 ]; then tail -20 run.log; echo "equivalence: bcp_group failed, exit $$status"; exit 1; fi
	@touch $@

.PHONY: group-equiv
group-equiv: $(EQUIV_DIR)/passed

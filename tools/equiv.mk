# Equivalence checks of the partition

EQUIVALENCE = eqcheck
REFERENCE = $(SYNTHESIS) ref

# The checker refuses paths through links and inputs in its own folder, so each check runs in the
# real build folder with its inputs one folder below.
EQUIV_ROOT = $(shell readlink -m $(BUILD_DIR))/bcp_group
EQUIV_DIR = $(EQUIV_ROOT)/equiv
EQUIV_CONSTANTS = scan_en: 0
EQUIV_BUDGET_S = 1200
GROUP_CLOCKS = $(shell python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' designs/bcp_group.json)

# Netlists under check. Scan is stitched at global placement, so the layout's netlists lose
# their scan outputs for the proof, and the synthesized one keeps them tied low as in the RTL.
EQUIV_NETLIST_place = $(GROUP)/3_place.v
EQUIV_NETLIST_synth = $(GROUP)/synth/bcp_group.v
EQUIV_NETLIST_final = $(call results,bcp_group)/6_final.v
EQUIV_REMOVED_PORTS_place = scan_out
EQUIV_REMOVED_PORTS_synth =
EQUIV_REMOVED_PORTS_final = scan_out

# Proof of one netlist against the RTL: $(1) folder, $(2) netlist, $(3) ports taken off, $(4) budget in seconds
define equiv_proof
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@echo "equivalence: reference of bcp_group from its RTL"
	$(REFERENCE) --top bcp_group $(addprefix --lib ,$(SYNTH_LIBS) $(MEMORY_LIBS)) $(addprefix --remove-port ,$(3)) \
		--threads $(NUM_CORES) --findings $(1)/reference.findings -o $(1)/in/reference.v $(GROUP_RTL) \
		> $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	@echo "equivalence: netlist $(notdir $(2))$(if $(3), without $(3))"
	sed -e '' $(foreach port,$(3),-e '/^    $(port),$$/d' -e 's/^ output \(\[[0-9]*:0\] \)\{0,1\}$(port);/ wire \1$(port);/') \
		$(2) > $(1)/in/netlist.v
	sed -e "s|@TOP@|bcp_group|" -e "s|@CONSTANTS@|$(EQUIV_CONSTANTS)|" \
		-e "s|@LIBERTY@|$$(readlink -f $(SYNTH_LIBS) $(MEMORY_LIBS) | sed "s/.*/'&'/" | paste -sd, -)|" \
		-e "s|@CLOCKS@|$$(printf "'%s'\n" $(GROUP_CLOCKS) | paste -sd, -)|" \
		-e "s|@THREADS@|$(NUM_CORES)|" -e "s|@BUDGET@|$(4)|" tools/equiv_job.yaml > $(1)/job.yaml
	@echo "equivalence: proving bcp_group, at most $(4) s"
	@cd $(1) || exit 1; start=$$(date +%s); $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -ho 'Verdict: [^:]*' run.log | tail -1; \
	if [ $$status -ne 0 ]; then tail -20 run.log | cut -c1-600; echo "equivalence: bcp_group failed, exit $$status"; exit 1; fi
	@python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); c = r["comparison"]; \
		print("equivalence: %s, %d of %d compare points compared, %.1f s" % (r["verdict"], c["compare_points_compared"], c["compare_points_comparable"], r["resources"]["wall_s"])); \
		sys.exit(0 if r["verdict"] == "EQUIVALENT" and r["exit_code"] == 0 and c["compare_points_compared"] == c["compare_points_comparable"] else 1)' $(1)/report.json
endef

# Digest, proof and make target of one netlist: $(1) stage, $(2) target
define equiv_stage
$(BUILD_DIR)/digest/bcp_group-equiv-$(1): $(GROUP_RTL) $(EQUIV_NETLIST_$(1)) tools/equiv.mk tools/equiv_job.yaml $(BUILD_DIR)/digest/platform
$(BUILD_DIR)/digest/bcp_group-equiv-$(1): private SETTINGS = $(GROUP_CLOCKS) $(EQUIV_CONSTANTS) $(EQUIV_REMOVED_PORTS_$(1)) $(EQUIV_BUDGET_S_$(1))
$(EQUIV_DIR_$(1))/passed: $(BUILD_DIR)/digest/bcp_group-equiv-$(1) | $(PLATFORM_READY)
	$$(call equiv_proof,$(EQUIV_DIR_$(1)),$(EQUIV_NETLIST_$(1)),$(EQUIV_REMOVED_PORTS_$(1)),$(EQUIV_BUDGET_S_$(1)))
	@touch $$@
.PHONY: $(2)
$(2): $(EQUIV_DIR_$(1))/passed
endef

EQUIV_DIR_place = $(EQUIV_DIR)
EQUIV_DIR_synth = $(EQUIV_ROOT)/equiv_synth
EQUIV_DIR_final = $(EQUIV_ROOT)/equiv_final
EQUIV_BUDGET_S_place = $(EQUIV_BUDGET_S)
EQUIV_BUDGET_S_synth = $(EQUIV_BUDGET_S)
EQUIV_BUDGET_S_final = $(EQUIV_BUDGET_S)
$(eval $(call equiv_stage,place,group-equiv))
$(eval $(call equiv_stage,synth,group-equiv-synth))
$(eval $(call equiv_stage,final,group-equiv-final))

# Bad inputs, on which the proof must fail: the synthesized netlist with bit 5 of the pool count
# fed from its own inverted output, and the good netlist with a budget too short to decide it
EQUIV_CASES = $(EQUIV_ROOT)/equiv_cases
EQUIV_FAULT_REGISTER = u_credit.available_cells[5]

EQUIV_NETLIST_toggling = $(EQUIV_CASES)/toggling_count.v
EQUIV_REMOVED_PORTS_toggling =
EQUIV_DIR_toggling = $(EQUIV_CASES)/toggling
EQUIV_BUDGET_S_toggling = $(EQUIV_BUDGET_S)
$(EQUIV_NETLIST_toggling): $(EQUIV_NETLIST_synth)
	@mkdir -p $(@D)
	@echo "equivalence case: $(EQUIV_FAULT_REGISTER) toggling every cycle"
	awk -v name='$(EQUIV_FAULT_REGISTER)$$' 'index($$0, name) { inside = 1 } \
		inside && match($$0, /\.QN\([^)]*\)/) { output = substr($$0, RSTART + 4, RLENGTH - 5) } \
		inside && /\.D\(/ && output != "" { sub(/\.D\([^)]*\)/, ".D(" output ")"); planted = 1 } \
		inside && /\);/ { inside = 0 } { print } END { exit !planted }' $< > $@ || { rm -f $@; exit 1; }
$(eval $(call equiv_stage,toggling,group-equiv-toggling))

EQUIV_NETLIST_short = $(EQUIV_NETLIST_synth)
EQUIV_REMOVED_PORTS_short =
EQUIV_DIR_short = $(EQUIV_CASES)/short
EQUIV_BUDGET_S_short = 3
$(eval $(call equiv_stage,short,group-equiv-short))

.PHONY: group-equiv-cases
group-equiv-cases:
	@rm -rf $(EQUIV_CASES)
	@mkdir -p $(EQUIV_CASES)
	if $(MAKE) --no-print-directory group-equiv-toggling > $(EQUIV_CASES)/toggling.log 2>&1; then \
		cat $(EQUIV_CASES)/toggling.log; echo "equivalence case: a netlist with a toggling count passed"; exit 1; fi
	grep -h 'Verdict: NOT-EQUIVALENT' $(EQUIV_DIR_toggling)/run.log | cut -c1-300
	grep -hF 'suspect: $(EQUIV_FAULT_REGISTER)' $(EQUIV_DIR_toggling)/run.log | cut -c1-300
	@echo "equivalence case: a budget of $(EQUIV_BUDGET_S_short) s"
	if $(MAKE) --no-print-directory group-equiv-short > $(EQUIV_CASES)/short.log 2>&1; then \
		cat $(EQUIV_CASES)/short.log; echo "equivalence case: a proof cut short passed"; exit 1; fi
	grep -h 'Verdict: INCONCLUSIVE' $(EQUIV_DIR_short)/run.log | cut -c1-300
	@echo "equivalence case: both bad inputs failed"

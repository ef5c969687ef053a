# The flow's DRC deck on the whole GDS of each level

DRC_DECK = $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_DIE_DIR = $(BUILD_DIR)/drc_die
DRC_DIE_THREADS ?= 8
DRC_DIE_GDS_bcp_group ?= $(call results,bcp_group)/6_final.gds
DRC_DIE_GDS_bcp_top ?= $(call results,bcp_top)/6_final.gds
DRC_DIE_SAMPLE ?= $(BUILD_DIR)/signoff
DRC_DIE_SUMMARY ?= $(BUILD_DIR)/signoff

# Run-time copy of the deck with its rules from V0 up, in tiles of 40 um with 1 um borders.
# The device-layer rules are left out, because on a whole partition they had not ended
# after 40 minutes, against 17 minutes for all the others.
$(DRC_DIE_DIR)/wires.lydrc: $(DRC_DECK)
	@mkdir -p $(@D)
	awk '/^###   WELL/ { skip = 1 } /^###   V0/ { skip = 0 } !skip' $< \
		| sed -e 's/^deep\r*$$//' -e 's/^tiles(1000.um)/tiles(40.um)/' -e 's/^threads(8)/threads($(DRC_DIE_THREADS))/' > $@
	grep -q '^tiles(40.um)' $@ && ! grep -q '^deep' $@ && grep -q '"V0.W.1"' $@ && ! grep -q '"GATE.S.1"' $@

# Deck run of one level, redone when the GDS or the deck changes, and its comparison with
# the sign-off sample: $(1) level
define drc_die_level
$(BUILD_DIR)/digest/drc-die-$(1): $$(DRC_DIE_GDS_$(1)) $(DRC_DIE_DIR)/wires.lydrc
$(DRC_DIE_DIR)/$(1).lyrdb: $(BUILD_DIR)/digest/drc-die-$(1)
	@echo "drc-die: $(1): the deck's rules from V0 up on $$(DRC_DIE_GDS_$(1))"
	@rm -f $$@
	@start=$$$$(date +%s); klayout -b -r $(DRC_DIE_DIR)/wires.lydrc -rd in_gds=$$(abspath $$(DRC_DIE_GDS_$(1))) \
		-rd report_file=$$@.new > $(DRC_DIE_DIR)/$(1).log 2>&1 || { tail -20 $(DRC_DIE_DIR)/$(1).log; exit 1; }; \
	echo "drc-die: $(1): the deck took $$$$(( $$$$(date +%s) - start )) s"
	mv $$@.new $$@

.PHONY: drc-die-$(1)
drc-die-$(1): $(DRC_DIE_DIR)/$(1).lyrdb
	python3 scripts/drc_die.py --level $(1) --report $(DRC_DIE_DIR)/$(1).lyrdb \
		--sample $(DRC_DIE_SAMPLE)/$(1)/drc/violations.txt --sample-summary $(DRC_DIE_SUMMARY)/$(1).txt \
		| tee $(DRC_DIE_DIR)/$(1).txt
endef
$(foreach level,bcp_group bcp_top,$(eval $(call drc_die_level,$(level))))

.PHONY: drc-die drc-die-case
drc-die: drc-die-bcp_group drc-die-bcp_top

# The comparison must fail on the partition's whole-die markers against an empty sample.
drc-die-case:
	@mkdir -p $(DRC_DIE_DIR)/case
	: > $(DRC_DIE_DIR)/case/violations.txt
	if python3 scripts/drc_die.py --level bcp_group --report $(DRC_DIE_DIR)/bcp_group.lyrdb \
		--sample $(DRC_DIE_DIR)/case/violations.txt --sample-summary $(DRC_DIE_SUMMARY)/bcp_group.txt \
		> $(DRC_DIE_DIR)/case/result.txt; then echo "drc-die-case: markers missing from the sample passed"; exit 1; fi
	grep '^FAIL' $(DRC_DIE_DIR)/case/result.txt | head -3
	@echo "drc-die-case: the comparison failed on an empty sample"

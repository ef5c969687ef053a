# Back-end stages of both levels

# The layout flow after placement, with the level's own settings: $(1) level
orfs_back = $(call orfs,$(1)) BACK_END=1
BACKEND_SETTINGS = flow/backend_common.mk tools/layout_backend.mk tools/hold_repair.tcl flow/corner_report.tcl flow/clock_balance.tcl

# Run one stage and note its wall time: $(1) level, $(2) stage, $(3) command
timed = /usr/bin/time -a -o $(BUILD_DIR)/$(1)/stage_times.txt -f "$(2) %e s" $(3)

# Timing by corner of a saved stage: $(1) level, $(2) stage database stem, $(3) parasitics
stage_report = $(call orfs_back,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=report_$(2) \
	STAGE_DB=$(2) PARASITICS=$(3) > /dev/null

# Picture of a routed layout from its DEF: $(1) level, $(2) DEF, $(3) extra LEFs
define routed_picture
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(2) EXTRA_LEFS="$(3)" \
	IMAGE=$(BUILD_DIR)/$(1)_6_final.png openroad -no_init -exit flow/picture.tcl > $(BUILD_DIR)/$(1)/6_final.png.log 2>&1
	python3 scripts/layout_picture.py --def $(2) $(foreach lef,$(SYNTH_LEFS) $(3),--lef $(lef)) \
	--width 1200 --out $(BUILD_DIR)/$(1)_6_final_cells.png
endef

# Clock tree, global route, detailed route, ECO and final layout of one level: $(1) level.
# Each stage keeps the hash of its database, which the next stage's digest reads.
define backend_stages
$(BUILD_DIR)/digest/$(1)-cts: $(BUILD_DIR)/$(1)/place.done flow/$(1)/backend.mk $(BACKEND_SETTINGS) \
	flow/cts_pre.tcl flow/cts_post.tcl constraints/$(1).sdc
$(BUILD_DIR)/$(1)/cts.done: $(BUILD_DIR)/digest/$(1)-cts
	$(call timed,$(1),cts,$(call orfs_back,$(1)) do-4_1_cts do-4_cts)
	sha256sum $(call results,$(1))/4_cts.odb > $$@

$(BUILD_DIR)/digest/$(1)-grt: $(BUILD_DIR)/$(1)/cts.done flow/$(1)/backend.mk $(BACKEND_SETTINGS) flow/stage_report.tcl
$(BUILD_DIR)/$(1)/grt.done: $(BUILD_DIR)/digest/$(1)-grt
	$(call timed,$(1),grt,$(call orfs_back,$(1)) do-5_1_grt)
	$(call stage_report,$(1),5_1_grt,global_routing)
	sha256sum $(call results,$(1))/5_1_grt.odb > $$@

$(BUILD_DIR)/digest/$(1)-route: $(BUILD_DIR)/$(1)/grt.done flow/$(1)/backend.mk $(BACKEND_SETTINGS)
$(BUILD_DIR)/$(1)/route.done: $(BUILD_DIR)/digest/$(1)-route
	$(call timed,$(1),route,$(call orfs_back,$(1)) do-5_2_route do-5_3_fillcell)
	sha256sum $(call results,$(1))/5_3_fillcell.odb > $$@

$(BUILD_DIR)/digest/$(1)-eco: $(BUILD_DIR)/$(1)/route.done flow/$(1)/backend.mk $(BACKEND_SETTINGS) flow/eco.tcl
$(BUILD_DIR)/$(1)/eco.done: $(BUILD_DIR)/digest/$(1)-eco
	rm -f $(call results,$(1))/5_route.odb
	$(call timed,$(1),eco,$(call orfs_back,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)
	test -f $(call results,$(1))/5_route.odb
	$(call orfs_back,$(1)) do-5_route.sdc
	sha256sum $(call results,$(1))/5_route.odb > $$@

$(BUILD_DIR)/digest/$(1)-final: $(BUILD_DIR)/$(1)/eco.done flow/$(1)/backend.mk $(BACKEND_SETTINGS) flow/final_corners.tcl \
	$(FINAL_INPUTS_$(1))
$(BUILD_DIR)/$(1)/final.done: $(BUILD_DIR)/digest/$(1)-final
	$(call timed,$(1),final,$(call orfs_back,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call timed,$(1),gds,$(call orfs_back,$(1)) do-gds)
	cp $(call results,$(1))/6_final.def $(BUILD_DIR)/$(1)/6_final.def
	$(call routed_picture,$(1),$(BUILD_DIR)/$(1)/6_final.def,$(PICTURE_LEFS_$(1)))
	sha256sum $(call results,$(1))/6_final.odb $(call results,$(1))/6_final.gds > $$@

# Abstract and one timing view a corner, each in a session of its own
$(BUILD_DIR)/digest/$(1)-handoff: $(BUILD_DIR)/$(1)/final.done flow/handoff_views.tcl constraints/$(1).sdc
$(BUILD_DIR)/$(1)/handoff.done: $(BUILD_DIR)/digest/$(1)-handoff
	rm -rf $(BUILD_DIR)/$(1)/handoff
	mkdir -p $(BUILD_DIR)/$(1)/handoff
	grep -v '^set_driving_cell' constraints/$(1).sdc > $(call results,$(1))/view.sdc
	$(foreach view,WC:slow TC:typical BC:fast,$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff_views.tcl \
		RUN_LOG_NAME_STEM=handoff_$(lastword $(subst :, ,$(view))) CORNER=$(firstword $(subst :, ,$(view))) \
		VIEW_NAME=$(lastword $(subst :, ,$(view))) VIEW_DIR=$(BUILD_DIR)/$(1)/handoff VIEW_SDC=$(call results,$(1))/view.sdc > /dev/null;)
	cp $(call results,$(1))/6_final.gds $(BUILD_DIR)/$(1)/handoff/$(1).gds
	cp $(call results,$(1))/6_final.v $(BUILD_DIR)/$(1)/handoff/$(1).v
	cp $(call results,$(1))/6_final.spef $(BUILD_DIR)/$(1)/handoff/$(1).spef
	cp $(call results,$(1))/6_final.sdc $(BUILD_DIR)/$(1)/handoff/$(1).sdc
	cd $(BUILD_DIR)/$(1)/handoff && sha256sum $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib $(1).latency $(1).gds $(1).v $(1).spef $(1).sdc > $$@

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-handoff
$(1)-cts: $(BUILD_DIR)/$(1)/cts.done
$(1)-grt: $(BUILD_DIR)/$(1)/grt.done
$(1)-route: $(BUILD_DIR)/$(1)/route.done
$(1)-eco: $(BUILD_DIR)/$(1)/eco.done
$(1)-final: $(BUILD_DIR)/$(1)/final.done
$(1)-handoff: $(BUILD_DIR)/$(1)/handoff.done
endef

# ---------------------------------------------------------------------------
# Partition bcp_group

PICTURE_LEFS_bcp_group =
$(eval $(call backend_stages,bcp_group))

# ---------------------------------------------------------------------------
# Top bcp_top, placed on the routed partition's views

GROUP_HANDOFF = $(GROUP)/handoff
$(BUILD_DIR)/digest/bcp_top-floorplan: $(GROUP)/handoff.done
FINAL_INPUTS_bcp_top = flow/bcp_top/final_pre.tcl $(GROUP)/handoff.done
PICTURE_LEFS_bcp_top = $(GROUP_HANDOFF)/bcp_group.lef
$(eval $(call backend_stages,bcp_top))

# ---------------------------------------------------------------------------
# Hand-off views of both levels

HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_RUN ?= unnamed
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- . || echo ' with local changes')

# Constraints of one mode on a level's final layout: $(1) level, $(2) mode, $(3) SDC
handoff_mode = $(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff_modes.tcl RUN_LOG_NAME_STEM=handoff_$(2) \
	MODE_NAME=$(2) MODE_SDC=$(PROJECT_DIR)/$(3) MODE_OUT=$(HANDOFF_DIR)/$(1)_$(2).sdc > /dev/null

# Manifest of one level's views: $(1) level. The GDS holds the time it was written, so it
# is also hashed with its dates zeroed, which a rebuild repeats.
HANDOFF_CPU = $(shell sed -n 's/^model name[[:space:]]*: //p' /proc/cpuinfo | head -1)
define handoff_manifest
	{ echo "$(1) hand-off views, commit $(HANDOFF_COMMIT), run $(HANDOFF_RUN)"; \
	  echo "Built with NUM_CORES=$(NUM_CORES) on $(HANDOFF_CPU), $$(nproc) cores."; \
	  echo "One extraction serves every corner, since the kit has one set of RC rules."; \
	  cd $(HANDOFF_DIR) && sha256sum $(1).gds $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib $(1).v \
	    $(1).spef $(1)_func.sdc $(1)_shift.sdc $(if $(filter bcp_group,$(1)),$(1).latency) && \
	  python3 $(PROJECT_DIR)/scripts/gds_hash.py $(1).gds; } > $(HANDOFF_DIR)/$(1).manifest
endef

.PHONY: handoff
handoff: $(GROUP)/handoff.done $(TOP)/handoff.done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cd $(GROUP_HANDOFF) && cp bcp_group.gds bcp_group.lef bcp_group_*.lib bcp_group.v bcp_group.spef bcp_group.latency $(HANDOFF_DIR)/
	cd $(TOP)/handoff && cp bcp_top.gds bcp_top.lef bcp_top_*.lib bcp_top.v bcp_top.spef $(HANDOFF_DIR)/
	$(foreach level,bcp_group bcp_top,$(call handoff_mode,$(level),func,constraints/$(level).sdc); \
		$(call handoff_mode,$(level),shift,constraints/$(level)_shift.sdc);)
	$(call handoff_manifest,bcp_group)
	$(call handoff_manifest,bcp_top)
	@cat $(HANDOFF_DIR)/bcp_group.manifest $(HANDOFF_DIR)/bcp_top.manifest

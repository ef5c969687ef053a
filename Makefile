# Metalwork-BCP build

PROJECT_DIR := $(CURDIR)
BUILD ?= build
BUILD_DIR := $(abspath $(BUILD))
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
export PROJECT_DIR BUILD_DIR NUM_CORES FLOW_HOME

include tools/tools.mk

.PHONY: all place ci ci-place clean FORCE
all: place

# ---------------------------------------------------------------------------
# Stage digests

# A digest holds the hashes of a stage's inputs and settings, and is rewritten only
# when they change, so that make reruns a stage on content and never on dates.
# Each digest lists its inputs as prerequisites and its settings in SETTINGS.
$(BUILD_DIR)/digest/%: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "digest: $* changed"; fi

# ---------------------------------------------------------------------------
# Technology

KIT_DIR = $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR = $(BUILD_DIR)/platform/asap7
PLATFORM_READY = $(PLATFORM_DIR)/.ready

$(BUILD_DIR)/digest/platform: flow/platform.py
$(BUILD_DIR)/digest/platform: private SETTINGS = $(KIT_DIR)
$(PLATFORM_READY): $(BUILD_DIR)/digest/platform
	python3 flow/platform.py $(KIT_DIR) $(PLATFORM_DIR)
	touch $@

# Slow-corner views for synthesis, first Vt first, memories last
SYNTH_VTS = LVT RVT SLVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VTS),$(patsubst $(KIT_DIR)/%,$(PLATFORM_DIR)/%,$(filter-out %FAKE.lib,$(sort $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*)))))
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
SYNTH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Flops stay on the first Vt, and DFFHQx4 has no scan twin
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# RTL as the design files list it, else the package and every module
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_MODULES = $(filter-out rtl/bcp_pkg.sv rtl/bcp_top.sv,$(sort $(wildcard rtl/*.sv)))
GROUP_RTL ?= $(if $(wildcard designs/bcp_group.json),$(call json_files,designs/bcp_group.json),rtl/bcp_pkg.sv $(RTL_MODULES))
TOP_RTL ?= $(if $(wildcard designs/bcp_top.json),$(call json_files,designs/bcp_top.json),rtl/bcp_pkg.sv $(RTL_MODULES) rtl/bcp_top.sv)

# ---------------------------------------------------------------------------
# Steps shared by both levels

# The layout flow of one level: $(1) level
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD_DIR)/$(1) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(LAYOUT) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"
results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base

# Synthesis of one level: $(1) level, $(2) RTL files, $(3) black boxes
define synthesize
	@mkdir -p $(@D)
	@echo "synthesis: $(1) with $(SYNTHESIS_VERSION)"
	@DESIGN_NAME=$(1) NETLIST=$@ THREADS=$(NUM_CORES) LEF_FILES="$(SYNTH_LEFS)" LIB_FILES="$(SYNTH_LIBS) $(MEMORY_LIBS)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" RTL_FILES="$(2)" BLACKBOXES="$(3)" SDC_FILE=constraints/$(1).sdc \
	$(SYNTHESIS) $(SYNTHESIS_SCRIPT) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -l 'fakeram_256x128' $@ && { echo "synthesis: $(1) holds a withdrawn 256x128 memory"; exit 1; } || true
	@awk '/ cells$$/ { print "synthesis: $(1) has " $$1 " cells, area " $$2 " um2"; exit }' $(@D)/synth_cells.txt | tee $(@D)/cell_count.txt
endef

# Checks of one stage: $(1) level, $(2) stage database stem, $(3) checks
check_stage = $(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_$(2) STAGE_DB=$(2) CHECKS="$(3)"

# Placed DEF, picture and checks of one stage: $(1) level, $(2) stage database stem, $(3) checks
define export_stage
	ODB_FILE=$(call results,$(1))/$(2).odb DEF_FILE=$(BUILD_DIR)/$(1)/$(2).def $(LAYOUT_COMMAND) flow/write_def.tcl > $(BUILD_DIR)/$(1)/$(2).def.log 2>&1
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(BUILD_DIR)/$(1)/$(2).def EXTRA_LEFS="$(EXTRA_LEFS_$(1))" \
	IMAGE=$(BUILD_DIR)/$(1)_$(2).png openroad -no_init -exit flow/picture.tcl > $(BUILD_DIR)/$(1)/$(2).png.log 2>&1
	$(call check_stage,$(1),$(2),$(3))
endef

# Floorplan, global placement and detailed placement of one level: $(1) level.
# Each stage keeps the hash of its database, which the next stage's digest reads.
define layout_stages
$(BUILD_DIR)/digest/$(1)-floorplan: $(BUILD_DIR)/$(1)/synth/$(1).v $(FLOORPLAN_INPUTS_$(1)) flow/common.mk flow/$(1)/config.mk \
	constraints/$(1).sdc flow/dont_use.tcl flow/pin_rows.tcl flow/scan_swap.tcl
$(BUILD_DIR)/digest/$(1)-floorplan: private SETTINGS = $(DONT_USE_CELLS)
$(BUILD_DIR)/$(1)/floorplan.done: $(BUILD_DIR)/digest/$(1)-floorplan
	mkdir -p $(call results,$(1))
	cp $(BUILD_DIR)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v
	cp constraints/$(1).sdc $(call results,$(1))/1_2_yosys.sdc
	$(call orfs,$(1)) do-1_synth do-floorplan
	$(call check_stage,$(1),2_floorplan,grid)
	sha256sum $(call results,$(1))/2_floorplan.odb > $$@

$(BUILD_DIR)/digest/$(1)-global: $(BUILD_DIR)/$(1)/floorplan.done flow/common.mk flow/$(1)/config.mk flow/scan_stitch.tcl
$(BUILD_DIR)/$(1)/global.done: $(BUILD_DIR)/digest/$(1)-global
	$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call export_stage,$(1),3_3_place_gp,constraints)
	sha256sum $(call results,$(1))/3_3_place_gp.odb > $$@

$(BUILD_DIR)/digest/$(1)-detail: $(BUILD_DIR)/$(1)/global.done flow/common.mk flow/$(1)/config.mk flow/repair_place.tcl
$(BUILD_DIR)/$(1)/place.done: $(BUILD_DIR)/digest/$(1)-detail
	$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call export_stage,$(1),3_place,constraints grid)
	$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/timing.tcl RUN_LOG_NAME_STEM=timing_3_place STAGE_DB=3_place
	sha256sum $(call results,$(1))/3_place.odb > $$@
endef

# ---------------------------------------------------------------------------
# Partition bcp_group

GROUP = $(BUILD_DIR)/bcp_group

# Synthesis
$(BUILD_DIR)/digest/bcp_group-synth: $(GROUP_RTL) constraints/bcp_group.sdc tools/synth.tcl $(BUILD_DIR)/digest/platform
$(BUILD_DIR)/digest/bcp_group-synth: private SETTINGS = $(DONT_USE_CELLS) $(SYNTH_VTS)
$(GROUP)/synth/bcp_group.v: $(BUILD_DIR)/digest/bcp_group-synth | $(PLATFORM_READY)
	$(call synthesize,bcp_group,$(GROUP_RTL),)

# Floorplan with the memories, global placement with scan stitching, resizing and detailed placement
FLOORPLAN_INPUTS_bcp_group = flow/bcp_group/pins.tcl flow/bcp_group/macros.tcl flow/bcp_group/pdn.tcl
$(eval $(call layout_stages,bcp_group))

# Abstract for the top, one corner a session
$(BUILD_DIR)/digest/bcp_group-views: $(GROUP)/place.done flow/views.tcl
$(GROUP)/views.done: $(BUILD_DIR)/digest/bcp_group-views
	@mkdir -p $(GROUP)/views
	$(call orfs,bcp_group) run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_slow CORNER=WC VIEW_NAME=slow VIEW_DIR=$(GROUP)/views
	$(call orfs,bcp_group) run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_typical CORNER=TC VIEW_NAME=typical VIEW_DIR=$(GROUP)/views
	$(call orfs,bcp_group) run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_fast CORNER=BC VIEW_NAME=fast VIEW_DIR=$(GROUP)/views
	sha256sum $(GROUP)/views/* > $@

.PHONY: group-synth group-floorplan group-global group-place group-views
group-synth: $(GROUP)/synth/bcp_group.v
group-floorplan: $(GROUP)/floorplan.done
group-global: $(GROUP)/global.done
group-place: $(GROUP)/place.done
group-views: $(GROUP)/views.done

# ---------------------------------------------------------------------------
# Top bcp_top

TOP = $(BUILD_DIR)/bcp_top
EXTRA_LEFS_bcp_top = $(GROUP)/views/bcp_group.lef

# Synthesis, with the partition as a black box
$(BUILD_DIR)/digest/bcp_top-synth: $(TOP_RTL) constraints/bcp_top.sdc tools/synth.tcl $(BUILD_DIR)/digest/platform
$(BUILD_DIR)/digest/bcp_top-synth: private SETTINGS = $(DONT_USE_CELLS) $(SYNTH_VTS)
$(TOP)/synth/bcp_top.v: $(BUILD_DIR)/digest/bcp_top-synth | $(PLATFORM_READY)
	$(call synthesize,bcp_top,$(TOP_RTL),bcp_group)

# Floorplan on the partition's abstract, global placement with scan stitching, resizing and detailed placement
FLOORPLAN_INPUTS_bcp_top = flow/bcp_top/plan.tcl flow/bcp_top/pins.tcl flow/bcp_top/macros.tcl flow/bcp_top/pdn.tcl $(GROUP)/views.done
$(eval $(call layout_stages,bcp_top))

.PHONY: top-synth top-floorplan top-global top-place
top-synth: $(TOP)/synth/bcp_top.v
top-floorplan: $(TOP)/floorplan.done
top-global: $(TOP)/global.done
top-place: $(TOP)/place.done

# ---------------------------------------------------------------------------
# Both levels, and the partition through global placement for CI

place: group-place top-place
ci-place: group-global
ci: ci-place

clean:
	rm -rf $(GROUP) $(TOP) $(BUILD_DIR)/digest $(PLATFORM_DIR)

FORCE:

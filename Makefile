# Metalwork-BCP build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
PROJECT_DIR := $(CURDIR)
BUILD ?= build
BUILD_DIR := $(abspath $(BUILD))
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
export PROJECT_DIR BUILD_DIR NUM_CORES FLOW_HOME

include tools/tools.mk

.PHONY: all place ci ci-place signoff clean FORCE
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

# Netlist of one stage without taps and other cells that have no logic: $(1) level, $(2) stage database stem
PHYSICAL_CELLS = TAPCELL_ASAP7_75t_*
export_netlist = ODB_FILE=$(call results,$(1))/$(2).odb VERILOG_FILE=$(BUILD_DIR)/$(1)/$(2).v PHYSICAL_CELLS="$(PHYSICAL_CELLS)" \
	$(LAYOUT_COMMAND) flow/write_netlist.tcl > $(BUILD_DIR)/$(1)/$(2).v.log 2>&1

# Floorplan, global placement and detailed placement of one level: $(1) level.
# Each stage keeps the hash of its database, which the next stage's digest reads.
define layout_stages
$(BUILD_DIR)/digest/$(1)-floorplan: $(BUILD_DIR)/$(1)/synth/$(1).v $(FLOORPLAN_INPUTS_$(1)) flow/common.mk flow/$(1)/config.mk \
	constraints/$(1).sdc flow/dont_use.tcl flow/pin_rows.tcl flow/scan_swap.tcl flow/check_place.tcl
$(BUILD_DIR)/digest/$(1)-floorplan: private SETTINGS = $(DONT_USE_CELLS)
$(BUILD_DIR)/$(1)/floorplan.done: $(BUILD_DIR)/digest/$(1)-floorplan
	mkdir -p $(call results,$(1))
	cp $(BUILD_DIR)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v
	cp constraints/$(1).sdc $(call results,$(1))/1_2_yosys.sdc
	$(call orfs,$(1)) do-1_synth do-floorplan
	$(call check_stage,$(1),2_floorplan,grid)
	sha256sum $(call results,$(1))/2_floorplan.odb > $$@

# The checks of global placement read the constraints again, so a change to them reruns the stage.
$(BUILD_DIR)/digest/$(1)-global: $(BUILD_DIR)/$(1)/floorplan.done $(GLOBAL_INPUTS_$(1)) flow/common.mk flow/$(1)/config.mk flow/scan_stitch.tcl \
	constraints/$(1).sdc flow/check_place.tcl
$(BUILD_DIR)/$(1)/global.done: $(BUILD_DIR)/digest/$(1)-global
	$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call export_stage,$(1),3_3_place_gp,constraints)
	sha256sum $(call results,$(1))/3_3_place_gp.odb > $$@

$(BUILD_DIR)/$(1)/3_3_place_gp.v: $(BUILD_DIR)/$(1)/global.done flow/write_netlist.tcl
	$(call export_netlist,$(1),3_3_place_gp)

$(BUILD_DIR)/digest/$(1)-detail: $(BUILD_DIR)/$(1)/global.done flow/common.mk flow/$(1)/config.mk flow/repair_place.tcl flow/check_place.tcl
$(BUILD_DIR)/$(1)/place.done: $(BUILD_DIR)/digest/$(1)-detail
	$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call export_stage,$(1),3_place,constraints grid)
	$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/timing.tcl RUN_LOG_NAME_STEM=timing_3_place STAGE_DB=3_place
	sha256sum $(call results,$(1))/3_place.odb > $$@

$(BUILD_DIR)/$(1)/3_place.v: $(BUILD_DIR)/$(1)/place.done flow/write_netlist.tcl
	$(call export_netlist,$(1),3_place)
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

.PHONY: group-synth group-floorplan group-global group-place
group-synth: $(GROUP)/synth/bcp_group.v
group-floorplan: $(GROUP)/floorplan.done
group-global: $(GROUP)/global.done
group-place: $(GROUP)/place.done

# Equivalence check of the placed partition
include tools/equiv.mk

# ---------------------------------------------------------------------------
# Top bcp_top

TOP = $(BUILD_DIR)/bcp_top
EXTRA_LEFS_bcp_top = $(GROUP)/handoff/bcp_group.lef

# Synthesis, with the partition as a black box
$(BUILD_DIR)/digest/bcp_top-synth: $(TOP_RTL) constraints/bcp_top.sdc tools/synth.tcl $(BUILD_DIR)/digest/platform
$(BUILD_DIR)/digest/bcp_top-synth: private SETTINGS = $(DONT_USE_CELLS) $(SYNTH_VTS)
$(TOP)/synth/bcp_top.v: $(BUILD_DIR)/digest/bcp_top-synth | $(PLATFORM_READY)
	$(call synthesize,bcp_top,$(TOP_RTL),bcp_group)

# Floorplan on the routed partition's abstract, global placement with scan stitching, resizing and detailed placement
FLOORPLAN_INPUTS_bcp_top = flow/bcp_top/plan.tcl flow/bcp_top/pins.tcl flow/bcp_top/macros.tcl flow/bcp_top/pdn.tcl $(GROUP)/handoff.done
GLOBAL_INPUTS_bcp_top = flow/bcp_top/bus_place.tcl
$(eval $(call layout_stages,bcp_top))

.PHONY: top-synth top-floorplan top-global top-place
top-synth: $(TOP)/synth/bcp_top.v

# Cell count of the top by unit, from a synthesis that keeps each unit's cells apart
$(TOP)/units/bcp_top.v: export UNIT_REPORT = 1
$(TOP)/units/bcp_top.v: $(BUILD_DIR)/digest/bcp_top-synth | $(PLATFORM_READY)
	$(call synthesize,bcp_top,$(TOP_RTL),bcp_group)
	@awk '/^=== /{unit=$$2} / cells$$/{printf "units: %-30s %7d cells\n", unit, $$1}' $(@D)/unit_cells.txt
.PHONY: top-units
top-units: $(TOP)/units/bcp_top.v

top-floorplan: $(TOP)/floorplan.done
top-global: $(TOP)/global.done
top-place: $(TOP)/place.done

# ---------------------------------------------------------------------------
# Both levels placed, and the partition alone for CI

place: group-place top-place
ci-place: group-place

# ---------------------------------------------------------------------------
# CI

CI_DIR = $(BUILD_DIR)/ci

# CI runs on 15 cores. The mutants of both levels run side by side, the top's with more
# jobs since it has more to run, and the layout steps after them take every core.
CI_CORES = 15
CI_TOP_JOBS = 8
CI_GROUP_JOBS = 7
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= $(NUM_CORES)

# Sign-off run that passes on PASS or PARTIAL: $(1) level, $(2) options, $(3) output folder
define signoff_run
	@mkdir -p $(BUILD_DIR)/signoff
	signoff run signoff/$(1).toml $(2) --out $(BUILD)/signoff/$(3) -j $(SIGNOFF_JOBS) | tee $(BUILD_DIR)/signoff/$(3).txt
	@tail -n 1 $(BUILD_DIR)/signoff/$(3).txt | grep -Eq '^SIGNOFF (PASS|PARTIAL)'
endef

# Function checks of both levels
.PHONY: ci-function-group ci-function-top
ci-function-group:
	$(call signoff_run,bcp_group,--only $(CI_FUNCTION_CHECKS),ci_group_bench)
ci-function-top:
	$(call signoff_run,bcp_top,--only $(CI_FUNCTION_CHECKS),ci_top_bench)

# The workload with its write rate held to 27.2 GB/s. The simulator prints its own report after the
# bench's last line, so the log is searched for the verdict.
RATE_DIR = $(BUILD_DIR)/bench_rate
BENCH_MODELS = $(sort $(wildcard sim/*.v))
.PHONY: bench-rate
bench-rate:
	@mkdir -p $(RATE_DIR)
	verilator --binary --timing -Wno-fatal --top-module bcp_top_tb --timescale 1ns/1ps -j $(NUM_CORES) \
		-Mdir $(RATE_DIR) -o bench $(BENCH_MODELS) $(TOP_RTL) model/bcp_ref_pkg.sv tb/bcp_top_tb.sv \
		> $(RATE_DIR)/build.log 2>&1 || { tail -20 $(RATE_DIR)/build.log; exit 1; }
	$(RATE_DIR)/bench +test=workload +period_ns=1.176 | tee $(RATE_DIR)/workload.log
	@grep -q '^BENCH PASS' $(RATE_DIR)/workload.log

# Constraints and taps before routing
.PHONY: ci-early-group ci-early-top
ci-early-group: $(GROUP)/place.done
	$(call signoff_run,bcp_group,--early $(BUILD)/bcp_group/3_place.def,ci_group_early)
ci-early-top: $(TOP)/synth/bcp_top.v
	$(call signoff_run,bcp_top,--early $(BUILD)/bcp_top/synth/bcp_top.v,ci_top_early)

# Floorplan, scan and netlist targets
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --level group $(addprefix --lef ,$(SYNTH_LEFS)) --config flow/bcp_group/config.mk
.PHONY: ci-netlist ci-floorplan
ci-netlist: $(GROUP)/synth/bcp_group.v $(TOP)/synth/bcp_top.v
	python3 scripts/check_netlist.py $^
ci-floorplan: $(GROUP)/place.done
	$(FLOORPLAN_CHECK) --def $(GROUP)/3_place.def

# The target checks must catch a planted fault: the withdrawn memory in a netlist, and bank 0 of
# one slice unmirrored. Each must fail on the planted item itself, not on another one.
.PHONY: ci-netlist-fault ci-floorplan-fault
ci-netlist-fault:
	@mkdir -p $(CI_DIR)
	if python3 scripts/check_netlist.py tests/cases/withdrawn_macro.v | tee $(CI_DIR)/netlist_fault.txt; then \
		echo "ci: the netlist check passed a netlist with a withdrawn memory"; exit 1; fi
	grep -q '^FAIL .*fakeram_256x128' $(CI_DIR)/netlist_fault.txt

ci-floorplan-fault: $(GROUP)/place.done
	@mkdir -p $(CI_DIR)
	awk '!done && /fakeram_256x64 \+/ && / FN ;$$/ { sub(/ FN ;$$/, " N ;"); done = 1 } { print }' \
		$(GROUP)/3_place.def > $(CI_DIR)/unmirrored_bank.def
	if $(FLOORPLAN_CHECK) --def $(CI_DIR)/unmirrored_bank.def | tee $(CI_DIR)/floorplan_fault.txt; then \
		echo "ci: the floorplan check passed an unmirrored bank"; exit 1; fi
	grep -q '^FAIL  banks 0 and 2 mirrored' $(CI_DIR)/floorplan_fault.txt

# Each step runs in a make of its own and logs to CI_DIR, so a failed step stops only itself.
# A step whose build step failed is not run, to avoid judging what an earlier run left behind.
# $(1) step, $(2) steps it needs, $(3) settings of its make
define ci_step_commands
echo "$(STEP_NAME): $(1) started"; start=$$(date +%s); failed_needs=""; \
for need in $(2); do grep -q "^$$need failed" $(STEP_DIR)/steps && failed_needs="$$failed_needs $$need"; done; \
if [ -n "$$failed_needs" ]; then echo "$(STEP_NAME): $(1) not run, since$$failed_needs failed"; result=failed; \
elif $(MAKE) --no-print-directory $(3) $(1) > $(STEP_DIR)/$(1).log 2>&1; then result=passed; else result=failed; fi; \
tail -n 5 $(STEP_DIR)/$(1).log; seconds=$$(( $$(date +%s) - start )); \
echo "$(STEP_NAME): $(1) $$result in $$seconds s"; \
echo "$(1) $$result $$seconds" >> $(STEP_DIR)/steps
endef
ci_step = @$(ci_step_commands)

# Two steps side by side, each with its own share of the cores: $(1) and $(2) steps, $(3) and $(4) their settings
define ci_pair
	@( $(call ci_step_commands,$(1),,$(3)) ) & ( $(call ci_step_commands,$(2),,$(4)) ) & wait
endef

# Summary of a run of steps, ending in a pass and fail count. The failed checks of each
# failed step come again at the end, with the lines that give their reasons, since a long
# log may be kept only in part.
define step_summary
	@awk '{ printf "  %-20s %-7s %5d s\n", $$1, $$2, $$3 }' $(STEP_DIR)/steps
	@for step in $$(awk '$$2 == "failed" { print $$1 }' $(STEP_DIR)/steps); do \
	  echo "$(STEP_NAME): why $$step failed:"; \
	  if grep -Eq '^(FAIL|ERROR) ' $(STEP_DIR)/$$step.log 2>/dev/null; then \
	    awk '/^(FAIL|ERROR) / { keep = 1; print; next } /^[^ ]/ { keep = 0 } keep' $(STEP_DIR)/$$step.log | cut -c1-600 | head -n 24; \
	  else tail -n 12 $(STEP_DIR)/$$step.log 2>/dev/null | cut -c1-600; fi; \
	done
	@passed=$$(grep -c ' passed ' $(STEP_DIR)/steps); failed=$$(grep -c ' failed ' $(STEP_DIR)/steps); \
	echo "$(STEP_NAME): $$passed passed, $$failed failed"; test $$failed -eq 0
endef

# Run every CI step. The folder is made through readlink, since the build link
# may point nowhere yet.
ci: STEP_DIR = $(CI_DIR)
ci: STEP_NAME = ci
ci: NUM_CORES = $(CI_CORES)
ci:
	@rm -rf $(CI_DIR); mkdir -p "$$(readlink -m $(CI_DIR))"; touch $(CI_DIR)/steps
	$(call ci_pair,ci-function-top,ci-function-group,SIGNOFF_JOBS=$(CI_TOP_JOBS),SIGNOFF_JOBS=$(CI_GROUP_JOBS))
	$(call ci_step,ci-place)
	$(call ci_step,top-synth)
	$(call ci_step,group-equiv,ci-place)
	$(call ci_step,ci-early-group,ci-place)
	$(call ci_step,ci-early-top,top-synth)
	$(call ci_step,ci-netlist,ci-place top-synth)
	$(call ci_step,ci-floorplan,ci-place)
	$(call ci_step,ci-netlist-fault)
	$(call ci_step,ci-floorplan-fault,ci-place)
	$(step_summary)

# ---------------------------------------------------------------------------
# Sign-off: both levels built to their hand-off views, the sign-off command on each level,
# the flow's DRC deck on each whole GDS, and the project's own checks on the final layouts

SIGNOFF_DIR = $(BUILD_DIR)/signoff_steps

# Flat timing and the clock tree read the sign-off command's netlists and extraction,
# so that they time what sign-off timed.
SIGNOFF_OUT = $(BUILD_DIR)/signoff
FINAL_CHECKS = CHECK_STAGE=6_final GROUP_SPEF=$(GROUP)/handoff/bcp_group.spef TOP_SPEF=$(TOP)/handoff/bcp_top.spef \
	FLAT_GROUP_NETLIST=$(SIGNOFF_OUT)/bcp_group/layout/final.v FLAT_TOP_NETLIST=$(SIGNOFF_OUT)/bcp_top/layout/final.v \
	FLAT_GROUP_SPEF=$(SIGNOFF_OUT)/bcp_group/parasitics/CORNER.spef FLAT_TOP_SPEF=$(SIGNOFF_OUT)/bcp_top/parasitics/CORNER.spef \
	CLOCK_TREE=1 CLOCK_STAGE=6_final CLOCK_PARASITICS=extracted CLOCK_GROUP_SDC=$(call results,bcp_group)/view.sdc \
	GROUP_CLOCK_SPEF=$(SIGNOFF_OUT)/bcp_group/parasitics/CORNER.spef TOP_CLOCK_SPEF=$(SIGNOFF_OUT)/bcp_top/parasitics/CORNER.spef

# A level passes only on SIGNOFF PASS. An OPEN verdict lists its misses in signoff/pending.
# SIGNOFF_FLAGS=--release applies the release bars.
.PHONY: signoff-group signoff-top final-checks
signoff-group: $(GROUP)/handoff.done
	signoff run signoff/bcp_group.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) | tee $(BUILD_DIR)/signoff/bcp_group.txt
	@tail -n 1 $(BUILD_DIR)/signoff/bcp_group.txt | grep -q '^SIGNOFF PASS'
signoff-top: $(TOP)/handoff.done
	signoff run signoff/bcp_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) | tee $(BUILD_DIR)/signoff/bcp_top.txt
	@tail -n 1 $(BUILD_DIR)/signoff/bcp_top.txt | grep -q '^SIGNOFF PASS'
final-checks: $(GROUP)/handoff.done $(TOP)/handoff.done
	$(MAKE) -k --no-print-directory $(FINAL_CHECKS) checks check-cases

signoff: STEP_DIR = $(SIGNOFF_DIR)
signoff: STEP_NAME = signoff
signoff:
	@rm -rf $(SIGNOFF_DIR); mkdir -p "$$(readlink -m $(SIGNOFF_DIR))" $(BUILD_DIR)/signoff; touch $(SIGNOFF_DIR)/steps
	$(call ci_step,handoff)
	$(call ci_step,signoff-group,handoff)
	$(call ci_step,signoff-top,handoff)
	$(call ci_step,final-checks,handoff)
	$(call ci_step,drc-die,signoff-group signoff-top)
	$(step_summary)

# Clock tree, routing, final layout and hand-off views of both levels
include flow/backend.mk

# The project's own checks beside sign-off
include tools/checks.mk
include scripts/targets.mk
include scripts/port_spend.mk
include scripts/drc_die.mk

# Protocol models, outside CI
include model/model.mk

# Partition testbench and its planted faults
include tb/group_bench.mk

# Testbench runs at many seeds, outside CI
include tb/seeds.mk

# Each assertion on its planted fault
include tests/assertions.mk
include tests/assertion_reach.mk

clean:
	rm -rf $(GROUP) $(TOP) $(BUILD_DIR)/digest $(PLATFORM_DIR)

FORCE:

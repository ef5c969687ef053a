# Project checks beside sign-off

CHECKS_DIR ?= $(BUILD_DIR)/checks
CHECK_THREADS ?= 4
SIMULATE = poppy sim --timescale 1ns/1ps -nospecify --threads $(CHECK_THREADS) --seed 1 -f {files} --top {top}
LAYOUT_SESSION = $(LAYOUT) -no_init -exit -threads $(CHECK_THREADS)
TIMER ?= $(LAYOUT_SESSION)
export SIMULATE

# Layout stage under check, and where each level's database lies
CHECK_STAGE ?= 3_place
PARASITICS ?= placement
CLOCK_TREE ?= 0
GROUP_ODB ?= $(call results,bcp_group)/$(CHECK_STAGE).odb
TOP_ODB ?= $(call results,bcp_top)/$(CHECK_STAGE).odb
GROUP_NETLIST ?= $(CHECKS_DIR)/bcp_group.v
TOP_NETLIST ?= $(CHECKS_DIR)/bcp_top.v
GROUP_SPEF ?= $(CHECKS_DIR)/bcp_group.spef
TOP_SPEF ?= $(CHECKS_DIR)/bcp_top.spef

# Cell views by corner, with the memories, which have one view
check_libs = $(foreach vt,LVT RVT SLVT,$(foreach family,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family))) $(MEMORY_LIBS)
LIBS_SS = $(call check_libs,SS)
LIBS_FF = $(call check_libs,FF)
export LIBS_SS LIBS_FF

# Simulation models of the cells, from the slow views, and of the clock gate and memories
CELL_MODELS = $(CHECKS_DIR)/cells/cells.v sim/ICGx1_ASAP7_75t_L.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v
$(CHECKS_DIR)/cells/cells.v:
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(@D)/cells.log -p '$(foreach lib,$(filter-out $(MEMORY_LIBS),$(LIBS_SS)),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# Netlist and estimated parasitics of each level's layout
$(CHECKS_DIR)/%.v $(CHECKS_DIR)/%.spef: FORCE
	@mkdir -p $(CHECKS_DIR)
	ODB_FILE=$(if $(filter bcp_top,$*),$(TOP_ODB),$(GROUP_ODB)) NETLIST=$(CHECKS_DIR)/$*.v SPEF_FILE=$(CHECKS_DIR)/$*.spef \
	PARASITICS=$(PARASITICS) PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(LIBS_SS)" \
	$(LAYOUT_SESSION) scripts/layout_export.tcl > $(CHECKS_DIR)/$*.export.log 2>&1 || { tail -5 $(CHECKS_DIR)/$*.export.log; exit 1; }

.PHONY: checks check-cases scan-shift reset-check flat-timing clock-tree ir-band

# Scan shift through every chain of both levels
scan-shift: $(CELL_MODELS) $(GROUP_NETLIST) $(TOP_NETLIST)
	python3 scripts/scan_shift.py --partition-netlist $(GROUP_NETLIST) --top-netlist $(TOP_NETLIST) \
		--models $(CELL_MODELS) --bench tests/scan_shift_tb.sv --work $(CHECKS_DIR)/scan

# No unknown control output after reset, on the RTL and the synthesized netlist of each level
RESET_TOP_RTL ?= $(TOP_RTL)
RESET_TOP_SYNTH ?= $(TOP)/synth/bcp_top.v
reset-check: $(CELL_MODELS)
	python3 scripts/reset_check.py --bench tests/reset_check_tb.sv --work $(CHECKS_DIR)/reset \
		--run bcp_group/rtl bcp_group $(GROUP_RTL) sim/*.v \
		--run bcp_group/netlist bcp_group rtl/bcp_pkg.sv $(GROUP)/synth/bcp_group.v $(CELL_MODELS) \
		--run bcp_top/rtl bcp_top $(RESET_TOP_RTL) sim/*.v \
		--run bcp_top/netlist bcp_top rtl/bcp_pkg.sv $(RESET_TOP_SYNTH) $(GROUP)/synth/bcp_group.v $(CELL_MODELS)

# Setup at the slow corner and hold at the fast one, flat over both levels.
# CORNER in a parasitics path stands for the corner of the session.
FLAT_GROUP_NETLIST ?= $(GROUP_NETLIST)
FLAT_TOP_NETLIST ?= $(TOP_NETLIST)
FLAT_GROUP_SPEF ?= $(GROUP_SPEF)
FLAT_TOP_SPEF ?= $(TOP_SPEF)
flat_timing = TIMER="$(TIMER)" TOP_NETLIST=$(FLAT_TOP_NETLIST) GROUP_NETLIST=$(FLAT_GROUP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) GROUP_SPEF=$(1) \
	SDC_FILE=constraints/bcp_top.sdc CLOCK_TREE=$(CLOCK_TREE) tclsh scripts/flat_timing.tcl
flat-timing: $(FLAT_GROUP_NETLIST) $(FLAT_TOP_NETLIST)
	$(call flat_timing,$(FLAT_GROUP_SPEF))

# Clock insertion delay and skew of each level with its clock tree, at the slow and fast corners
CLOCK_STAGE ?= 4_cts
CLOCK_PARASITICS ?= placement
CLOCK_LEVELS ?= bcp_group bcp_top
GROUP_CLOCK_ODB ?= $(call results,bcp_group)/$(CLOCK_STAGE).odb
TOP_CLOCK_ODB ?= $(call results,bcp_top)/$(CLOCK_STAGE).odb
GROUP_CLOCK_SPEF ?=
TOP_CLOCK_SPEF ?=
SKEW_LIMIT = 58.8
LATENCY_LIMIT = 5
BALANCE_LIMIT_SS = 10
BALANCE_LIMIT_FF = 15
clock_tree = TIMER="$(LAYOUT_SESSION)" CLOCK_LEVELS="$(2)" ODB_bcp_group=$(GROUP_CLOCK_ODB) ODB_bcp_top=$(TOP_CLOCK_ODB) \
	SPEF_bcp_group="$(GROUP_CLOCK_SPEF)" SPEF_bcp_top="$(TOP_CLOCK_SPEF)" SDC_bcp_group=$(1) SDC_bcp_top=constraints/bcp_top.sdc \
	GROUP_VIEW_SS=$(GROUP)/handoff/bcp_group_slow.lib GROUP_VIEW_FF=$(GROUP)/handoff/bcp_group_fast.lib \
	GROUP_LATENCY=$(GROUP)/handoff/bcp_group.latency \
	SKEW_LIMIT=$(SKEW_LIMIT) LATENCY_LIMIT=$(LATENCY_LIMIT) BALANCE_LIMIT_SS=$(BALANCE_LIMIT_SS) BALANCE_LIMIT_FF=$(BALANCE_LIMIT_FF) PLATFORM_DIR=$(PLATFORM_DIR) PARASITICS=$(CLOCK_PARASITICS) \
	tclsh scripts/clock_tree.tcl
CLOCK_GROUP_SDC ?= constraints/bcp_group.sdc
clock-tree:
	$(call clock_tree,$(CLOCK_GROUP_SDC),$(CLOCK_LEVELS))

# Static drop of the top's grid from M6 to the bumps, each partition pin drawing the current of what it feeds
IR_TOP_DEF ?= $(TOP)/6_final.def
IR_TOP_SIGNOFF ?= $(BUILD_DIR)/signoff/bcp_top
IR_BAND = python3 scripts/ir_band.py --top-def $(IR_TOP_DEF) --partition-lef $(GROUP)/handoff/bcp_group.lef \
	--partition-def $(GROUP)/6_final.def --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --cell-lefs $(PLATFORM_DIR)/lef/*.lef \
	--rc $(PLATFORM_DIR)/setRC.tcl flow/bcp_top/pdn.tcl --bumps signoff/bcp_top.bumps.toml \
	--partition-power $(BUILD_DIR)/signoff/bcp_group/power/instances.tsv --top-power $(IR_TOP_SIGNOFF)/power/instances.tsv \
	--partition-ir $(BUILD_DIR)/signoff/bcp_group/ir --top-ir $(IR_TOP_SIGNOFF)/ir \
	--partition-limits signoff/bcp_group.limits.toml --top-limits signoff/bcp_top.limits.toml
ir-band:
	$(IR_BAND)

# Each check on its bad input from tests/cases, where it must fail
check-cases: $(CELL_MODELS) $(GROUP_NETLIST) $(TOP_NETLIST)
	! python3 scripts/scan_shift.py --partition-netlist tests/cases/scan_gated_flop.v --models $(CELL_MODELS) \
		--bench tests/scan_shift_tb.sv --work $(CHECKS_DIR)/cases/scan
	! python3 scripts/reset_check.py --bench tests/reset_check_tb.sv --work $(CHECKS_DIR)/cases/reset \
		--run bcp_group/unknown_credit bcp_group $(GROUP_RTL) sim/*.v tests/cases/reset_unknown_credit.sv
	! $(call flat_timing,tests/cases/flat_timing_foreign.spef)
	! $(call clock_tree,tests/cases/clock_tree_loaded_leaf.sdc,bcp_group)
	! $(IR_BAND) --scale-current 5
	! $(IR_BAND) --without-partition-m7
	$(MAKE) --no-print-directory group-equiv-cases
	@echo "check-cases: every check failed on its bad input"

checks: scan-shift reset-check flat-timing clock-tree ir-band group-equiv-synth group-equiv-final

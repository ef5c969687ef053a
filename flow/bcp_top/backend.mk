# Top settings after placement

# Partition views, routed, at the corner of the session
partition_view_WC = slow
partition_view_TC = typical
partition_view_BC = fast
export PARTITION_VIEWS = $(BUILD_DIR)/bcp_group/handoff
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/bcp_group.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/bcp_group_$(partition_view_$(CORNER)).lib

# The stages after placement set BACK_END, so that the settings below never
# reach the floorplan, the placement or the views.
ifdef BACK_END
include $(PROJECT_DIR)/flow/backend_common.mk

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/bcp_group_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/bcp_group_fast.lib

# Clock tree, with each partition's registers clocked with the strip's
export PARTITION_CLOCK_PINS = u_group*/clk
export PARTITION_LATENCY = $(shell cat $(PARTITION_VIEWS)/bcp_group.latency 2> /dev/null)

# Clock trunks on M6 and M7
export CLOCK_TRUNK_LAYERS = M6-M7

# The strip's tree delayed behind its root until the strip's mean register at SS comes
# no earlier than 580 ps on the flow's estimate after the tree. The feeds balanced in
# the builds whose tree put the strip at 572 to 582 ps (runs r13 and the two
# development builds of run r14), and not in run r14's, at 532 ps.
export STRIP_CLOCK = clk
export STRIP_AIM = 580
export STRIP_DELAY_CELL = BUFx12f_ASAP7_75t_L

# Each partition's clock pin fed from a tree buffer within 700 um along the strip, by
# buffers no more than 70 um apart
export FEED_REACH = 700
export FEED_SPAN = 70

# On the layout of commit 1828642 the sign-off extraction put the strip's mean register
# 16.9 ps later at SS and 15.2 ps later at FF than the flow's extraction, and the
# partitions' registers 2.1 to 10.7 ps and 2.6 to 10.4 ps less late than that, so that
# u_group2, u_group3 and u_group5 sat 11.0 to 11.9 ps before the strip at SS. The
# feeds aim 6 ps after the strip's mean at both corners on the flow's parasitics.
export FEED_AIM = slow 6 fast 6

# The ECO times the routed top on OpenROAD's extraction of its DEF, as the sign-off
# command does, and aims the feeds at the strip's mean itself. The layout tool's own
# extraction read the strip's trunk nets lighter and its mean register 15.9 ps
# earlier at SS (third development build of run r15), which the aim above covered
# only on average. The partition keeps the layout tool's extraction.
export ECO_EXTRACTION = open

# Repair after the tree and at global route. The paths from the MAC ports into the
# partitions are the top's worst, and the partition's setup at its pins moves by
# tens of ps between builds, so setup keeps 20 ps in hand. Repaired to 5 ps of
# hold, the scan outputs kept 0.2 ps on the sign-off extraction, so hold keeps 10.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10

# Final report and stream, with the partition's layout as the cell of its instances
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/bcp_top/final_pre.tcl
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/bcp_group.gds
endif

# Top level settings

# Design
export DESIGN_NAME := celaeno_lpm
DESIGN_JSON := design.json
export SDC_FLOW := constraints/celaeno_lpm_flow.sdc
export CLOCK_PERIOD_PS := 833

# The top runs on 12 threads (the partition on 6): its detailed route is most of a run.
THREADS := 12

# Electrical repair puts repeaters on any wire longer than 150 um, such as the scan
# wires from the south edge to the northern partitions' pins.
export REPAIR_MAX_WIRE_UM := 150
# The electrical repair before routing keeps 40% of slew margin. The partitions' scan_in
# pins have a 100 ps limit in the partition's models, and the detailed routes put a
# single long wire to such a pin well over its global-route estimate: u_pipe2/scan_in[0]
# at 159.1 ps in run R13, and u_pipe3/scan_in[1] at 114.9 ps with 30% of margin in run
# R21 (85 um from a BUFx24 on the south edge), which the ECO's slew repair could not mend.
# Over the 5,822 pins above 150 ps at SS the routes of run R20 read at most 1.356 times
# the estimate, but those pins have the kit's own limits.
export REPAIR_SLEW_MARGIN := 40

# Partition abstract
# The top places lpm_pipe from an abstract of the partition's database named by
# PIPE_ABSTRACT_SOURCE. Each corner's timing model is written in a session of its own, and
# a routed partition brings its parasitics and its clock tree.
PIPE_DB := $(BUILD)/lpm_pipe/$(PIPE_ABSTRACT_SOURCE).odb
PIPE_SPEF := $(if $(filter 6_final,$(PIPE_ABSTRACT_SOURCE)),$(BUILD)/lpm_pipe/6_final.spef)
PIPE_ABSTRACT := $(BUILD)/celaeno_lpm/abstract
PIPE_VIEWS := $(PIPE_ABSTRACT)/lpm_pipe.lef $(foreach corner,slow typical fast,$(PIPE_ABSTRACT)/lpm_pipe_$(corner).lib)
export PIPE_MACRO_SLOW_LIBS := $(KIT_LIB_DIR)/fakeram_256x64.lib
export PIPE_MACRO_TYPICAL_LIBS := $(KIT_LIB_DIR)/fakeram_256x64.lib
export PIPE_MACRO_FAST_LIBS := $(KIT_LIB_DIR)/fakeram_256x64.lib

# Sign-off also times the typical corner, which the flow itself never reads.
export TYPICAL_LIBS := $(call liberty,TT)

# The abstract's rule follows the stage rules.
LEVEL_RULES := flow/celaeno_lpm/abstract.mk

# The floorplan and every later stage read the views' content.
LEVEL_INPUTS := $(PIPE_VIEWS)

# Macros
# The partition's models are read in synthesis too, as black boxes. So is fakeram_256x64,
# only so that the partition's RTL can be parsed.
export MACRO_NAMES := fakeram7_256x256 lpm_pipe
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PIPE_ABSTRACT)/lpm_pipe.lef
export MACRO_SLOW_LIBS := $(KIT_LIB_DIR)/fakeram7_256x256.lib $(KIT_LIB_DIR)/fakeram_256x64.lib $(PIPE_ABSTRACT)/lpm_pipe_slow.lib
export MACRO_FAST_LIBS := $(KIT_LIB_DIR)/fakeram7_256x256.lib $(KIT_LIB_DIR)/fakeram_256x64.lib $(PIPE_ABSTRACT)/lpm_pipe_fast.lib

# Synthesis
export SYNTH_BLACKBOXES := lpm_pipe
export SYNTH_KEEP_MODULES :=

# Floorplan
# The die is square. Its side is the taller of the bank stack and the two partitions with
# their channel (2 x 143.64 + 10.8 = 298.08 um), plus the north strip and two rows of core
# margin. The stack is four banks of 84 um with gaps of four rows (1.08 um) between them,
# 339.24 um, so the side is 339.24 + 8.1 + 0.54 = 347.88 um, or 348.03 um in whole rows.
# Across, the strips, partitions (86.886 um), channels and bank columns (33.25 um) take
# 2 x (8.1 + 86.886 + 10.8 + 33.25) = 278.07 um, which leaves a spine of 69.96 um.
# floorplan.py derives the same figures from the views and stops if the die disagrees.
export CORE_WIDTH := 348.03
export CORE_HEIGHT := 348.03
export TOP_STRIP_UM := 8.1
export TOP_CHANNEL_UM := 10.8
export TOP_BANK_GAP_UM := 1.08
export FLOORPLAN_PY := flow/celaeno_lpm/floorplan.py

# Synthesis
# The fan-out stages of the table writes and control, the core reset's stages and the
# banks' copies of the BIST-active register are one register per destination, placed
# near it. Synthesis would merge them as equal.
export SYNTH_KEEP := ctl_fanout/t:$$dff celaeno_lpm/t:$$dff spine_bist_copy/t:$$dff

# Power grid
# Bumps at a 50 um pitch, each with a 16 um pad over two M9 straps of its net.
export PDN_TCL := flow/celaeno_lpm/pdn.tcl
export PDN_PINS_TCL := flow/celaeno_lpm/bumps.tcl
export PDN_PIN_LAYERS :=
export TOP_BUMP_PITCH_UM := 50
export TOP_BUMP_PAD_UM := 16

# Placement
# The spine is sparse, so the density only keeps each group of cells near its pins.
# scan_en reaches every flop of the top and the partitions' pins through a tree of its own.
export PLACE_DENSITY := 0.60
export FANOUT_TREE_NETS := scan_en
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# Clock tree
# The tree stage reads the clock port's name. ring_clk is the second clock.
export CLOCK_PORT := core_clk
export CLOCK_PORTS := core_clk ring_clk
CTS_TCL := flow/celaeno_lpm/cts.tcl
CTS_INPUTS := flow/celaeno_lpm/clock_branches.tcl
export CLOCK_GATE_SINKS := 13
export CLOCK_MACRO_LEVELS := 2
export MIN_CLOCK_ROUTING_LAYER := M4

# Partition branches
# Each partition's pin is fed by a chain of buffers from the port, timed to arrive ahead of
# the top's registers by the partition's own mean latency, read from its last report.
# An abstract of an unrouted partition has no latency of its own.
PIPE_CLOCK_REPORT := $(BUILD)/lpm_pipe/reports/6_final_clock.txt
ifeq ($(PIPE_ABSTRACT_SOURCE),6_final)
export PIPE_CLOCK_LATENCY_PS := $(foreach corner,slow fast,$(corner) $(shell sed -n \
  's/^core_clk $(corner) registers:.* mean \([0-9.]*\) ps.*/\1/p' $(PIPE_CLOCK_REPORT)))
endif
export CLOCK_BRANCH_PORT := core_clk
export CLOCK_BRANCH_BUFFER := BUFx12_ASAP7_75t_SL
# A delay buffer goes in where a group is short by more than half its delay and by more
# than the tolerance. A BUFx4 (20.2 ps a step on the mean of the corners) left the northern
# partitions 9.2 ps ahead of the target (runs C6, R8), and flat skew, from u_pipe0's
# earliest register to u_pipe3's latest, came to 102.4 ps at SS on R16 against 100. A
# BUFx2 of SLVT takes about two thirds of a BUFx4's delay ahead of a branch buffer (22.7
# against 35.1 ps at SS, 14.6 against 21.4 at FF), so groups short by more than about
# 7 ps get one.
export CLOCK_DELAY_BUFFER := BUFx2_ASAP7_75t_SL
export CLOCK_BRANCH_STEP_UM := 100
export CLOCK_BRANCH_TOLERANCE_PS := 4

# Scan
# The top's own chains are cut by clock domain after the first placement.
export SCAN_STITCH_TCL := flow/celaeno_lpm/scan_stitch.tcl
export SCAN_CHAINS := 10

# Pictures
# The M8 and M9 straps cover the whole die, so the placed picture leaves the grid out,
# and it is wide enough for the standard cells to show.
export IMAGE_NO_GRID := 1
IMAGE_PLACE_WIDTH := 1400

# Repair after the tree and at global route
# The partitions' own hold margin is thin, and flat timing reads hold inside a block a few
# ps worse than its view does, so the top keeps the partition's margins.
# Setup keeps 45 ps, and the timing ECO 40, for the static drop. At 1.25 times the virus
# power the top's cells see about 1.5% less supply, which slows a spine path of 770 ps by
# about 33 ps (run D1: -24.7 ps with the drop, +8.8 ps without).
export SETUP_MARGIN_PS := 45
export ECO_SETUP_MARGIN_PS := 40

# The timing ECO routes only the nets that it changed, with the other nets of the cells on
# them, and estimates the changed nets from placement while every other net keeps its
# extracted parasitics. Its own route moves the hold of untouched endpoints by a few ps at
# most (runs/r21_incremental_eco.rst), so it keeps 3 ps of hold on top of the
# constraints' 8 ps of uncertainty, and the stage's 10% of slew.
export TOP_ECO_HOLD_MARGIN_PS := 3
export TOP_ECO_SLEW_MARGIN_PCT := 10
export HOLD_MARGIN_PS := 5
export ROUTE_HOLD_MARGIN_PS := 8

# Detailed routing
# Run R1 was down to its last 10 violations after five iterations and spent 3 hours on
# them. Twenty iterations leave room for a slower start.
export DETAILED_ROUTE_ITERATIONS := 20

# Routing and GDS
# The partitions' layout goes into the top's GDS. The kit's SRAMs have no layout, so they
# stay black boxes at both levels.
export MACRO_GDS := $(BUILD)/lpm_pipe/6_final.gds
export BLACK_BOX_CELLS := fakeram.*

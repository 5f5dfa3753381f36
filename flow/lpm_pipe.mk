# Pipe partition settings

# Design
export DESIGN_NAME := lpm_pipe
DESIGN_JSON := designs/lpm_pipe.json
export SDC_FLOW := constraints/lpm_pipe_flow.sdc
export CLOCK_PERIOD_PS := 833
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export MACRO_SLOW_LIBS := $(KIT_LIB_DIR)/fakeram_256x64.lib
export MACRO_FAST_LIBS := $(KIT_LIB_DIR)/fakeram_256x64.lib

# Floorplan
# The first synthesis gave 5,461 cells with 762 um2 of standard cells, beside eight
# 16.72 x 42 um macros (5,618 um2). Scan, the clock tree, hold buffers and repair add 20 to
# 35%, so the core is (5,618 + 1.3 x 762) / 0.53 = 12,470 um2. Four macros and two channels
# of 10 um fix the width at 86.886 um (1,609 sites), and 532 rows give 143.64 um.
export CORE_WIDTH := 86.886
export CORE_HEIGHT := 143.64
export FLOORPLAN_PY := flow/lpm_pipe/floorplan.py

# Power grid
export PDN_TCL := flow/lpm_pipe/pdn.tcl
export PDN_PIN_LAYERS := M6

# Placement
# The scan enable reaches every flop and clock gate, so it gets its own buffer tree.
export SCAN_CHAINS := 4
export FANOUT_TREE_NETS := scan_en
export PLACE_DENSITY := 0.62
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M6

# Clock tree
# The 64 gates of the reorder buffer hold 12 or 13 registers each. The two gates of
# the table's write data, with 64 registers each, are split into five copies of 13, so
# that every gate carries about the same load and delay. The clock pins of a macro pair
# lie 10.8 um apart, across their channel.
export CLOCK_PORT := core_clk
export CLOCK_GATE_SINKS := 13
# A gate's registers are placed by their data, and in run P10 the twelve of one tag gate
# spread over 43.5 um (half the perimeter of their box): its wire slowed the edge to
# 72.0 ps at TT against the limit of 60 ps. Gates over 32 um are split in two. P8's
# widest gate spanned 30.7 um and passed.
export CLOCK_GATE_SPAN_UM := 32
export CLOCK_MACRO_GROUP_UM := 12
export CLOCK_MACRO_LEVELS := 2
export MIN_CLOCK_ROUTING_LAYER := M4

# Repair after the tree and at global route
# After the tree, hold is repaired with 5 ps to spare. The scan paths between
# neighbouring flops take most of the hold buffers, and a margin of 8 ps there would add
# 270 of them. Global-route parasitics read hold up to 6 ps optimistic against the
# extracted routes, at the port registers far from the clock pin, and flat timing reads
# hold inside the partition a few ps worse than its own run (run S3: +1.9 ps at FF after
# a repair to 8 ps). The repair at global route keeps 14 ps.
export SETUP_MARGIN_PS := 15
export HOLD_MARGIN_PS := 5
export ROUTE_HOLD_MARGIN_PS := 14

# Routing and views
# The kit's SRAMs have no layout, so they stay black boxes in the GDS.
export BLACK_BOX_CELLS := fakeram_.*

# kit
PLATFORM_LIBS = $(PDK_ROOT)/sky130A/libs.ref
TECH_LEF = $(PLATFORM_LIBS)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
SC_LEF = $(PLATFORM_LIBS)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
MACRO_LEFS = $(PLATFORM_LIBS)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(PLATFORM_LIBS)/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
SLOW_LIB_FILE = $(PLATFORM_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB_FILE = $(PLATFORM_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
MACRO_LIB_FILES = $(PLATFORM_LIBS)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $(PLATFORM_LIBS)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
SET_RC_TCL = $(FLOW_HOME)/platforms/sky130hd/setRC.tcl
DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# floorplan
# The outline is the specification's die-area goal in the 1.6:1 shape, on the row and site grid.
DIE_AREA = 0 0 1610.36 2574.56
CORE_AREA = 10.12 10.88 1599.88 2562.24
PLACE_SITE = unithd
UTILIZATION_TARGET = 43.5
UTILIZATION_TOLERANCE = 1.0
CELL_AREA_ALLOWANCE_PCT = 29
REGION_DENSITY_MAX = 55
MIN_ROUTING_LAYER = met1
MAX_ROUTING_LAYER = met4
BUFFER_MACRO = sky130_sram_2kbyte_1rw1r_32x512_8
FILTER_TABLE_MACRO = sky130_sram_1kbyte_1rw1r_32x256_8
METER_TABLE_MACRO = sky130_sram_2kbyte_1rw1r_32x512_8
WEST_STRIP = 75
WEST_REACH = 280
EAST_STRIP = 110
CHANNEL_MIN = 30
# The table row stands between the port rows, so that requests, lookups and read data cross at most
# two SRAM rows. Channel heights are from the north, one step of the SRAM grid short of a multiple,
# so that no height is lost to the grid.
ROW_ORDER = 0 1 T 2 3
CHANNEL_HEIGHTS = 0 100.9 94.0 94.0 100.9 35.6
ENGINE_READ_BAND = 14
# The gather stays within 1000 um of the middle of the east strip and reaches 150 um into the
# channels beside the tables, so that its bit slices do not run the length of the strip.
GATHER_SPAN = 1000
EAST_REACH = 150
READ_CHANNEL_DENSITY = 25
MOUTH_BLOCKAGE = 30
# SRAM top edges sit 0.8 um above the router's 6.9 um grid, an offset known to route into their
# top pins.
MACRO_TOP_GRID = 6.9 0.8
MACRO_PLACE_HALO = 6 6
MACRO_EDGE_MIN = 14
TAP_CELL_NAME = sky130_fd_sc_hd__tapvpwrvgnd_1
TAP_DISTANCE = 14

# pins
IO_PLACER_H = met3
IO_PLACER_V = met2
OUT_PIN_SPAN = 600

# power grid
POWER_NET = vccd1
GROUND_NET = vssd1
PDN_RAIL_WIDTH = 0.48
PDN_MET4_STRAP = 1.6 27.14 13.57
PDN_MET5_STRAP = 1.6 27.2 13.6
PDN_MACRO_HALO = 4

# scan
SCAN_CORE_CLOCK = clk_core
SCAN_CORE_CHAINS = 7
SCAN_REG_CLOCK = clk_reg
SCAN_BALANCE_PCT = 1
SCAN_SYNC_FIRST_STAGE = (^|[.])stage1([^a-z0-9_]|$$)
TREE_BUFFER = sky130_fd_sc_hd__buf_4
TREE_FANOUT = 24
# loads a tree buffer keeps free for the diodes of antenna repair
TREE_LOAD_RESERVE = 2

# placement
PLACE_DENSITY = 0.50
PORT_BUFFER = sky130_fd_sc_hd__buf_4
NPC_PADDED_CELLS = sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0
NPC_PADDING = 1

# global route
GRT_LAYER_ADJUSTMENTS = met1 0 met2 0 met3 0 met4 0

# clock tree
CLOCK_TREE_ROOT = clk_core
CLOCK_TREE_SMALL = clk_reg
CLOCK_TRUNK_BUFFER = sky130_fd_sc_hd__clkbuf_16
CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4
CLOCK_TREE_BUFFERS = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
# sign-off holds clock pins to 150 ps at the typical corner; 250 ps at the slow one gave 158 ps there
CLOCK_TREE_MAX_SLEW = 0.2
# clusters of 30 pins gave revision B 172 ps of clock pin slew at tt in runs/r12
CLOCK_CLUSTER_SIZE = 24
CLOCK_CLUSTER_DIAMETER = 80
# leaf buffers drive the clusters of clk_core; a segment buffer drives up to 12 of them. clkbuf_8
# leaves of 30 pins gave 227 ps of clock pin slew at tt in runs/r12, against sign-off's 150 ps.
CLOCK_LEAF_BUFFER = sky130_fd_sc_hd__clkbuf_16
CLOCK_SEGMENT_LEAVES = 12
# feeds within this distance of the pin are fed from the root rather than from the hub
CLOCK_DIRECT_REACH = 600
# trunk delay buffers ahead of the feeds that the tree reaches early
CLOCK_DELAY_CELL = sky130_fd_sc_hd__clkbuf_8
CLOCK_DELAY_MARGIN = 0.25
CLOCK_DELAY_ROUNDS = 8
# the SRAMs' clock pins join the registers' balance
CLOCK_MACRO_PINS = *.u_macro/clk0 *.u_macro/clk1
CLOCK_BALANCE_CELL = sky130_fd_sc_hd__clkbuf_2
CLOCK_BALANCE_LEAF_CELL = sky130_fd_sc_hd__clkbuf_16
# 0.3 left 0.702 ns of skew at ss on the first routed layout of runs/r12
CLOCK_BALANCE_MARGIN = 0.2
CLOCK_BALANCE_ROUNDS = 8
# a delay buffer that takes its loads further past the aim is taken out again
CLOCK_BALANCE_OVERSHOOT = 0.05
SETUP_MARGIN = 0.1
# design rules are repaired with room for the router's detours
SLEW_MARGIN = 20
CAP_MARGIN = 20
HOLD_MARGIN = 0.05

# routing
ANTENNA_ROUNDS = 3
ANTENNA_MARGIN = 30
ROUTE_TIME_LIMIT = 900
ELECTRICAL_ROUNDS = 4
# a route left with more violations than this gets no antenna or repair rounds
ROUTE_OPEN_LIMIT = 1000

# finish
FILL_CELLS = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
PHYSICAL_ONLY_CELLS = sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_*
# the kit's extraction rules that sign-off uses, largest for the slow corner and smallest for the fast
EXTRACTION_RULES_MAX = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
EXTRACTION_RULES_MIN = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

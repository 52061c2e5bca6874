# Flow settings of harissa_idec. Plain NAME = value lines: the stages get them
# from make's environment, and scripts/check_floorplan.py reads this file.

DESIGN_TOP = harissa_idec

# synthesis
CLOCK_PERIOD_PS = 1250
VT_LIST = LVT RVT SLVT
SLVT_MAX_PCT = 28
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ABC_DRIVER_CELL = BUFx2_ASAP7_75t_L
ABC_LOAD_FF = 3.9
TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_L H
TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_L L
MIN_BUF_CELL_AND_PORTS = BUFx2_ASAP7_75t_L A Y

# floorplan
# Outline fixed at RTL freeze (1208029): 10,354 um2 of macros plus 12,606 um2
# of cells (flops as scan flops) and the taps' estimate at 56%, which the row
# and track grids round up to a core of 200.016 x 168.480 um.
CORE_AREA_OVERRIDE_UM2 = 33247
CORE_UTILISATION = 56
UTILISATION_TOLERANCE = 2
CORE_ASPECT = 1.2
CORE_MARGIN_UM = 2.16
PLACE_SITE = asap7sc7p5t
TAP_CELL = TAPCELL_ASAP7_75t_L
TAP_DISTANCE_UM = 25
MACRO_MASTERS = fakeram7_128x64 fakeram7_256x32 fakeram_256x128 fakeram_256x64 fakeram7_64x256
PIN_EDGE_HALO_UM = 1.08
MACRO_STACK_GAP_UM = 1.08
LINE_BUFFER_CHANNEL_UM = 8.64
TOKEN_CHANNEL_UM = 15.12
TILE_STORE_SOUTH_UM = 35
CHANNEL_MAX_DENSITY = 50

# scan
# Each flop becomes its scan twin after the floorplan, which sizes the core for
# the twins. The fabric domain has about a sixteenth of the flops, so it takes
# one chain (scan_in[15], scan_out[15]) and the core the other fifteen.
SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
SCAN_CHAINS = 16
SCAN_FABRIC_CHAINS = 1
SCAN_SUBROW_UM = 2.5

# pins
PIN_LAYER_HORIZONTAL = M4
PIN_LAYER_VERTICAL = M5

# layers
SIGNAL_LAYER_MIN = M1
SIGNAL_LAYER_MAX = M7
ROUTE_LAYER_MIN = M2
POWER_LAYERS = M8 M9
SUPPLY_PIN_LAYER = M9

# placement
PLACE_DENSITY = 0.72
PLACE_TIMING_DRIVEN = 0
MAX_FANOUT = 24

# clock tree
# The core clock reaches its flops through 93 clock gates, with two to five
# buffer levels below each, and the tree builder balances those branches only
# with delay buffers above the gates. At SS that leaves about 230 ps between
# the earliest and latest flop and about 630 ps of insertion. The targets
# hold the tree to that, and hold repair covers the skew. Clusters of 30 flops
# within 100 um gave the fabric clock 80 ps of skew where the default gave 105.
CLOCK_LAYER_MIN = M4
CTS_WIRE_LAYER = M5
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
CTS_MACRO_BUFFER = BUFx4_ASAP7_75t_L
CTS_CLUSTER_SIZE = 30
CTS_CLUSTER_DIAMETER_UM = 100
CTS_SKEW_MAX_PS = 240
CTS_INSERTION_MAX_PS = 650

# timing repair after the tree
REPAIR_SETUP_TNS_PCT = 100
REPAIR_SETUP_MAX_PASSES = 10
REPAIR_HOLD_MARGIN_PS = 10
REPAIR_HOLD_MAX_BUFFER_PCT = 20

# routing and fill
GRT_LAYER_ADJUSTMENT = 0.25
# Rows take the threshold implant of the cells beside a gap, so each flavour
# needs its own fillers (DPL-0050 otherwise).
FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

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
MACRO_STACK_GAP_UM = 2.16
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
PLACE_TIMING_DRIVEN = 1
MAX_FANOUT = 24

# clock tree
# Gates with more sinks than this get copies by location before the chains
# are stitched (runs/06-clock-tree-trials.rst), and so do gates whose sinks
# span more than CLONE_GATE_SPAN_UM (half-perimeter of their box), which
# spread their flops' clock arrivals (runs/15-ungated-chain-starts.rst).
CLONE_GATE_SINKS = 400
CLONE_GATE_SPAN_UM = 110

# Nested gates take the root clock in the RTL and the unit gates are copied
# by location (runs/06), so every gated flop has one gate above it. Leaf
# clusters of 30 flops within 50 um keep the clock-pin slew at the typical
# corner under 60 ps, where clusters 100 um wide reached 75 ps. Flops that
# the builder leaves on a net longer than CLOCK_NET_SPAN_UM get leaf buffers
# of their own, where such nets reached 126 ps. At 80 um that rule left the
# twelve misses of run 11 (71.0 ps) on alpha unfilter nets of BUFx12 that
# spanned 55 to 70 um; 14 nets with 140 flops span over 50 um there (runs/12).
# At 50 um, run 17 read 59.4 ps at TT against 60 at sign-off, on the 14 flops
# of one BUFx12 leaf net of the loop filter's lane-0 gate that spans 42 um;
# no other clock pin read over 45 ps. At 40 um that net still gets none: it
# spans just under 40 um between cell centres (runs/21), and the ECO takes
# up its slew (48.9 ps at TT in runs/22).
# The targets are the ones set for the tree at SS: insertion under 450 ps
# and skew under 100 ps.
CLOCK_LAYER_MIN = M4
CTS_WIRE_LAYER = M5
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
CTS_MACRO_BUFFER = BUFx4_ASAP7_75t_L
CTS_LEAF_BUFFER = BUFx4_ASAP7_75t_L
CLOCK_NET_SPAN_UM = 40
CLOCK_GROUP_SPAN_UM = 30
CTS_CLUSTER_SIZE = 30
CTS_CLUSTER_DIAMETER_UM = 50
CTS_SKEW_MAX_PS = 100
CTS_INSERTION_MAX_PS = 450

# timing repair after the tree
REPAIR_SETUP_TNS_PCT = 100
REPAIR_SETUP_MAX_PASSES = 10
REPAIR_HOLD_MARGIN_PS = 10
REPAIR_HOLD_MAX_BUFFER_PCT = 20
HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
# Hold repair before routing keeps this much setup slack on the paths that it
# delays, since routing still costs them setup: in run 11 the worst path lost
# 67 ps from the tree's estimate to global route and 27 ps more to the
# extraction, and it ran through two HB4 cells that hold repair had put on
# it at the tree (runs/11).
CTS_HOLD_SETUP_MARGIN_PS = 50
GRT_HOLD_SETUP_MARGIN_PS = 25

# ECO on the routed database. Hold inside a block reads a few ps worse once
# it sits in the chip, so the ECO keeps a margin at the typical and fast corners.
ECO_HOLD_MARGIN_PS = 10

# routing and fill
GRT_LAYER_ADJUSTMENT = 0.25
# Rows take the threshold implant of the cells beside a gap, so each flavour
# needs its own fillers (DPL-0050 otherwise).
FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

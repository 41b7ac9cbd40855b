# Pyramid scaler flow settings

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME     = pyramid_scaler
export DESIGN_NICKNAME = pyramid_scaler
export PLATFORM        = asap7

# Sources
# The SRAM simulation model is kept out, because the macros are read from Liberty.
RTL_FILES ?= $(sort $(filter-out %/sram_model.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE      = $(FLOW_DIR)/constraints/flow.sdc

# SRAM macros
SRAM_NAMES = fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)

# The fakeregfiles have no layout, so their GDS cells stay empty.
export GDS_ALLOW_EMPTY = fake.*

# ---------------------------------------------------------------- synthesis

# Read the RTL with slang, because it imports a SystemVerilog package.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0

# Map at the slow corner, where setup is signed off.
export CORNER = WC

# Take flops and clock buffers from LVT, and let ABC reach for SLVT on the critical paths only.
export ASAP7_USE_VT = LVT SLVT

# Leave adders to ABC, because the kit's FAx1 and HAxp5 are slow at the slow corner.
export ADDER_MAP_FILE =

# Skip the generic ABC pass inside synth, so that only the liberty-aware pass maps the logic.
export SYNTH_ARGS = -noabc

# Use the delay-driven speed script. ABC gets the period less the 30 ps setup uncertainty and
# the 5% late derate, (943 - 30) / 1.05.
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 870

# Flops are mapped to DFFHQN only, because DFFHQx4 has no scan twin. The platform overwrites
# DONT_USE_CELLS, so the top Makefile passes this list on make's command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ---------------------------------------------------------------- floorplan

# Core outline, fixed at RTL freeze from the frozen netlist at 54% utilization, 2:1. Later
# repair raises the utilization inside it.
CORE_WIDTH_UM  = 196.56
CORE_HEIGHT_UM = 98.28

# Core margin inside the die, a multiple of the row height and the M4 pitch
CORE_MARGIN_UM = 2.16

# Macro row along the south edge
MACRO_CHANNEL_UM = 12
MACRO_HALO_UM    = 1.08
MACRO_MASTERS    = fakeregfile_*

# Pin layer, and signal routing layers
PIN_LAYER           = M5
MIN_ROUTING_LAYER   = M2
MAX_ROUTING_LAYER   = M7
MAX_SUPPLY_LAYER    = M9

# Bump pads of chip integration over the M9 straps, as x,y centres in um, and their size
FEED_PADS_VDD = 12.5,25 62.5,25 112.5,25 162.5,25 37.5,75 87.5,75 137.5,75 187.5,75
FEED_PADS_VSS = 37.5,25 87.5,25 137.5,25 187.5,25 12.5,75 62.5,75 112.5,75 162.5,75
FEED_PAD_UM   = 16
FEED_POINT_STEP_UM = 2

# Tap spacing, under the kit's 30 um rule
TAP_DISTANCE_UM = 25

# ---------------------------------------------------------------- placement

PLACE_DENSITY      = 0.62
PORT_BUFFER        = BUFx4_ASAP7_75t_L
MIN_CLK_ROUTING_LAYER = M5
# Wide control registers are cloned by location, at most this many loads a copy. Without a
# clone, repair chained nine buffers on window_half in run full1.
REGISTER_FANOUT    = 24
REGISTER_FANOUT_NAMES = phase coef_sel line_addr window_half e0_source e1_source
# Logic gates get a copy beside each group of at least GATE_CLONE_LOADS loads that lies more
# than GATE_CLONE_REACH_UM from the gate, the groups cut at gaps to at most GATE_CLONE_SPAN_UM
GATE_CLONE_LOADS    = 8
GATE_CLONE_REACH_UM = 40
GATE_CLONE_SPAN_UM  = 30
FANOUT_TREE_LOADS  = 24
FANOUT_BUFFER      = BUFx6f_ASAP7_75t_L
SCAN_CHAINS        = 8
SLVT_MAX_SHARE     = 0.32
STAGE_SPREAD_PS    = 120

export CORE_WIDTH_UM CORE_HEIGHT_UM CORE_MARGIN_UM MACRO_CHANNEL_UM MACRO_HALO_UM MACRO_MASTERS
export FEED_PADS_VDD FEED_PADS_VSS FEED_PAD_UM FEED_POINT_STEP_UM
export PIN_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER MAX_SUPPLY_LAYER TAP_DISTANCE_UM
export PLACE_DENSITY PORT_BUFFER MIN_CLK_ROUTING_LAYER REGISTER_FANOUT REGISTER_FANOUT_NAMES FANOUT_TREE_LOADS FANOUT_BUFFER SCAN_CHAINS
export GATE_CLONE_LOADS GATE_CLONE_REACH_UM GATE_CLONE_SPAN_UM
export SLVT_MAX_SHARE STAGE_SPREAD_PS FLOW_DONT_USE

# ---------------------------------------------------------------- clock tree and routing

# Feed buffer under the core_clk pin, driving M6 and M7 wires to a root buffer near the die
# centre, and the tree's buffers in LVT, the flops' own Vt. Trunk nets of the tree are routed on the same two layers.
# Each SRAM has its own buffer for its two clock pins.
CLOCK_FEED_BUFFER  = BUFx12_ASAP7_75t_L
CLOCK_ROOT_BUFFER  = BUFx8_ASAP7_75t_L
CLOCK_BUFFERS      = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CLOCK_SRAM_BUFFER  = BUFx8_ASAP7_75t_L
CLOCK_TRUNK_LAYERS = M6 M7

# Targets of the tree at the slow corner, derived in doc/flow.rst (Clock tree)
CLOCK_INSERTION_MAX_PS = 360
CLOCK_SKEW_MAX_PS      = 60

# Leaf clusters of up to 24 registers within 60 um, and clock gates grouped by up to 16 within
# 120 um. The tree builder's own choice (10 registers within 50 um) gave five H-tree levels
# over the ungated registers and took 38 delay buffers to balance them with the gated ones.
CLOCK_SINK_CLUSTER        = 24
CLOCK_SINK_DIAMETER_UM    = 60
CLOCK_GATE_CLUSTER        = 16
CLOCK_GATE_DIAMETER_UM    = 120

# Gated branches of at least this many registers are delayed to the mean arrival
CLOCK_BALANCE_SINKS = 500
CLOCK_DELAY_BUFFER  = BUFx4_ASAP7_75t_L

# Clock stage script: cts_gates, which puts the clock gates at their registers and clocks the
# SRAMs ahead of their registers (doc/flow.rst, Clock gates at their registers), or cts, release
# 1.1's tree
CLOCK_STAGE = cts_gates

# cts_gates: each gate gets a copy for every cluster of at most CLOCK_GATE_COPY_SINKS registers
# within CLOCK_GATE_COPY_DIAMETER_UM, and takes the weakest of CLOCK_GATE_MASTERS whose output
# slew at SS is at most CLOCK_GATE_SLEW_PS. The copies' clusters are smaller than the tree's
# leaves, because a gate's net has no buffer below it (doc/flow.rst, Clock slew at the registers).
# Every leaf of the tree over the gates is a CLOCK_GATE_LEAF_BUFFER (empty: the tree builder's own).
CLOCK_GATE_COPY_SINKS       = 20
CLOCK_GATE_COPY_DIAMETER_UM = 40
CLOCK_GATE_LEAF_BUFFER      = BUFx12f_ASAP7_75t_L
CLOCK_GATE_MASTERS = ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L \
  ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
CLOCK_GATE_SLEW_PS = 55

# cts_gates: subtrees whose earliest register arrives more than this before the latest register
# are delayed by CLOCK_DELAY_BUFFER cells, top-down
CLOCK_BALANCE_WINDOW_PS = 30

# cts_gates: each SRAM's clock pins are clocked this far ahead of the mean arrival of its
# registers, as instance:ps with the first match taken (doc/flow.rst, SRAM clocks), from a tap
# (CLOCK_SRAM_TAP, or a copy of the SRAM's gate) on a net of the free clock within
# SRAM_CLOCK_REACH_UM of the SRAM's clock buffer
SRAM_CLOCK_OFFSETS  = u_motion.*:20 *:60
SRAM_CLOCK_REACH_UM = 60
CLOCK_SRAM_TAP      = BUFx8_ASAP7_75t_L

# cts_gates: no SRAM tap on a net above more than this share of the registers, but the root's.
# Taps on the top nets of the register tree raised its top buffer's slew from 31 to 44 ps and
# made one half of the tree 7 ps later than the other (trial clk_d).
SRAM_TAP_MAX_SHARE = 0.125

# cts_gates: flags of the setup repair after the tree. Its last gasp stays on, because the one
# path left after the repair in trials clk_a to clk_e ends there (RSZ-0062).
CLOCK_SETUP_REPAIR_ARGS =

# Scan chains are reordered by clock leaf after the tree, in bins of this much arrival
SCAN_ORDER_BIN_PS = 10

# Hold margin at both corners, in ps. Routed wires took up to 8 ps of hold from the input ports
# after the clock tree's repair (run route8).
HOLD_MARGIN_PS = 8

# Slew margin of the repairs after placement, in percent of the 320 ps limit. Routed wires added
# up to 5% to the slew that global route estimated (run route8).
SLEW_MARGIN_PCT = 10

# Global routing capacity held back on every signal layer
ROUTE_ADJUSTMENT = 0.25

# Filler cells. Decaps are left out, because placed after routing they can break spacing to
# the wires.
FILL_MASTERS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# ---------------------------------------------------------------- threshold-voltage swap

# The ingress stage's registers end early (run full4: 147.9 ps before the worst stage, against
# the 120 ps stage balance), so the logic in the fan-in of their data pins takes its RVT twin on
# the routed database, as the plan's stage-balance fix names. Every path through a swapped
# cell keeps 10 ps of setup slack at SS. The kit's RVT FF Liberty of the SIMPLE group gives the
# XOR, XNOR and half-adder cells arcs that its SS file lacks, so those keep their own cells.
VT_SWAP_VT        = RVT
VT_SWAP_PINS      = u_ingress.beat_*/D
VT_SWAP_MARGIN_PS = 10
VT_SWAP_SKIP      = HAxp5 XNOR2* XOR2*

# Fillers of the twins' threshold voltage, on top of FILL_MASTERS, because the filler placement
# fills each gap beside a cell with a filler of that cell's threshold-voltage layer
VT_SWAP_FILL_MASTERS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
export VT_SWAP_VT VT_SWAP_PINS VT_SWAP_MARGIN_PS VT_SWAP_SKIP VT_SWAP_FILL_MASTERS

# Threshold voltages in the final database, which every stage and report after the swap reads
FINAL_VT = $(ASAP7_USE_VT) $(VT_SWAP_VT)

export CLOCK_GATE_MASTERS CLOCK_GATE_SLEW_PS CLOCK_GATE_COPY_SINKS CLOCK_GATE_COPY_DIAMETER_UM CLOCK_GATE_LEAF_BUFFER CLOCK_BALANCE_WINDOW_PS SRAM_CLOCK_OFFSETS SRAM_CLOCK_REACH_UM CLOCK_SRAM_TAP \
  CLOCK_SETUP_REPAIR_ARGS SRAM_TAP_MAX_SHARE
export CLOCK_FEED_BUFFER CLOCK_ROOT_BUFFER CLOCK_BUFFERS CLOCK_SRAM_BUFFER CLOCK_TRUNK_LAYERS CLOCK_BALANCE_SINKS \
  CLOCK_INSERTION_MAX_PS CLOCK_SKEW_MAX_PS CLOCK_SINK_CLUSTER CLOCK_SINK_DIAMETER_UM CLOCK_GATE_CLUSTER \
  CLOCK_GATE_DIAMETER_UM CLOCK_DELAY_BUFFER SCAN_ORDER_BIN_PS HOLD_MARGIN_PS SLEW_MARGIN_PCT ROUTE_ADJUSTMENT FILL_MASTERS

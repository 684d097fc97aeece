# Croaker-SRLR flow settings, by stage

# platform
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DESIGN_NAME   = srlr_top
THREADS       = 8

# libraries
VT_LIST      = LVT RVT SLVT
PRIMARY_VT   = L
LIB_CORNER   = SS
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
MACROS       = fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64
TECH_LEF     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS      = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS   = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS   = $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
CELL_LIBS      = $(foreach vt,$(VT_LIST),$(foreach group,AO_$(vt)_$(LIB_CORNER)_nldm_211120.lib.gz INVBUF_$(vt)_$(LIB_CORNER)_nldm_220122.lib.gz OA_$(vt)_$(LIB_CORNER)_nldm_211120.lib.gz SIMPLE_$(vt)_$(LIB_CORNER)_nldm_211120.lib.gz SEQ_$(vt)_$(LIB_CORNER)_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)))
DFF_LIB      = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(LIB_CORNER)_nldm_220123.lib
# hold repair and hand-off views at the fast corner (FF, 0.77 V, 25 C)
FAST_CELL_LIBS = $(subst _$(LIB_CORNER)_,_FF_,$(CELL_LIBS))

# synthesis at the slow corner
# DFFHQx4 has no scan twin, so flops map to DFFHQN, which SDFH replaces one for one.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ABC_CLOCK_PS   = 943
ABC_DRIVER     = BUFx2_ASAP7_75t_L
ABC_LOAD_FF    = 3.898
TIEHI_CELL     = TIEHIx1_ASAP7_75t_L H
TIELO_CELL     = TIELOx1_ASAP7_75t_L L
BUF_CELL       = BUFx2_ASAP7_75t_L A Y

# floorplan
# The outline was fixed at RTL freeze (the L's bounding box, W x H in um, with the northeast quarter notched out):
# 54% utilization of the L at the frozen RTL's synthesis, at an aspect of 1.5. The floorplan no longer derives it from
# the synthesized area, which grew with the clock-stop fix and gave R14 a 291.6 x 194.4 um box (56,687 um2, over the
# outline goal of 56,060 um2). CORE_UTIL is the start utilization that the outline was sized for, reported beside the
# utilization of the synthesized netlist.
OUTLINE_WIDTH  = 289.98
OUTLINE_HEIGHT = 193.32
CORE_UTIL      = 0.54
CORE_MARGIN    = 1.08
MACRO_HALO     = 2.0
ROWBUF_CHANNEL = 14.0
# the row-buffer band's top below the notch line (um, 24 rows)
ROWBUF_NOTCH_GAP = 6.48
TAP_CELL       = TAPCELL_ASAP7_75t_L
TAP_DISTANCE   = 25
# keep-out band along the notch's edges near its inner corner: width beyond the margin and reach past the corner (um).
# 2.5 um cleared R9's corner for the 291.6 x 194.4 um box (R12, R14); on the fixed outline R15's global routes still
# overflowed there and its detailed router stopped at 190 violations, 186 within 5 um of the corner, so the band is
# 5 um: the cell-free strip above the row buffers then reaches from the corner to row buffer 3's pin channel.
NOTCH_CORNER_BAND  = 5.0
NOTCH_CORNER_REACH = 12
PIN_LAYER_H    = M4
PIN_LAYER_V    = M5
SIGNAL_LAYERS  = M2-M7
CLOCK_LAYERS   = M5-M7

# placement and repair
# Scan flops may be resized from here on, DFFHQx4 stays barred.
PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
# Cells need 63% of the free core. The placer suggests 0.70 to 0.79 for 90% to 80% use of the free space.
PLACE_DENSITY  = 0.75
SETUP_MARGIN   = 0
# The iteration bound holds only for setup repair's first phase. The endpoint phase after it runs on unbounded: about
# 25 minutes at 155,000 cells (run R6).
REPAIR_TIMING_ARGS = -repair_tns 100 -max_iterations 600

# reports
# window-advance loop: the stepper's lane fractions (their compare gives the carry), the lane-1 offset, and the
# window's pixels and pixel count, which the carry shifts
LOOP_REGISTERS = u_phase_stepper.frac0* u_phase_stepper.frac1* offset1$$* u_src_window.count* u_src_window.pixel*
# least setup slack of the loop on the repaired placement that CI checks, 5% of the period; make signoff holds it
# at 0 on the extracted final layout
LOOP_SLACK_MIN_PS = -47

# clock trees
# SLVT buffers on M5 clock wires (R9: 370.9 ps mean insertion at SS on the extracted layout)
CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
CTS_BUFFERS     = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
CTS_REPAIR_TIMING_ARGS = -repair_tns 100 -max_iterations 300
# Trees whose mean insertion delay at SS, with its allowance, lies within this of the latest tree's get no balancing
# buffer (ps).
CTS_BALANCE_TOLERANCE = 5
# Routing allowance of a tree (root net:ps): how much later routing makes it than the placement estimate, against the
# free tree. R21 read 58 ps for the self-guided tree (flow/cts.tcl, tree means); the allowance takes most of it.
CTS_TREE_ALLOWANCE = sgr_clk:45
# Memory inputs need about 50 ps of hold at every corner.
HOLD_MARGIN      = 10
HOLD_REPAIR_ARGS = -max_buffer_percent 30

# routing
# M2 to M5 keep a quarter of their tracks for the detailed router, as the platform does, for pin access and
# vias. M6 and M7 carry no cell pins and keep a tenth: in R7 the only overflows (109) were on M6 over the row
# buffers, whose M1 to M4 blockage leaves M6 the sole horizontal layer there, at 20% use of M6 overall.
ROUTE_LAYER_ADJUSTMENT = M2-M5:0.25 M6-M7:0.10
# Extraction added about 15% to the global routes' wire capacitance in R9 (28.0 to 32.7 fF on one scan flop's net).
GRT_SLEW_MARGIN = 20
ROUTE_THREADS  = 14
# Each extra round takes about a minute at this size.
ROUTE_CONGESTION_ITERATIONS = 20

# repair on the extracted parasitics of the routed database
# R9's flow timing on its extracted parasitics equalled sign-off's on the same paths (setup -73.71 against -73.7 ps
# at SS, hold -3.73 against -3.7 ps at FF), so the margins only cover the estimates for the nets that the repair
# itself adds, before they are routed.
ECO_SETUP_MARGIN = 5
# setup margin of the rounds after the first (flow/eco.tcl)
ECO_LATER_SETUP_MARGIN = 15
ECO_HOLD_MARGIN  = 5
ECO_SLEW_MARGIN  = 10
ECO_CAP_MARGIN   = 10
# buffer for a load that stays over the slew limit on the extraction (flow/eco.tcl, slow loads)
ECO_SLEW_BUFFER  = BUFx4f_ASAP7_75t_R
ECO_REPAIR_TIMING_ARGS = -repair_tns 100 -max_iterations 300
# Rounds of repair and incremental routing, each on the round before's routed database and extraction, until the new
# extraction meets these goals (ps; the flow's extraction gave sign-off's figures in R9 and R14) with no pin over a
# slew, capacitance or fanout limit. The goals are sign-off's: any slack at or above zero. In R22 the third round
# left -4.74 ps at SS on one endpoint and a fourth, on the third's database and extraction, reached +5.45 ps setup and
# +5.02 ps hold (run record R22, ECO stage).
ECO_ROUNDS     = 4
ECO_SETUP_GOAL = 0
ECO_HOLD_GOAL  = 0

# fill
# Each Vt has its own implant, so every row gap is filled with the filler or decap of its neighbours' Vt.
FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
# The memory models have no layout, so the stream keeps them as empty cells.
GDS_ALLOW_EMPTY = fake.*
GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CTS_MEMORY_BUFFER = BUFx4_ASAP7_75t_SL
# Memory clocks are taken this many tree levels above the nearest register leaf.
CTS_MEMORY_LEVELS = 2

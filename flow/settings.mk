# ==============================================================================
# settings.mk        Layout settings by stage of the flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Technology
# ------------------------------------------------------------------------------

export SITE                  = CoreSite
export TRACK_PITCH_X         = 0.48
export TRACK_PITCH_Y         = 0.42
export SIGNAL_LAYER_LOW      = Metal2
export SIGNAL_LAYER_HIGH     = Metal5

# Repairs use no tri-state or bus-hold cell, no clock gate (those come from the
# netlist alone) and not the platform's excluded flop.
export DONT_USE_CELLS        = sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold \
                               sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Scan enable is left free in the functional constraints, so that the layout
# also times and repairs the shift paths.
export FLOW_SDC              = constraints/func.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Utilization is counted on the routed design: standard cells (fill left out)
# and macros over the core. The target is 52%; the own floorplan check holds
# the routed design to it within half a point, and the placed design once the
# measured growth after placement (clock trees, hold and repair buffers) is
# added. 50 to 54% is the tolerance of the sign-off limits, not a target.
export CORE_UTILIZATION      = 52
export UTILIZATION_MIN       = 51.5
export UTILIZATION_MAX       = 52.5
export CORE_ASPECT           = 2.0
export CORE_MARGIN_X         = 10.08
export CORE_MARGIN_Y         = 11.34

# Standard cells of release 1.6's routed design (run 27, 1,076,542 um2,
# spares included, decap left out) and its own growth from placement to the
# routed design (29,932 um2). Release 1.7 lays out the same netlist.
export ROUTED_CELL_AREA_UM2  = 1076542
export POST_PLACE_GROWTH_UM2 = 29932

# Outline: the strip under the neighbouring DSP block is at most 1,650 um
# tall, and the die keeps 1.96 to 2.04 of width over height. 52% of the
# routed cells and the 1,600,096 um2 of macros needs 5,147,381 um2 of core,
# 425 rows at 2:1, whose die of 3,233.28 x 1,629.18 um (5,267,595 um2) passes
# the area ceiling. The rule therefore takes the most rows whose 2:1 die
# stays under the ceiling (424 rows, 1,602.72 um) and then the most sites of
# 0.48 um under the ceiling and inside the aspect band, if fewer than 52%
# needs: 6,687 sites (3,209.76 um), core 5,144,347 um2 at 52.03% planned. The
# die is 3,229.92 x 1,625.40 um, 5,249,912 um2, aspect 1.987.
export DIE_AREA_MAX_UM2      = 5250000
export DIE_HEIGHT_MAX_UM     = 1650
export DIE_ASPECT_MIN        = 1.96
export DIE_ASPECT_MAX        = 2.04
export CORE_WIDTH            = 3209.76
export CORE_HEIGHT           = 1602.72

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

export MACRO_HALO            = 20
export BIN_BANK_MASTER       = RM_IHPSG13_1P_1024x64_c2_bm_bist
export CAPTURE_MASTER        = RM_IHPSG13_1P_1024x32_c2_bm_bist
export BIN_BANKS_SOUTH       = 3
export BIN_ROW_GAP           = 40
export BIN_CHANNEL_HEIGHT    = 200
export BIN_ROW2_MIN_GAP      = 300
export BIN_ROW2_ARRANGEMENT  = spread
export CAPTURE_GAP           = 40

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

export PIN_LAYER_NORTH       = Metal4
export PIN_LAYER_WEST        = Metal3
export PIN_EDGE_CLEARANCE    = 20
export PIN_ORDER_FILE        = flow/pin_order.txt

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

export RAIL_WIDTH            = 0.44
# Metal5 straps run halfway between two rails, because a rail under a strap
# can't reach TopMetal1 through it. Pitch and offset (to the strap's centre)
# are counted in rows of 3.78 um.
export STRAP_M5_WIDTH        = 2.0
export STRAP_M5_PITCH        = 52.92
export STRAP_M5_OFFSET       = 1.89
export STRAP_TM1_WIDTH       = 4.0
export STRAP_TM1_PITCH       = 100.0
export STRAP_TM1_OFFSET      = 20.0
export MACRO_STRAP_M5_WIDTH  = 2.0
export MACRO_STRAP_M5_PITCH  = 25.2
export MACRO_STRAP_M5_OFFSET = 6.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

export SCAN_CHAINS_CORE      = 7
export SCAN_CHAINS_PCLK      = 1
export SCAN_ENABLE_PORT      = scan_en
export SCAN_FLOP_MAP         = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                               sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export SCAN_STRIPE_HEIGHT    = 20
export SCAN_HOP_LIMIT        = 100
export SCAN_HOP_BUFFER       = sg13g2_buf_1
export SCAN_SYNC_FIRST       = u_stage_1
export SCAN_SYNC_SECOND      = u_stage_2

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export PLACE_SEED            = 1
export REPORT_PATHS          = 20

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# One cluster: the cells that a metal-only fix most often needs, two scan
# flops with reset behind a clock gate whose enable is the first flop's output
# and whose test enable is scan_en, and one tie cell on every data input. Core_clk clusters lie
# on a triangular grid whose pitch leaves no site much beyond the reach from a
# cluster, with one more beside each unit named, and pclk clusters sit among
# the register bus registers.
export SPARE_FLOPS           = flop_a:sg13g2_sdfrbp_1 flop_b:sg13g2_sdfrbp_1
export SPARE_GATES           = nand2_a:sg13g2_nand2_1 nand2_b:sg13g2_nand2_1 nor2_a:sg13g2_nor2_1 \
                               nor2_b:sg13g2_nor2_1 inv_a:sg13g2_inv_1 tie:sg13g2_tielo \
                               inv_b:sg13g2_inv_1 a21oi:sg13g2_a21oi_1 o21ai:sg13g2_o21ai_1 \
                               xor2:sg13g2_xor2_1 mux2:sg13g2_mux2_1 buf:sg13g2_buf_4
export SPARE_TIE_CELL        = sg13g2_tielo
export SPARE_CLOCK_GATE      = sg13g2_slgcp_1
export SPARE_TEST_PORT       = scan_en
export SPARE_PITCH           = 260
export SPARE_REACH           = 150
export SPARE_SAMPLE_STEP     = 10
export SPARE_SPACING         = 10
export SPARE_UNITS           = u_control u_report
export SPARE_CLUSTERS_PCLK   = 8

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

# The Liberty fanout limit of 8 holds on clock nets too, so leaf clusters are
# no larger than that. Skew is bounded so that the tree builder does not trade
# it for data slack.
export CTS_CLUSTER_SIZE      = 8
export CTS_MAX_SKEW          = 0.15

# The advance stage is off at 10 ns. Clock to DOUT at the slow corner is 7.14
# to 7.55 ns for the capture buffers and 7.16 to 7.58 ns for the bin banks,
# at most 7.96 ns with the 5% derate, so a read with the read register's setup
# (about 0.32 ns) and 300 ps of uncertainty needs about 8.55 to 8.58 ns of the
# period. The SRAMs then take their clock from the tree like their read
# registers. The stage and its settings stay for a faster grade.
export MACRO_ADVANCE_STAGE   = off

# With the stage on, the SRAMs are clocked ahead of their read registers by
# the advance, within the bounds, from a buffer of their own fed by an upper
# net of their tree. The buffer's delay and the tap price, the wire's delay in
# ns per um, are first estimates, which delay buffers then correct.
export MACRO_CLOCK_PORT      = core_clk
export MACRO_CLOCK_PINS      = 7
export MACRO_CLOCK_BUFFER    = sg13g2_buf_8
export MACRO_BUFFER_DELAY    = 0.25
export MACRO_ADVANCE         = 0.8
export MACRO_ADVANCE_MIN     = 0.6
export MACRO_ADVANCE_MAX     = 1.2
export MACRO_TAP_PRICE       = 0.0003
export MACRO_REPEATER_STEP   = 400
export MACRO_DELAY_BUFFER    = sg13g2_buf_2
export MACRO_TAP_ROUNDS      = 6
export MACRO_ADVANCE_SPREAD  = 0.1

export CTS_BUFFERS           = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export SCAN_TREE_BUFFERS     = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export SETUP_MARGIN          = 0.05
export HOLD_MARGIN           = 0.02

# The SRAMs' inputs need up to 1.38 ns of hold at the slow corner. Behind the
# tree the repairs widen their hold window from the constraints' uncertainty
# by a further margin.
export HOLD_UNCERTAINTY      = 0.05
export SRAM_HOLD_MARGIN      = 0.10

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Share of each layer's tracks kept back from the global router. Metal2 carries
# most pin access and Metal3 the rest, so both are held back more.
export GRT_ADJUST_METAL2     = 0.65
export GRT_ADJUST_METAL3     = 0.50
export GRT_ADJUST_METAL4     = 0.15
export GRT_ADJUST_METAL5     = 0.15
export ANTENNA_CELL          = sg13g2_antennanp
export ANTENNA_MARGIN        = 30

# ------------------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------------------

export DRT_END_ITER          = 64

# Decap before detailed routing, to the target charge store, and plain fill
# in what is left after routing. Each decap cell's capacitance (pF) is the
# gate oxide capacitance of its two transistors.
export DECAP_TARGET_PF       = 1630
export DECAP_CELLS           = sg13g2_decap_8 0.0479 sg13g2_decap_4 0.0240
export FILL_CELLS            = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# Factors on resistance and capacitance of the nominal extraction for each
# corner. Sign-off takes maximum RC with the slow corner and minimum RC with
# the fast one as the nominal capacitance times 1.12 and 0.88.
export RC_SCALE_SLOW         = 1.00 1.12
export RC_SCALE_TYP          = 1.00 1.00
export RC_SCALE_FAST         = 1.00 0.88

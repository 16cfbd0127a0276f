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
export CORE_MARGIN_X         = 10.08
export CORE_MARGIN_Y         = 11.34

# The outline, its limits and the measured cells that it is derived from
# are the configuration's (flow/cell_searcher.mk, flow/cell_searcher_lowcost.mk).

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

export MACRO_HALO            = 20
export BIN_BANKS_SOUTH       = 3
export BIN_ROW_GAP           = 40
export BIN_CHANNEL_HEIGHT    = 200
export BIN_ROW2_MIN_GAP      = 300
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

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

# The Liberty fanout limit of 8 holds on clock nets too, so leaf clusters are
# no larger than that. Skew is bounded so that the tree builder does not trade
# it for data slack.
export CTS_CLUSTER_SIZE      = 8
export CTS_MAX_SKEW          = 0.15

# Whether the SRAM clock advance stage runs is the configuration's.

# With the stage on, the SRAMs are clocked ahead of their read registers by
# the advance, within the bounds, from a buffer of their own fed by an upper
# net of their tree. The buffer's delay and the tap price, the wire's delay in
# ns per um, are first estimates, which delay buffers then correct.
export MACRO_CLOCK_PORT      = core_clk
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

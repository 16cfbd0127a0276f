# ==============================================================================
# cell_searcher_lowcost.mk        Layout settings of the lower-cost block
# ==============================================================================

# The lower-cost scanner's block: single-port capture buffers under the port
# arbiter, on a 2:1 strip under the neighbouring DSP block. The settings
# common to both configurations are in flow/settings.mk.

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

export CORE_ASPECT           = 2.0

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

# Five bin banks and two single-port capture buffers, each with one clock pin
export BIN_BANK_MASTER       = RM_IHPSG13_1P_1024x64_c2_bm_bist
export CAPTURE_MASTER        = RM_IHPSG13_1P_1024x32_c2_bm_bist
export BIN_ROW2_ARRANGEMENT  = spread
export MACRO_CLOCK_PINS      = 7

# The advance stage is off at 10 ns. Clock to DOUT at the slow corner is 7.14
# to 7.55 ns for the capture buffers and 7.16 to 7.58 ns for the bin banks,
# at most 7.96 ns with the 5% derate, so a read with the read register's setup
# (about 0.32 ns) and 300 ps of uncertainty needs about 8.55 to 8.58 ns of the
# period. The SRAMs then take their clock from the tree like their read
# registers. The stage and its settings stay for a faster grade.
export MACRO_ADVANCE_STAGE   = off

# ------------------------------------------------------------------------------
# Scan and spare cells
# ------------------------------------------------------------------------------

export SCAN_CHAINS_CORE      = 7
export SCAN_CHAINS_PCLK      = 1
export SPARE_UNITS           = u_control u_report
export SPARE_CLUSTERS_PCLK   = 8

# ==============================================================================
# cell_searcher.mk        Layout settings of the drive-test block
# ==============================================================================

# The drive-test scanner's block, the default configuration: two-port capture
# buffers, 1.4:1 outline with the long edge north. The settings common to
# both configurations are in flow/settings.mk.

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

export CORE_ASPECT           = 1.4

# Standard cells of the first routed design at 10 ns (978,638 um2, spares
# included, decap left out, laid out on an outline derived from release
# 1.5's 976,588 um2) and their growth from the placed design (33,504 um2).
export ROUTED_CELL_AREA_UM2  = 978638
export POST_PLACE_GROWTH_UM2 = 33504

# Outline: a die of at most 5,560,000 um2 with 1.36 to 1.44 of width over
# height and no height limit. 52% of the routed cells and the 1,848,065 um2
# of macros needs 5,435,967 um2 of core, 522 rows at 1.4:1 (1,973.16 um),
# and the sites that 52% needs on them: 5,740 (2,755.20 um), 52.00%
# planned. The die is 2,775.36 x 1,995.84 um, 5,539,175 um2, aspect 1.391,
# under the ceiling, which the rule would reach at about 989,000 um2 of
# routed cells.
export DIE_AREA_MAX_UM2      = 5560000
export DIE_HEIGHT_MAX_UM     = none
export DIE_ASPECT_MIN        = 1.36
export DIE_ASPECT_MAX        = 1.44
export CORE_WIDTH            = 2755.20
export CORE_HEIGHT           = 1973.16

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Five bin banks with one clock pin each, and two two-port capture buffers
# with a clock pin on each port
export BIN_BANK_MASTER       = RM_IHPSG13_1P_1024x64_c2_bm_bist
export CAPTURE_MASTER        = RM_IHPSG13_2P_1024x32_c2_bm_bist
export BIN_ROW2_ARRANGEMENT  = spread
export MACRO_CLOCK_PINS      = 9

# The advance stage is off at 10 ns. B_DOUT of the capture buffers comes 7.30
# to 7.71 ns after the clock at the slow corner, 8.10 ns with the 5% derate,
# so a read with the read register's setup and 300 ps of uncertainty needs
# about 8.72 ns of the period and keeps about 1.28 ns for wire and skew. The
# SRAMs then take their clock from the tree like their read registers.
export MACRO_ADVANCE_STAGE   = off

# ------------------------------------------------------------------------------
# Scan and spare cells
# ------------------------------------------------------------------------------

export SCAN_CHAINS_CORE      = 7
export SCAN_CHAINS_PCLK      = 1
export SPARE_UNITS           = u_control u_report
export SPARE_CLUSTERS_PCLK   = 8

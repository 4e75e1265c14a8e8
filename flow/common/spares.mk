# =============================================================================
# spares.mk
# Spare-cell groups of both levels
# =============================================================================

# Every spare's name starts with the prefix, so that scan checks and a later
# metal-only fix can name them all
export SPARE_PREFIX = spare_

# A group of small cells of the kinds that the design already uses, with the
# scan flop of its registers and the delay cell that hold repair uses most
export SPARE_CELLS = \
    sg13g2_nand2_1       2 \
    sg13g2_nor2_1        2 \
    sg13g2_inv_1         2 \
    sg13g2_mux2_1        1 \
    sg13g2_and2_1        1 \
    sg13g2_or2_1         1 \
    sg13g2_xor2_1        1 \
    sg13g2_sdfrbpq_1     2 \
    sg13g2_buf_4         1 \
    sg13g2_dlygate4sd1_1 2

# Inputs are tied within the group, no tie cell driving more inputs than the
# kit's fan-out limit
export SPARE_TIE_LOW    = sg13g2_tielo
export SPARE_TIE_HIGH   = sg13g2_tiehi
export SPARE_TIE_FANOUT = 8

# Every logic cell lies within the reach of a group's centre. Candidate
# sites are taken on a finer pitch, and groups are added until the spare
# area is this share of the placed logic, which leaves room for the cells
# that the tree and repair add later.
export SPARE_REACH = 200
export SPARE_PITCH = 60
export SPARE_SHARE = 2.5

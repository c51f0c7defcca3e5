# Jaconet-EQ clock-tree settings, read by flow/config.mk

# Clock tree
# Build one tree for the registers from clk, and time and repair it in
# POST_CTS_TCL, which reads the SDC again once the tree is built.
export PRE_CTS_TCL            = flow/pre_cts.tcl
export POST_CTS_TCL           = flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export JACONET_SDC            = $(CONSTRAINTS_DIR)/flow.sdc

# Hold repair with buffers only: the HB delay cells fixed hold at FF with a
# fifth of the cells, but five of them on one memory write input took 477 ps
# at SS and left that path 14 ps short after the tree
export HOLD_DELAY_CELLS      ?=

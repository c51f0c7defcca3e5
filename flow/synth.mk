# Jaconet-EQ synthesis settings
# Read by flow/config.mk. A change here runs Yosys again; a change in
# flow/config.mk or the constraints starts from the netlist's database.

export ABC_CLOCK_PERIOD_IN_PS = 937

# The LVT cells give the flops, clock buffers and ties, and SLVT only what
# timing repair swaps in.
export ASAP7_USE_VT     = LVT SLVT
export CORNER           = WC

# Keep DFFHQx4 out with DONT_USE_CELLS on make's command line, because the
# platform sets that variable after this file is read.
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 1

# Map register arrays word by word and keep every flop, so that each RTL
# register keeps a flop of its own name for the sign-off comparison
export SYNTH_CANONICALIZE_TCL  = flow/synth_registers.tcl

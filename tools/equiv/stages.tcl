# ----------------------------------------------------------------------
# stages.tcl  Flow synthesis rerun with its inner stages written
# ----------------------------------------------------------------------

# The stages guide eqcheck and leave the netlist as it was, which the
# caller confirms by comparing it with the flow's own.
rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow -stages $::env(EQUIV_STAGES) {*}$args
}

source tools/synth.tcl

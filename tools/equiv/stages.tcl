# The flow's synthesis script runs unchanged, but every synthesize call also writes its inner stages, which
# guide the equivalence proof. Stages change nothing in the netlist, so the result can be compared with the
# flow's own netlist byte for byte.
rename synthesize synthesize_plain

proc synthesize {args} {
    synthesize_plain -stages $::env(EQUIV_STAGES) {*}$args
}

source $::env(EQUIV_SYNTH_SCRIPT)

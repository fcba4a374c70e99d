# The synthesis script of synth.tcl, with the operator choices of an earlier build.
# SYNTH_CHOICES: after synthesize, report_choices writes the choices of this build to that file.
# SYNTH_LIKE: synthesize -like reads such a file, so that the operators that the text still holds are built as
# they were. A metal-only ECO needs this: its patched synthesis then keeps the multipliers and adders of the
# release that its layout was made from, and the equivalence of the two can be proved.
# Neither option changes what a build computes, and SYNTH_CHOICES alone leaves the netlist as it was.
rename synthesize synthesize_unlike

proc synthesize {args} {
    set options {}
    if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
        if {![file readable $::env(SYNTH_LIKE)]} {
            error "synth_like: SYNTH_LIKE names $::env(SYNTH_LIKE), which cannot be read"
        }
        lappend options -like $::env(SYNTH_LIKE)
    }
    synthesize_unlike {*}$options {*}$args
    if {[info exists ::env(SYNTH_CHOICES)] && $::env(SYNTH_CHOICES) ne ""} {
        report_choices > $::env(SYNTH_CHOICES)
    }
}

source [file join [file dirname [info script]] synth.tcl]

# ----------------------------------------------------------------------------
# eqcheck_stages.tcl
# Synthesis run again to write its stages for eqcheck
# ----------------------------------------------------------------------------

# The stages only guide eqcheck and leave the netlist as it is, so the
# synthesis script runs unchanged with every synthesize call writing them.
rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages {*}$args -stages $::env(EQCHECK_STAGES)
}

source tools/synth.tcl

# =============================================================================
# stages.tcl : flow synthesis again, keeping the inner stages
# =============================================================================
#
# gatesyn tools/stages.tcl STAGES_DIR TOP SDC FILELIST OUTDIR [BLACKBOX ..]

set stages_dir [lindex $argv 0]
set argv [lrange $argv 1 end]

# The flow script runs unchanged; only its synthesize call gains -stages,
# which leaves the netlist as it was.
rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::stages_dir
}

source [file join [file dirname [info script]] synth.tcl]

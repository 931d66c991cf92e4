# =============================================================================
# hooks.tcl : tool-specific commands at named points
# =============================================================================

proc source_hook {stage} {
  if {![info exists ::env(HOOK_DIR)]} return
  set hook [file join $::env(HOOK_DIR) $stage.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

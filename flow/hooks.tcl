# Layout tool's own steps

# Source the step of this name that the tool's make include names, if it has one
proc hook {step} {
  if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/$step.tcl]} {
    uplevel #0 [list source $::env(LAYOUT_HOOKS)/$step.tcl]
  }
}

# Port hold table of one layout

# Read the libraries of one corner or of both
# PORT_HOLD_CORNERS is slow, fast or "slow fast", the last as in the flow's
# own sessions. PORT_HOLD_SPEF_slow and _fast name the parasitics.
set_thread_count $::env(THREADS)
set corners $::env(PORT_HOLD_CORNERS)
set several [expr {[llength $corners] > 1}]
if {$several} {
  define_corners {*}$corners
}
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {$several} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}
read_db $::env(PORT_HOLD_DB)

# Read the parasitics, then the constraints
foreach corner $corners {
  if {$several} {
    read_spef -corner $corner $::env(PORT_HOLD_SPEF_$corner)
  } else {
    read_spef $::env(PORT_HOLD_SPEF_$corner)
  }
}
set ::clock_tree_built 1
read_sdc $::env(PORT_HOLD_SDC)

# Report every input port
source [file join [file dirname [info script]] .. flow port_hold.tcl]
set ports {}
if {[info exists ::env(PORT_HOLD_PORTS)]} {
  set ports [get_ports $::env(PORT_HOLD_PORTS)]
}
report_port_hold $::env(PORT_HOLD_OUT) [lmap scene [sta::scenes] { $scene name }] $ports

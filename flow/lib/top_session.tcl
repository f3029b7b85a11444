# a stage of the top: its database, the kit's and the lane's Liberty, the constraints and the layer RC
proc open_top_stage {odb corners sdc} {
  set_thread_count $::threads
  read_db $odb
  read_corners $corners $::macros
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner [lane_lib $corner]
    } else {
      read_liberty [lane_lib $corner]
    }
  }
  read_constraints $sdc
  source $::platform_dir/setRC.tcl
}

# Placement estimates of signal wires for the setup repairs, scaled toward the global route: run 23's global
# route read the spine's nets under 10 um at 1.45 times the placement estimate's capacitance (median), and run 24,
# with every estimate scaled by 1.3, gained 98 ps at global route but doubled the tree's hold buffers and
# over-buffered the route stage's slew repair. Only the setup repairs read the scale; the platform's values
# return after them.
proc scaled_signal_wires {on} {
  if {$on} {
    set_wire_rc -signal -resistance [expr {3.23151E-02 * $::signal_wire_scale}] \
      -capacitance [expr {1.73323E-01 * $::signal_wire_scale}]
  } else {
    # the platform's signal-wire values (setRC.tcl), which leave the clock wires' setting as it stands
    set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
  }
  estimate_parasitics -placement
}

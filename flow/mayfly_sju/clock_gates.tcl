# Clock gate splitting for the top's tree stage.

# Splits a clock gate's registers into spatial groups of at most max_sinks, halving the larger spread each time.
proc split_sinks {sinks max_sinks} {
  if {[llength $sinks] <= $max_sinks} {
    return [list $sinks]
  }
  set items {}
  set x0 1e18
  set x1 -1e18
  set y0 1e18
  set y1 -1e18
  foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend items [list $sink $x $y]
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set half [expr {[llength $items] / 2}]
  set first {}
  set second {}
  foreach item [lrange $items 0 [expr {$half - 1}]] {
    lappend first [lindex $item 0]
  }
  foreach item [lrange $items $half end] {
    lappend second [lindex $item 0]
  }
  return [concat [split_sinks $first $max_sinks] [split_sinks $second $max_sinks]]
}

# A clock gate with many registers spread over the spine gives them a subtree of several levels, and its enable
# loses that subtree's delay against the registers that launch it. Each such gate is split into copies with the
# same clock, enable and test enable, one for each spatial group of at most max_sinks registers, standing at the
# group's centre, so that each copy's subtree is short. The copies are proved as enables like the gate itself.
proc split_clock_gates {pattern max_sinks} {
  set gates 0
  set copies 0
  foreach inst [[block] getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] <= $max_sinks} {
      continue
    }
    incr gates
    set index 0
    foreach group [split_sinks $sinks $max_sinks] {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        set box [[$sink getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create [block] [$inst getMaster] [$inst getName]_split_$index]
        foreach pin {CLK ENA SE} {
          set pin_net [[$inst findITerm $pin] getNet]
          if {$pin_net ne "NULL"} {
            [$gate findITerm $pin] connect $pin_net
          }
        }
        set gated [odb::dbNet_create [block] [$net getName]_split_$index]
        $gated setSigType CLOCK
        [$gate findITerm GCLK] connect $gated
        foreach sink $group {
          $sink disconnect
          $sink connect $gated
        }
        incr copies
      }
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr index
    }
  }
  global_connect
  detailed_placement
  puts "clock gates: $gates gates over $max_sinks registers split into $copies further copies"
}

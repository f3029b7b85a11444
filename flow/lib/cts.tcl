# Clock tree steps shared by the lane and the top.

# The tree builder puts macros on a tree of their own, balanced apart from the registers. Their clock pins are
# taken off before the tree is built and hung on the register tree's nearest leaf afterwards.
proc detach_macro_clocks {clock_net_name} {
  set detached {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $clock_net_name} {
        continue
      }
      lappend detached $iterm
      $iterm disconnect
    }
  }
  puts "clock tree: [llength $detached] macro clock pins taken off $clock_net_name"
  return $detached
}

# leaf nets of the tree: outputs of the tree's buffers that drive registers
proc clock_leaves {} {
  set leaves {}
  foreach inst [[block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      set drives_register 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK" && ![[[$load getInst] getMaster] isBlock]} {
          set drives_register 1
          break
        }
      }
      if {$drives_register} {
        lassign [$inst getLocation] x y
        lappend leaves [list $net $x $y]
      }
    }
  }
  return $leaves
}

proc attach_macro_clocks {detached} {
  set leaves [clock_leaves]
  if {![llength $leaves]} {
    error "clock tree: no leaf buffer to hang the macros' clock pins on"
  }
  foreach iterm $detached {
    lassign [$iterm getAvgXY] ok px py
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    puts [format "clock tree: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [um $best_distance]]
  }
}

# The tree's wires are estimated on M5, whose resistance is a third of the platform's default clock estimate.
proc build_clock_tree {clock_net_name root_buffer buffers} {
  set_wire_rc -clock -layer M5
  set detached [detach_macro_clocks $clock_net_name]
  clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
  attach_macro_clocks $detached
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_clock_nets
}

# mean arrival of a clock at a pin's rising edge, in ps, at one corner
proc clock_arrival_at {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $times {
    if {[dict exists $corners $corner]} {
      return [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  error "no clock arrives at [get_full_name $pin]"
}

# A hardened block's registers see its own tree's latency behind its clock pin, so the pin hangs on the net of
# the top's tree whose arrival comes nearest to the top registers' mean less that latency.
proc attach_block_clocks {detached root_net latency corner} {
  set target [expr {[mean_clock_arrival [$root_net getName] $corner] - $latency}]
  set candidates [list $root_net [get_ports [$root_net getName]] 0 0]
  foreach inst [[block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend candidates [$iterm getNet] [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $x $y
      }
    }
  }
  set arrivals {}
  foreach {net pin x y} $candidates {
    lappend arrivals [expr {[$net getName] eq [$root_net getName] ? 0.0 : [clock_arrival_at $pin $corner]}]
  }
  foreach iterm $detached {
    lassign [$iterm getAvgXY] ok px py
    set best ""
    foreach {net pin x y} $candidates arrival $arrivals {
      set cost [expr {abs($arrival - $target) + 0.05 * [um [expr {abs($x - $px) + abs($y - $py)}]]}]
      if {$best eq "" || $cost < $best_cost} {
        lassign [list $net $cost $arrival] best best_cost best_arrival
      }
    }
    $iterm connect $best
    puts [format "clock tree: %s on %s, arrival %.1f ps for a target of %.1f ps" [[$iterm getInst] getName] [$best getName] $best_arrival $target]
  }
}

# The RTL's clock gates are RVT. Their SLVT twins need half the enable setup and add less insertion delay.
proc speed_up_clock_gates {from to} {
  set master [[ord::get_db] findMaster $to]
  set swapped 0
  foreach inst [instances_of $from] {
    $inst swapMaster $master
    incr swapped
  }
  puts "clock gates: $swapped swapped from $from to $to"
}

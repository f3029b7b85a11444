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

# A tree buffer is ungated when the path back to the clock port passes buffers and inverters alone.
proc ungated {inst root_net_name} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[$net getName] eq $root_net_name || [llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

# leaf nets of the ungated tree: outputs of the tree's buffers that drive registers
proc clock_leaves {root_net_name} {
  set leaves {}
  foreach inst [[block] getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![ungated $inst $root_net_name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      set drives_register 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK" && ![[[$load getInst] getMaster] isBlock]
            && ![string match ICG* [[[$load getInst] getMaster] getName]]} {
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

proc attach_macro_clocks {detached root_net_name} {
  set leaves [clock_leaves $root_net_name]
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
  attach_macro_clocks $detached $clock_net_name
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

# A hardened block's registers see its own tree's latency behind its clock pin, so each block's pin is fed apart
# from the registers' tree: a buffer at the clock port, delay buffers beside it, and a buffer at the block's pin.
# Delay buffers are added until the pin's arrival comes within one of them of the top registers' mean less the
# block's latency.
proc feed_block_clocks {detached port latency corner buffer_cell delay_cell} {
  set block_master [[ord::get_db] findMaster $buffer_cell]
  set delay_master [[ord::get_db] findMaster $delay_cell]
  set port_net [[[block] findBTerm $port] getNet]
  set ox [[[lindex [[[block] findBTerm $port] getBPins] 0] getBBox] xMin]
  set index 0
  set feeds {}
  foreach iterm $detached {
    lassign [$iterm getAvgXY] ok px py
    set near [odb::dbInst_create [block] $block_master clkbuf_block_near_$index]
    set far [odb::dbInst_create [block] $block_master clkbuf_block_far_$index]
    set span [odb::dbNet_create [block] clknet_block_span_$index]
    set output [odb::dbNet_create [block] clknet_block_$index]
    foreach net [list $span $output] {
      $net setSigType CLOCK
    }
    [$near findITerm A] connect $port_net
    [$near findITerm Y] connect $span
    [$far findITerm A] connect $span
    [$far findITerm Y] connect $output
    $iterm connect $output
    $near setLocation $ox [dbu 1.0]
    $far setLocation $px $py
    foreach inst [list $near $far] {
      $inst setPlacementStatus PLACED
    }
    lappend feeds [list $iterm $near $index]
    incr index
  }
  detailed_placement
  estimate_parasitics -placement
  set target [expr {[mean_clock_arrival core_clk $corner] - $latency}]

  foreach feed $feeds {
    lassign $feed iterm near index
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set added 0
    while {1} {
      set arrival [clock_arrival_at $pin $corner]
      if {$arrival >= $target - 15.0 || $added >= 12} {
        break
      }
      set input [[$near findITerm A] getNet]
      set delay [odb::dbInst_create [block] $delay_master clkbuf_block_delay_${index}_$added]
      set net [odb::dbNet_create [block] clknet_block_delay_${index}_$added]
      $net setSigType CLOCK
      [$near findITerm A] disconnect
      [$near findITerm A] connect $net
      [$delay findITerm A] connect $input
      [$delay findITerm Y] connect $net
      lassign [$near getLocation] x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      detailed_placement
      estimate_parasitics -placement
      incr added
    }
    puts [format "clock tree: %s fed through %d delay buffers, arrival %.1f ps for a target of %.1f ps" \
      [[$iterm getInst] getName] $added $arrival $target]
  }
}

# arrival at each block's clock pin against the registers' mean, after the tree is finished
proc report_block_clocks {detached latency corner} {
  set mean [mean_clock_arrival core_clk $corner]
  foreach iterm $detached {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [clock_arrival_at $pin $corner]
    puts [format "clock tree: %s clock pin %.1f ps, its registers about %.1f ps, the top's registers %.1f ps" \
      [[$iterm getInst] getName] $arrival [expr {$arrival + $latency}] $mean]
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

# The tree builder balances a gated or buffered branch by its own insertion delay, but left the registers of the
# long, thin port strips 150 ps behind the spine's. Each strip's sinks therefore hang on a buffer of their own
# before the tree is built, so that they form one branch that the builder balances as a whole.
proc group_clock_sinks {clock_net_name name box buffer_cell} {
  lassign $box x0 y0 x1 y1
  set root [[block] findNet $clock_net_name]
  set net [odb::dbNet_create [block] clknet_group_$name]
  $net setSigType CLOCK
  set moved 0
  set sum_y 0
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      continue
    }
    $iterm disconnect
    $iterm connect $net
    incr moved
    incr sum_y $y
  }
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $buffer_cell] clkbuf_group_$name]
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {($x0 + $x1) / 2}] [expr {$moved ? $sum_y / $moved : ($y0 + $y1) / 2}]
  $buffer setPlacementStatus PLACED
  puts "clock tree: $moved sinks of the $name strip grouped behind clkbuf_group_$name"
}

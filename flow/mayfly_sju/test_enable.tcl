# Buffer chains on the clock gates' test-enable nets, shared by the tree stage (cts.tcl) and the ECO stage
# (eco.tcl). These nets hold one value in each mode (scan_en and scan_mode by case analysis), so a chain costs no
# timing, and the repairer's own buffering failed on them on extracted wires (RSZ-0075).

# A buffer placed at (x, y) um that takes the given load pins off their net onto a net of its own.
proc add_buffer {master_name name net loads x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set buffer [odb::dbInst_create [block] $master $name]
  set output [odb::dbNet_create [block] ${name}_net]
  $output setSigType [$net getSigType]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The nets that reach the clock gates' test enables in u_merge spanned 128 and 139 um from one
# BUFx16f in run 18 (24 and 28 loads), with up to 2.03 ns of slew at SS, and the repair's buffering failed on
# them (RSZ-0075). They hold one value in each mode, so a chain of buffers costs no timing: loads within
# eco_chain_span (um) of the driver stay, and each further group of loads within that span of its nearest load
# gets a buffer that also drives the next group's.
set eco_chain_span 30.0
set eco_chain_buffer BUFx4f_ASAP7_75t_R
proc test_enable_nets {span} {
  set nets [dict create]
  foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$net getTermBBox]
    if {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) > [dbu $span]} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc chain_buffers {net span} {
  set reach [dbu $span]
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "eco: test-enable net [$net getName] has no driving cell"
  }
  # loads by distance from the driver
  lassign [pin_point $driver] dx dy
  set sorted {}
  foreach iterm $loads {
    lassign [pin_point $iterm] x y
    lappend sorted [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
  }
  set sorted [lsort -integer -index 0 $sorted]
  set groups {}
  set group {}
  set start 0
  foreach entry $sorted {
    lassign $entry distance iterm x y
    if {$distance <= $reach} {
      continue
    }
    if {[llength $group] == 0 || $distance - $start > $reach} {
      if {[llength $group]} {
        lappend groups $group
      }
      set group {}
      set start $distance
    }
    lappend group $entry
  }
  if {[llength $group]} {
    lappend groups $group
  }
  # from the far end, so that each buffer also takes the next group's buffer
  set name [$net getName]
  set next_input {}
  set index [llength $groups]
  foreach group [lreverse $groups] {
    incr index -1
    set pins $next_input
    set sum_x 0; set sum_y 0
    foreach entry $group {
      lassign $entry distance iterm x y
      lappend pins $iterm
      incr sum_x $x; incr sum_y $y
    }
    set x [um [expr {$sum_x / [llength $group]}]]
    set y [um [expr {$sum_y / [llength $group]}]]
    set buffer_name test_enable_[regsub -all {[^A-Za-z0-9]} $name _]_$index
    set buffer [add_buffer $::eco_chain_buffer $buffer_name $net $pins $x $y]
    set next_input [list [$buffer findITerm A]]
  }
  puts "eco: test-enable net $name, [llength $loads] loads, [llength $groups] chain buffers"
}

source flow/lib/session.tcl
source flow/lib/top_session.tcl
source flow/mayfly_$::env(LEVEL)/setup.tcl
package require json

set power_source $::env(POWER)
set build_dir $::env(OUT_DIR)

# each rail's limit at 1.25 times the peak power, on the SS supply
set scale 1.25
set supply 0.63
set total_limit 3.0

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    stop "$path is missing"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# the level's share of the drop at the workload's power, and the memories' estimates, from its locked limits
set limits [read_text signoff/$design_name.limits.toml]
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limits -> share]} {
  stop "signoff/$design_name.limits.toml gives no ir_drop_pct"
}
set memory_mw {}
foreach {match name milliwatts} [regexp -all -inline -line {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $limits] {
  dict set memory_mw $name $milliwatts
}
if {![dict size $memory_mw]} {
  stop "signoff/$design_name.limits.toml gives no macro_mw"
}
set share_limit [expr {$scale * $share}]

if {![file readable $::env(ODB)]} {
  stop "$::env(ODB) is missing"
}
read_db $::env(ODB)

# The workload's power as sign-off measured it, in the window that the configuration names, so the check fails
# unless that run passed.
proc signoff_power {folder level window} {
  set report [json::json2dict [read_text $folder/report.json]]
  if {![dict exists $report checks power status] || [dict get $report checks power status] ne "pass"} {
    stop "$folder/report.json holds no passed power check"
  }
  set config [read_text signoff/$level.toml]
  lassign $window from to
  if {![regexp -line "^from_ns = \"$from\"$" $config] || ![regexp -line "^to_ns = \"$to\"$" $config]} {
    stop "signoff/$level.toml does not take power from $from to $to"
  }
  if {[file mtime signoff/$level.toml] > [file mtime $folder/report.json]} {
    stop "signoff/$level.toml is newer than $folder/report.json"
  }
  return [dict get $report figures power_mw]
}

# Sign-off's table, or for a placed database one at vectorless activity. The solver adds every cell's Liberty
# power to the power given here, so this session reads no Liberty and the table is written in one of its own.
proc read_table {path} {
  set watts {}
  foreach row [lrange [split [string trim [read_text $path]] \n] 1 end] {
    lassign [split $row \t] name cell internal switching leakage total
    dict set watts $name $total
  }
  return $watts
}

if {$power_source eq "signoff"} {
  set folder $::env(SIGNOFF_OUT)
  set window [dict get {mayfly_lane {lane_peak_start_ns lane_peak_end_ns} mayfly_sju {peak_start_ns peak_end_ns}} $design_name]
  set signoff_mw [signoff_power $folder $design_name $window]
  set watts [read_table $folder/power/instances.tsv]
  if {$design_name eq "mayfly_sju"} {
    set lane_mw [signoff_power $::env(LANE_SIGNOFF_OUT) mayfly_lane {lane_peak_start_ns lane_peak_end_ns}]
  }
  set basis "workload power of $folder"
} elseif {$power_source eq "vectorless"} {
  set watts [read_table $::env(POWER_TABLE)]
  if {$design_name eq "mayfly_sju"} {
    if {![regexp -line {^mayfly_lane: ([0-9.]+) mW at 1x} [read_text $::env(LANE_RESULT)] -> lane_mw]} {
      stop "$::env(LANE_RESULT) gives no lane power"
    }
  }
  set basis "vectorless activity of 0.2 at the inputs, placement parasitics"
} else {
  stop "POWER is $power_source, not signoff or vectorless"
}

# Cells that repair adds after the grid have no supply net until global_connect runs, and the solver would
# leave their current out. A placed database may be connected here for its figures (CONNECT=1).
proc unconnected {} {
  set found {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend found [$inst getName]
        break
      }
    }
  }
  return $found
}

set loose [unconnected]
if {[llength $loose] && [info exists ::env(CONNECT)] && $::env(CONNECT)} {
  puts "note: [llength $loose] instances had no supply net and were connected by global_connect"
  global_connect
  set loose [unconnected]
}
if {[llength $loose]} {
  stop "[llength $loose] instances have a supply pin on no net, such as [lindex $loose 0]"
}

# every cell draws its own power, each memory adds its estimate and each lane its own level's power
set parts {cells 0.0 memories 0.0 lanes 0.0}
set memories 0
set lanes 0
set count 0
foreach inst [[block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} {
    stop "the power table has no entry for $name"
  }
  set master [[$inst getMaster] getName]
  set power [dict get $watts $name]
  set part cells
  if {[dict exists $memory_mw $master]} {
    set power [expr {$power + [dict get $memory_mw $master] * 1e-3}]
    set part memories
    incr memories
  } elseif {$master eq "mayfly_lane"} {
    set power [expr {$power + $lane_mw * 1e-3}]
    set part lanes
    incr lanes
  }
  dict set parts $part [expr {[dict get $parts $part] + 1e3 * $power}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $power}]
  incr count
}
if {$count != [dict size $watts]} {
  stop "the power table names [expr {[dict size $watts] - $count}] instances that the database does not hold"
}
set total_mw [tcl::mathop::+ {*}[dict values $parts]]

# the table with the estimates added must come to sign-off's own total
if {[info exists signoff_mw] && abs($total_mw - $signoff_mw) > 0.01 * $signoff_mw} {
  stop [format "the power table comes to %.2f mW and sign-off reports %.2f mW" $total_mw $signoff_mw]
}

# The kit gives M8 and M9 no resistance, so they take M7's sheet resistance, as sign-off does. It is set on the
# layers themselves, since set_layer_rc without Liberty units would give them almost none.
set sheet [[[ord::get_db_tech] findLayer M7] getResistance]
foreach layer {M8 M9} {
  [[ord::get_db_tech] findLayer $layer] setResistance $sheet
}

# The top is fed at the M9 points under its bump pads, and the lane over its M6 strap pins.
file mkdir $build_dir
set report [open $build_dir/ir_scaled.txt w]
set heading [format "%s: %.2f mW at 1x (cells %.2f, %d memories %.2f with their estimates%s), %s; drop at %.2f times, estimate" \
  $design_name $total_mw [dict get $parts cells] $memories [dict get $parts memories] \
  [expr {$lanes ? [format ", %d lanes %.2f" $lanes [dict get $parts lanes]] : ""}] $basis $scale]
puts $heading
puts $report $heading
set drops {}
foreach {net_name voltage} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  set options [list -net $net_name -voltage_file $build_dir/$net_name.voltage.rpt -error_file $build_dir/$net_name.errors.rpt]
  if {$design_name eq "mayfly_sju"} {
    set listing [read_text $::env(SOURCES)]
    set section [lindex [regexp -inline "sources.$net_name = \\\[(.*?)\\n\\\]" $listing] 1]
    set straps {}
    foreach wire [[[block] findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }

    # The solver moves a point that misses the net to the nearest node of it without a word, so each point
    # must lie on a strap of its own rail.
    set sources [open $build_dir/$net_name.vsrc w]
    set points 0
    set astray {}
    foreach {match x y} [regexp -all -inline {\"M9\", ([0-9.]+), ([0-9.]+)} $section] {
      set on_strap 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {[dbu $x] >= $x0 && [dbu $x] <= $x1 && [dbu $y] >= $y0 && [dbu $y] <= $y1} {
          set on_strap 1
          break
        }
      }
      if {!$on_strap} {
        lappend astray "($x, $y)"
      }
      puts $sources "$x, $y, 1.6, $voltage"
      incr points
    }
    close $sources
    if {!$points} {
      stop "$::env(SOURCES) gives no $net_name source"
    }
    if {[llength $astray]} {
      stop "[llength $astray] of $points $net_name sources in $::env(SOURCES) lie on no M9 strap of $net_name, such as [lindex $astray 0]"
    }
    lappend options -vsrc $build_dir/$net_name.vsrc
  }
  tee -variable result [list analyze_power_grid {*}$options]
  if {![regexp {Total power\s*:\s*([0-9.eE+-]+) W} $result -> solver_watts]
      || abs($solver_watts - $scale * $total_mw * 1e-3) > 0.01 * $scale * $total_mw * 1e-3} {
    stop "the solver drew a total other than [format %.2f [expr {$scale * $total_mw}]] mW on $net_name"
  }
  if {![regexp {Worstcase IR drop:\s+([0-9.eE+-]+)\s*(\S*)} $result -> drop unit]} {
    stop "no drop reported for $net_name"
  }
  set volts [expr {$unit eq "mV" ? $drop / 1000.0 : ($unit eq "uV" ? $drop / 1e6 : $drop)}]
  set percent [expr {100 * $volts / $supply}]
  dict set drops $net_name $percent

  # where the worst drop is
  set worst_drop -1
  foreach row [lrange [split [string trim [read_text $build_dir/$net_name.voltage.rpt]] \n] 1 end] {
    lassign [split $row ,] name terminal layer x y node
    if {abs($node - $voltage) > $worst_drop} {
      set worst_drop [expr {abs($node - $voltage)}]
      set worst_place [format "%s at (%.1f, %.1f)" [string trim $name] $x $y]
    }
  }
  set line [format "%s %s: %.2f mV, %.2f%% of %.2f V (limit %.2f%%), worst at %s" \
    $design_name $net_name [expr {1e3 * $volts}] $percent $supply $share_limit $worst_place]
  puts $line
  puts $report $line
  if {$percent > $share_limit} {
    fail [format "%s %s drop %.2f%% at %.2f times is over the level's %.2f%%" $design_name $net_name $percent $scale $share_limit]
  }
}

# The levels' drops add, so the top also judges their sum against the rail's limit.
if {$design_name eq "mayfly_sju"} {
  set lane_drops [read_text $::env(LANE_RESULT)]
  foreach net_name {VDD VSS} {
    if {![regexp -line "^mayfly_lane $net_name: \\S+ mV, (\\S+)%" $lane_drops -> lane_percent]} {
      stop "$::env(LANE_RESULT) gives no lane drop on $net_name"
    }
    set sum [expr {$lane_percent + [dict get $drops $net_name]}]
    set line [format "lane and top %s: %.2f%% (limit %.2f%%)" $net_name $sum $total_limit]
    puts $line
    puts $report $line
    if {$sum > $total_limit} {
      fail [format "%s drop of lane and top %.2f%% is over %.2f%%" $net_name $sum $total_limit]
    }
  }
}
close $report

if {$power_source ne "signoff"} {
  fail "the power is $basis, not the workload's, so these figures are no verdict"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS: $design_name drop within [format %.2f $share_limit]% on both rails at $scale times"

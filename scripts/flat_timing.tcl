source flow/lib/platform.tcl
suppress_msg 1212

set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set top_netlist $::env(TOP_NETLIST)
set lane_netlist $::env(LANE_NETLIST)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
set sdc [dict get {func constraints/mayfly_sju.sdc shift constraints/mayfly_sju_shift.sdc} $mode]
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set memories {fakeram7_256x32 fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64}
file mkdir $out_dir

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# OpenSTA only warns on an unknown name, an unlinked instance or a SPEF pin it can't find, so any warning while
# the design is read stops the run. The SDC's clock measurement times the design, and the asynchronous clocks then
# give warning 1010, which is left out because their crossings are bounded by set_max_delay.
proc strictly {step script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$code} {
    fail "$step: $result"
  }
  set warnings [lsearch -all -inline -not [regexp -all -inline -line {^.*(?:Warning|Error).*$} $messages] {Warning 1010:*}]
  if {[llength $warnings]} {
    fail "$step: [lindex $warnings 0] ([llength $warnings] in all)"
  }
}

proc need {path} {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}

# libraries, netlists and link
foreach path [list $top_netlist $lane_netlist $sdc] {
  need $path
}
# The kit's clock gate passes no rising edge in OpenSTA once SE or ENA is held at 1, which leaves every gated
# register untimed in shift. Its falling arc's condition is dropped in a run-time copy of the flop libraries.
set libs {}
file mkdir $out_dir/liberty
foreach lib [cell_libs $corner] {
  if {[string match *_SEQ_* $lib]} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set lib $out_dir/liberty/[file tail $lib]
    set channel [open $lib w]
    puts -nonewline $channel $text
    close $channel
  }
  lappend libs $lib
}
foreach memory $memories {
  lappend libs [macro_lib $memory]
}
strictly liberty {
  foreach lib $libs {
    read_liberty $lib
  }
}
strictly netlist {
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design mayfly_sju
}
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {![llength $cell] || [get_property $cell ref_name] ne "mayfly_lane"} {
    fail "$lane is not an instance of mayfly_lane"
  }
  if {![llength [get_cells -quiet $lane/*]]} {
    fail "$lane is empty, so the lane netlist did not link under it"
  }
}

# parasitics: the top's, and the lane's under each instance
if {$parasitics eq "spef"} {
  set top_spef $::env(TOP_SPEF)
  set lane_spef $::env(LANE_SPEF)
  need $top_spef
  need $lane_spef
  strictly parasitics {
    read_spef $top_spef
    foreach lane $lanes {
      read_spef -path $lane $lane_spef
    }
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} $annotation -> listing partial]} {
    fail "parasitics: no annotation count in report_parasitic_annotation"
  }
  if {$partial} {
    fail "parasitics: $partial drivers are only partly annotated"
  }

  # a driver without a load has no wire to extract
  set unannotated {}
  set idle 0
  foreach name [split [string trim $listing] \n] {
    set driver [sta::find_pin [string trim $name]]
    if {$driver eq "NULL"} {
      fail "parasitics: no pin $name"
    }
    set net [$driver net]
    set loads 0
    if {$net ne "NULL"} {
      foreach pin [get_pins -quiet -of_objects $net] {
        incr loads [expr {[get_property $pin direction] eq "input"}]
      }
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} {
      lappend unannotated [string trim $name]
    } else {
      incr idle
    }
  }
  puts "parasitics: $idle unannotated drivers have no load"
  if {[llength $unannotated]} {
    fail "parasitics: [llength $unannotated] drivers with loads have no parasitics, such as [join [lrange $unannotated 0 9] {, }]"
  }
} elseif {$parasitics ne "none"} {
  fail "PARASITICS is $parasitics, not spef or none"
}

# constraints as sign-off reads them
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
} elseif {$clocks ne "ideal"} {
  fail "CLOCKS is $clocks, not propagated or ideal"
}
strictly constraints {
  read_sdc $sdc
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lappend references [join [split $key ,] " from "]
}
strictly clocks {
  check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
}

# An endpoint that OpenSTA lists as unconstrained but that has a setup path is one whose hold check an exception
# cuts (the reset synchronizer behind core_rst_n); only one without a setup path fails.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]
set untimed 0
foreach name [regexp -all -inline -line {^\s+\S+$} $listing] {
  set name [string trim $name]
  set endpoint [sta::find_pin $name]
  if {$endpoint ne "NULL" && [llength [find_timing_paths -to $endpoint -path_delay max]]} {
    puts "note: $name has no hold check"
  } else {
    puts "untimed endpoint $name"
    incr untimed
  }
}
if {$untimed} {
  fail "$untimed endpoints are untimed in the flat design"
}

# lane, top or the boundary between them
proc side {pin_name} {
  if {[regexp {^(u_lane\d)/} $pin_name -> lane]} {
    return $lane
  }
  return top
}

proc path_class {start end} {
  set from [side $start]
  set to [side $end]
  if {$from eq $to} {
    return [expr {$from eq "top" ? "top" : "lane"}]
  }
  return [expr {$from eq "top" ? "top-lane" : ($to eq "top" ? "lane-top" : "lane-lane")}]
}

# Path ends last only until the next search, so each search is turned into lines at once.
proc path_lines {args} {
  set lines {}
  foreach path_end [find_timing_paths {*}$args -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    lappend lines [format "%9.1f  %-9s %-70s %s" [sta::time_sta_ui [$path_end slack]] [path_class $start $end] $start $end]
  }
  return $lines
}

proc worst_slack {lines} {
  if {![llength $lines]} {
    return "none"
  }
  return [lindex $lines 0 0]
}

# slack of the flat design
set summary [open $out_dir/summary.txt w]
set label "flat timing $mode $corner, $clocks clocks, parasitics $parasitics"
puts $summary "$label, estimate (typical-only SRAM views)"
puts $summary "netlists $top_netlist $lane_netlist"
if {$parasitics eq "spef"} {
  puts $summary "parasitics $top_spef, $lane_spef under [join $lanes {, }]"
}
foreach reference $references {
  puts $summary "port budgets of $reference"
  puts "port budgets of $reference"
}
set boundary [get_pins [lmap lane $lanes {string cat $lane /*}]]
set lane_cells [get_cells [lmap lane $lanes {string cat $lane /*}]]
set violated 0
foreach {check delay} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  set failing [sta::endpoint_violation_count $delay]
  set worst [path_lines -path_delay $delay -group_path_count 100]
  set crossing [path_lines -path_delay $delay -through $boundary -group_path_count 20]
  set inside [path_lines -path_delay $delay -to $lane_cells -group_path_count 20]
  set line [format "%s: WNS %.1f ps, TNS %.1f ps, %d endpoints failing; worst across a lane boundary %s, ending in a lane %s" \
    $check $wns $tns $failing [worst_slack $crossing] [worst_slack $inside]]
  puts $line
  puts $summary $line
  if {$wns < 0} {
    incr violated
  }

  set channel [open $out_dir/$check.paths.txt w]
  puts $channel [format "%9s  %-9s %-70s %s" slack class startpoint endpoint]
  foreach {title lines} [list "worst endpoints" $worst "across a lane boundary" $crossing "ending in a lane" $inside] {
    puts $channel "\n$title"
    puts $channel [join $lines \n]
  }
  close $channel
  report_checks -path_delay $delay -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/$check.txt
  report_checks -path_delay $delay -through $boundary -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $out_dir/$check.txt
}
close $summary
if {$violated} {
  fail "$label: slack below zero, see $out_dir"
}
puts "PASS: $label"

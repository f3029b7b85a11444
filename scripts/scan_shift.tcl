#!/usr/bin/env tclsh
set verdict "SCAN SHIFT"
source [file join [file dirname [info script]] netlist_sim.tcl]

set settings [options $argv {
  out build/netlist_sim/scan_lane
  cells build/netlist_sim/cells
  top mayfly_lane
  netlists build/mayfly_lane/final/mayfly_lane.v
}]
dict with settings {}
foreach netlist $netlists {
  if {![file exists $netlist]} {
    stop "missing netlist $netlist"
  }
}
file mkdir $out

# models of the cells and of every macro
set models [cell_models $cells]
foreach macro {fakeram7_256x32 fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64} {
  lappend models sim/$macro.sv
}

# chains as the netlist connects them
set start [clock milliseconds]
set traced [expr {![catch {exec tclsh scripts/scan_shift_trace.tcl $top $out/chains.txt $netlists $models > $out/trace.log 2>@1}]}]
puts "trace of $top: [seconds_since $start] s"
set channel [open $out/trace.log]
set trace_log [read $channel]
close $channel
foreach line [split $trace_log "\n"] {
  if {[string match "scan:*" $line] || [string match "SCAN CHAINS*" $line]} {
    puts $line
  }
}
if {![file exists $out/chains.txt]} {
  stop "the trace wrote no chains, see $out/trace.log"
}

# The shift runs even where the trace failed, so that both report a bad chain. It holds scan_en and scan_mode
# high and pushes a random pattern through every chain at once.
set defines {}
if {$top eq "mayfly_sju"} {
  lappend defines SCAN_TOP
}
set image [verilate $out/sim scan_shift_tb [concat $models $netlists tests/scan_shift_tb.sv] $defines]
set shift_log [run_image $image $out/shift.log [list +chains=$out/chains.txt] 120]
foreach line [split $shift_log "\n"] {
  if {[string match "*FAIL*" $line] || [string match "SCAN SHIFT PASS*" $line]} {
    puts $line
  }
}

set passed [expr {$traced && [regexp -line {^SCAN CHAINS PASS} $trace_log] && [regexp -line {^SCAN SHIFT PASS} $shift_log]}]
if {!$passed} {
  stop "$top, see $out/trace.log and $out/shift.log"
}
puts "$verdict PASS: $top"

#!/usr/bin/env tclsh
set verdict "BIST GATES"
source [file join [file dirname [info script]] netlist_sim.tcl]

set settings [options $argv {
  out build/netlist_sim/bist
  cells build/netlist_sim/cells
  netlists {build/mayfly_sju/final/mayfly_sju.v build/mayfly_lane/final/mayfly_lane.v}
  swap {}
  plusargs {}
  run bist
}]
dict with settings {}
foreach netlist $netlists {
  if {![file exists $netlist]} {
    stop "missing netlist $netlist"
  }
}
file mkdir $out

# models of the cells and of every macro, with any replacement in the place of its original
set models [cell_models $cells]
set replacements {}
foreach pair $swap {
  lassign [split $pair =] original replacement
  dict set replacements $original $replacement
}
foreach macro {fakeram7_256x32 fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64} {
  set model sim/$macro.sv
  if {[dict exists $replacements $model]} {
    set model [dict get $replacements $model]
    dict unset replacements sim/$macro.sv
  }
  lappend models $model
}
if {[dict size $replacements]} {
  stop "[join [dict keys $replacements] {, }] is not a macro model"
}

set image [verilate $out/sim bist_gates_tb [concat $models $netlists tests/bist_gates_tb.sv] {}]
# every flop and memory word starts from a random value, as after power-up
set log [run_image $image $out/$run.log [concat +verilator+rand+reset+2 +verilator+seed+7 $plusargs] 300]
foreach line [split $log "\n"] {
  if {[string match "bist:*" $line] || [string match "fault:*" $line] || [string match "BIST GATES*" $line]} {
    puts $line
  }
}
if {![regexp -line {^BIST GATES PASS} $log]} {
  stop "see $out/$run.log"
}

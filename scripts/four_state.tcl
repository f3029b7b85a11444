#!/usr/bin/env tclsh
cd [file dirname [file dirname [file normalize [info script]]]]
source flow/lib/platform.tcl

set out build/verify/four_state
set swaps {}
foreach {option value} $argv {
  switch -- $option {
    -out {
      set out $value
    }
    -swap {
      lassign [split $value =] original replacement
      dict set swaps $original $replacement
    }
    default {
      puts "FOUR-STATE FAIL unknown option $option (options: -out DIR, -swap SOURCE=REPLACEMENT)"
      exit 1
    }
  }
}
file mkdir $out

# the unit's sources, with any replacement in the place of its original
set design [read_design_json designs/mayfly_sju.json]
set sources {}
foreach path [dict get $design files] {
  if {[dict exists $swaps $path]} {
    set path [dict get $swaps $path]
  }
  lappend sources $path
}
foreach original [dict keys $swaps] {
  if {[lsearch -exact [dict get $design files] $original] < 0} {
    puts "FOUR-STATE FAIL $original is not a source of the unit"
    exit 1
  }
}
foreach path $sources {
  if {![file exists $path]} {
    puts "FOUR-STATE FAIL missing source $path"
    exit 1
  }
}

# memory models of the macros, and the kit's model of the clock gate cell
set models {}
foreach macro [dict get $design macros] {
  if {[file exists sim/$macro.sv]} {
    lappend models sim/$macro.sv
  } elseif {$macro ne "mayfly_lane"} {
    puts "FOUR-STATE FAIL no simulation model sim/$macro.sv"
    exit 1
  }
}
lappend models $platform_dir/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# clock periods as the design description gives them
set plusargs {}
foreach clock [dict get $design clocks] {
  switch -- [dict get $clock port] {
    core_clk {
      lappend plusargs +core_period_ns=[dict get $clock period_ns]
    }
    hclk {
      lappend plusargs +hclk_period_ns=[dict get $clock period_ns]
    }
  }
}
if {[llength $plusargs] != 2} {
  puts "FOUR-STATE FAIL designs/mayfly_sju.json does not give both clock periods"
  exit 1
}

# compile
set image $out/four_state.vvp
file delete -force $image
set command [list timeout 600 iverilog -g2012 -s four_state_tb -o $image {*}$sources {*}$models tests/four_state_tb.sv]
if {[catch {exec {*}$command > $out/compile.log 2>@1} message]} {
  puts "FOUR-STATE FAIL iverilog did not compile the unit, see $out/compile.log"
  exec grep -m 10 -E {error|Error} $out/compile.log >@ stdout
  exit 1
}

# simulate
set command [list timeout 300 vvp -n $image {*}$plusargs]
set status [catch {exec {*}$command > $out/simulation.log 2>@1} message]
set channel [open $out/simulation.log]
set lines [split [read $channel] \n]
close $channel

set verdict ""
set failures {}
foreach line $lines {
  if {[string match "FOUR-STATE FAIL*" $line]} {
    lappend failures $line
  } elseif {$line eq "FOUR-STATE PASS"} {
    set verdict pass
  } elseif {[string match "four-state:*" $line]} {
    puts $line
  }
}
foreach line $failures {
  puts $line
}
if {$status != 0} {
  puts "FOUR-STATE FAIL vvp ended with an error or a time-out: $message"
  exit 1
}
if {$verdict ne "pass" || [llength $failures] > 0} {
  puts "FOUR-STATE FAIL see $out/simulation.log"
  exit 1
}
puts "FOUR-STATE PASS"

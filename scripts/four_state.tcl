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

# Icarus 13 stops on the dispatcher's arrays of structures (an assertion in elab_expr.cc), so the dispatcher and
# the modules below it are simulated in the form that Yosys elaborates from the same sources, in which a
# register without reset still starts unknown.
set elaborated_top mayfly_dispatcher
set elaborated_sources {}
foreach path {rtl/mayfly_operand_feed.sv rtl/mayfly_transfer_queue.sv rtl/mayfly_operand_queues.sv rtl/mayfly_dispatcher.sv} {
  if {[dict exists $swaps $path]} {
    set path [dict get $swaps $path]
  }
  lappend elaborated_sources $path
}
set elaborated $out/${elaborated_top}_elaborated.v
set cell_lib [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib] 0]
set script "read_liberty -lib $cell_lib; read_slang --top $elaborated_top --ignore-assertions --keep-hierarchy\
  rtl/mayfly_pkg.sv rtl/mayfly_clock_gate.sv rtl/mayfly_fifo.sv $elaborated_sources; hierarchy -top $elaborated_top;\
  proc; bwmuxmap; opt_clean; delete mayfly_clock_gate*; write_verilog -noattr $elaborated.raw"
if {[catch {exec timeout 600 yosys -q -p $script > $out/elaborate.log 2>@1}] || ![file exists $elaborated.raw]} {
  puts "FOUR-STATE FAIL Yosys did not elaborate $elaborated_top, see $out/elaborate.log"
  exit 1
}
set channel [open $elaborated.raw]
set text [regsub -all {\\mayfly_clock_gate\$\S+ } [read $channel] {mayfly_clock_gate }]
close $channel
set channel [open $elaborated w]
puts -nonewline $channel $text
close $channel
set kept {}
foreach path $sources {
  if {$path ni $elaborated_sources} {
    lappend kept $path
  }
}
set sources [concat $kept [list $elaborated]]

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
  catch {exec grep -m 10 -E {error|Error|sorry} $out/compile.log >@ stdout}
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

cd [file dirname [file dirname [file normalize [info script]]]]
source flow/lib/platform.tcl

proc stop {text} {
  puts "$::verdict FAIL: $text"
  exit 1
}

proc options {arguments defaults} {
  set values $defaults
  foreach {option value} $arguments {
    set name [string trimleft $option -]
    if {![dict exists $defaults $name]} {
      stop "unknown option $option (options: -[join [dict keys $defaults] {, -}])"
    }
    dict set values $name $value
  }
  return $values
}

proc seconds_since {start} {
  return [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Simulation models of the standard cells, made by Yosys from the kit's Liberty. It leaves out the clock gates,
# whose function is a state table, so the project's own model of them is added.
proc cell_models {out} {
  set models $out/cells.v
  if {![file exists $models]} {
    file mkdir $out
    set script {}
    foreach library [cell_libs SS] {
      append script "read_liberty -ignore_miss_func $library; "
    }
    append script "write_verilog -noattr $models.new"
    if {[catch {exec yosys -q -p $script > $out/cells.log 2>@1}]} {
      stop "Yosys did not read the cell libraries, see $out/cells.log"
    }
    file rename -force $models.new $models
  }
  return [list $models tests/icg_cells.v]
}

# Verilator build of one bench, redone when a source is newer than the image or the list of sources changes
proc verilate {out top sources defines} {
  set image $out/obj/$top
  set recipe [list $top $sources $defines]
  set stale [expr {![file exists $image] || ![file exists $out/recipe.txt]}]
  if {!$stale} {
    set channel [open $out/recipe.txt]
    set stale [expr {[read $channel] ne $recipe}]
    close $channel
  }
  foreach source $sources {
    if {![file exists $source]} {
      stop "missing source $source"
    }
    if {!$stale && [file mtime $source] > [file mtime $image]} {
      set stale 1
    }
  }
  if {!$stale} {
    return $image
  }
  file mkdir $out
  file delete -force $out/obj $out/recipe.txt
  set start [clock milliseconds]
  set command [list verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module $top --Mdir $out/obj -o $top]
  foreach define $defines {
    lappend command -D$define
  }
  if {[catch {exec timeout 1200 {*}$command {*}$sources > $out/build.log 2>@1}] || ![file exists $image]} {
    stop "Verilator did not build $top, see $out/build.log"
  }
  set channel [open $out/recipe.txt w]
  puts -nonewline $channel $recipe
  close $channel
  puts "build of $top: [seconds_since $start] s"
  return $image
}

# runs an image under a time limit; the log is kept whatever the outcome
proc run_image {image log arguments seconds} {
  set start [clock milliseconds]
  catch {exec timeout $seconds $image {*}$arguments > $log 2>@1}
  puts "run of [file tail $image]: [seconds_since $start] s"
  set channel [open $log]
  set text [read $channel]
  close $channel
  return $text
}

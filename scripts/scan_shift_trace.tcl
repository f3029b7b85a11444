# usage: tclsh scripts/scan_shift_trace.tcl TOP CHAINS_FILE NETLISTS MODELS

lassign $argv top chains_file netlists models
set longest_chain 1000
set errors 0

proc complain {text} {
  puts "scan: $text"
  incr ::errors
}

# ports and pin directions
proc read_model_ports {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set module ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*module\s+(\w+)} $line -> name]} {
      set module $name
    } elseif {$module ne "" && [regexp {^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)} $line -> direction msb lsb name]} {
      set ::pin_direction($module,$name) $direction
      if {$msb ne ""} {
        set ::bus_range($module,$name) [list $msb $lsb]
      }
    }
  }
}

proc pin_is_output {type pin} {
  if {[info exists ::pin_direction($type,$pin)]} {
    return [expr {$::pin_direction($type,$pin) eq "output"}]
  }
  # the clock gate model is written as a macro, which the port reader does not expand
  if {[string match ICG* $type]} {
    return [expr {$pin eq "GCLK"}]
  }
  error "no direction for pin $pin of $type"
}

proc bits_of {module name msb lsb} {
  set bits {}
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set i $msb} {$i != $lsb + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# one connection expression as a list of bit nets, most significant first
proc expression_bits {module expression} {
  set bits {}
  # an escaped name ends at white space, and a select may follow it
  set items [regexp -all -inline {\\\S+(?:\s*\[\d+(?::\d+)?\])?|[A-Za-z_][\w$]*(?:\s*\[\d+(?::\d+)?\])?|\d*'[bBhH][0-9a-fA-FxXzZ_]+|[{},]} $expression]
  set rest [regsub -all {\\\S+(?:\s*\[\d+(?::\d+)?\])?|[A-Za-z_][\w$]*(?:\s*\[\d+(?::\d+)?\])?|\d*'[bBhH][0-9a-fA-FxXzZ_]+|[{},\s]} $expression ""]
  if {$rest ne ""} {
    error "unparsed connection '$expression' in $module"
  }
  foreach item $items {
    if {$item in {"\{" "\}" ","}} {
      continue
    }
    if {[regexp {^\\(\S+)\s*\[(\d+):(\d+)\]$} $item -> name msb lsb]} {
      lappend bits {*}[bits_of $module $name $msb $lsb]
    } elseif {[regexp {^\\(\S+)\s*\[(\d+)\]$} $item -> name index]} {
      lappend bits "$name\[$index\]"
    } elseif {[string index $item 0] eq "\\"} {
      set name [string range $item 1 end]
      if {[info exists ::net_range($module,$name)]} {
        lassign $::net_range($module,$name) msb lsb
        lappend bits {*}[bits_of $module $name $msb $lsb]
      } else {
        lappend bits $name
      }
    } elseif {[regexp {^(\d*)'([bBhH])([0-9a-fA-FxXzZ_]+)$} $item -> width base digits]} {
      set digits [string map {_ ""} $digits]
      if {[regexp {[xXzZ]} $digits]} {
        error "unknown constant $item in $module"
      }
      set value [expr {([string tolower $base] eq "h" ? "0x$digits" : "0b$digits") + 0}]
      if {$width eq ""} {
        set width 32
      }
      for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
        lappend bits "const[expr {($value >> $i) & 1}]"
      }
    } elseif {[regexp {^([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]$} $item -> name msb lsb]} {
      lappend bits {*}[bits_of $module $name $msb $lsb]
    } elseif {[regexp {^([A-Za-z_][\w$]*)\s*\[(\d+)\]$} $item -> name index]} {
      lappend bits "$name\[$index\]"
    } elseif {[info exists ::net_range($module,$item)]} {
      lassign $::net_range($module,$item) msb lsb
      lappend bits {*}[bits_of $module $item $msb $lsb]
    } else {
      lappend bits $item
    }
  }
  return $bits
}

proc declared_names {text} {
  set names {}
  foreach name [split $text ","] {
    set name [string trim $name]
    if {[string index $name 0] eq "\\"} {
      set name [string range $name 1 end]
    }
    lappend names $name
  }
  return $names
}

# structural netlist as written by OpenROAD
proc read_netlist {file declarations} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set text [string map {"\n" " " "\t" " "} $text]
  regsub -all {\mendmodule\M} $text "endmodule;" text
  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^endmodule$} $statement]} {
      set module ""
    } elseif {[regexp {^module\s+\\?(\S+?)\s*(\(.*\))?$} $statement -> name]} {
      set module $name
      set ::instances($module) {}
    } elseif {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> direction msb lsb names]} {
      foreach name [declared_names $names] {
        set ::pin_direction($module,$name) $direction
        if {$msb ne ""} {
          set ::bus_range($module,$name) [list $msb $lsb]
          set ::net_range($module,$name) [list $msb $lsb]
          foreach bit [bits_of $module $name $msb $lsb] {
            set ::port_direction($module,$bit) $direction
          }
        } else {
          set ::port_direction($module,$name) $direction
        }
      }
    } elseif {$declarations} {
      continue
    } elseif {[regexp {^wire\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> msb lsb names]} {
      if {$msb ne ""} {
        foreach name [declared_names $names] {
          set ::net_range($module,$name) [list $msb $lsb]
        }
      }
    } elseif {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
      foreach target [expression_bits $module $left] source [expression_bits $module $right] {
        if {$target eq "" || $source eq ""} {
          error "assignment of unequal widths in $module: $statement"
        }
        lappend ::loads($module,$source) [list =assign $target]
        set ::driver($module,$target) [list =assign $source]
      }
    } elseif {[regexp {^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> type name body]} {
      if {[string index $name 0] eq "\\"} {
        set name [string range $name 1 end]
      }
      set pattern {\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)}
      if {[regsub -all $pattern $body "" rest] >= 0 && [string trim $rest " ,"] ne ""} {
        error "unparsed connections of $name in $module"
      }
      lappend ::instances($module) $name
      set ::instance_type($module,$name) $type
      foreach {match pin expression} [regexp -all -inline $pattern $body] {
        set bits [expression_bits $module $expression]
        if {[info exists ::bus_range($type,$pin)]} {
          lassign $::bus_range($type,$pin) msb lsb
          set pin_bits [bits_of $type $pin $msb $lsb]
        } else {
          set pin_bits [list $pin]
        }
        if {[llength $bits] != [llength $pin_bits]} {
          error "$name.$pin in $module connects [llength $bits] bits to [llength $pin_bits]"
        }
        foreach pin_bit $pin_bits net $bits {
          set ::connection($module,$name,$pin_bit) $net
          if {[pin_is_output $type $pin]} {
            set ::driver($module,$net) [list $name $pin_bit]
          } else {
            lappend ::loads($module,$net) [list $name $pin_bit]
          }
        }
      }
    } else {
      error "unparsed statement in $file: [string range $statement 0 120]"
    }
  }
}

# cell kinds
proc is_buffer {type} {
  return [regexp {^(BUF|HB)} $type]
}

proc is_inverter {type} {
  return [regexp {^INV} $type]
}

proc is_block {type} {
  return [info exists ::instances($type)]
}

proc is_scan_flop {module inst} {
  set type $::instance_type($module,$inst)
  return [info exists ::pin_direction($type,SI)]
}

proc output_net {module inst pin} {
  if {[info exists ::connection($module,$inst,$pin)]} {
    return $::connection($module,$inst,$pin)
  }
  return ""
}

proc join_path {path name} {
  return [expr {$path eq "" ? $name : "$path/$name"}]
}

# chain elements reached from a net through buffers and inverters
proc next_elements {module net} {
  set found {}
  set queue [list [list $net 0]]
  set visited {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    if {[string match {scan_out\[*\]} $net] && [info exists ::port_direction($module,$net)]} {
      lappend found [list port $net $inversions]
    }
    if {![info exists ::loads($module,$net)]} {
      continue
    }
    foreach load $::loads($module,$net) {
      lassign $load inst pin
      if {$inst eq "=assign"} {
        lappend queue [list $pin $inversions]
        continue
      }
      set type $::instance_type($module,$inst)
      if {[is_buffer $type] && $pin eq "A"} {
        lappend queue [list [output_net $module $inst Y] $inversions]
      } elseif {[is_inverter $type] && $pin eq "A"} {
        lappend queue [list [output_net $module $inst Y] [expr {$inversions + 1}]]
      } elseif {$pin eq "SI" && [is_scan_flop $module $inst]} {
        lappend found [list flop $inst $inversions]
      } elseif {[is_block $type] && [string match {scan_in\[*\]} $pin]} {
        lappend found [list block $inst $inversions $pin]
      }
    }
  }
  return $found
}

# a chain inside one module, from an input net to an output port: flops (paths), inversions, end port
proc trace_chain {module start path} {
  set key "$module,$start"
  if {[info exists ::trace_cache($key)]} {
    lassign $::trace_cache($key) flops inversions end
    set prefixed {}
    foreach flop $flops {
      lappend prefixed [join_path $path $flop]
    }
    return [list $prefixed $inversions $end]
  }
  set flops {}
  set inversions 0
  set net $start
  set last "the scan input"
  set members {}
  while 1 {
    set elements [next_elements $module $net]
    if {[llength $elements] == 0} {
      error "broken after $last"
    }
    if {[llength $elements] > 1} {
      set names {}
      foreach element $elements {
        lappend names [lindex $element 1]
      }
      error "forks after $last into [join $names {, }]"
    }
    lassign [lindex $elements 0] kind name count pin
    incr inversions $count
    if {$kind eq "port"} {
      set end $name
      break
    }
    if {$kind eq "flop"} {
      if {[dict exists $members $name]} {
        error "runs in a loop at $name"
      }
      dict set members $name 1
      lappend flops $name
      set net [output_net $module $name QN]
      if {$net ne ""} {
        incr inversions
      } else {
        set net [output_net $module $name Q]
      }
      if {$net eq ""} {
        error "broken at the output of $name"
      }
      set last $name
    } else {
      set type $::instance_type($module,$name)
      if {[catch {trace_chain $type $pin $name} inner_result]} {
        error "enters $name by $pin and [string map [list {after } "after $name/"] $inner_result]"
      }
      lassign $inner_result inner inner_inversions inner_end
      lappend flops {*}$inner
      incr inversions $inner_inversions
      set net [output_net $module $name $inner_end]
      if {$net eq ""} {
        error "leaves $name by $inner_end, which is not connected"
      }
      set last "$name/$inner_end"
    }
  }
  set ::trace_cache($key) [list $flops $inversions $end]
  set prefixed {}
  foreach flop $flops {
    lappend prefixed [join_path $path $flop]
  }
  return [list $prefixed $inversions $end]
}

# the port of the module that a net comes from through buffers, inverters and clock gates, or the cell that drives it
proc local_source {module net} {
  set key "$module,$net"
  if {[info exists ::source_cache($key)]} {
    return $::source_cache($key)
  }
  set inversions 0
  set start $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[info exists ::port_direction($module,$net)] && $::port_direction($module,$net) eq "input"} {
      set result [list port $net $inversions]
      break
    }
    if {![info exists ::driver($module,$net)]} {
      set result [list none $net $inversions]
      break
    }
    lassign $::driver($module,$net) inst pin
    if {$inst eq "=assign"} {
      set net $pin
      continue
    }
    set type $::instance_type($module,$inst)
    if {[is_buffer $type]} {
      set net [output_net $module $inst A]
    } elseif {[is_inverter $type]} {
      set net [output_net $module $inst A]
      incr inversions
    } elseif {[string match ICG* $type]} {
      set net [output_net $module $inst CLK]
    } else {
      set result [list cell "$inst ($type)" $inversions]
      break
    }
  }
  if {![info exists result]} {
    set result [list none $start $inversions]
  }
  set ::source_cache($key) $result
  return $result
}

# the top port behind a pin of a flop, with the instance path as a list of levels {module instance}
proc top_source {levels inst pin} {
  set inversions 0
  lassign [lindex $levels end] module
  set net [output_net $module $inst $pin]
  if {$net eq ""} {
    return [list none "$inst/$pin" 0]
  }
  while 1 {
    lassign [local_source $module $net] kind name count
    incr inversions $count
    if {$kind ne "port" || [llength $levels] == 1} {
      return [list $kind $name $inversions]
    }
    lassign [lindex $levels end] module block
    set levels [lrange $levels 0 end-1]
    set module [lindex $levels end 0]
    set net [output_net $module $block $name]
    if {$net eq ""} {
      return [list none "$block/$name" $inversions]
    }
  }
}

# scan flops and plain flops below a module
proc collect_flops {module path levels} {
  foreach inst $::instances($module) {
    set type $::instance_type($module,$inst)
    if {[is_block $type]} {
      collect_flops $type [join_path $path $inst] [concat $levels [list [list $type $inst]]]
    } elseif {[is_scan_flop $module $inst]} {
      set ::scan_flops([join_path $path $inst]) [list $levels $inst]
    } elseif {[regexp {^(DFF|DHL|DLL)} $type]} {
      lappend ::plain_flops [join_path $path $inst]
    }
  }
}

# read
set start_time [clock milliseconds]
foreach model $models {
  read_model_ports $model
}
foreach netlist $netlists {
  if {![file readable $netlist]} {
    puts "scan: netlist $netlist is missing"
    puts "SCAN CHAINS FAIL"
    exit 1
  }
}
# ports of every module first, so that their widths are known where they are instantiated
foreach declarations {1 0} {
  foreach netlist $netlists {
    if {[catch {read_netlist $netlist $declarations} message]} {
      puts "scan: $message"
      puts "SCAN CHAINS FAIL"
      exit 1
    }
  }
}
if {![info exists instances($top)]} {
  puts "scan: module $top is not in the netlists"
  puts "SCAN CHAINS FAIL"
  exit 1
}
set plain_flops {}
collect_flops $top "" [list [list $top ""]]
puts "scan: [array size scan_flops] scan flops and [llength $plain_flops] plain flops below $top"

# flops outside the chains must be synchronizer stages
foreach flop $plain_flops {
  if {![regexp {sync[./]} $flop]} {
    complain "$flop is not a scan flop and not in a synchronizer"
  }
}

# chains
set chains {}
foreach name [array names port_direction $top,scan_in*] {
  if {[regexp {^[^,]+,scan_in\[(\d+)\]$} $name -> index]} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]
set output [open $chains_file w]
set chained {}
foreach chain $chains {
  if {[catch {trace_chain $top "scan_in\[$chain\]" ""} result]} {
    complain "chain $chain $result"
    puts $output "$chain -1 -1 none"
    continue
  }
  lassign $result flops inversions end
  set length [llength $flops]
  if {$end ne "scan_out\[$chain\]"} {
    complain "chain $chain ends on $end"
  }
  if {$length > $longest_chain} {
    complain "chain $chain holds $length flops, above the limit of $longest_chain"
  }

  # clock and scan enable of every member
  set clocks {}
  set blocks {}
  foreach flop $flops {
    if {[dict exists $chained $flop]} {
      complain "chain $chain passes $flop, which chain [dict get $chained $flop] passes too"
    }
    dict set chained $flop $chain
    if {![info exists scan_flops($flop)]} {
      complain "chain $chain passes $flop, which is not a scan flop"
      continue
    }
    lassign $scan_flops($flop) levels inst
    lassign [top_source $levels $inst CLK] kind clock clock_inversions
    dict set clocks "$clock [expr {$clock_inversions % 2 ? {falling} : {rising}}]" 1
    lassign [top_source $levels $inst SE] kind enable enable_inversions
    if {$kind ne "port" || $enable ne "scan_en" || $enable_inversions % 2} {
      complain "chain $chain: SE of $flop comes from $kind $enable, not from scan_en"
    }
    if {[llength $levels] > 1} {
      dict set blocks [lindex $levels 1 1] 1
    } else {
      dict set blocks $top 1
    }
  }
  if {[dict size $clocks] > 1} {
    complain "chain $chain mixes clocks: [join [dict keys $clocks] {, }]"
  }
  if {[dict size $blocks] > 1} {
    complain "chain $chain joins [join [dict keys $blocks] { and }]"
  }
  set clock [lindex [dict keys $clocks] 0 0]
  if {$clock eq ""} {
    set clock none
  }
  puts "scan: chain $chain, $length flops, [dict keys $blocks], clock $clock, $inversions inversions to $end"
  puts $output "$chain $length $inversions $clock"
}
close $output

# every scan flop in exactly one chain
set missing {}
foreach flop [array names scan_flops] {
  if {![dict exists $chained $flop]} {
    lappend missing $flop
  }
}
if {[llength $missing]} {
  complain "scan flops outside every chain: [llength $missing], among them [join [lrange [lsort $missing] 0 4] {, }]"
}

puts "scan: [llength $chains] chains traced in [expr {([clock milliseconds] - $start_time) / 1000.0}] s"
if {$errors} {
  puts "SCAN CHAINS FAIL: $errors faults"
  exit 1
}
puts "SCAN CHAINS PASS: [llength $chains] chains, [dict size $chained] flops"

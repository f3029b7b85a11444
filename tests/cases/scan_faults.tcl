# usage: tclsh tests/cases/scan_faults.tcl FAULT NETLIST OUTPUT
lassign $argv fault input output
set channel [open $input]
set text [read $channel]
close $channel

# the one statement that holds a piece of text, as its start and end index
proc statement_of {piece} {
  set at [string first $piece $::text]
  if {$at < 0 || [string first $piece $::text [expr {$at + 1}]] >= 0} {
    error "'$piece' is not in the netlist exactly once"
  }
  set start [expr {[string last ";" $::text $at] + 1}]
  set end [string first ";" $::text $at]
  return [list $start $end]
}

proc replace_in_statement {piece old new} {
  lassign [statement_of $piece] start end
  set statement [string range $::text $start $end]
  if {[string first $old $statement] < 0} {
    error "'$old' is not in the statement of '$piece'"
  }
  set statement [string map [list $old $new] $statement]
  set ::text [string replace $::text $start $end $statement]
}

proc pin_net {piece pin} {
  lassign [statement_of $piece] start end
  if {![regexp "\\.$pin\\((\[^)\]*)\\)" [string range $::text $start $end] -> net]} {
    error "no pin $pin in the statement of '$piece'"
  }
  return $net
}

# net behind the input buffer of scan_in[chain], and net in front of the output buffer of scan_out[chain]
proc chain_start {chain} {
  return [pin_net ".A(scan_in\[$chain\])" Y]
}

proc chain_end {chain} {
  return [pin_net ".Y(scan_out\[$chain\])" A]
}

switch -- $fault {
  lane_swapped {
    # outputs of chains 2 and 3 exchanged
    replace_in_statement ".Y(scan_out\[2\])" "scan_out\[2\]" "scan_out\[swap\]"
    replace_in_statement ".Y(scan_out\[3\])" "scan_out\[3\]" "scan_out\[2\]"
    replace_in_statement ".Y(scan_out\[swap\])" "scan_out\[swap\]" "scan_out\[3\]"
  }
  lane_stuck {
    # output of chain 6 stuck at 0
    set net [chain_end 6]
    replace_in_statement ".Y(scan_out\[6\])" ".A($net)" ".A(1'b0)"
  }
  lane_short {
    # first flop of chain 1 left out: its successor takes the scan input and its own SI is tied low
    set first_in [chain_start 1]
    set first_out [pin_net ".SI($first_in)" QN]
    replace_in_statement ".SI($first_in)" ".SI($first_in)" ".SI(1'b0)"
    replace_in_statement ".SI($first_out)" ".SI($first_out)" ".SI($first_in)"
  }
  lane_long {
    # chain 3 continues into chain 4, whose input goes straight to scan_out[3]
    set end_3 [chain_end 3]
    set start_4 [chain_start 4]
    replace_in_statement ".SI($start_4)" ".SI($start_4)" ".SI($end_3)"
    replace_in_statement ".Y(scan_out\[3\])" ".A($end_3)" ".A($start_4)"
  }
  top_swapped {
    # the top connects outputs 0 and 1 of u_lane1 the wrong way round
    lassign [statement_of "mayfly_lane u_lane1 ("] start end
    set statement [string range $text $start $end]
    if {![regexp {\.scan_out\(\{([^\}]*)\}\)} $statement -> bits]} {
      error "no scan_out concatenation on u_lane1"
    }
    set bits [split $bits ","]
    set swapped [lreplace $bits end-1 end [lindex $bits end] [lindex $bits end-1]]
    set statement [string map [list [join $bits ","] [join $swapped ","]] $statement]
    set text [string replace $text $start $end $statement]
  }
  default {
    error "unknown fault $fault"
  }
}

# an unchanged copy keeps its date, so that its simulation is not built again
if {[file exists $output]} {
  set channel [open $output]
  set previous [read $channel]
  close $channel
  if {$previous eq $text} {
    exit 0
  }
}
set channel [open $output w]
puts -nonewline $channel $text
close $channel

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/mayfly_sju/setup.tcl

# A variant of the top's grid on a routed database, for the early IR script (flow/mayfly_sju/ir.tcl) only: the
# signal wires stay where they are and are not checked against the new grid.
set_thread_count $threads
read_db $::env(IN_ODB)
foreach {name variable} {STRAP_M5 strap_m5 STRAP_M7 strap_m7 STACK_ROWS m5_m8_rows} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
set memory_stack_rows [expr {[info exists ::env(MEMORY_STACK_ROWS)] ? $::env(MEMORY_STACK_ROWS) : 0}]

# The old grid and the supply pins go: the final database's thin M8 supply pins on the east edge would cut the
# new M8 straps into pieces that nothing feeds.
foreach net_name {VDD VSS} {
  set net [[block] findNet $net_name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# as flow/mayfly_sju/pdn.tcl, with the variant's straps and stacks
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 {*}$strap_m5
add_pdn_stripe -grid top -layer M8 {*}$strap_m8
add_pdn_stripe -grid top -layer M9 {*}$strap_m9
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -split_cuts {M6 0.086} -max_rows $m5_m8_rows -max_columns 1
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name lane -voltage_domains CORE -macro -cells $lane_cell
add_pdn_stripe -grid lane -layer M7 {*}$strap_m7
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid lane -layers {M7 M8}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
if {$memory_stack_rows > 0} {
  add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -split_cuts {M6 0.086} -max_rows $memory_stack_rows \
    -max_columns 1
}

pdngen
check_supplies {VDD VSS}
write_db $::env(OUT_ODB)

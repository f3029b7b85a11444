source flow/lib/platform.tcl

read_lef $tech_lef
foreach lef [cell_lefs] {
  read_lef $lef
}
foreach lef [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(DEF)
write_db $::env(ODB)

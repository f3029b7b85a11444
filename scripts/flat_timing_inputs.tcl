source flow/lib/session.tcl
source flow/lib/top_session.tcl
source flow/mayfly_$::env(LEVEL)/setup.tcl

read_db $::env(ODB)
read_corners SS $macros
if {$design_name eq "mayfly_sju"} {
  read_liberty [lane_lib SS]
}
source $platform_dir/setRC.tcl

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
estimate_parasitics -placement -spef_file $::env(SPEF)

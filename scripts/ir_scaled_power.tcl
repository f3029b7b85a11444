source flow/lib/session.tcl
source flow/lib/top_session.tcl
source flow/mayfly_$::env(LEVEL)/setup.tcl

read_db $::env(ODB)
read_corners SS $macros
if {$design_name eq "mayfly_sju"} {
  read_liberty [lane_lib SS]
}
read_constraints $sdc_func
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set_power_activity -input -activity 0.2

# each instance's power in sign-off's table layout
file mkdir [file dirname $::env(TABLE)]
set table [open $::env(TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set power {0.0 0.0 0.0 0.0}
  if {[$inst liberty_cell] ne "NULL"} {
    set power [sta::instance_power $inst [sta::cmd_scene]]
  }
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
}
close $table

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/mayfly_sju/setup.tcl

set_thread_count $threads
read_db $build_dir/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps feed the spine and the port strips; M8 and M9 cover the whole die and carry only power.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 {*}$strap_m5
add_pdn_stripe -grid top -layer M8 {*}$strap_m8
add_pdn_stripe -grid top -layer M9 {*}$strap_m9
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The M5 to M8 stacks under the 2 um M8 straps would put 2 um tall pads on M6, which the deck allows 640 nm,
# so their M6 is split into a pad for each cut. The pads grow to 54 nm squares for minimum area, hence the 86 nm
# pitch. The default V7 array stands 34 nm apart and runs past the M7 of the V6 cuts, so it keeps a 78 nm pitch.
# On the 216 nm M5 straps one column keeps the pads 32 nm clear of each other sideways. A column of 25 pads
# filled the strap's height and closed every M6 track under it at each M5 strap, 2.7 um apart, so that over the
# spine M6 kept its long wires to the 1 um gaps between the M8 straps (run 15: 3,151 of 8,014 router violations on
# M6 after the fourth iteration). The stacks keep $m5_m8_rows rows, centred, which leaves most of the M6 tracks
# under the strap open.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -split_cuts {M6 0.086} -max_rows $m5_m8_rows -max_columns 1

# Default via arrays between M8 and M9 stand closer than the deck allows.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# M7 straps over each lane cross its M6 supply pins and rise to M8; elsewhere M7 is left to signals.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells $lane_cell
add_pdn_stripe -grid lane -layer M7 {*}$strap_m7
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid lane -layers {M7 M8}

# memory supply pins run on M4 under the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_supplies {VDD VSS}

save_stage 3_pdn

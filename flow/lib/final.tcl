# fill and decap cells, then the final database, netlist, DEF and parasitics
proc final_stage {name} {
  set fill {}
  foreach vt $::vt_flavors {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill
  global_connect
  check_placement -verbose -report_file_name [report_file final.placement.rpt]
  set dir $::build_dir/final
  file mkdir $dir

  # Extraction drops the router's patches, so the database and the DEF are written ahead of it.
  write_db $dir/$name.odb
  write_def $dir/$name.def
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $dir/$name.v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $dir/$name.spef
  read_spef $dir/$name.spef
  report_stage_timing final
}

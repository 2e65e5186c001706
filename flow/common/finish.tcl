# Finishing stage
source flow/common/load.tcl
source flow/common/image.tcl

# Read the routed and repaired block at both corners
read_db $out/5_repair.odb
read_corners {slow fast}
set clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl

# Write the database and the DEF before extraction, which drops the router's patches
write_db $out/6_final.tmp.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final.pwr.v

# Extract and report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $pdk_dir/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $out/6_final.spef
read_spef -corner slow $out/6_final.spef
read_spef -corner fast $out/6_final.spef
report_stage 6_final
save_stage_image 6_final
file rename -force $out/6_final.tmp.odb $out/6_final.odb

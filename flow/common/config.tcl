# Kit and tool settings

set pdk_dir $::env(PDK_ROOT)/ihp-sg13g2
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_dir $pdk_dir/libs.ref/sg13g2_stdcell
set sram_dir $pdk_dir/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $cell_dir/lef/sg13g2_stdcell.lef
set layer_map $platform_dir/sg13g2.lyt
set cell_gds $cell_dir/gds/sg13g2_stdcell.gds

# Name each corner by its cell library and give the SRAM view of the same role
set corner_names {slow fast typ}
set corner_cells {
    slow slow_1p08V_125C
    fast fast_1p32V_m40C
    typ typ_1p20V_25C
}
set corner_srams {
    slow slow_1p08V_125C
    fast fast_1p32V_m55C
    typ typ_1p20V_25C
}

set build_root build
set thread_count 4

# Keep the kit's gates and latches out of mapping and repair
set dont_use_cells {
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
}

set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set port_buffer sg13g2_buf_4
set filler_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

proc cell_liberty {corner} {
    global cell_dir corner_cells
    return $cell_dir/lib/sg13g2_stdcell_[dict get $corner_cells $corner].lib
}

proc sram_liberty {macro corner} {
    global sram_dir corner_srams
    return $sram_dir/lib/${macro}_[dict get $corner_srams $corner].lib
}

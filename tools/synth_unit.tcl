# Unit synthesis for equivalence

lassign $argv out_dir top period
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count 4

# Slow corner views
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
flow_source $platform/setRC.tcl

# Barred cells, as in the block synthesis
set_dont_use -quiet {
    sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dfrbp_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate4sd*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Unit at its default parameters
read_rtl -top $top $sources

# Keep every clock gate
set_dont_touch [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1}]

# Build and write the netlist
synthesize -period $period -stages $out_dir/stages
write_netlist $out_dir/net.v
report_results > $out_dir/results.txt

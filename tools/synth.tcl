# =============================================================================
# synth.tcl: gatesyn synthesis of iecc at the slow corner
# =============================================================================

set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT)
set file_list $::env(SYNTH_FILES)
set sdc_file  $::env(SYNTH_SDC)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir   $::env(FLOW_HOME)/platforms/asap7/lef

file mkdir $out_dir/reports

set_thread_count $::env(SYNTH_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# RVT comes first: it sets the units and gives the flops and clock buffers.
# The register files are read last, because their Liberty is in ns.
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeregfile_128x64.lef
read_lef $lef_dir/fakeregfile_64x64.lef

# The layout's own list, and every flop that has no scan twin. DFFHQN takes SDFH
# when the scan flops are swapped in, so DFFHQx4 and the falling-edge flops stay out.
# Flops stay RVT, which keeps their clock-to-output slow enough for hold at the fast corner.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG*}
set_dont_use {DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set sources {}
set list_channel [open $file_list]
foreach line [split [read $list_channel] "\n"] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list_channel

read_rtl -top $top -language 1800-2017 {*}$sources

# Flat names keep the hierarchy with a slash (u_merge/u_mb_ram_0/u_macro), as the layout scripts use it.
set_flatten_separator /

# Every register keeps its name and polarity, so the RTL check and the
# equivalence check can pair them with the source. Macros stay even while
# nothing reads them yet, because the floorplan places all fifteen.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir /opt/signoff $sdc_file

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages

write_netlist $out_dir/${top}_synth.v

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_results                                 > $out_dir/reports/results.txt
report_cell_usage -flat                        > $out_dir/reports/cells.txt
report_checks -path_count 50 -format end       > $out_dir/reports/endpoints.txt
report_checks -path_count 20                   > $out_dir/reports/paths.txt
report_wns                                     > $out_dir/reports/wns.txt
report_tns                                     > $out_dir/reports/tns.txt
report_estimate -path_count 20                 > $out_dir/reports/estimate.txt
report_checks -to [get_pins -hierarchical */ENA] -path_count 1000 -format end > $out_dir/reports/enables.txt
report_check_types -max_slew -max_capacitance -violators > $out_dir/reports/electrical.txt

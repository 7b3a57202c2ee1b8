# =============================================================================
# settings.tcl: layout settings of the iecc block by stage
# =============================================================================

# -----------------------------------------------------------------------------
# Inputs and outputs
# -----------------------------------------------------------------------------

set design_name        iecc
set netlist_file       $::env(FLOW_NETLIST)
set sdc_files          $::env(FLOW_SDC)
# Behind the clock tree both rate modes are timed together, so that every
# repair holds in each of them.
set timing_modes       [list FUNC_HI $::env(FLOW_SDC) FUNC_LO $::env(FLOW_SDC_SECOND)]
set shift_sdc          $::env(FLOW_SDC_SHIFT)
set out_dir            $::env(FLOW_OUT)
set thread_count       $::env(FLOW_THREADS)

# -----------------------------------------------------------------------------
# Platform
# -----------------------------------------------------------------------------

set platform_dir       $::env(FLOW_HOME)/platforms/asap7
set lib_dir            $platform_dir/lib/NLDM
set tech_lef           $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs          [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs         [list $platform_dir/lef/fakeregfile_128x64.lef $platform_dir/lef/fakeregfile_64x64.lef]
set macro_libs         [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib]
set site_name          asap7sc7p5t
set row_height         0.270
set site_width         0.054

# Slow corner for setup, fast corner for hold; the macros have a typical view only.
set corner_libs(slow) {}
set corner_libs(fast) {}
foreach vt {RVT LVT SLVT} {
    foreach {corner tag} {slow SS fast FF} {
        foreach file {AO_%s_211120.lib.gz OA_%s_211120.lib.gz SIMPLE_%s_211120.lib.gz INVBUF_%s_220122.lib.gz SEQ_%s_220123.lib} {
            lappend corner_libs($corner) $lib_dir/asap7sc7p5t_[format $file ${vt}_${tag}_nldm]
        }
    }
}

set rc_script          $platform_dir/setRC.tcl
set track_script       $platform_dir/openRoad/make_tracks.tcl
set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ*}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set core_utilization   0.53
# Outline frozen with the RTL: the rows that 53% gave for the frozen netlist.
set core_rows          345
set die_aspect         2.2
set core_margin        2.16
# Placed cells grow after synthesis by taps, the clock tree and repair.
set growth_allowance   0.12
set min_routing_layer  M2
set max_routing_layer  M7

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set pin_file           $::env(FLOW_PINS)
set pin_length         0.240

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# West to east; a pair stands back to back, so its pins face outwards. Where
# two pin edges face one channel, the east-pin macro of the two is turned top
# to bottom (R180), so that its data buses leave at other heights than its
# neighbour's. Both groups turn their backs to the centre gap, which holds the
# south pins.
set macro_row_west     {
    {u_req_queue/u_rq_ram/u_macro   R180}
    {u_wbuf/u_be_ram/u_macro        R0}
    {u_wbuf/u_data_ram_0/u_macro    R180}
    {u_wbuf/u_data_ram_1/u_macro    R0}
    {u_wbuf/u_data_ram_2/u_macro    R180}
    {u_wbuf/u_data_ram_3/u_macro    R0}
}
set macro_row_east     {
    {u_merge/u_mb_ram_0/u_macro     R180}
    {u_merge/u_mb_ram_1/u_macro     R0}
    {u_merge/u_mb_ram_2/u_macro     R180}
    {u_merge/u_mb_ram_3/u_macro     R0}
    {u_ccache/u_data_ram_0/u_macro  R180}
    {u_ccache/u_data_ram_1/u_macro  R0}
    {u_ccache/u_data_ram_2/u_macro  R180}
    {u_ccache/u_data_ram_3/u_macro  R0}
    {u_ccache/u_dirty_ram/u_macro   MY}
}
set macro_channel      5.40
# Two pin edges face a shared channel, with both read-data buses at one height.
set shared_channel     8.10
# Backs of a pair stand apart by more than the spacing of their obstructions.
set macro_back_gap     0.050
set macro_halo_x       1.08
set macro_halo_y       1.08
# Rows kept free above each pin channel, where its wires turn north.
set channel_mouth      2.16

# -----------------------------------------------------------------------------
# Taps and power grid
# -----------------------------------------------------------------------------

set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25

set rail_width         0.018
set m5_width           0.120
set m5_pitch           5.400
set m6_width           0.288
set m6_pitch           5.400
set m7_width           0.544
set m7_pitch           10.800
set macro_m5_width     0.120
set macro_m5_pitch     2.000
set via67_cut_pitch    0.080

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_chain_count   16
# The clock mux select flops and reset synchronizers stay plain flops.
set scan_keep_plain    {u_clk_ctrl/*}
set scan_async_inputs  {fc_req fc_lo rst_n}
set scan_out_gate      AND2x2_ASAP7_75t_R
set mux_input_buffer   BUFx4_ASAP7_75t_R
# Chains are ordered by clock gate, in pieces of a gate's flops about the size
# of a leaf of the tree (median 13 and up to 64 flops on release 2.1's tree).
set scan_piece_size    16
set scan_piece_span    15
# Behind the tree a flop on the leaf of the one before it is drawn forward
# from this many places down the chain.
set scan_leaf_window   24

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Every unit gets one cluster and the rest go by its count of named cells. The
# kit has no 2:1 mux, so an AO22 with a spare inverter on its select stands in.
set spare_clusters     32
set spare_cells        {
    nand2_0  NAND2x1_ASAP7_75t_R
    nand2_1  NAND2x1_ASAP7_75t_R
    nor2_0   NOR2x1_ASAP7_75t_R
    nor2_1   NOR2x1_ASAP7_75t_R
    inv_0    INVx2_ASAP7_75t_R
    inv_1    INVx2_ASAP7_75t_R
    buf      BUFx2_ASAP7_75t_R
    aoi22    AOI22x1_ASAP7_75t_R
    oai22    OAI22x1_ASAP7_75t_R
    ao22     AO22x1_ASAP7_75t_R
    xor2     XOR2x1_ASAP7_75t_R
    flop     SDFHx1_ASAP7_75t_R
}
set spare_tie          TIELOx1_ASAP7_75t_R
# Cells are named spare_<unit>_<cluster>_<kind>, the tie spare_<unit>_<cluster>_tie.
set spare_pattern      spare_*
# A cluster stands this far from macro halos, pin channels and their mouths,
# so that legalization cannot push it in.
set spare_clearance    2.16
# A patched spare flop is wired to an ungated ctl_clk leaf no farther than this.
set spare_leaf_reach   40

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density      0.62
set port_buffer        BUFx2_ASAP7_75t_R
# Sites searched either way along a row for a port buffer, 2.16 um
set port_buffer_reach  40
set ctl_clock          ctl_clk
set bus_clock          hclk

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set cts_buffers        {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer    BUFx16f_ASAP7_75t_SL
set cts_clock_layer    M5
set cts_max_skew       60
# Port registers must see ctl_clk 320 ps after the PLL pin, within 25 ps.
set port_latency       320
set port_latency_band  25
set root_delay_cell    BUFx2_ASAP7_75t_SL
# The extracted tree reads faster than the placement estimate (312.0 against
# 300.9 ps at the port registers of release 2.0's layout), so the tree stage
# aims that much higher. It aims a few ps below the centre, because the timing
# ECO trims the mean on the extraction by slower thresholds on the root delay
# buffers, which keep their footprint and wires.
set port_latency_offset 11
set port_trim_reserve  5
set port_trim_cells    {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
# The mean stays within 5 ps of the centre and every port register 10 ps
# inside the band, so that later changes of the tree keep it in.
set port_mean_band     5
set port_inside        10
set hold_margin        10
# Hold repair may use the kit's delay cells, which the xp pattern of
# dont_use_cells bars from every other step.
set hold_delay_cells   {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set shift_hold_margin  10
set setup_margin       0

# -----------------------------------------------------------------------------
# Timing ECO on the routed layout
# -----------------------------------------------------------------------------

# The margins are read on the extraction of the unfilled layout, which reads
# hold up to 2 ps better than the sign-off extraction of the filled one.
set eco_hold_margin    14
# A hold buffer comes out only where every hold check through it keeps the
# margin and this guard without it, for the new wires of the merged nets.
set eco_recovery_guard 3
# Setup bounds are shares of the ck_hi period at the flow's grade: 120 and
# 45 ps at the base grade. The setup pass aims at the target share, so that
# the final slack rests on the pass and not on the routes that came out.
set eco_critical_share 0.1125
set eco_setup_share    0.042
set eco_target_share   0.05
set eco_critical_paths 5000
# Options of the router's own for the ECO's hold repair, from the make include
set eco_hold_args      [expr {[info exists ::env(FLOW_HOLD_ARGS)] ? $::env(FLOW_HOLD_ARGS) : ""}]

# -----------------------------------------------------------------------------
# Routing and finish
# -----------------------------------------------------------------------------

set clock_layers       M5-M6
# The router draws no M1 wire, since its M1 beside a cell pin changes the
# pin's width over the cell's V0 cuts, which the rule deck forbids; pins are
# still reached from M2.
set route_bottom_layer M2
set route_top_layer    M7
set route_adjustment   0.20

set fill_cells         [concat {*}[lmap vt {R L SL} {
    lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { string cat ${cell}_ASAP7_75t_$vt }
}]]
set final_dir          $out_dir/final

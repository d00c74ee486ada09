# Flow settings of baltrum, by stage
# The sizes behind these numbers are derived in the plan's floorplan section.

set design_top baltrum_chip
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]

# Libraries
# The views are the flow platform's copies of the kit's files, which sign-off
# reads too; an SRAM that the platform lacks comes from the kit itself.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef $platform_dir/lef/sg13g2_io.lef]
set bondpad_lef $platform_dir/lef/bondpad_70x70.lef
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set sram_corner(typ) typ_1p20V_25C
foreach master $sram_masters {
    set home [expr {[file exists $platform_dir/lef/$master.lef] ? "$platform_dir/lef" : "$kit/sg13g2_sram/lef"}]
    set sram_lef($master) $home/$master.lef
    foreach corner {slow fast typ} {
        set name ${master}_$sram_corner($corner).lib
        set home [expr {[file exists $platform_dir/lib/$name] ? "$platform_dir/lib" : "$kit/sg13g2_sram/lib"}]
        set sram_lib($master,$corner) $home/$name
    }
}
set corner_libs(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set corner_libs(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
set corner_libs(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
set all_lefs [concat [list $tech_lef] $cell_lefs [lmap master $sram_masters { set sram_lef($master) }] [list $bondpad_lef]]
set rc_file $platform_dir/setRC.tcl

# Floorplan: core
# The outline is frozen with the RTL. It is 53% utilization of the frozen
# netlist's cells, counted as their scan twins, and its SRAMs
# (1,469,250 + 569,960 um2), rounded up to whole sites and rows.
set core_utilization 0.53
set core_width 1961.76
set core_height 1961.82
set core_margin 380.0
set site_name CoreSite
set site_width 0.48
set row_height 3.78

# Floorplan: pad ring
# From the die edge inwards: 70 um for the seal ring, the 70 um bond pad, the
# 180 um pad cell, then 60 um to the core for the core ring and pad wiring.
set sealring_offset 70.0
set bondpad_size 70.0
set pad_depth 180.0
set pad_filler_masters {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set pad_corner_master sg13g2_Corner
set bondpad_master bondpad_70x70

# Pads per side, west to east and south to north
set pads(north) {
    u_pad_iovdd_north
    u_pad_rf0_d_0 u_pad_rf0_d_1 u_pad_rf0_d_2 u_pad_rf0_d_3 u_pad_rf0_d_4 u_pad_rf0_d_5
    u_pad_vdd_north u_pad_vss_north u_pad_rf_clk u_pad_rf_iq
    u_pad_rf1_d_0 u_pad_rf1_d_1 u_pad_rf1_d_2 u_pad_rf1_d_3 u_pad_rf1_d_4 u_pad_rf1_d_5
    u_pad_iovss_north
}
set pads(east) {
    u_pad_iovss_east
    u_pad_rf3_d_0 u_pad_rf3_d_1 u_pad_rf3_d_2 u_pad_rf3_d_3 u_pad_rf3_d_4 u_pad_rf3_d_5
    u_pad_rctl_le u_pad_rctl_data u_pad_rctl_clk u_pad_vss_east u_pad_vdd_east
    u_pad_rf2_d_0 u_pad_rf2_d_1 u_pad_rf2_d_2 u_pad_rf2_d_3 u_pad_rf2_d_4 u_pad_rf2_d_5
    u_pad_iovdd_east
}
set pads(south) {
    u_pad_clk u_pad_vdd_south0 u_pad_vss_south0
    u_pad_spi_sck u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso
    u_pad_iovdd_south u_pad_iovss_south u_pad_vdd_south1 u_pad_vss_south1
}
set pads(west) {
    u_pad_rst_n u_pad_test_mode u_pad_scan_en u_pad_bist_start
    u_pad_vdd_west u_pad_vss_west
    u_pad_host_irq u_pad_bist_done
    u_pad_iovdd_west u_pad_iovss_west
}

# Floorplan: macros
# Each entry: instance pattern, row, order in that row, orientation.
# R0 turns the pin edge (the bottom) south, MX turns it north.
set macro_plan {
    {u_core/u_pbuf0/u_macro   north 0 R0}
    {u_core/u_context/u_macro north 1 R0}
    {u_core/u_pbuf1/u_macro   east  0 R0}
    {u_core/u_pbuf2/u_macro   east  1 R0}
    {u_core/u_pbuf3/u_macro   east  2 R0}
    {u_core/u_hopmap/u_macro  south 0 MX}
    {u_core/u_stats/u_macro   south 1 MX}
}
# Channel where a pin edge faces another macro, and the gap between side-by-side macros
set macro_channel 60.0
set macro_side_gap 10.0
set macro_halo 10.0
# The south row (1,569 um) plus this corridor sets the least core width.
set southwest_corridor 40.0
# Core centre kept free of macros, as a share of the core side
set core_centre_share 0.3

# Floorplan: tracks, on the cells' grid
set track_pitch_x 0.48
set track_pitch_y 0.42

# Power grid
# TopMetal1 may carry 15 mA per um of width by the LEF's DC limit, and at peak
# only 0.48 of that, so a 10 um ring wire takes 72 mA and a 6 um stripe 43 mA.
# Five VDD pads feed the ring; the stripe pitch matches the platform's grid.
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 4.0
set stripe_width 6.0
set stripe_pitch 75.6
set stripe_offset 13.6
set sram_strap_width 4.0
set sram_strap_pitch 20.0
# Straps from each supply pad's rails to the ring. A strap is wider than 5 um
# and runs beside the other net's wires for more than 50 um, so the kit's
# rule TM2.bR asks 5 um of space beside it on TopMetal2; the same clearance
# holds on TopMetal1.
set pad_strap_width 12.0
set pad_strap_clearance 5.0

# Scan
set scan_chains 6
set scan_balance 0.05
set scan_masters {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
# scan_en qualified by test_mode, at the output of this RTL cell
set scan_enable_driver {u_scan_enable_gate X}
set scan_in_pad_pattern u_pad_rf0_d_%d
set scan_tail_pattern {scan_tail\D*(\d+)}
set lockup_master sg13g2_dllrq_1
# Height of the serpentine bands the chains follow: about 16 rows
set scan_band 60.0
set tie_high_master sg13g2_tiehi
set synchronizer_pattern {*/stage1_q*}
# Mean distance between neighbours in a chain; the stitch goes in 60 um bands.
set scan_link_limit 200.0

# Placement
set place_density 0.62
set place_seed 1
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Routing layers
set signal_layer_bottom Metal1
set signal_layer_top Metal5
set supply_layer_top TopMetal2

# Clock tree
set cts_cluster_size 8
set cts_max_skew 0.4
set hold_margin 0.15
# Delay cells ahead of each SRAM clock pin and the SPI clock mux, until they
# lie within this much of the registers' mean clk arrival
set sram_clock_delay_master sg13g2_buf_2
set spi_branch_delay_master sg13g2_dlygate4sd1_1
set branch_tolerance 0.05
set branch_delays 4
# Shift takes the same margin: 0.35 ns, enough for the scan-in paths from the
# rf0_d pads, put a buffer on nearly every chain link (15,205 of them).
set scan_hold_margin 0.15
# The scan-in paths alone get more: sign-off read -0.50 ns of hold at the
# slow corner on one of them where the flow's estimate had met 0.15 ns, and
# later -0.008 ns at the fast corner on one whose estimate was 0.854 ns.
# The gap is the placement estimate's, not extraction's: on the routed 1.0
# layout our extraction reads these heads within 22 ps of sign-off, while
# sign-off reads 0.42 ns where this stage had estimated 1.318 ns.
set scan_in_hold_margin 1.2
set scan_in_delay_master sg13g2_dlygate4sd3_1
set scan_in_delays 6

# Routing
set route_adjustment(Metal2) 0.65
set route_adjustment(Metal3) 0.5
set route_adjustment(upper) 0.15
set route_iterations 64
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# These rules are nominal. The kit's max and min rule sets beside them hold
# about 12% more and less ground capacitance, and sign-off scales the nominal
# extraction's capacitance by that much at the slow and fast corners.
set rc_capacitance_scale(slow) 1.12
set rc_capacitance_scale(typ) 1.0
set rc_capacitance_scale(fast) 0.88

# Repair after routing
# With the kit's via resistance and sign-off's corner scaling, our extraction
# of the 1.0 layout reads no functional endpoint's hold more than 26 ps above
# sign-off's at the fast corner. Slews over 30% of their limit read at most
# 5.7% low, and loads of nets over 20 fF at most 6.1%. The margins cover that
# with about as much again to spare.
set eco_hold_margin 0.05
set eco_slew_margin 10

# Reset distribution
# The synchronizer, the datapath reset register and both bypass muxes stand
# this far inside the core from the rst_n pad.
set reset_source_pad u_pad_rst_n
set reset_source_inset 20.0
set reset_source_cells {
    u_core/u_clock_reset/u_reset_sync/stage1_q*
    u_core/u_clock_reset/u_reset_sync/stage2_q*
    u_core/u_clock_reset/dp_rst_n_q*
    u_core/u_clock_reset/u_reset_bypass/u_cell
    u_core/u_clock_reset/u_dp_reset_bypass/u_cell
}
# A tree for every net with this many asynchronous reset pins or more. Leaves
# take eight pins, the cells' fanout limit, within 150 um; a group wider than
# 600 um takes four. The trunk's repeaters stand 500 um apart on Metal4 and
# Metal5, which also carry every tree net wider than the upper span.
set reset_tree_min_pins 200
set reset_tree_fanout 8
set reset_tree_upper_fanout 4
set reset_tree_span 150.0
set reset_tree_upper_span 600.0
set reset_tree_masters {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_tree_trunk_master sg13g2_buf_16
set reset_tree_trunk_step 500.0
set reset_tree_upper_layers Metal4-Metal5
# scan_en reaches every scan flop and clock gate, and gets a tree of the same kind
set reset_tree_extra_sources {u_scan_enable_gate/X scan_enable}
# The reset pins behind spi_cs_n need hold padding for their removal checks
# against the clock tree, so its tree leaves the leaf nets to hold repair. The
# rst_n pad reaches only the synchronizer and both reset muxes, and gets no tree.
set reset_tree_padded_sources {u_pad_spi_cs_n/p2c spi_cs_n}
# In shift and capture the tester's rst_n counts from clk at its pin with no
# minimum delay, so removal at the synchronizer's two flops needs the release
# about 1.1 ns after the pin at the fast corner, where their clock arrives.
# Left to hold repair, that net was padded to 3.73 ns at the slow corner, over
# the 3.5 ns reset cap. Five delay cells of about 0.23 ns (fast) and 0.59 ns
# (slow) each gave +0.24 ns of removal at the fast corner and 3.05 ns.
set reset_sync_chain_source u_pad_rst_n/p2c
set reset_sync_chain_pins {u_core/u_clock_reset/u_reset_sync/stage1_q$_DFF_PN0_/RESET_B u_core/u_clock_reset/u_reset_sync/stage2_q$_DFF_PN0_/RESET_B}
set reset_sync_chain_master sg13g2_dlygate4sd3_1
set reset_sync_chain_cells 5

# Settings of the top level, by stage

# Floorplan
set partition_cell dfr_carrier
set partition_row {u_car1 u_car2 u_car3}
set partition_arm u_car0
set site CoreSite
set channel_width 40.0
set halo_partition 10.0
set notch_margin 7.56
set pin_keepout_side 60.0
set pin_keepout_depth 50.0

# Pins, by edge, as port prefixes, ports or buses in order along the edge
set pins_west {car0_ clk rst_n car1_ car2_ car3_}
set pins_notch_side {dec0_ dec1_}
set pins_notch_floor {dec2_}
# Chains 12 to 15 end in u_car3, east of the east channel: their scan ports sit there, so that
# the chains' return from u_car3's pins to the south edge doesn't cross u_car2 to the west
# channel (about 1,750 um each). AHB controls move to the west channel to make room.
set pins_channel_west {scan_en scan_in scan_out tck trst_n tap_ ahb_hreadyout ahb_hresp ahb_hrdata ahb_htrans ahb_hwrite ahb_hsize}
set pins_channel_east {hclk hresetn ahb_hsel ahb_haddr ahb_hwdata ahb_hready}
set pins_channel_east_scan {12 13 14 15}
set pin_layers_across {Metal3 Metal5}
set pin_layers_up {Metal2 Metal4}
set pin_step_side 1.68
set pin_step_channel 0.48
set pin_step_floor 0.96
set pin_gap_corner 20.0

# Power grid
set rail_width 0.44
set top1_width 12.0
set top1_pair_gap 6.0
set top1_pitch_target 50.0
set top2_width 12.0
set top2_pitch 40.0
set top2_edge 2.0
set tap_sixths {1 3 5}
set tap_offset 50.0

# Scan
set scan_chains 16
set scan_cells {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set clock_gate_cells {sg13g2_slgcp_1}
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi

# Placement
set place_density 0.60
set dont_use_cells {sg13g2_sdf* sg13g2_*lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_dl*}

# Clock tree
# The tree builder balances the top's flops against the partitions' clock pins plus the insertion
# delay that their timing views give, so both levels' flops see the edge together.
set clock_cluster_size 8
set clock_max_skew 0.15
set hold_margin 0.05
set tie_separation 0.48

# From the clock tree on, every mode is timed at both corners; the first is the flow's own.
set timing_modes {func scan_shift scan_capture mbist}

# Routing
set signal_layers Metal2-TopMetal1
set clock_layers Metal3-Metal5

# Global route
set route_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}

# Antennas
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Partition pins whose nets broke the antenna rule in sign-off's check of the routed top, with
# the diode beside the pin joined only on Metal5 (ratios 229 and 268 on Metal3, limit 200)
set antenna_eco_pins {u_car3/bist_addr[3] u_car2/bist_addr[9]}

# Fill
# Plain fill cells only: the decap cells break M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Settings of the carrier partition, by stage

# Floorplan
set sram_cell RM_IHPSG13_1P_2048x64_c2_bm_bist
set site CoreSite
set utilization 0.52
set cell_growth 1.10
set spine_width 120.0
set edge_margin 0.0
set halo_side 5.0
set halo_pins 15.0
set pin_edge top
set pin_layers {Metal2 Metal4}
set pin_order {clk rst_n car_ reg_ dsc_ rd_ bist_ scan_}

# Power grid
set rail_width 0.44
set strap5_width 2.2
set strap5_pitch 50.4
set top1_width 10.0
set top1_pitch 50.4

# Scan
set scan_chains 4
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
# Scan flops and clock gates come only from the scan swap and the RTL, delay cells only from
# hold repair.
set place_density 0.70
set dont_use_cells {sg13g2_sdf* sg13g2_*lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_dl*}

# Clock tree
# Hold into the SRAMs needs the larger margin at the fast corner.
set clock_cluster_size 8
set clock_max_skew 0.15
set hold_margin 0.1
set tie_separation 0.48

# From the clock tree on, every mode is timed at both corners; the first is the flow's own.
set timing_modes {func scan_shift scan_capture mbist}

# Routing
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5

# Global route
# No layer gives up tracks. The nets of the spine enter the rows at its foot, beside the pin edge
# of the upper left bank, which the router reads as full even without a cut, so any cut
# overflows there. The detailed router finds the room for pin access in the rows by itself.
set route_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}

# Antennas
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Fill
# Plain fill cells only: the decap cells break M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

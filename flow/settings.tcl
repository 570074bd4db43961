# floorplan
set design demod_chip
set utilization 0.52
set utilization_tolerance 0.02

# core side in um, fixed at RTL freeze; empty derives it from the utilization
set core_side 1542.24

# core outline grid, a multiple of the site width and the row height
set core_grid 30.24

# io frame: core ring space, io cell height, bond pad plus seal ring offset
set core_ring_space 40.0
set io_height 180.0
set io_offset 140.0

# margin grid, a multiple of the Metal1 to Metal5 track pitches
set margin_grid 3.36

# pads never abut, since some supply pads break the kit's rules beside another pad
set pad_width 80.0
set pad_min_gap 2.0

set io_corner sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bond_pad bondpad_70x70
set bond_pad_offset {5.0 -70.0}

# pad order, west to east and south to north
set pads_north {clk VDD spi_sclk spi_cs_n spi_mosi spi_miso VSS sym_clk sym_valid sym_start
  sym_data[0] sym_data[1] sym_data[2] sym_data[3] sym_data[4] sym_data[5] sym_data[6] sym_data[7] VDD}
set pads_east {VSS adc_b_i[0] adc_b_i[1] adc_b_i[2] adc_b_i[3] adc_b_i[4] adc_b_i[5] adc_b_i[6] adc_b_i[7]
  VDD adc_b_q[0] adc_b_q[1] adc_b_q[2] adc_b_q[3] adc_b_q[4] adc_b_q[5] adc_b_q[6] adc_b_q[7] VSS}
set pads_south {VDD adc_a_i[0] adc_a_i[1] adc_a_i[2] adc_a_i[3] adc_a_i[4] adc_a_i[5] adc_a_i[6] adc_a_i[7]
  adc_clk adc_a_q[0] adc_a_q[1] adc_a_q[2] adc_a_q[3] adc_a_q[4] adc_a_q[5] adc_a_q[6] adc_a_q[7] VSS}
set pads_west {VSS scan_in[0] scan_in[1] scan_in[2] scan_in[3] VDD IOVSS rst_n test_mode scan_en IOVDD
  VSS scan_in[4] scan_in[5] scan_in[6] scan_in[7] VDD}

# supply pad masters by placeholder
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

# macros
set macro_tap_bank RM_IHPSG13_1P_64x64_c2_bm_bist
set macro_chip_buffer RM_IHPSG13_1P_512x32_c2_bm_bist
set macro_despread_buffer RM_IHPSG13_1P_256x48_c2_bm_bist
set macro_symbol_buffer RM_IHPSG13_1P_512x16_c2_bm_bist

# share of the free core height between the macro rows on the east stack
set stack_share_despreader 0.15
set stack_share_lanes 0.275
set stack_share_front_end 0.30

# symbol buffer distance from the despreading buffers, left for the formatter
set formatter_width 150.0

# macro spacing: back to back and side by side, and facing pin edges
set macro_gap 7.56
set channel_min 40.0

# rows are cut this far around each macro
# The NWell of the 512x16 macro reaches 0.88 um past its east edge, so rows ending 2 um from it left
# 1.12 um of PWell against the 1.8 um of NW.b1. Rows stop 4 um from the side edges.
set macro_halo 2.0
set macro_halo_x 4.0
set row_min_width 20.0

# clock structure, as fractions of the core from its lower left corner
# The adc clock wrapper stands in the first rows east of the input chip buffers, the nearest free rows to
# the adc_clk pad, which lies under them on the south edge: at 0.70 and 0.06 its net took 430 um of wire
# and the pad output reached 0.299 ns on the routed layout of trial 3 of the power recovery, against the
# 0.30 ns clock-path limit and the 0.25 ns that the pad is sized for.
set adc_clock_at {0.553 0.006}
set spi_clock_at {0.18 0.97}

# power grid
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 4.0
set rail_width 0.44
set tm1_width 4.0
set tm1_pitch 75.6
set tm1_offset 20.0
set tm2_width 10.0
set tm2_pitch 50.4
set tm2_offset 12.6
set sram_strap_width 2.0
set sram_strap_pitch 15.0
set sram_strap_offset 3.0

# topmetal2 lines wider than this keep the wide spacing over a long parallel run
set tm2_wide_width 5.0
set tm2_wide_spacing 5.0
set tm2_wide_run 50.0

# placement
set place_density 0.60

# lane fences reach this far west of the tap banks, to the core edge (flow/fences.tcl)
set lane_fence_west 760.0
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# timing after placement
set timing_corner slow

# spare cells: the mix of one cluster, a grid over the standard-cell area and the control units
# The grid cell is a tile of the core, kept where standard cells cover at least spare_tile_cover of it.
# Each control unit, by name and cell pattern, gets clusters at the centres of its cells, cut by location,
# on the group tree of most of its registers.
set spare_mix {
  sg13g2_sdfrbpq_1 3 sg13g2_inv_1 6 sg13g2_nand2_1 2 sg13g2_nor2_1 3 sg13g2_a21oi_1 3 sg13g2_o21ai_1 1
  sg13g2_xor2_1 2 sg13g2_xnor2_1 1 sg13g2_mux2_1 1 sg13g2_buf_4 1 sg13g2_antennanp 2
}
set spare_gate sg13g2_slgcp_1
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8
set spare_tiles {3 2}
set spare_tile_cover 0.25
set spare_control {rf u_core/u_rf/* 2 spi u_core/u_rf/u_spi.* 1 reset u_core/u_crt/u_*_reset.* 1}

# scan hooks, sourced when present
set scan_swap_script scripts/scan_swap.tcl
set scan_stitch_script scripts/scan_stitch.tcl
set scan_chains 8
set scan_chain_balance 0.05

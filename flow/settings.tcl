# Layout settings by stage

# Design and kit
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set out_dir $::env(OUT_DIR)
set top ruidoso
set site CoreSite
set site_width 0.48
set row_height 3.78
set sram_2p RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_1p RM_IHPSG13_1P_512x32_c2_bm_bist

# Floorplan: the RTL freeze outline, a square die at 53% utilization of the core.
# The utilization check on the freeze netlist's global placement counts
# 1,800,001 um2 of cells and 1,435,571 um2 of SRAMs, so 53% needs a core of
# 2,471 um, and 337 um of seal ring, bond pad, pad and core ring on each side
# make the die 3,145 um.
set die_size 3145.0
set seal_offset 70.0
set bondpad_size 70.0
set pad_length 180.0
set core_ring_space 17.0
set core_margin [expr {$seal_offset + $bondpad_size + $pad_length + $core_ring_space}]

# Keep-out for the process monitor, share of the core area at its south-east corner
set keepout_share 0.06
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Macro block: no cells within the halo; pin edges face across a wider channel
set macro_halo 30.0
set pin_channel 100.0
set back_gap 40.0
set east_column_width 450.0
set channel_density 30

# Vertical wires cross the block only between its two columns, and wires
# from the south band reach the east column only above the keep-out
set column_gap 140.0
set keepout_gap 150.0

# Power grid
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5
set rail_width 0.44
set mesh_width 2.2
set mesh_pitch 37.8
set mesh_offset 13.6
set sram_strap_width 3.0
set sram_strap_pitch 30.0

# Routing
set signal_layer_min Metal2
set signal_layer_max Metal5
set clock_layer_min Metal3
set clock_layer_max Metal5

# Share of tracks held back from global routing on each layer
set route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.1}

# Antenna diodes, and the share of each ratio kept in hand
set antenna_diode sg13g2_antennanp
set antenna_margin 20

# Row fillers, and the wall time after which detailed routing stops with
# the markers it has left
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_time_limit 7200

# Scan: chains of each clock group, and the height of the bands that a
# chain runs through in turn
set scan_chain_groups {0 {0 1 2} 1 {3 4} 2 {5 6} 3 {7}}
set chain_band 50.0

# Placement: engine registers held in a band in front of their link's pads
set engine_band_depth 250.0
set counter_band_width 250.0
set place_density 0.55
set tie_separation 1.0
set max_displacement 200

# Spare groups for metal-only changes: the cells of one group, and the pins
# tied high, so that the flops sit with reset released. Every logic cell must
# find a group within the reach. Groups are anchored on a shorter pitch,
# because a group spreads over three rows and about 40 um, and the tree and
# repair buffers come after them.
set spare_mix {
  sg13g2_inv_2 4
  sg13g2_buf_2 2
  sg13g2_nand2_1 3
  sg13g2_nor2_1 3
  sg13g2_a21o_1 2
  sg13g2_a22oi_1 1
  sg13g2_mux2_1 2
  sg13g2_xor2_1 1
  sg13g2_dfrbp_1 3
}
set spare_high_pins {RESET_B}
set spare_reach 400.0
set spare_pitch 300.0
set spare_group_width 40.0
set spare_free_share 0.05
set spare_tie_fanout 8
set spare_groups 75

# Reset trees: a tree for each net with 16 or more reset pins behind buffers,
# under the kit's fanout limit of 8. Loads are estimated in pF per um of wire
# and per pin, and each buffer is the smallest whose load limit covers its own.
set reset_min_sinks 16
set reset_fanout 8
set reset_root_buffer sg13g2_buf_16
set reset_wire_cap 0.000173
set reset_pin_cap 0.004
set reset_drive {sg13g2_buf_2 0.04 sg13g2_buf_4 0.08 sg13g2_buf_8 0.2 sg13g2_buf_16 1e9}

# Reset tree wires: a longer one gets repeaters
set reset_max_wire 600.0
set reset_repeater sg13g2_buf_8

# Timing judged at placement
set setup_target_ns -0.43

# Cells left to synthesis or kept out of every repair
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Clock trees: the slew bound at the slow corner keeps register clock pins
# near 150 ps at the typical one, and half the 0.6 ns skew budget is left
# for routing and the fast corner
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_max_skew 0.3
set clock_max_slew 0.25
# Slew bound at register clock pins, slow corner: the builder aims at four fifths of it
set clock_gate_sink_slew 0.19
# A register that a repair moves beyond this distance from its leaf joins a nearer leaf of its
# tree that drives fewer pins than the kit's fanout limit
set clock_sink_reach 100.0
set clock_leaf_fanout 8

# Repair after the tree: hold into the SRAM inputs needs a 0.1 ns margin to
# survive extraction at the fast corner
set setup_margin 0.05
set hold_margin 0.1

# Repair on routed wires: setup keeps what the slow corner's maximum RC
# takes on long nets, and slew and load keep part of their limits in hand
set routed_setup_margin 0.6
set routed_hold_margin 0.05
set slew_margin 30
set cap_margin 20

# Checks on the placed design: cells and macros over the core, keep-out included
set utilization_range {0.45 0.60}

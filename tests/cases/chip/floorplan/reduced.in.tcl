# Sizing rules of the reduced configuration, read by flow/scripts/size_floorplan.tcl

# Standard-cell area over the core left free by macros and their halos
set utilization 0.65

# Outlines and origins on multiples of these (um), so M4 to M7 tracks and cell
# rows of abutting partitions coincide
set grid {1.728 8.64}

# Core inset from the die, and the placement halo around every macro (um)
set margin {0.540 0.540}
set halo {1.000 1.000}

# The lane width that sets the common height, and the least height that leaves
# room for the lsu SRAM below seq
set lane_width 15.552
set min_height 103.68

# Tie cells for die-facing feedthrough inputs, left of u_lane0 and right of u_lane1
set tie_strip 1.728

# Left to right, with the column (seq above lsu) in the middle
set row {u_lane0 column u_lane1}
set column {u_seq u_lsu}
set masters_of {u_seq seq u_lsu lsu}
set orient {u_lane0 N u_lane1 FN}

# Macros against a die-facing end, kept this far (um) from the side edges
set macro_rows {
    lane {end S side 1.620 per_row 1}
    lsu {end S side 4.000}
    seq {end N side 4.000}
}

# Chip ports and the die-facing edge of the partition that holds them
set hosts {
    u_seq {edge N ports {clk rst_n host_*}}
    u_lsu {edge S ports {mclk mrst_n mem_*}}
}

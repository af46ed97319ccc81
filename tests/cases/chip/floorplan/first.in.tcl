# Sizing rules of the first arrangement, read by flow/scripts/size_floorplan.tcl

# Standard-cell area over the core left free by macros and their halos
set utilization 0.65

# Outlines and origins on multiples of these (um), so M4 to M7 tracks and cell
# rows of abutting partitions coincide
set grid {1.728 8.64}

# Core inset from the die, and the placement halo around every macro (um)
set margin {0.540 0.540}
set halo {1.000 1.000}

# The lane width that sets the common height
set lane_width 25.92

# Tie cells for die-facing feedthrough inputs, left of u_lane0 and right of u_lane7
set tie_strip 1.728

# Left to right, with the column (seq above lsu) in the middle
set row {u_lane0 u_lane1 u_lane2 u_lane3 column u_lane4 u_lane5 u_lane6 u_lane7}
set column {u_seq u_lsu}
set masters_of {u_seq seq u_lsu lsu}
set orient {u_lane0 N u_lane1 N u_lane2 N u_lane3 N u_lane4 FN u_lane5 FN u_lane6 FN u_lane7 FN}

# Macros against a die-facing end, kept this far (um) from the side edges
set macro_rows {
    lane {end S side 1.620}
    lsu {end S side 6.000 per_row 2}
    seq {end N side 6.000}
}

# Chip ports and the die-facing edge of the partition that holds them
set hosts {
    u_seq {edge N ports {clk rst_n host_*}}
    u_lsu {edge S ports {mclk mrst_n mem_*}}
}

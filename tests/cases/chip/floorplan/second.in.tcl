# Sizing rules of the second arrangement, read by flow/scripts/size_floorplan.tcl

# Standard-cell area over the core left free by macros and their halos
set utilization 0.65

# Outlines and origins on multiples of these (um), except the height of lsu
set grid {1.728 8.64}

# Core inset from the die, and the placement halo around every macro (um)
set margin {0.540 0.540}
set halo {1.000 1.000}

# The lane width that sets the lane height
set lane_width 43.2

# The height of lsu is an odd multiple of 24 nm, half the M4 pitch. The M4
# tracks of the upper lanes (FS) then meet those of seq on its W edge, which
# no height can give for M4 and M6 together.
set middle_grid {0.048 0.024}

# The core grid's M5 straps keep 2 um from a macro and repeat every 5.4 um,
# so rows beside a macro need 7.4 um past its halo to meet one. seq's SRAM
# leaves less on both sides, and the rows there are cut (um).
set strap_clear {7.4 2.0}

# Macros that stand clear of pin-carrying edges keep this far (um, halo
# included), the planner's shadow depth
set edge_clear 2.0

# No lane input faces the die here, since every feedthrough of a lane is a tap
# whose input is the lane's own port, so the die needs no tie strip.
set tie_strip 0.000

# West to east, each column an upper lane over a lower lane with lsu between.
# Lanes 2p and 2p+1 share store-buffer SRAM p of lsu, which stands between them.
set columns {{u_lane0 u_lane1} {u_lane2 u_lane3} {u_lane4 u_lane5} {u_lane6 u_lane7}}
set middle u_lsu
set end u_seq

# Lane macros against the die-facing S end and clear of the W and E edges,
# lsu macros along its middle, the seq macro against its N end
set macro_rows {
    lane {end S side 4.000}
    lsu {end middle}
    seq {end N side 0.000}
}

# Chip ports and the die-facing edge of the partition that holds them
set hosts {
    u_seq {edge E ports {clk rst_n host_*}}
    u_lsu {edge W ports {mclk mrst_n mem_*}}
}

# Pins on W and E edges use M4 alone, because the M6 tracks of the FS lanes
# cannot meet those of seq at the same time
set tool_options {pin_layers {W M4 E M4 S {M5 M7} N {M5 M7}}}

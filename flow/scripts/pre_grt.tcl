# Slew margin for the repair after global routing
#
# Where delay cells went in, their xp67 output stage drives nets that grow
# in detailed routing, and on lsu's SRAM write data they ended over the
# 320 ps transition limit. Repairing to 20% under the limit here leaves room
# for that growth. Placement keeps the stock margin.
if {$::env(HOLD_DELAY_CELLS)} {
    set ::env(SLEW_MARGIN) 20
}

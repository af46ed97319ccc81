# Clock feedthroughs back on the root net

set block [ord::get_db_block]
foreach tap $::clock_taps {
    lassign $tap inst_name term_name port_name
    set inst [$block findInst $inst_name]
    set net [[$block findBTerm $port_name] getNet]
    $inst setDoNotTouch false
    [$inst findITerm $term_name] connect $net
    $inst setDoNotTouch true
}
utl::info FLW 952 "[llength $::clock_taps] clock feedthroughs on their root nets"

# Port budgets against the built tree, then the stock repair

set ::clock_tree_built 1
source $::env(BLOCK_SDC)
estimate_parasitics -placement

# Hold repair takes the kit's delay cells first where HOLD_DELAY_CELLS is 1,
# since the platform bars them with every *xp* cell. One HB4xp67 does the work
# of about three BUFx2, so a port with a large hold budget gets a third of the
# cells beside its pin. The delay cells stop HOLD_DELAY_SETUP_MARGIN ps short
# of a setup miss, because their weak output loses more to the routed wire than
# BUFx2 does, and the stock pass with BUFx2 alone finishes the rest.
if {$::env(HOLD_DELAY_CELLS)} {
    set delay_cells [get_lib_cells */HB*xp67*]
    unset_dont_use $delay_cells
    repair_timing_helper -hold -setup_margin $::env(HOLD_DELAY_SETUP_MARGIN)
    set_dont_use $delay_cells
}
repair_timing_helper
detailed_placement
check_placement -verbose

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
repair_timing_helper
detailed_placement
check_placement -verbose

set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/util.tcl
source $::env(PNR_STEPS)
source $flow/pe_tile/settings.tcl
set ::env(LIB_CORNERS) $tile(repair_corners)
source $flow/common/kit.tcl
source $flow/common/reports.tcl

read_db $results/5_groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $flow/common/parasitics.tcl
use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
file delete $results/route.txt
set_routing_layers -signal $tile(signal_layers) -clock $tile(clock_layers)

# FILL
# Decaps and fillers go in before the wires, because the decaps carry first-metal shapes of their
# own that later wires have to avoid.
filler_placement $tile(fill_cells)
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $results/route_drc.rpt -droute_end_iter $tile(route_iterations) -verbose 1
set markers [close_routing]
report_line $results/route.txt "router markers left: $markers"
report_line $results/route.txt "wiring faults: [wiring_faults]"

write_db $results/5_route.odb
write_def $results/5_route.def

set flow $::env(FLOW_DIR)
source $flow/common/util.tcl
source $flow/common/kit.tcl

# The constraints of one mode as the routed layout resolves them: propagated clocks, and the port
# budgets against the register that stands at the mean clock arrival.
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -map_hpins $::env(SDC_OUT)

source flow/common/util.tcl
source flow/common/kit.tcl

# Parasitics of a placed level, estimated from where its cells stand, for flat timing before routing.
# No constraints are read, so that nets held constant in one mode and the clock nets are estimated too.
read_db $::env(DB)
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)

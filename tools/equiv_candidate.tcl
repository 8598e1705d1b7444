source $::env(FLOW_DIR)/common/util.tcl
source $::env(FLOW_DIR)/common/kit.tcl
read_db $::env(PLACED_ODB)

# SCAN OUTPUTS AND TAPS OFF
foreach bterm [[block] getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(CANDIDATE)

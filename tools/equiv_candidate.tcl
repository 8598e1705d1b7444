source $::env(FLOW_DIR)/common/util.tcl
source $::env(FLOW_DIR)/common/kit.tcl
foreach lef [expr {[info exists ::env(BLOCK_LEF)] ? $::env(BLOCK_LEF) : ""}] {
  read_lef $lef
}
read_db $::env(PLACED_ODB)

# SCAN OUTPUTS, TAPS, FILL AND DECAP OFF
foreach bterm [[block] getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $::env(CANDIDATE)

# LEF
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
foreach lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}] {
  read_lef $lef
}

# LIBERTY
# One corner a session, the slow one unless LIB_CORNER names another.
set corner [expr {[info exists ::env(LIB_CORNER)] ? $::env(LIB_CORNER) : "SS"}]
foreach lib $::env(LIBS_$corner) {
  read_liberty $lib
}
foreach lib [expr {[info exists ::env(BLOCK_LIBS_$corner)] ? $::env(BLOCK_LIBS_$corner) : ""}] {
  read_liberty $lib
}

# CELL CHOICE
set_dont_use $::env(PNR_DONT_USE)

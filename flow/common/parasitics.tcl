source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets get M5 values: the kit's estimate of 51 ohm/um is well above what a tree on M5 sees.
set_wire_rc -clock -layer M5

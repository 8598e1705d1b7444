Floorplan and scan check: first runs
====================================

``scripts/check_floorplan.tcl`` holds the floorplan and the placed layout of each level, and the
flow's settings, to the targets of the specification. It reads the DEF of the stage and the
level's locked limits, and traces the scan chains in the netlist.

Clean layouts
-------------

=========  ==========  ======  ======
Level      Stage       Passed  Failed
=========  ==========  ======  ======
pe_tile    floorplan   26      0
pe_tile    placed      30      0
pe_array   floorplan   11      0
pe_array   placed      13      0
=========  ==========  ======  ======

Seen to fail
------------

A copy of the placed tile was spoiled in two ways: one slice register (``port_data_q[64]``) moved
3 um off its site and released, and the pin ``w_in_data[3]`` moved to the south edge on M5. The
check failed with exit 1::

   FAIL  pins:sides: 512 pins, 1 off their edge or layer {w_in_data[3] on s M5}
   FAIL  pins:aligned: 255 pairs across the tile, 1 apart {w_in_data[3]/e_out_data[3]}
   FAIL  slices:sites: 1 registers beyond 2.0 um of their site {port_data_q\[64\]$_DFF_P_}
   FAIL  slices:held: 1 registers not held {port_data_q\[64\]$_DFF_P_}
   26 passed, 4 failed

During development the region item also caught a real fault: the mode-engine cross, first one
region of three boxes, let over a hundred of its cells stray into the engine quadrants, because
the placer holds a unit only to the bounding box of its region. The cross became five one-box
regions, after which the item passes.

The chain items were first fooled by the repair step, which buffers the scan nets between a tile
and its neighbour; they now trace through buffers and inverters.

Not checked by this script: timing, taps (sign-off's placement check judges them) and the
functional order of the chains, which the scan shift simulation must cover.

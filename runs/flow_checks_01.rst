Placement stage checks seen to fail
===================================

The placement stage of each level stops on an unconstrained endpoint, on a constraint that
matches nothing and on an unconnected supply. Each check was run once on a spoiled input, on
copies of the tile's build.

=======================================  =============================================  =======
Spoiled input                            What stopped the stage                         Exit
=======================================  =============================================  =======
``set_false_path`` to ``scan_outs*``     the stage log's search for the timer's         make 2
added to the functional constraints      "not found" warnings
output delay taken off ``rst_n_out``     ``check_setup`` after placement                make 2
VDD pin of one cell disconnected         the supply check (pin connections, then the    1
                                         grid of each supply net)
=======================================  =============================================  =======

Lines from the logs::

   [WARNING STA-0366] port 'scan_outs*' not found.
   failed: a constraint matches nothing (build/.../pe_tile/logs/3_place.log)

   Warning: There is 1 unconstrained endpoint. rst_n_out
   Error: place.tcl, 53 constraints leave paths untimed, see .../place_check_setup.txt

   check failed: 1 supply pins are unconnected, such as _1579_/VDD

A failed stage deletes its database (``.DELETE_ON_ERROR``), so the next make runs it again. Before
that rule, the database of the failed constraint check stayed behind and a second make took the
stage for done.

The supply check reads the grid as at the floorplan (``check_power_grid -floorplanning``),
because after global placement the cells are not yet on their rails and the full check reports
every cell as cut off.

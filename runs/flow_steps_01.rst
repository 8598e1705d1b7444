The router's own commands moved behind tools/
=============================================

The layout stages called six of the router's own commands or options by name: the close of
detailed routing and the wiring check (route and final stages of both levels), the tree builder's
skew, slew and no-timing options and the tree balancing (clock-tree stages), placement ahead of
the tree and electrical repair with the ports under case analysis (placement stages), and the
router's extraction rules (clock tree, global and detailed route). Each is now one proc in
``tools/pnr_steps.tcl``, which every stage from placement on sources through ``PNR_STEPS``, and
the stages call the procs by name. Nothing else in ``flow/``, ``scripts/`` or ``constraints/``
names a command or option that OpenROAD lacks: we held every command and option of the Tcl files
there against OpenROAD's own help.

Outputs
-------

Both levels were built from synthesis to GDS at six threads before and after the change (commits
acc8f1d and 1501ae8, ``make THREADS=6 gds-pe_tile gds-pe_array views``). Every stage's DEF and
both final netlists are byte-identical::

   build/pe_tile/2_floorplan.def: OK        build/pe_array/2_floorplan.def: OK
   build/pe_tile/3_place.def: OK            build/pe_array/3_place.def: OK
   build/pe_tile/4_cts.def: OK              build/pe_array/4_cts.def: OK
   build/pe_tile/5_groute.def: OK           build/pe_array/5_groute.def: OK
   build/pe_tile/5_route.def: OK            build/pe_array/5_route.def: OK
   build/pe_tile/6_final.def: OK            build/pe_array/6_final.def: OK
   build/pe_tile/6_final.v: OK              build/pe_array/6_final.v: OK

The run record ``pe_tile_route_01`` named two of the tree builder's options and its balancing
command, and now speaks of the steps instead. The hook that sets the router's sign-off aim was
already in ``tools/``.

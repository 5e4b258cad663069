Repeatability of the layout stages, and placement threads for CI (p01)
======================================================================

Two probes on the saved databases of run r07 and r08 (``build/sbc``), each stage's script run again in a folder of its own from the same input database, with the same scripts and the thread count that the Makefile gives it, and its outputs compared byte for byte with the build's.

Repeatability
-------------

Run r04e's clean rebuild differed from the working build from the tree stage on (its ECO added 383 cells against 384). ``r06-closure.rst`` found the cause in the tree script, which sorted the clock cluster's cells by handle strings that hold heap addresses, and pinned it by sorting on instance names; no stage after the tree had then been run twice from one input. Here each stage from the tree to the finish was run again from the database that ``make`` had saved before it:

.. list-table:: ``/var/cache/sbc-repeat``, against ``build/sbc``
   :header-rows: 1

   * - Stage, script, threads
     - Input
     - Outputs compared
     - Result
   * - tree, ``flow/cts.tcl``, 4
     - ``scan.odb``
     - ``cts_tree.odb``, ``cts.odb``
     - identical
   * - hold, ``flow/hold.tcl`` and ``flow/shift_hold.tcl``, 4
     - ``cts.odb``
     - ``hold_func.odb``, ``hold_func.spef``, ``hold.odb``
     - identical
   * - routing, ``flow/route.tcl``, 12
     - ``hold.odb``
     - ``global_route.odb``, ``route.odb``, ``route_drc.rpt``
     - identical (52 minutes beside the sign-off command's release run)
   * - ECO plans, ``flow/eco_plan.tcl`` in ``func`` and ``shift``, 4
     - ``route.odb``
     - ``eco_plan_func.txt``, ``eco_plan_shift.txt``
     - identical
   * - ECO repair, ``flow/eco.tcl``, 4
     - ``route.odb`` and the plans
     - ``eco_func.odb``
     - identical
   * - ECO shift repair and route, ``flow/eco_route.tcl``, 12
     - ``eco_func.odb``
     - ``eco_placed.odb``, ``eco.odb``, ``eco_drc.rpt``
     - identical (48 minutes after the release run)
   * - eco_fix extraction, ``flow/eco_fix_extract.tcl``, 4
     - ``eco.odb``
     - ``eco_fix_input.spef``
     - identical but for its ``*DATE`` line
   * - eco_fix repair, ``flow/eco_fix.tcl``, 12
     - ``eco.odb`` and the SPEF
     - ``eco_fix_placed.odb``
     - identical
   * - eco_fix detailed route, ``flow/eco_fix_route.tcl``, 12
     - ``eco_fix_placed.odb``
     - ``eco_fix.odb``, ``eco_fix_drc.rpt``
     - identical (48 minutes beside the sign-off command's release run; 39 in r08)
   * - finish, ``flow/finish.tcl``, 4
     - ``eco_fix.odb``
     - ``final.odb``, ``final.def``, ``final.v``
     - identical; the GDS was not written, since the probe's shell lacked ``TMPDIR``, which the Makefile exports

Every stage from the tree to the finish was run twice and none varied, the three detailed routes at 12 threads among them; the finish's GDS was not compared. The stages before the tree were not run again here: r04e's clean rebuild had matched the working build byte for byte through the stitched placement. A rebuild from an empty build folder, which would show the whole chain at once, was not run (about eight hours on this machine).

Placement threads
-----------------

CI is bounded by its layout part, and in it by placement (45 minutes at 4 threads in the clean-clone CI run beside r08's ECO stage). ``flow/place.tcl`` was run from ``pdn.odb`` at 8 threads with each step timed (a wrapper that renames each command to a timed one and sources the script unchanged):

.. list-table:: ``/var/cache/sbc-placeprobe/logs/place8.log``
   :header-rows: 1

   * - Step
     - Time at 8 threads
   * - ``buffer_ports``
     - 8.5 s
   * - ``global_placement`` (timing and routability driven)
     - 1,847.4 s
   * - ``estimate_parasitics``, ``repair_design``
     - 9.4 s, 36.0 s
   * - ``detailed_placement``, ``optimize_mirroring``, ``check_placement``
     - 8.5 s
   * - whole session
     - 32 min 17 s, 141% of one core on average, 2.0 GB

Global placement is nearly all of it, and at 8 threads it used less than one and a half cores: more threads do not shorten CI's placement in any useful way (r07's placement at 4 threads took 41 minutes beside other work). The database differs from the 4-thread one, with the same worst slack (+46.28 ps) and area (22,007 um\ :sup:`2`). The Makefile keeps placement at 4 threads.

Two more sessions at 4 threads, each with one of global placement's options dropped, show where its time goes:

.. list-table:: ``/var/cache/sbc-placeprobe/logs/place_notd.log``, ``place_nord.log``
   :header-rows: 1

   * - Global placement
     - Its time
     - Worst setup slack after ``repair_design``
   * - timing and routability driven (the flow)
     - 1,847 s at 8 threads
     - +46.28 ps
   * - routability driven only
     - 329 s
     - −879.4 ps, TNS −981 ns
   * - timing driven only
     - 1,742 s
     - +71.5 ps

Timing-driven placement costs about 24 of its 30 minutes, and without it the placement misses the clock by 879 ps, so the flow keeps it; routability driving costs under 2 minutes.

What bounds CI
--------------

The last landing's CI run passed in 3,512 s (59 minutes). Its two parts run side by side (``make -j 5 ci``). The function checks are bound by the mutants, 2,247 s at ``-j 8`` (about 300 core-minutes); the layout part is bound by one mostly serial chain, synthesis 5 minutes, floorplan and grid 4, placement 32 to 45, stitching 8 and its checks 9. Either part alone is over the aim of 20 minutes, the layout chain by its timing-driven global placement, the mutants by their count times the bench's length. Neither has been cut: cutting the mutants or the bench's runs would weaken a check, and a CI placement without timing or routability driving would check a layout that the flow does not build. The aim of 20 minutes stays unmet.

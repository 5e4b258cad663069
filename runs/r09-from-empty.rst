Sign-off from an empty build folder (r09)
=========================================

Run r09 is the whole flow built by ``make`` from an empty build folder on a replaced machine, then the whole sign-off. It changes no design file: its layout is run r08's flow, and it was made to show that ``make signoff`` in a clean checkout reproduces run r08 without any database kept from an earlier run.

What was run
------------

In a clean clone, with ``build`` a link to a new, empty folder under ``/var/cache``:

1. ``make -j 3 finish`` at commit b03ad5b, 11:30 to 13:23 UTC, 113 minutes: synthesis 2, floorplan and grid 2, placement 18, stitching 2, tree 4, hold repair 2, routing 22 at 12 threads, the ECO 28 and the ``eco_fix`` stage 25, the finish 8 with its GDS (times read from the databases' dates and the console).
2. ``make -j 5 views`` with the early views of ``runs/p02-views-early.rst``, then commit 75927ec, whose flow before the views is the same in content as b03ad5b's; the clone was brought to 75927ec.
3. ``make -j 3 signoff SIGNOFF_J=10`` at 75927ec in the same folder, 14:27 to 15:46 UTC. Every stage's input stamp matched, so ``make`` rebuilt nothing and went straight to the sign-off command (4,112 s at ``-j 10``), ``make own-checks`` and ``make check-views``. The target returned 0.

Result
------

The sign-off command gave ``SIGNOFF PASS sbc: 29 passed; not applicable: frozen, antenna, levels, faults, record`` (console in ``r09-signoff.txt``). Its ``rebuilt`` check passed 9 of 9: the LEF and the four Liberty models built here are equal, byte for byte, to the ones committed from run r08, and the four new early views to the ones committed with them. ``--record`` wrote ``runs/signoff.csv`` equal to the committed file from r08, all 14 figures: bank rate 499.94 MS/s, 145,643 cells after synthesis, die 44,259.7 um2, setup slack +31.497 ps, hold slack +5.919 ps, wire 698,396 um, power 82.2446 mW.

The flow's own reports equal r08's: after the ``eco_fix`` stage, ``func`` setup +31.5 ps at SS and +193.6 at FF, hold +33.9 and +9.9; ``shift`` hold +19.2 and +5.9. The project's own checks (``make own-checks``) passed with r08's figures: floorplan check all targets met (aspect 1.600, 51.6% starting utilization, SLVT 20.7% of 156,255 cells, M7 33.1% reserved in 43 stripes, eight chains of 2,032 x 7 and 2,031); at SS div2_clk 349.5 / 377.1 ps and div4_clk 310.1 / 324.0 mean / latest, skew 40.1 and 22.7 ps; clock checks passed at SS and FF; ``SCAN SHIFT PASS``, ``RESET X PASS``, divider phase PASS (596 resets, div2 and div4 rise together one core cycle after every release). ``make check-views`` passed, with the hold paths of ``runs/p02-views-early.rst``.

Not run
-------

The sign-off command's release run (``--release``) was not repeated at 75927ec; its last run is r08's at bdf66e2 (``r08-release.txt``). CI was not timed again here.

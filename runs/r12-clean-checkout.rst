Release 1.1 from a clean checkout (r12)
=======================================

A clean clone of commit bba9f59 with an empty build folder ran ``make finish`` in 133 minutes (07:40 to 09:53). Commit 7cfe141 then changed only ``flow/views.tcl``, ``flow/views.mk``, ``scripts/check_views.py``, ``tests/views_damaged/run.sh``, the committed Liberty views and documents (``p04-views-anchored.rst``), so the clone was moved to it and ``make -j 5 signoff SIGNOFF_J=8`` redid the views alone, then ran the whole sign-off with ``--record``, ``make own-checks`` and ``make check-views``, in 106 minutes. ``make`` exited 0.

The layout is r11's. The final DEF and netlist have the same MD5 sums as those of r11 built in the project's own checkout, and klayout's ``LayoutDiff`` found the two GDS files equal. Synthesis statistics and the placement log's figures agree too.

Results
-------

- Sign-off, ``--record`` (``r12-signoff.txt``): SIGNOFF PASS, 29 pass, frozen, antenna, levels, faults and record not applicable, nothing pending. ``power_mw`` 63.371, setup +5.6 ps at SS, hold +7.4 ps at FF. It wrote ``runs/signoff.csv`` with no change.
- Own checks: floorplan (all targets met, 16,255 of 16,255 scan flops on a chain), the clock script at SS and FF (core_clk latest 331.6 ps, core to div2 crossing skew 75.8 ps at SS and 48.4 ps at FF), the scan shift simulation, the four-state reset and the divider phase simulation (596 resets). All passed.
- Views' read-back: ``check_views: pass``.
- Release run: ``signoff run signoff/sbc.toml --release --out build/signoff/release -j 6`` on the same layout in the project's own checkout at 7cfe141 (``r11-release.txt``) gave SIGNOFF PASS in 68 minutes. 30 checks pass, frozen, antenna, levels and faults are not applicable, nothing is open, and ``record`` held all 16 items equal to ``runs/signoff.csv``. Mutants were 30 of 30 and 20 of 20 caught by the locked bench (one set aside by rule, a gate's test enable in scan mode only). Coverage was 95.79% of lines and 93.55% of branches.

Not done here
-------------

The damaged-views test (``make check-views-damaged``) ran in the project's own checkout at the views of 7cfe141, not in the clone. It failed each of the seven damaged views, with no other failure. CI on this commit was not timed in this run.

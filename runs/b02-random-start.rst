Bench from random and all-ones starts
=====================================

The gate-level check will start every register from random values and from all ones, so the RTL bench was run that way too (``+verilator+rand+reset+2`` and ``+1``). From all ones the workload failed at once:

::

    BENCH FAIL workload at 277.4 ns: ACTIVE_SET is not 0 after the first reset
    BENCH FAIL workload at 19702.4 ns: STATUS reads 00000400, 00000402 expected in 00000707

Cause
-----

At power-up the dividers can start in their hold state, so div2 and div4 clock their own reset only after the core reset ends. For the first few core cycles the core then saw ``config_valid`` and ``config_active_set`` left over from power-up, took a configuration that was never sent, and restored coefficient set 1. A probe of the hclk side showed the copy following it. A status transfer offered by the not yet reset div2 side could also be taken in the first hclk cycles after ``hresetn``.

Fix
---

The core takes ``config_valid`` only after it has seen it low since its reset, the active-set status reads 0 while the core is in reset and until it is configured, and the hclk side takes status only once it has settled after ``hresetn`` (16 cycles). The workload then passed from zeros, from all ones and from two random starts.

.. list-table::
   :header-rows: 1

   * - Start
     - before
     - after
   * - zeros
     - pass
     - pass
   * - all ones
     - fail
     - pass
   * - random, seeds 1 and 2
     - pass, fail
     - pass, pass

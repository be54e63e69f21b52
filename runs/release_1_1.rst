Release 1.1: folded lane, new outlines and sign-off
===================================================

Release 1.1 is the lane of release 1.0 with four units folded (``doc/spec.rst``, section Folded units, and ``runs/area_recovery.rst``). The RTL was frozen for the derivative at commit ``0fe8d4e``. The floorplan scripts sized the new outlines from the lane's synthesized area of 9,732.8 um2: the lane is 139.968 x 222.480 um (31,140.1 um2, against 33,847.1 um2) and the cluster 597.888 x 490.320 um (293,156.5 um2, against 316,645.1 um2). The bump map and the lane feeds were generated again for them (``fc2cd22``), and the sign-off configurations give the new areas as goals.

Measured later: the cluster's 220.6 and 218.5 cycles per block in this record are single windows of the 30-block workload of the time, and its workload power averages whole runs, table loads included. The locked 128-block workload gives 224.0 cycles per block on the RTL of every release from 1.0 to 1.3 (cluster bench, its expected ID set to each release's), and the power over the runs' steady windows is in ``runs/steady_window.rst``.

First clean run
---------------

``make signoff`` was started from a fresh clone of commit ``f891255`` with an empty build folder, 8 threads and ``SIGNOFF_RECORD=1``. Both levels were built in 3.4 minutes. The lane's whole run ended SIGNOFF FAIL on one item of its own configuration::

    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 31140 (at most 31140)
    SIGNOFF FAIL rdo_lane (not signed off): 27 passed; failed: goals

The goal had been written as 31,140 um2 from a rounded product, while the die is 31,140.08 um2. Every other check passed, among them setup +61.9 ps at SS, hold +7.2 ps at FF, 54.16 mW on the workload and 0.402% of drop at 1.25 times that power. The top's ``levels`` check needs a passing whole run of the lane, so the run was stopped during the cluster's sign-off. The goal is 31,141 um2 from commit ``3d4ff43``, and nothing else changed.

Clean run
---------

``make signoff`` was run again from a fresh clone of commit ``3d4ff43`` with an empty build folder, 8 threads and ``SIGNOFF_RECORD=1``, which wrote ``runs/signoff.csv``. It took 5,350 s, and 19 of its 20 steps pass. The twentieth is the cluster's sign-off, which ends SIGNOFF OPEN with only its ``drc`` row open, the ``tool:`` row of ``signoff/pending``::

    SIGNOFF PASS rdo_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  drc          3 of 4 items passed, 3615 s
            fail rule/M4.W.3: 32722 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
            note: the deck ran on 600 of the die's 3000 windows; --seed draws others
    SIGNOFF OPEN rdo_cluster (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  drc_macros: all 32722 markers of M4.W.3 lie over the 56 SRAMs inside the lanes
    19 passed, 1 failed in 5350 s

The layout is that of the first run at ``f891255``, line for line in every layout log.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``db1b12f``)
     - Release 1.1 (``3d4ff43``)
   * - Lane cells at synthesis (sign-off size), registers
     - 75,523, 16,965
     - 66,641, 15,369
   * - Lane standard-cell area at synthesis, routed
     - 11,012 um2, 13,036 um2
     - 9,733 um2, 11,622 um2
   * - Lane die, routed utilization
     - 146.448 x 231.120 um (33,847 um2), 54.24%
     - 139.968 x 222.480 um (31,140 um2), 54.30%
   * - Cluster die
     - 623.808 x 507.600 um (316,645 um2)
     - 597.888 x 490.320 um (293,156 um2)
   * - Flat cluster placed cells
     - 696,943
     - 626,419
   * - Lane setup at SS, hold at FF (sign-off)
     - +45.3 ps, +6.9 ps
     - +61.9 ps, +7.2 ps
   * - Top setup at SS, hold at FF (sign-off)
     - +141.8 ps, +6.8 ps
     - +144.3 ps, +7.3 ps
   * - Flat cluster, router's timer: func SS setup, func FF hold, shift FF hold
     - +45.14 ps, +3.13 ps, +4.26 ps
     - +61.79 ps, +7.24 ps, +7.24 ps
   * - Clock insertion, skew (flat, SS)
     - 490.2 ps, 81.4 ps
     - 467.7 ps, 79.3 ps
   * - Power on the workload at SS, lane and cluster
     - 55.93 mW, 456.17 mW
     - 54.16 mW, 441.91 mW
   * - Lane drop at 1.25 times, worst of eight placements
     - 0.373%
     - 0.402%
   * - Top drop at 1.25 times (limit 2.375%)
     - 2.156%
     - 2.307%
   * - Worst stacked drop at 1.25 times (limit 3%)
     - VSS 2.526% at ``u_lane_1``
     - VSS 2.710% at ``u_lane_4``
   * - Cycles per candidate (lane), per block (cluster), per 4x4 block (stream)
     - 256, 220.6, 61.4
     - 256, 218.5, 69.5
   * - SLVT share, lane and top
     - 4.0%, 5.6%
     - 4.6%, 3.6%
   * - Top DRC, M4.W.3 markers over the lanes' SRAMs
     - 40,084 on 643 of 3,213 windows
     - 32,722 on 600 of 3,000 windows

The lane uses less power, but on a smaller die, so the top's grid carries nearly the same current on fewer and shorter straps. The top's drop at 1.25 times the power rose from 2.156% to 2.307%, 0.068 points under its limit, and the worst stacked drop from 2.526% to 2.710%, 0.290 points under 3%. The top's worst point moved from ``u_lane_1`` to ``u_lane_4`` (75.062, 117.72).

The cluster's mutation check passes its bars (26 of 30 caught over all modules, 17 of 20 in control logic), with survivors 12, 24, 26, 30, 98, 107 and 109. 24 and 30 lie in folded units and are caught by the unit fold benches. ``tests/README.rst`` (Known misses) gives each one. The lane's check leaves 3 and 19, the faults that release 1.0 numbered 3 and 18.

The flat timing in OpenSTA was added to ``make signoff`` after this run, and was run by hand on its build: func SS setup +61.86 ps, func FF hold +7.23 ps, shift FF hold +7.23 ps, within 0.7 ps of the router's timer (``runs/flat_timing_sta.rst``, section Release 1.1). Not run here: further DRC seeds on release 1.1, which ``runs/drc_coverage.rst`` gives for release 1.0's build.

Figures
-------

Release 1.1's figures as the README of releases 1.1 and 1.2 gave them, from the clean run above. ``runs/release_1_2.rst`` (section Figures of releases 1.1 and 1.2) sets them beside release 1.2's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``3d4ff43``)
   * - Sign-off verdicts
     - lane PASS, cluster OPEN (DRC row)
   * - Spare cells: lane, top (groups)
     - none
   * - Lane cells routed, routed utilization
     - 74,951, 54.30%
   * - Top cells routed
     - 26,811
   * - Worst setup at SS: lane, top, flat in OpenSTA (router's timer)
     - +61.9, +144.3, +61.9 ps (+61.8)
   * - Worst hold at FF: lane, top, flat in OpenSTA (router's timer)
     - +7.2, +7.3, +7.2 ps (+7.2)
   * - Negative arc delays in the flat SDF, func at SS and FF: router's timer, OpenSTA
     - 100 and 104, none (release 1.0's layout)
   * - Power on the workload at SS, lane and cluster
     - 54.16 mW, 441.91 mW
   * - Worst drop at 1.25 times the power: lane, top, stacked at a placement
     - 0.402%, 2.307%, 2.710% (VSS, ``u_lane_4``)
   * - Cycles per 8x8 candidate (lane), per block (cluster), per 4x4 block (stream)
     - 256, 218.5, 69.5

CI
--

``.ci/run`` was run on a fresh clone of commit ``53477a5`` with an empty ``HOME`` and build folder. All 13 steps passed in 1,015 s, the cluster's mutation check being the longest (1,015 s on 8 threads, beside the lane's steps)::

    PASS  stream_bench (17 s)
    PASS  fold_benches (0 s)
    PASS  fold_bench_faults (0 s)
    PASS  signoff_rdo_cluster (1015 s)
    13 passed, 0 failed in 1015 s

A second run on a fresh clone of ``f4a1769``, which adds the flat timing in OpenSTA, passed all 13 steps in 1,018 s.

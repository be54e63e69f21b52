Sustained workload and power window on release 1.3's layout
=============================================================

Release 1.3's RTL, constraints, floorplan and flow are unchanged. Three checks now judge what the requirements ask:

* The cluster bench's ``workload`` run holds 128 blocks in place of 30, and its ``FIGURE cycles_per_block`` is the mean of eight windows of 88 cost records (eleven periods of eight blocks) that start at records 24 to 31. Its ``steady_from_ns`` and ``steady_to_ns`` are records 24 and 119. ``tests/gen_cases.py`` writes the 128-block case.
* The ``[power]`` settings of both levels take the power between the workload run's own ``steady_from_ns`` and ``steady_to_ns``, so table loads and the drain are left out. The lane bench's ``steady_to_ns`` is report ``job_count - 5``.
* The pending DRC row of the cluster is keyed ``rdo_cluster:drc:rule/M4.W.3``, the rule that its reason and ``make check-drc-macros`` cover. A marker of any other rule now fails the cluster.

``make signoff`` also counts its own step lines (24) in place of a fixed 23.

The figures below come from one run of ``SIGNOFF_RECORD=1 make signoff`` from a fresh clone of ``d637b6a`` with an empty build folder and 8 threads, started at 09:22 on 23 December on the machine's clock and ended 7,975 s later.

Verdicts
--------

::

    PASS  build_lane_and_top_netlist (84 s)
    PASS  build_top (70 s)
    PASS  supply_sources (2 s)
    PASS  signoff_rdo_lane (894 s)
    PASS  lane_ir (1163 s)
    FAIL  signoff_rdo_cluster (3390 s)
          SIGNOFF OPEN rdo_cluster (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  drc_macros (3 s)
    PASS  sram_clock_slew (107 s)
    ...   (slvt, utilization, views, power scripts, reset and scan simulations: all PASS)
    PASS  flat_timing (251 s)
    PASS  flat_timing_sta (2242 s)
    PASS  negative_arcs (286 s)
    PASS  flat_clock (45 s)
    PASS  power_breakdown (281 s)
    PASS  views (26 s)
    PASS  ir_reports (5 s)
    23 passed, 1 failed in 7975 s

The lane ends SIGNOFF PASS (28 checks). The cluster ends SIGNOFF OPEN on ``drc`` item ``rule/M4.W.3`` alone, the ``tool:`` row, tried again with the same cause: 33,761 markers, all over the 56 SRAMs inside the lanes (``make check-drc-macros`` passes, and fails its fault run with a marker in the spine). No other judged rule fails at the top; the command leaves out 1,188,672 markers in 16 rules that stock blocks break too. The script counts only SIGNOFF PASS, so the cluster's step counts as failed.

The run wrote ``runs/signoff.csv`` again. Only the figures that the new workload and window move changed: the cluster's ``bench_cycles_per_block`` (218.5 to 224), its ``bench_steady_from_ns`` and ``bench_steady_to_ns``, the lane's ``bench_steady_to_ns`` (16,576.2 to 15,296.2 ns), both ``power_mw`` and both ``ir_drop_at_peak_pct``. Cell counts, areas, wire length, slack and exceptions equal release 1.3's run at ``2cc25f1``, and the layout pictures drawn from this build equal the committed ones byte for byte.

Throughput
----------

The cluster's workload prints ``FIGURE cycles_per_block 224.0`` and passes, the lane's ``cycles_per_candidate 256.0``. At ``MAC_COLUMNS = 2`` eight lanes at 256 cycles a candidate give one block of seven candidates every 224 cycles at best, so the cluster runs at its floor with every lane busy and has no margin.

The same bench and cases, with the expected ID set to each release's, were run on the RTL of each release (cluster bench, 23 December): release 1.0 (``9ed57e7``, the RTL of ``db1b12f``), 1.1 (``3d4ff43``), 1.2's base (``35b156b``) and 1.3 (``2cc25f1``) each print 224.0. The older RTLs fail the ``directed`` run, which checks the saturation flag that they lack; that run is not part of the figure. The 218.5 and 220.6 of the earlier records were single windows of the 30-block workload.

Workload power
--------------

Both levels' power now covers the steady part of the workload run alone. The lane's window is 9,216.2 to 15,296.2 ns of its run's 16,655.6 ns (4,864 cycles). The cluster's power run counts from 18,933.8 to 45,568.8 ns of its 47,932.8 ns, as its own figures give them; the RTL bench gives the same length of window 1,145 ns earlier. The cluster counts each lane at its own run's 35.81 mW, as before.

.. list-table:: Workload power at SS (mW), ``make power-breakdown``
   :header-rows: 1

   * - Group
     - Release 1.3, whole run (``2cc25f1``)
     - Steady window (``d637b6a``)
   * - Lane: SRAM Liberty energy (estimate)
     - 3.712
     - 4.539
   * - Lane: SRAM fixed figures
     - 12.800
     - 12.800
   * - Lane: clock network
     - 12.664
     - 12.947
   * - Lane: register data
     - 0.975
     - 1.323
   * - Lane: combinational
     - 2.957
     - 4.197
   * - Lane: spare gates and ties
     - 0.005
     - 0.005
   * - Lane, total
     - 33.112
     - 35.812
   * - Top's own cells
     - 8.771
     - 9.027 (clock network 7.725, register data 0.308, combinational 0.991, spares 0.002)
   * - Cluster
     - 273.67
     - 295.52

The cluster's power goal of 396.9 mW (release 1.3's target) passes with 101.4 mW to spare. Without the SRAM Liberty energy row, an estimate from the SRAMs' typical-only views, the lane reads 31.273 mW and the cluster 259.2 mW. The lane's logic draws 1.9 mW more in the window than over the whole run, most of it in combinational logic and register data.

Drop
----

.. list-table:: Static drop at SS (``make lane-ir``, sign-off ``ir``, ``make ir-reports``)
   :header-rows: 1

   * - Item
     - Limit at 1.25 times the power
     - Release 1.3, whole run
     - Steady window
   * - Lane, each of the eight placements, worst rail
     - 0.625%
     - 0.483%
     - VDD 0.387% at the workload's power, 0.484% at 1.25 times it (at all eight placements within 0.001 points)
   * - Top
     - 2.375%
     - 1.413%
     - VSS 1.222% at the workload's power, 1.528% at 1.25 times it; VDD 1.039%, 1.298%
   * - Stacked at a placement
     - 3%
     - VSS 1.881% at ``u_lane_4``, VDD 1.684% at ``u_lane_0``
     - VSS 1.996% at ``u_lane_4``, VDD 1.782% at ``u_lane_0`` (1.004 points to spare)

Every drop limit holds. The lane's worst point is the leaf buffer ``clkbuf_leaf_11_clk`` near the port band, whose current the clock sets, so the lane's drop barely moves with the window. The top's drop follows the lanes' current, about 8% higher.

Other checks
------------

Equal to release 1.3's run at ``2cc25f1``: lane setup +42.3 ps and hold +6.8 ps, top +118.9 and +6.75 ps; flat timing +41.86 / +6.75 ps in the router's timer and +42.28 / +6.75 ps in OpenSTA; flat clock insertion 489.4 ps and skew 74.2 ps; 64 negative arc delays in the router's SDF (two XNOR2x1 instances in each lane) and none in OpenSTA's; views of both levels pass their check; SRAM clock slew 54.7 ps at TT at worst; SLVT 4.0% (lane) and 3.3% (top); lane utilization 54.33%.

The cluster's bench, coverage, mutation and gate-level checks ran on the 128-block workload. ``gatesim`` passed 24 of 24 runs in 545 s, inside the configuration's patience of 3. Coverage is 100.0% of lines and 99.2% of branches at the cluster by its own bench. The mutation check took 1,678 s and caught 90.0% of the whole draw and 85.0% of the control draw; its survivors are 12, 27, 97, 106 and 108 as in release 1.3, and the lane's 3 and 20. Mutant 27 (``hold_final`` never set in ``u_lane_3``) still gives 224.0 cycles per block on the new workload (the check's own bench with ``+signoff_mutant=27``), so the longer workload does not catch it.

CI
--

``.ci/run`` on a fresh clone of ``a7c0d3d`` (the commits after ``d637b6a`` up to it change documents only), with an empty build folder and an empty ``HOME``, alone on the machine: 14 of 14 steps pass in 924 s. The cluster's lock, design, bench, coverage and mutant checks took 924 s on 8 threads, the lane's 195 s on 4; release 1.3's CI took 909 s in all.

Release 1.3: saturation flag in the RTL and gated SRAM clocks
=============================================================

Release 1.3 holds release 1.2's saturation flag in the RTL, the locked testbench and the model, and gates the clock pins of the lane's SRAMs (``runs/power_recovery.rst``). Its figures come from one run of ``SIGNOFF_RECORD=1 make signoff`` from a fresh clone of commit ``2cc25f1`` with an empty build folder and 8 threads, started at 21:15 on 22 December on the machine's clock and ended 8,833 s later. The run wrote ``runs/signoff.csv`` again, and it came out byte for byte as committed.

Measured later: the cluster's 218.5 cycles per block in this record is a single window of the 30-block workload of the time, and its workload power averages whole runs, table loads included. The locked 128-block workload gives 224.0 cycles per block on the RTL of every release from 1.0 to 1.3 (cluster bench, its expected ID set to each release's), and the power over the runs' steady windows is in ``runs/steady_window.rst``.

A first release run, from a fresh clone of ``265fd2a``, ended all 23 steps with the same verdicts, but its build folder was lost before its last five steps (negative arc delays, flat clock, power breakdown, views, drop reports) were recorded. Every figure that both runs report is equal: slack, power, drop, cell counts, utilization, DRC markers, mutant survivors, flat timing and flat clock. The commits between the two change the SRAM clock proof and its equivalence proof, the slew check, CI's entry script, the stream bench's expected ID, a fault run of the floorplan check, a stop of the lane's clock hook on an unconnected SRAM clock pin, which this layout never reaches, and documents. The layout pictures drawn from this run's build equal the committed ones byte for byte.

Verdicts
--------

::

    PASS  build_lane_and_top_netlist (114 s)
    PASS  build_top (95 s)
    PASS  supply_sources (3 s)
    PASS  signoff_rdo_lane (1189 s)
    SIGNOFF PASS rdo_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  lane_ir (1456 s)
    FAIL  signoff_rdo_cluster (3715 s)
    OPEN  drc          3 of 4 items passed, 3709 s
            fail rule/M4.W.3: 33761 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
            note: the deck ran on 600 of the die's 3000 windows; --seed draws others
    SIGNOFF OPEN rdo_cluster (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  drc_macros (4 s)
    PASS  slvt_lane, slvt_top, utilization_lane, views_lane, power_scripts
    PASS  reset_rtl, reset_netlists, scan_lane, scan_top
    PASS  flat_timing (280 s)
    PASS  flat_timing_sta (2423 s)
    PASS  negative_arcs (325 s)
    PASS  flat_clock (47 s)
    PASS  power_breakdown (309 s)
    PASS  views (33 s)
    PASS  ir_reports (5 s)
    22 passed, 1 failed in 8833 s

The lane is signed off. The cluster ends SIGNOFF OPEN on its DRC row alone, the ``tool:`` row of ``signoff/pending``, which was tried again in this run with the same cause. ``make check-drc-macros`` stands in and passes (all 33,761 markers lie over the 56 SRAMs inside the lanes), and fails its fault run with a marker in the spine. The script counts only SIGNOFF PASS, so the cluster's step is reported as failed. Every other step passed.

The first run at ``265fd2a`` took longer (its lane sign-off 2,098 s, the top's 7,468 s, the flat timing in OpenSTA 5,080 s), while it shared the machine with CI and with other runs of the project's checks.

``make sram-clock-slew``, a step of ``make signoff`` from ``6388aff`` on, is not among this run's 23 steps. It was run on this run's build with the script of ``6388aff`` and passed, with both fault runs failing as they must (section The SRAM clock gates).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (``35b156b``, revised top)
     - Release 1.3 (``2cc25f1``)
   * - Power on the workload at SS: lane, cluster
     - 54.02 mW, 441.04 mW
     - 33.11 mW, 273.67 mW (goal 396.9 mW)
   * - Worst setup at SS: lane, top, flat in the router's timer
     - +54.8, +91.5, +54.75 ps
     - +42.3, +118.9, +41.86 ps
   * - Worst hold at FF: lane, top, flat in the router's timer
     - +6.8, +7.1, +5.34 ps
     - +6.8, +6.75, +6.75 ps
   * - Flat in OpenSTA: setup at SS, hold at FF (func)
     - +54.81, +6.83 ps
     - +42.28, +6.75 ps
   * - Clock insertion and skew, flat
     - 485.4 ps, 78.5 ps
     - 489.4 ps, 74.2 ps
   * - Lane's mean register arrival at SS (its views)
     - 213.4 ps
     - 230.6 ps
   * - Drop at 1.25 times the power: lane (worst of eight placements), top, stacked
     - 0.437%, 2.302%, VSS 2.648%
     - 0.483%, 1.413%, VSS 1.881% at ``u_lane_4``, VDD 1.684% at ``u_lane_0``
   * - Lane: cells placed, routed utilization, SLVT
     - 75,235, 54.49%, 4.6%
     - 74,773, 54.33%, 4.0%
   * - Top: cells placed, SLVT
     - 27,274, 4.2%
     - 27,785, 3.3%
   * - Lane die
     - 31,140 um2
     - 31,140 um2 (core frozen at 135.648 x 218.160 um)
   * - Cycles per 8x8 candidate (lane), per block (cluster)
     - 256, 218.5
     - 256, 218.5
   * - DRC markers of the top (M4.W.3, 600 of 3,000 windows)
     - 32,624
     - 33,761

The lane's setup fell by 12.5 ps and its mean register arrival rose by 17.2 ps. The clock root buffer now stands halfway between the clock pin and its load (``runs/power_recovery.rst``, Tries of measure 1), and we did not separate that from the gates' own share.

The drop fell with the power. The lane's worst point is the leaf buffer ``clkbuf_leaf_11_clk`` near the port band (0.386% on VDD at the workload's power), the same at all eight placements within 0.0002 points. The top's grid now carries 62% of release 1.2's current.

The top's own clock budget
--------------------------

The top's tree hook measures its registers against the lanes' mean register arrival, the lane clock pins' mean plus the 230.6 ps that the lane's slow view gives. On the routed top it reports the budget of ``doc/physical.rst`` (section Clock) as missed at SS, where release 1.2 met it. Timing in both timers and the flat clock check pass with it::

    after the tree   lane registers at 435.4 ps; 6611 top registers 438.2 to 447.9 ps, mean 445.0, 0 more than 15 ps away
    routed           lane registers at 429.0 ps; 6611 top registers 424.6 to 446.1 ps, mean 438.0, 170 more than 15 ps away

Two things add up. The hook balances each column's chain in whole stages of 18.8 to 19.5 ps, and after the tree the top's registers sat 9.6 ps after the lanes' mean (column 2's chain went from 10 stages to 4, the others to 7). Routing then moved the lane clock pins 6.4 ps earlier (196.7 to 200.0 ps against 204.4 to 205.2 after the tree) and spread the top's registers from 9.7 to 21.5 ps. A step finer than one stage, such as a smaller buffer as the chain's last stage, would centre the top's registers on the lanes' mean; it was not tried in this release.

Negative arc delays
-------------------

The router's timer writes 64 negative arc delays in its SDF of the flat cluster at each corner, in 16 instances of ``XNOR2x1`` (LVT and SLVT), ``_119101_`` and ``_118353_`` in every lane, each from an input to ``Y`` with the other input low (worst -7.7 ps at SS, where OpenSTA gives the same arc +8.1 ps). OpenSTA writes none in 21,934,498 arc delays. Release 1.2's SDFs had none in either timer. Both timers' flat slack agrees within 0.42 ps at SS and exactly at FF, and the negative arcs were not traced further.

Power breakdown
---------------

``make power-breakdown`` on this run's whole sign-off runs; the groups add up to each run's ``power_mw`` (33.112 and 273.669 mW), and the split fails its fault run. Release 1.2's breakdown and the before-and-after table are in ``runs/power_recovery.rst``.

.. list-table:: Release 1.3, mW at SS on the workload
   :header-rows: 1

   * - Group
     - Lane
     - Top's own cells
   * - SRAM Liberty energy (estimate)
     - 3.712
     - none
   * - SRAM fixed figures
     - 12.800
     - none
   * - clock network: register clock pins, tree buffers, spare flops, clock gates
     - 8.633, 3.968, 0.043, 0.020 (12.664)
     - 5.169, 2.605, 0.022, none (7.796)
   * - register data
     - 0.975
     - 0.228
   * - combinational
     - 2.957
     - 0.744
   * - spare gates and ties
     - 0.005
     - 0.002
   * - total
     - 33.112
     - 8.771 (cluster 273.669 with 8 x 33.112)

The SRAM clock gates are open in 3.8% to 30.4% of cycles (tile read and write ports), 21.1% and 18.3% (kernels) and 12.7% (result), the same as the enable duties. The quantizer's eight gates are unchanged.

Hand-off views
--------------

``make views`` wrote 11 views of each level and passed its check, which fails on a lane folder without its SPEF. The timing views are ordered by corner, each written in a session of its own: the lane's clock-to-output medians are 347.6, 254.9 and 201.8 ps at SS, TT and FF, the cluster's 593.3, 442.6 and 357.8 ps. ``make ir-reports`` wrote the drop reports of all eight placements and the top, and the stacked drop (figures above).

Mutation and coverage
---------------------

Both levels' mutation checks passed their bars on the changed RTL. The cluster's draw caught 90.0% of the whole draw and 85.0% of the control draw by the design's own bench. Its survivors are 12, 27, 97, 106 and 108, and the lane's 3 and 20: release 1.2's faults under new numbers, each with its reason in ``tests/README.rst`` (Known misses). No fault in the new clock gate module or the wrappers' gates survived. Line coverage is 100% by the design's own bench at both levels.

The SRAM clock gates
--------------------

``make prove-macro-gates`` (``tests/formal/README.rst``) proved at ``c01edd0`` that each SRAM pin rises with its enable high exactly where ``clk`` would, for all 11 pins, and each broken gate failed it. From ``22d2149`` it also proves each gated wrapper equal to an ungated copy made from it, in read data and in every memory word, and a broken gate fails that too. The sign-off equivalence check compared both netlists with the RTL and passed. The locked benches passed on the RTL and at gate level at both levels (lane 9 and 12 items, cluster 16 and 24).

``make sram-clock-slew`` on this run's lane, with the script of ``6388aff``, reads 54.7 ps at TT at worst (``u_fwd_tile_1``, ``rclk``) against the 60 ps that the sign-off command holds register clock pins to. Its first release at ``e02536c`` also read 77.3 ps at SS, where that limit does not apply. It fails on a net loaded with 200 fF (318.9 ps), and from ``6388aff`` also on the gates' clock nets without parasitics.

CI
--

``.ci/run`` passed all 14 steps in 909 s on ``2cc25f1`` from a fresh clone with an empty build folder and an empty ``HOME``, beside this release run, with the gates' equivalence proof in its ``macro_gates`` step. Before it, it passed in 1,552 s on ``dfca088``, beside the first release run's flat timing. Its first run, on ``b238e0a``, failed two steps: the stream bench still expected release 1.1's ID 0x5244_4F01, and the floorplan check's fault run moved the first instance under ``u_result``, which is now the SRAM's clock gate, so the check passed the moved copy. ``dfca088`` fixed both: the bench expects 0x5244_4F02, and the fault run names ``u_result.u_macro``.

Not run or not checked
----------------------

- No ATPG run was made (``doc/integration.rst``, Scan and test mode).
- Measures 2 and 3 of the power plan were not taken.
- The mutant survivors argued equivalent were not applied by hand again; faults 27 and 97 were (``tests/README.rst``, Known misses).
- The top's own clock budget is missed on the routed top (section The top's own clock budget).
- The router's negative arc delays were not traced (section Negative arc delays).
- ``make sram-clock-slew`` ran on this run's build, not as a step of it.

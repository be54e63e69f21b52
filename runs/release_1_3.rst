Release 1.3: saturation flag in the RTL and gated SRAM clocks
=============================================================

Release 1.3 holds release 1.2's saturation flag in the RTL, the locked testbench and the model, and gates the clock pins of the lane's SRAMs (``runs/power_recovery.rst``). Its figures come from one run of ``SIGNOFF_RECORD=1 make signoff`` from a fresh clone of commit ``265fd2a`` with an empty build folder and 8 threads, started at 14:21 on the machine's clock. The run renewed ``runs/signoff.csv``.

Verdicts
--------

::

    PASS  build_lane_and_top_netlist (227 s)
    PASS  build_top (172 s)
    PASS  signoff_rdo_lane (2098 s)
    SIGNOFF PASS rdo_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  drc          3 of 4 items passed, 7457 s
            fail rule/M4.W.3: 33761 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    SIGNOFF OPEN rdo_cluster (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  drc_macros: all 33761 markers of M4.W.3 lie over the 56 SRAMs inside the lanes
    PASS  lane_ir (2806 s)

The lane is signed off. The cluster ends SIGNOFF OPEN on its DRC row alone, the ``tool:`` row of ``signoff/pending``, which was tried again in this run with the same cause. ``make check-drc-macros`` stands in and passes, and fails its fault run with a marker in the spine. The script counts only SIGNOFF PASS, so the cluster's step is reported as failed. At 18:55 the run had passed its first 17 steps (builds, supply sources, the lane's sign-off and its drop at all eight placements, the DRC stand-in, SLVT, utilization, the lane's views, the power scripts, the reset and scan simulations and the flat timing in the router's timer) and was in the flat timing in OpenSTA, whose func runs at SS and FF and shift run at SS had passed. Its last steps (negative arc delays, flat clock, power breakdown, views, drop reports) had not ended when this record was written. We ran ``make flat-clock`` and ``make ir-reports`` by hand on its build while it ran, and both passed. The run's duration is not recorded here.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (``35b156b``, revised top)
     - Release 1.3 (``265fd2a``)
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
     - 489.4 ps, 74.2 ps (``make flat-clock`` on the run's build)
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

The lane's setup fell by 12.5 ps and its mean register arrival rose by 17.2 ps. The clock root buffer now stands halfway between the clock pin and its load (``runs/power_recovery.rst``, Tries of measure 1), and we did not separate that from the gates' own share. The top's tree hook measured the routed top's registers 9 ps after the lanes' mean (438.0 against 429.0 ps), with 170 of its 6,611 registers more than 15 ps away, so it reports the budget of ``doc/physical.rst`` (section Clock) as missed at SS on the routed top, where release 1.2 met it. Timing in both timers and the flat clock check pass with it.

The drop fell with the power. The lane's worst point is the leaf buffer ``clkbuf_leaf_11_clk`` near the port band (0.386% on VDD at the workload's power), the same at all eight placements within 0.0002 points. The top's grid now carries 62% of release 1.2's current.

Mutation and coverage
---------------------

Both levels' mutation checks passed their bars on the changed RTL. The cluster's draw caught 90.0% of the whole draw and 85.0% of the control draw by the design's own bench. Its survivors are 12, 27, 97, 106 and 108, and the lane's 3 and 20: release 1.2's faults under new numbers, each with its reason in ``tests/README.rst`` (Known misses). No fault in the new clock gate module or the wrappers' gates survived. Line coverage is 100% by the design's own bench at both levels.

The SRAM clock gates
--------------------

``make prove-macro-gates`` (``tests/formal/README.rst``) proved at ``c01edd0`` that each SRAM pin rises with its enable high exactly where ``clk`` would, for all 11 pins, and each broken gate failed it. The sign-off equivalence check compared both netlists with the RTL and passed. The locked benches passed on the RTL and at gate level at both levels (lane 9 and 12 items, cluster 16 and 24).

``make sram-clock-slew`` on this run's lane reads 54.7 ps at TT at worst (``u_fwd_tile_1``, ``rclk``) against the 60 ps that the sign-off command holds register clock pins to, and 77.3 ps at SS, where that limit does not apply. It fails on a net loaded with 200 fF.

CI
--

``.ci/run`` passed all 14 steps in 1,552 s on ``dfca088`` from a fresh clone with an empty build folder and an empty ``HOME``, beside the release run's flat timing. Its first run, on ``b238e0a``, failed two steps: the stream bench still expected release 1.1's ID 0x5244_4F01, and the floorplan check's fault run moved the first instance under ``u_result``, which is now the SRAM's clock gate, so the check passed the moved copy. ``dfca088`` fixed both: the bench expects 0x5244_4F02, and the fault run names ``u_result.u_macro``.

Not run or not checked
----------------------

- The release run's last steps had not ended when this record was written (section Verdicts). ``make power-breakdown`` on release 1.3 and the hand-off views of release 1.3 are therefore not recorded, nor the count of negative arc delays.

- The release run started at ``265fd2a``. The later commits change the proof, the slew check, the clock hook's stop on an unconnected SRAM pin (the layout is not changed by it) and documents. We did not rebuild the layout after them.
- No ATPG run was made (``doc/integration.rst``, Scan and test mode).
- Measures 2 and 3 of the power plan were not taken.
- The renumbered mutant survivors were not applied by hand again.

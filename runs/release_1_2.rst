Release 1.2: spare cells and a metal-only revision of the top
==============================================================

Release 1.2 adds spare cells to both levels of release 1.1 and then changes the top by metal only: ID reads 0x5244_4F02 and STATUS bit 2 flags a saturated cost record (``doc/spec.rst``, section Metal revision, ``doc/interface.rst``, section Saturation flag). The base is release 1.1's RTL and layout scripts with the spare stage added (``doc/physical.rst``, section Spare cells). The revision is ``eco/``: three patches that ``make eco-src`` applies to a copy of the RTL, the testbench and the reference model, and ``eco/revision.tcl``, which rewires spares of the base's routed top.

Measured later: the cluster's 218.5 cycles per block in this record is a single window of the 30-block workload of the time, and its workload power averages whole runs, table loads included. The locked 128-block workload gives 224.0 cycles per block on the RTL of every release from 1.0 to 1.3 (cluster bench, its expected ID set to each release's), and the power over the runs' steady windows is in ``runs/steady_window.rst``.

Base before the freeze
----------------------

The older RTL files' comments were brought to the project's style at ``829ffae``. With comments and whitespace removed, every edited file equals its previous version, and the synthesized netlists of both levels in the clean run below are byte for byte those of release 1.1's clean run at ``3d4ff43`` (``sha256`` ``6d5b6538...`` for the lane and ``827f2e55...`` for the top). Both benches pass in the sign-off runs below. The base's RTL, testbenches and layout scripts have not changed since ``6742c20``.

Spare cells
-----------

``flow/common/spares.tcl`` runs in both flows after global placement. On release 1.1's placed databases it gave the figures below, and the builds of the base gave the same.

.. list-table::
   :header-rows: 1

   * - Level
     - Rectangles of rows
     - Groups (pitch)
     - Spare cells, ties
     - Farthest free site from a group
   * - ``rdo_lane``
     - 6
     - 53 (25 um)
     - 742, 53
     - 16.4 um
   * - ``rdo_cluster``
     - 13 (7 slivers left to the reach check)
     - 27 (40 um)
     - 378, 27
     - 25.5 um

The first try of the top's grid stacked the rows into 13 rectangles, of which 7 are slivers of 1.1 to 4.3 um where the rows are cut round the lanes' halos, and gave 37 groups (555 cells, 2.1% of the top's cells). Slivers under a quarter of a tile now go to the reach check alone, which added no group.

Clock tree, placement and routing took the spares without a change to any hook but the two lines that set the flops dont_touch once the tree stands.

Clean runs of the base
----------------------

``make signoff`` was run from a fresh clone of commit ``6742c20``, the base's first complete commit, with an empty build folder and 8 threads, but without ``SIGNOFF_RECORD=1``. Both levels were built in 2.6 minutes, and the run took 6,949 s. 19 of its 21 steps pass. The lane's whole run failed on its ``record`` check alone, because the spares moved its drop by more than the 2% that the check allows against ``runs/signoff.csv``::

    FAIL  record       17 of 18 items passed, 0 s
            fail ir_drop_at_peak_pct: 0.43671, recorded as 0.40198 (within 0.00804)
    SIGNOFF FAIL rdo_lane (not signed off): 28 passed; failed: record
    OPEN  drc          ... rule/M4.W.3: 32624 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    FAIL  levels       0 of 1 items passed, 0 s
            fail rdo_lane: build/signoff/rdo_lane/report.json says FAIL
    SIGNOFF FAIL rdo_cluster (not signed off): 28 passed; failed: levels; open: drc
    19 passed, 2 failed in 6949 s

The cluster's own record passed (19 of 19 items), and its ``levels`` check failed only because it reads the lane's verdict. Every other check of both levels and every project check passed: the cluster's mutation check, coverage, equivalence, timing in both modes, the drop, LVS, the stand-in for the DRC row, the scan and reset simulations, the flat timing in both timers, the hand-off views and the drop reports. The synthesized netlists equal release 1.1's (section Base before the freeze), so the bench, coverage and mutation results rest on the same logic.

The final run of the release (section Release run) records the figures again with ``SIGNOFF_RECORD=1`` and builds the same base.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``3d4ff43``)
     - Base (``6742c20``)
   * - Lane cells routed (spares), standard-cell area routed
     - 74,951 (none), 11,622 um2
     - 75,235 (795), 11,678 um2 (91.2 um2 of spares)
   * - Lane routed utilization
     - 54.30%
     - 54.49%
   * - Top cells routed (spares)
     - 26,811 (none)
     - 27,274 (405)
   * - Lane setup at SS, hold at FF (sign-off)
     - +61.9 ps, +7.2 ps
     - +54.8 ps, +6.8 ps
   * - Top setup at SS, hold at FF (sign-off)
     - +144.3 ps, +7.3 ps
     - +153.6 ps, +7.1 ps
   * - Flat cluster in OpenSTA (router's timer): func SS setup, func FF hold, shift FF hold
     - +61.86 (+61.79), +7.23 (+7.24), +7.23 (+7.24) ps
     - +54.81 (+54.75), +6.83 (+5.26), +6.83 (+5.26) ps
   * - Clock insertion and skew, flat at SS
     - 467.7 ps, 79.3 ps
     - 483.4 ps, 78.0 ps
   * - Power on the workload at SS: lane, cluster
     - 54.16 mW, 441.91 mW
     - 54.02 mW, 441.04 mW
   * - Drop at 1.25 times the power: lane (own feed), top
     - 0.402%, 2.307%
     - 0.437%, 2.302%
   * - Worst stacked drop at 1.25 times the power
     - VSS 2.710% at ``u_lane_4``, VDD 2.363% at ``u_lane_0``
     - VSS 2.648% at ``u_lane_4``, VDD 2.393% at ``u_lane_0``
   * - SLVT share: lane, top
     - 4.6%, 3.6%
     - 4.6%, 4.2%

The lane's setup fell by 7.1 ps and its flat hold in the router's timer by 2 ps. The spares stand in the rows that the logic had, and the legalizer moved cells round 53 groups of 6.4 um. The drop of the lane at its own feed rose from 0.402% to 0.437% at 1.25 times, still under its 0.625%. The top's drop kept its margin (0.073 points under 2.375%).

Metal revision
--------------

The revision script was developed on a build of the base in the working checkout, whose routed top equals the clean run's (the DEF files compare equal). Each try ran ``make eco``, which takes about three minutes, and was judged on the flow's final report of the revised top (``6_finish.rpt``) at the slow corner.

.. list-table::
   :header-rows: 1

   * - Try
     - Mapping
     - Spares
     - Worst setup (ps)
     - Slew violations
   * - 1
     - each gate at the mean of its inputs, the flag beside the read data
     - 52
     - +48.5
     - 4, worst 522.8 ps against 320
   * - 2
     - as 1, with a buffer on every new net past 60 um wherever a free one stood
     - 65
     - -97.6
     - 5, worst 873.0 ps
   * - 3
     - gates placed beside the cost or the read data registers, NOR3 cells in the compare, the flag beside the read data, two buffers on the set
     - 51
     - -140.7
     - 5, worst 459.6 ps
   * - 4
     - as 3 with a compare of two-input cells, each gate beside its inputs
     - 62
     - -161.2
     - 3, and one capacitance violation
   * - 5
     - the flag beside the cost registers, ``cost_ready`` into the last gate before it, buffers on the set and the clear
     - 59
     - +47.9
     - 3, worst 379.7 ps
   * - 6
     - as 5, a buffer wherever one stood on nets past 80 um
     - 63
     - +48.1
     - 2, worst 454.7 ps
   * - 7
     - as 6, each stand-in cell 40 um dearer than the one before it
     - 67
     - -250.8
     - 1
   * - 8
     - fixed costs for stand-ins (NOR3 200 um), buffers only within 30 um of a net's middle
     - 62
     - +27.7
     - 5, worst 344.7 ps
   * - 9
     - as 8, a buffer beside the flag's output, nets past 60 um buffered
     - 63
     - +48.2
     - none

Three earlier starts stopped in the script: the net behind the reset synchronizer's NOR2 has two cloned OR2 loads, the clone chosen had no inverter behind it (the script now adds a spare inverter), and the router refused to connect a dont_touch spare (ODB-0369; the script now clears the flag on the spares it uses and sets it again).

In try 4 the input delay of ``cost_ready`` (500 ps after the registers' mean clock arrival, so 938.7 ps) met a path of ten spares through the compare tree and two buffers, whose long nets had slews up to 348.8 ps, and the flag missed setup by 161.2 ps::

    938.72 ^ input external delay
    981.24 ^ rebuffer2527/Y (BUFx6f_ASAP7_75t_L)
   1244.47 ^ spare_15_aoi21_1/Y (AOI21x1_ASAP7_75t_L)    slew 348.75
   1547.92 ^ spare_18_aoi21_1/Y (AOI21x1_ASAP7_75t_L)    slew 298.44
   1759.43 ^ spare_12_dffhqn_1/D (DFFHQNx1_ASAP7_75t_L)
   -161.16   slack (VIOLATED)

From try 5 on, the compare of the registered cost field runs beside the cost registers, the flag stands there too, and ``cost_ready`` and the valid meet the compare in the last NAND3 before the flag's AOI21. The long nets are then register to register: the flag's output to the read data, and the decoded clear from the register port to the flag. An x1 spare kept the slew limit up to about 80 um in these tries, so in try 9 every new net past 60 um gets a spare buffer, when one stands within 30 um of its middle. The script lists the nets of 60 to 82 um left without one, and the final report shows no violation on any of them.

Tries 1 to 7 had a fault in the mapping: a NAND2 that fell on an AOI21 took both of the cell's AND pins from its first input and left its second input off (try 1 put ``status_write_n`` on such a cell). Try 8 fixed the pin lists, and the script now stops when a gate's inputs and pins differ in number. The equivalence checker proved try 9's revised top equal to the patched RTL, with the lanes as boxes and scan held off, and told apart a copy with the ``res_ready`` driver inverted (``make equivalence-eco``, 74 s).

The revision uses 63 spares (54 gates, 8 buffers and one flop) from the 10 groups between x = 178 and 535 um of the spine, and 315 of the top's 378 spares remain. ``eco/revision.tcl`` routes 123 nets again, those whose pins changed, and the sign-off command counts 141 rerouted nets against the base, as the router also moves some neighbours.

A sign-off run of the revision's logic, timing and layout checks alone (``--only``, in the working checkout) passed every item it ran: ``frozen`` (base layers, pins, pin order, outline, ports and clock tree unchanged), ``equiv``, ``rtl``, ``structure``, ``crossings``, ``placement``, ``grid``, ``routing``, ``slack``, ``electrical``, ``clocks``, ``sdc``, ``constrained`` and ``exceptions``. Its goals check failed on one of its own entries, a goal on ``nets_rerouted`` that reused the figure's name, which the configuration then renamed.

Release run
-----------

``make signoff`` was run from a fresh clone of commit ``35b156b`` with an empty build folder, 8 threads and ``SIGNOFF_RECORD=1``, which wrote ``runs/signoff.csv`` (committed after the run). It built both levels in 2.5 minutes and the revised top in 29 s, and signed off the lane, the base top and the revised top. It took 10,527 s (2 h 55 min), and 23 of its 25 steps pass. The two others are the sign-offs of the two tops, which end SIGNOFF OPEN on their DRC rows, the ``tool:`` rows of ``signoff/pending``; the script counts only SIGNOFF PASS.

::

    SIGNOFF PASS rdo_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  drc          3 of 4 items passed, 3085 s
            fail rule/M4.W.3: 32624 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    SIGNOFF OPEN rdo_cluster (not signed off): 28 passed; open: drc
    PASS  frozen       6 of 6 items passed, 62 s
    OPEN  drc          3 of 4 items passed, 3313 s
            fail rule/M4.W.3: 32624 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    SIGNOFF OPEN rdo_cluster_eco (not signed off): 29 passed; open: drc
    PASS  drc_macros: all 32624 markers of M4.W.3 lie over the 56 SRAMs inside the lanes

The base's layout is that of the run at ``6742c20``, and the revised top's DEF equals the one built in the working checkout (both compared equal). Each level's sign-off takes its ``record`` as N/A when it records.

The revision's ``frozen`` check compared the revised top with the base's routed DEF and found no change in base layers (the same cells in the same places, fill included), pins, pin order, outline, ports or clock tree. Its goals give 0 cells added, removed, moved and resized, and 141 nets rerouted. ``equiv`` compared the revised top's netlist with the resynthesized patched RTL and ``rtl`` with the patched RTL, both with scan held off, and passed. The bench's 12 runs passed on the patched RTL and in the gate-level runs of both netlists (24 items).

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - Base top
     - Revised top
   * - Setup at SS, hold at FF
     - +153.6 ps, +7.10 ps
     - +91.5 ps, +7.09 ps
   * - Timed endpoints, exceptions' endpoints
     - 28,708, 1,010
     - 28,710, 1,012
   * - Power on the workload at SS
     - 441.04 mW
     - 441.04 mW
   * - Top drop at the workload's power, at 1.25 times
     - 1.841%, 2.302%
     - 1.841%, 2.302%
   * - Clock latency, skew (sign-off, mean)
     - 430.1 ps, 26.0 ps
     - 432.2 ps, 25.8 ps
   * - Wire length
     - 454,239 um
     - 458,764 um
   * - DRC M4.W.3 markers (600 of 3,000 windows)
     - 32,624
     - 32,624

The revised top's worst setup path is new: from ``u_regs.acc_addr[3]`` through the STATUS decode, the two buffers that carry the clear 195 um along the spine, and the flag's next-state gates into the flag's spare flop ``spare_17_dffhqn_1``, +91.5 ps. The base's worst path, from ``rec_ready`` to ``u_collect.rec_rd[0]``, stays at +153.9 ps. The revised top has two more timed endpoints, among them the flag's flop, whose data input was tied in the base, and its exceptions cover two more endpoints. We did not trace which.

The project's checks ran on the revised top. Every one passed: the DRC stand-in on both tops' runs (each also failing its fault run with a marker in the spine), the SLVT share (lane 4.6% of 75,235 cells, top 4.2% of 27,274), the lane's utilization (54.49%), the reset simulations of the RTL and of both netlists, the scan shift through all 20 chains of the revised top (7,942 shifts, no wrong bit), the flat timing in both timers, the clock check, the hand-off views and the drop reports.

.. list-table::
   :header-rows: 1

   * - Flat cluster
     - Release 1.1 (``3d4ff43``)
     - Base (``6742c20``)
     - Revised top (``35b156b``)
   * - OpenSTA: func SS setup, func FF hold, shift FF hold
     - +61.86, +7.23, +7.23 ps
     - +54.81, +6.83, +6.83 ps
     - +54.81, +6.83, +6.83 ps
   * - Router's timer: func SS setup, func FF hold, shift FF hold
     - +61.79, +7.24, +7.24 ps
     - +54.75, +5.26, +5.26 ps
     - +54.75, +5.34, +5.34 ps
   * - Negative arc delays in func at SS and FF: router's timer, OpenSTA
     - not counted (release 1.0's layout: 100 and 104, none)
     - none, none
     - none, none
   * - Clock insertion, skew at SS
     - 467.7 ps, 79.3 ps
     - 483.4 ps, 78.0 ps
     - 485.4 ps, 78.5 ps
   * - Worst stacked drop at 1.25 times the power
     - VSS 2.710% (``u_lane_4``), VDD 2.363% (``u_lane_0``)
     - VSS 2.648% (``u_lane_4``), VDD 2.393% (``u_lane_0``)
     - VSS 2.648% (``u_lane_4``), VDD 2.393% (``u_lane_0``)

The flat timing of the revised top equals the base's in OpenSTA, whose worst paths lie in the lanes. The router's timer puts the FF hold 2 ps under OpenSTA's in both builds. Neither timer gives any arc delay below zero, in 22,444,856 entries of the router's SDF and 22,473,468 of OpenSTA's at each corner, where release 1.0's layout had 100 and 104 in the router's (``runs/flat_timing_sta.rst``). These files hold 3.1 million entries fewer than release 1.0's, and the full adder ``_089301_`` that carried most of those negative delays was not looked up, so the cause of the change was not traced. The base's figures come from runs of ``make flat-timing`` and ``make flat-timing-sta`` with ``FLAT_SDF`` in the base's clean run folder, after that run.

Mutant survivors
----------------

Survivor 24 of release 1.1 is the same fault in the sign-off command's model and in the hand-applied RTL. The model places candidates on other lanes than the RTL does, so lane 1's wrong LFNST costs never win a block in its runs (``tests/README.rst``, Known misses). Both cluster configurations now run the locked bench again as an extra bench with ``+test=lanes +seed=2``, which fails with the fault in the model and in the RTL. Survivor 109 has a written equivalence argument and a lockstep simulation of 3.09 million cycles behind it, but no proof.

In the release run both cluster configurations drew the same 50 mutants (the revision's patch moved no draw), and both passed the check's bars: 40 caught, 4 hung, 1 set aside, 1 proved equivalent and 6 survivors, 86.7% of the first draw and 85.0% of the control draw by the design's own bench. Survivor 24 is caught by the extra bench (``rdo_cluster_tb.test=lanes,seed=2``). The survivors are 12, 26, 30, 98, 107 and 109, as in release 1.1 less 24, each with its reason in ``tests/README.rst``. In the base top's run the equivalence proofs of the survivors did not run: the prover was killed (exit -9) while a flat timing run of the base in OpenSTA ran beside it, and we did not look further. The check passed without them.

No mutant of either draw lies in the revision's new logic, so the mutation check says nothing of the patched bench's strength there. That rests on the assertions in the RTL patch and on the bench's own fault runs (``tests/README.rst``, Metal revision runs).

CI
--

``.ci/run`` passed from fresh clones with empty build folders and an empty ``HOME``: 14 of 14 steps in 991 s at ``6f6d0e4``, and 15 of 15 in 908 s at ``160d26d``, which adds the patched model's checks. The commits after ``160d26d`` change documents and records only.

Figures of releases 1.1 and 1.2
-------------------------------

The README of release 1.2 gave these figures side by side. They come from the release runs at ``3d4ff43`` (``runs/release_1_1.rst``) and ``35b156b`` (section Release run), and the flat figures of the base from the run at ``6742c20``.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Release 1.1 (``3d4ff43``)
     - Release 1.2 base (``6742c20``, run at ``35b156b``; flat figures from the run at ``6742c20``)
     - Release 1.2, revised top (run at ``35b156b``)
   * - Sign-off verdicts
     - lane PASS, cluster OPEN (DRC row)
     - lane PASS (28 checks), cluster OPEN (28 checks pass, DRC row)
     - OPEN (29 checks pass, DRC row)
   * - Spare cells: lane, top (groups)
     - none
     - 742 (53), 378 (27)
     - 742 (53), 378 (27), 63 of the top's used
   * - Lane cells routed, routed utilization
     - 74,951, 54.30%
     - 75,235, 54.49%
     - as the base
   * - Top cells routed
     - 26,811
     - 27,274
     - 27,274, the same cells in the same places
   * - Cells added, removed, moved, resized by the revision
     - n/a
     - n/a
     - 0, 0, 0, 0 (sign-off ``frozen`` and goals)
   * - Nets routed again by the revision
     - n/a
     - n/a
     - 141 (sign-off count; the script rewired 123)
   * - Worst setup at SS: lane, top, flat in OpenSTA (router's timer)
     - +61.9, +144.3, +61.9 ps (+61.8)
     - +54.8, +153.6, +54.8 ps (+54.8)
     - +54.8, +91.5, +54.8 ps (+54.8)
   * - Worst hold at FF: lane, top, flat in OpenSTA (router's timer)
     - +7.2, +7.3, +7.2 ps (+7.2)
     - +6.8, +7.1, +6.8 ps (+5.3)
     - +6.8, +7.1, +6.8 ps (+5.3)
   * - Negative arc delays in the flat SDF, func at SS and FF: router's timer, OpenSTA
     - 100 and 104, none (release 1.0's layout)
     - none, none
     - none, none
   * - Power on the workload at SS, lane and cluster
     - 54.16 mW, 441.91 mW
     - 54.02 mW, 441.04 mW
     - 54.02 mW, 441.04 mW
   * - Worst drop at 1.25 times the power: lane, top, stacked at a placement
     - 0.402%, 2.307%, 2.710% (VSS, ``u_lane_4``)
     - 0.437%, 2.302%, 2.648% (VSS, ``u_lane_4``)
     - 0.437%, 2.302%, 2.648% (VSS, ``u_lane_4``)
   * - Cycles per 8x8 candidate (lane), per block (cluster), per 4x4 block (stream)
     - 256, 218.5, 69.5
     - 256, 218.5, 69.5
     - 256, 218.5 (patched bench), 69.5 (base RTL)

Targets at release 1.2
----------------------

The figures are release 1.2's, from the run of ``SIGNOFF_RECORD=1 make signoff`` at ``35b156b`` (``runs/release_1_2.rst``), unless the row names another run. The lane's are its own run's, and the top's and the flat cluster's are those of the revised top.

.. list-table::
   :header-rows: 1
   :widths: 28 22 30 20

   * - Target
     - Limit
     - Measured
     - Source
   * - Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty
     - 1.25 ns, setup slack >= 0
     - lane +54.8 ps, revised top +91.5 ps (lanes by their views; base top +153.6 ps); flat cluster +54.8 ps in OpenSTA and in the router's timer
     - sign-off slack, both modes; ``make flat-timing-sta``, ``make flat-timing``
   * - Hold at FF (and SS, TT), 10 ps uncertainty
     - >= 0
     - lane +6.8 ps, revised top +7.1 ps; flat cluster +6.8 ps in ``func`` and in ``shift`` in OpenSTA, +5.3 ps in the router's timer
     - sign-off slack, both modes; ``make flat-timing-sta``, ``make flat-timing``
   * - Register port 200 MHz asynchronous, scan shift 100 MHz
     - timed in their modes
     - all slack items pass in ``func`` and ``shift``
     - sign-off slack, crossings; ``make flat-timing``
   * - Throughput, cluster
     - 224 cycles per block
     - 218.5
     - cluster bench, workload run
   * - Throughput, lane
     - 256 cycles per candidate
     - 256
     - lane bench, workload run
   * - 4x4 blocks of a 1080p60 stream
     - 103 cycles per block
     - 69.5
     - stream bench (``tests/rdo_cluster_stream_tb.sv``)
   * - Clock insertion, cluster pin to every flop and macro pin
     - under 600 ps
     - 485.4 ps at SS with derates
     - ``make flat-clock``
   * - Clock skew, flat with OCV
     - under 100 ps
     - 78.5 ps
     - ``make flat-clock``
   * - SLVT share
     - at most 32% of cells
     - lane 4.6%, top 4.2%
     - ``scripts/check_slvt.py``
   * - Lane area, release 1.1
     - standard cells at synthesis at most 9,910 um2
     - 9,732.8 um2
     - floorplan log, ``runs/area_recovery.rst``
   * - Lane outline and routed utilization
     - about 1:1.6, 54%; die at most 31,141 um2 (release 1.1's outline)
     - 139.968 x 222.480 um (1:1.59, 31,140 um2), 54.49% with 91 um2 of spares
     - ``scripts/check_utilization.py``, sign-off goals
   * - Cluster outline
     - die at most 293,157 um2 (release 1.1's outline)
     - 597.888 x 490.320 um (293,156 um2)
     - sign-off goals
   * - Lane signal layers
     - M1 to M6
     - no net above M6
     - sign-off routing
   * - Top channels
     - at most 12 um
     - 9.504 um
     - ``doc/physical.rst``
   * - Top layers
     - signals M1 to M7, M8 and M9 power only
     - no signal above M7
     - sign-off routing
   * - Static IR drop, lane at each of its eight placements
     - 0.5% per rail at the workload's power, 0.625% at 1.25 times
     - worst 0.349%, 0.437% at 1.25 times
     - ``make lane-ir``, ``runs/ir_placements.rst``
   * - Static IR drop, top
     - 1.9% per rail at the workload's power, 2.375% at 1.25 times
     - 1.841% (VSS, over ``u_lane_4``), 2.302% at 1.25 times
     - sign-off drop, ``runs/ir_placements.rst``
   * - Static IR drop, stacked at each placement (top at the lane plus the lane's own)
     - 3% per rail at 1.25 times the power
     - VSS 2.648% at ``u_lane_4``, VDD 2.393% at ``u_lane_0``
     - ``make ir-reports``, ``runs/ir_placements.rst``
   * - Power on the workload, SS
     - none
     - cluster 441.0 mW, each lane 54.0 mW
     - sign-off power
   * - DRC and LVS
     - clean
     - lane clean; top LVS clean, DRC open on M4.W.3 over the lanes' SRAMs (32,624 markers on the base and the revised top). The deck checks a fifth of each die, 65 of the lane's 322 windows and 600 of the top's 3,000. On release 1.0's layout, five draws of the lane covered 60.8% of its die and two draws of the top 32.5%, with no marker outside the stock rules and the SRAM row (``runs/drc_coverage.rst``)
     - sign-off decks, ``make check-drc-macros``, ``scripts/drc_coverage.py``
   * - Lane cells
     - plan 27,000, specification's size 54,000 (x1.5 allowed)
     - 66,573 at synthesis, buffers and ties aside
     - sign-off size
   * - Top cells
     - plan 12,000, specification's size 24,000 (x1.5 allowed)
     - 21,788 at synthesis, buffers and ties aside
     - sign-off size
   * - Flat cluster size
     - about 228,000 placed cells and 56 macros
     - 629,154 placed cells (6,765 of them in spare groups, ties included) and 56 macros
     - ``scripts/check_slvt.py`` on both levels' routed DEFs

The flat cluster holds about 2.7 times the specification's cell count. Most of a lane is storage: flip-flops with the inverters and hold multiplexers that the library's flops need make up about two thirds of its area (``runs/area_recovery.rst``, Findings). Release 1.1 folded the units whose operators idled, and nothing was cut from the function.

Not run or not checked
----------------------

- The first clean run of the base at ``6742c20`` ran without ``SIGNOFF_RECORD=1`` and failed the lane's record check, so the base's verdicts come from the release run at ``35b156b``, which built the same base.
- No ATPG run was made. The revised top's flag is a spare flop outside the chains, and its set and clear logic is observed only through it (``doc/integration.rst``, Scan and test mode).
- The mutation draw placed nothing in the revision's logic (section Mutant survivors). Another draw (``--seed``) was not run.
- The patched bench does not try a cost field of 2^29 - 2, so a compare that ignored one bit of the field would pass it. The equivalence proofs of the revised top cover the compare.
- The revision was judged on the flow's final report while it was developed, and on the sign-off command only at the last try and in the release run.
- A [[fault]] entry that plants a miswired revision in a copy of the project was not added. ``make equivalence-eco`` was seen to fail on a netlist with a port driver inverted.

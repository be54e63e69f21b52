Third pass: lane drop margin, better tests, the clean run and release 1.0
=========================================================================

This pass widened the lane's drop margin, answered the mutants that survived the second pass, ran the independent CI and sign-off steps side by side, ran ``make signoff`` whole from a clean checkout, and released version 1.0. The sign-off command was version 1.6d.

Lane drop margin
----------------

The lane's worst rail was VSS at 0.472% against 0.5%, at the same spot at every placement: the rows just east of the result RAM, between y = 11 and 17 um. Its drop there was 2.97 mV, against 2.06 mV anywhere else in the lane.

The core grid's M5 straps stop 1 um from a macro and the rows stop 2 um from it. Centred, the result RAM's east edge put the first VSS strap on M5 (x = 83.40 to 83.52 um) in the 1 um between those two cuts, where it crosses no row and gets no via. The rows beside the RAM, which start at x = 83.646 um, were fed on their 18 nm M2 rails from the next VSS strap at x = 88.86 um, from one side only. The leaf clock buffers there (``clkbuf_leaf_263_clk``, ``clkbuf_leaf_264_clk``) drew the current that set the worst point.

The RAM now stands six sites (0.324 um) west of the centre (``1b8f01f``), so that strap lies over the rows and takes a via at every rail. Nothing else in the floorplan moved. A run of the power and drop checks at ``u_lane_0`` on the rebuilt lane read:

.. list-table::
   :header-rows: 1

   * - Rail
     - Before (``5008684``)
     - After (``1b8f01f``)
   * - VDD
     - 0.3168%, at ``clkbuf_1_0__f_clk`` (64.9, 115.3)
     - 0.2732%, at ``clkbuf_sram_u_inv_tile_1`` (128.6, 59.7)
   * - VSS
     - 0.4716%, at ``clkbuf_leaf_264_clk`` (85.5, 16.7)
     - 0.2962%, at ``_084130_`` (15.8, 41.0)
   * - power
     - 56.11 mW
     - 55.93 mW

The worst VSS point is now beside the forward tile RAMs on the west edge, at 1.87 mV.

CI time
-------

``scripts/ci.sh`` now runs the cluster's sign-off checks (lock, design, bench, coverage and mutants) on eight threads in one stream, and every other step in a second stream beside it. From an empty build folder on commit ``15b7ff9`` it passed all ten steps in 1,034 s (17 minutes), against 35 minutes when the steps ran one after another. The cluster's stream set the time. The lane's stream took 872 s. At the end of the pass, ``.ci/run`` on a fresh clone of ``1dedd9a`` with an empty ``HOME`` passed all ten steps in 913 s. The cluster's stream again set the time, and the lane's steps took 729 s together.

Surviving mutants
-----------------

Each survivor of the second pass was applied by hand to a copy of the RTL (a cluster fault in its named lane only) and the benches were run against it. Where a port can show the fault, a run now does. Where none can, the reason is given in ``tests/README.rst`` under Known misses.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Now
   * - cluster 12
     - ``pre_n != 6'd0`` taken as true in option 4 of the trellis of ``u_lane_0`` (``rdo_quant_trellis.sv:204``)
     - equivalent (argument in ``tests/README.rst``). Option 4 leads from state 2 to state 1, and a path reaches state 2 only through an odd level beyond position 0, which has already set the flag. Every cluster run passes with it at seed 1, and ``directed`` at seeds 1 to 12. With the same fault in option 1 or option 8 of lane 0 instead, ``directed`` fails at each of those seeds, so its DC blocks do reach lane 0's MTS candidates
   * - cluster 14
     - result RAM enable held on
     - miss: extra reads only, no port changes
   * - cluster 24
     - 8x8 pass-through final beat not held
     - miss at the cluster (reports only come sooner, and the cluster has no latency limit). The lane's ``workload`` run catches it through its figure (256.57)
   * - cluster 90
     - cost tag loaded every cycle
     - miss at the cluster, whose top takes every report within three cycles. The lane's ``stalls`` run now holds ``rpt_ready`` low in long windows and catches it at 10 of 10 seeds
   * - cluster 99, 109
     - inverse engines test each other's tile to start
     - miss: the 2 to 3 cycles of delay are absorbed, and every output beat keeps its cycle. No stimulus was found, and there is no proof that none exists
   * - cluster 103, 107
     - ``free_size8`` loaded every cycle; ``half_full`` set at every write
     - equivalent (argument in ``tests/README.rst``)
   * - lane 3
     - ``read_valid`` not reset
     - miss: needs a reset shorter than two cycles, and the lane's reset is held for at least 16
   * - lane 18
     - ``sum == 0`` never true in the template class
     - equivalent in options 1 and 2, where it survives (argument in ``tests/README.rst``)

Where requests meet
-------------------

``doc/interface.rst`` now gives the outcome, read from the RTL, wherever requests can meet on one address or resource. New bench checks cover the cases that no run tested. Each was seen to fail on a hand-made faulty copy of the RTL that the old benches passed:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Faulty copy and message
   * - kernel write with TABLE_LOAD clear is dropped
     - ``mixed``
     - a dropped kernel write still reaches the lanes: ``block 6 cost record 400029e1 (winner 2, cost 10721), expected c0001cc0 (winner 6, cost 7360)``
   * - write in the first cycle after ``rst_n``
     - ``reset_clk``, fourth pulse
     - QP reset held 16 cycles longer: ``read of QP written in the first cycle after rst_n (0x001) gave 00000000, expected 0000000d``
   * - TABLE_LOAD write waiting for the drain, cut by ``rst_n``
     - ``reset_clk``, third pulse
     - a waiting access not cut by ``rst_n``: ``TABLE_LOAD write acknowledged at 8047840, not after rst_n rose``
   * - three streams stalled against each other
     - ``stall_lvl``, ``stall_rec``, ``stall_cost``
     - a buffer counted empty while its output register holds a beat: ``cost is at block 4 beat 0 while stalled lvl is at block 2 beat 15``

The ``directed`` run checks DC eligibility in lane 0 only. The other lanes meet such candidates only in the ``lanes`` run, where the random timing places them.

Clean run
---------

``make signoff`` ran whole from an empty build folder at commit ``9ed57e7``, on 8 threads (``SIGNOFF_CORES=8``) with ``SIGNOFF_RECORD=1``. It took 11,815 s (3 h 17 min). 18 of its 20 steps passed. Two earlier attempts did not finish: the first, at ``15b7ff9``, stopped on a race between two make jobs that both built the lane's views (fixed in ``33e83ee``), and the second, at ``33e83ee``, passed the lane and was cut off by the loss of its machine during the top's DRC.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - lane and top netlists, lane views
     - 210
     - PASS
   * - top to GDS
     - 161
     - PASS
   * - bump sources and lane feeds against the committed files
     - 4
     - PASS
   * - lane, whole sign-off
     - 2,025
     - PASS, SIGNOFF PASS (28 checks pass; frozen, antenna, rebuilt, levels, faults and record N/A)
   * - lane drop at the eight placements, beside the two whole runs
     - 2,760
     - PASS
   * - top, whole sign-off
     - 8,551
     - FAIL, SIGNOFF OPEN: 28 checks pass, drc open (its pending row), frozen, antenna, rebuilt, faults and record N/A
   * - top DRC markers over the SRAMs (``make check-drc-macros``)
     -
     - PASS, all 40,084 M4.W.3 markers over the 56 SRAMs
   * - SLVT share, lane and top
     -
     - PASS, 3,328 of 83,765 cells (4.0%) and 1,501 of 26,823 (5.6%)
   * - routed lane utilization
     -
     - PASS, 54.24%
   * - lane timing views
     -
     - PASS, clock to output 350.3, 261.1 and 209.5 ps at SS, TT and FF
   * - bump map and lane feed checks with their fault runs
     -
     - FAIL, the bump map's fault run passed (next section)
   * - four-state reset, RTL and routed netlists
     -
     - PASS
   * - scan shift, lane and top netlists
     -
     - PASS, lane chains of 4,241 and 4,242 flops with no wrong bit in 4,498 shifts, top 20 chains with no wrong bit in 8,740 shifts
   * - flat timing
     - 571
     - PASS
   * - flat clock
     - 150
     - PASS
   * - hand-off views
     - 88
     - PASS
   * - drop reports
     -
     - PASS

The top's DRC took most of its run: the deck ran on 643 of the die's 3,213 windows of 10 um. Every marker beyond the stock blocks' rules is of M4.W.3 and lies over an SRAM inside a lane, as before. The row stays in ``signoff/pending`` as a fault of the sign-off command.

The runs' worst items, as the sign-off reports give them (copied from the release runs of section Release 1.0, whose figures are the same to the last digit)::

    rdo_lane     setup/func/SS  0.045345 ns (at least 0), u_secondary.p2_weight[1][3]$_DFFE_PP_/QN to u_secondary.p3_product[1][22]$_DFFE_PP_/D
    rdo_lane     hold/func/FF   0.00689 ns (at least 0), u_quant.u_precompute.out_weighted[130]$_DFF_P_/QN to u_quant.g_rate[12].value[26]$_DFFE_PP_/SI
    rdo_lane     drop/VDD       0.27317 % (at most 0.5), 1.72 mV at clkbuf_sram_u_inv_tile_1 (128.574, 59.67)
    rdo_lane     drop/VSS       0.29619 % (at most 0.5), 1.87 mV at _084130_ (15.795, 41.04)
    rdo_cluster  setup/func/SS  0.14185 ns (at least 0), rec_ready to u_collect.rec_rd[0]$_DFFE_PP_/D
    rdo_cluster  hold/func/SS   0.029396 ns (at least 0), u_collect.rec_data[28]$_DFFE_PP_/QN to u_collect.rec_data[26]$_DFFE_PP_/SI
    rdo_cluster  hold/func/FF   0.006832 ns (at least 0), u_dispatch.beat_q[0]$_DFF_P_/QN to u_dispatch.tag[1]$_DFFE_PP_/SI
    rdo_cluster  drop/VDD       1.6452 % (at most 1.9), 10.4 mV at u_lane_6 (390.562, 122.04)
    rdo_cluster  drop/VSS       1.7244 % (at most 1.9), 10.9 mV at u_lane_1 (233.714, 385.56)
    rdo_cluster  rule/M4.W.3    40084 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (79.19, 206.93) in rdo_cluster, ...
    rdo_cluster  note           the deck ran on 643 of the die's 3213 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass (``5008684``, grid of ``8e71b77`` for the top's drop)
     - Clean run (``9ed57e7``)
   * - lane setup, hold
     - +43.9 ps, +6.3 ps
     - +45.3 ps, +6.9 ps
   * - lane drop, worst rail
     - 0.4716% (VSS)
     - 0.2962% (VSS), 0.3702% at 1.25 times the power
   * - lane routed utilization
     - 54.47%
     - 54.24%
   * - top setup, hold
     - +191.7 ps, +7.4 ps
     - +141.8 ps, +6.8 ps
   * - top drop, worst rail
     - 2.384% in the whole run, 1.730% in a run of power and drop alone
     - 1.724% (VSS) in the whole run, 2.156% at 1.25 times the power
   * - top DRC, M4.W.3 markers
     - 40,877
     - 40,084
   * - power, cluster and lane
     - 457.7 mW, 56.11 mW
     - 456.2 mW, 55.93 mW
   * - flat setup, hold (``func``)
     - +43.2 ps, +3.3 ps
     - +45.1 ps, +3.1 ps
   * - clock insertion, skew
     - 493.0 ps, 85.2 ps
     - 490.2 ps, 81.4 ps

Flat timing and clock
---------------------

``make flat-timing`` links both levels' routed netlists, reads each lane's parasitics at its instance and times the cluster in both modes. Every figure passes:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Hold path
   * - ``func``, SS
     - +45.14 ps
     - +19.19 ps
     -
   * - ``func``, FF
     - +365.17 ps
     - +3.13 ps
     - ``u_cost.square[1][1]`` to ``u_cost.pair_sum[1]``, the same in all eight lanes
   * - ``shift``, SS
     - +4,864.10 ps
     - +20.43 ps
     -
   * - ``shift``, FF
     - +5,124.08 ps
     - +4.26 ps
     - ``u_lane_*/u_inv_tile_0.u_macro/wdata_in[17]``
   * - ``cfg_clk``, FF
     -
     - +9.84 ps
     - ``u_regs.cfg_rdata``

The thinnest hold, +3.13 ps, is a lane path, and the lane's own sign-off timing gives the same path +19.5 ps. We traced it in ``u_lane_0`` on the release build, with a full report from each timer at FF. Both put the launch and capture flops behind the same lane buffer ``clkbuf_5_14__f_clk``, and the clock and data slews and loads agree within 1 ps and 0.01 fF. The difference lies in one arc, the full adder ``_089301_`` (``FAx1_ASAP7_75t_SL``) from A rising to SN falling, at 21.2 ps of input slew and 0.82 fF::

    sign-off timer, lane alone   0.0211  0.0002  0.1687 ^ _089301_/A
                                 0.0117  0.0075  0.1761 v _089301_/SN
    flat timer                    21.18    0.19  300.71 ^ u_lane_0/_089301_/A
                                   9.49   -8.73  291.98 v u_lane_0/_089301_/SN

The kit's table for that arc (negative unate, B and CI low) gives 7.9 ps at this slew and load, and no table of the pin gives less than 7 ps there. The flat timer's -8.7 ps is therefore 16.2 ps short, which is the whole difference between +19.5 and +3.13 ps. The flat figure is pessimistic on this path and passes all the same. We have not checked how many other arcs the flat timer shortens this way. On a setup path such an arc would be optimistic. The flat setup figure (+45.14 ps) lies within 0.2 ps of the lane's sign-off figure (+45.3 ps), but we did not check that both name the same path.

``make flat-clock`` reaches the latest of the 142,391 flop and macro clock pins at 490.2 ps at SS with derates (the clock pin of ``u_lane_7/u_inv_tile_1``) and the earliest at 395.4 ps (``u_scoreboard``), a skew of 81.4 ps against the specification's 100 ps.

Bump map fault run
------------------

The power scripts step failed because the fault run of ``scripts/bump_map.py`` passed. The fault moved every M9 strap 2.5 um east. Since the top grid went to VDD and VSS pairs every 5 um, a pad of 16 um still covers three straps of each net after that shift, so the check was right to pass it. The fault now removes every M9 strap east of x = 300 um (``db1b12f``). On the clean build's DEF the check then fails with 70 bare pads and exit code 1, and its normal run writes the same bump map as before.

Release 1.0
-----------

Release 1.0 was built from a fresh clone of commit ``db1b12f`` in an empty build folder, on a new machine. ``make lane-views synth-top`` and ``make top`` built both levels in 4.5 minutes, and the sign-off command was then run with ``--release`` at each level. A release run takes the pending list as failures.

Release 1.0 is named by its commits: the build is ``db1b12f`` and the records are complete at ``ab0dd96``, whose later changes touch only documents, records and the order of the steps in ``make signoff``. It is rebuilt by ``git checkout db1b12f`` followed by ``make signoff`` in an empty build folder. No document relies on a tag.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Time
     - Verdict
   * - ``rdo_lane``
     - ``signoff run signoff/rdo_lane.toml --release -j 7``
     - 1,623 s
     - SIGNOFF PASS, 29 passed; frozen, antenna, rebuilt, levels and faults not applicable
   * - ``rdo_cluster``
     - ``signoff run signoff/rdo_cluster.toml --release -j 10``
     - 4,204 s
     - SIGNOFF FAIL, 29 passed; failed: drc (the pending row); frozen, antenna, rebuilt and faults not applicable

The cluster's only failure is its DRC row, which stays open as a fault of the sign-off command. Every figure of both runs equals the clean run's, so the targets table of ``README.rst`` holds for the release. The lane's release run had also passed on commit ``9ed57e7`` in the third pass. A release run of the cluster on ``673c37f`` was cut off with its machine.

The first release run of the cluster on this build was killed by the kernel's out-of-memory handler 4.5 minutes in. Its two mutant proofs held 17 and 16 GB and the sign-off process 11.5 GB, while the lane's drop runs took the rest of the 47 GB. It was started again alone, and the drop runs followed once its mutant check had ended. ``make signoff`` now waits for the drop runs before it starts the top (``e3e75ce``). That order was run whole at ``58c847d`` (section Second clean run).

The DRC row was tried again in this run with the same command version. It gave the same 40,084 markers of M4.W.3 on the same 643 windows, and ``make check-drc-macros`` placed every one over the 56 SRAMs::

    FAIL  drc          3 of 4 items passed, 3921 s
            fail rule/M4.W.3: 40084 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (79.19, 206.93) in rdo_cluster, ...
            note: the deck ran on 643 of the die's 3213 windows; --seed draws others
            note: 1330148 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  drc_macros: all 40084 markers of M4.W.3 lie over the 56 SRAMs inside the lanes

The project's checks then ran on the release build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lane drop at the eight placements (``make lane-ir``)
     - PASS at every placement (``ir_placements.rst``)
   * - bump map and lane feeds with their fault runs (``make check-power-scripts``)
     - PASS, the fault run fails on 70 bare pads as it must
   * - drop reports (``make ir-reports``)
     - PASS
   * - DRC markers over the SRAMs (``make check-drc-macros``)
     - PASS, and its fault run with a marker in the spine fails as it must
   * - hand-off views (``make views``)
     - PASS, both levels complete

The cluster's mutant check in the release run passed its bars with a note: the sign-off command did not try the survivors for equivalence, because its prover was stopped by the out-of-memory handler at 18 GB while its other analysis held 17 GB. The same check in the CI run at ``1dedd9a`` tried them and proved none equivalent. Survivors 12, 103 and 107 are equivalent by the arguments in ``tests/README.rst``, which no prover has confirmed.

The views are those of the release. The cluster's abstract is 623.808 x 507.6 um with 357 signal pins and 2 supply pins, and its GDS holds the lane's cell with the same 785,133 shapes and 1,075,205 instances as the lane's own GDS. The cluster's Liberty gives a clock-to-output delay of 561.0, 421.0 and 343.2 ps and a clock insertion of 299.1, 237.1 and 203.0 ps at SS, TT and FF.

Second clean run
----------------

``make signoff`` ran whole once more from an empty build folder, on a fresh clone of ``58c847d`` (8 threads, without ``SIGNOFF_RECORD``), to run the new order of its steps. It took 6,477 s (1 h 48 min), and 19 of its 20 steps passed. The one failure is the cluster's sign-off, which ends SIGNOFF OPEN and which the script counts as a failure because only PASS is signed off::

    PASS  signoff_rdo_lane (1338 s)
    PASS  lane_ir (1684 s)
    FAIL  signoff_rdo_cluster (4178 s)
          SIGNOFF OPEN rdo_cluster (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
    PASS  power_scripts (4 s)
    PASS  flat_timing (261 s)
    PASS  flat_clock (73 s)
    19 passed, 1 failed in 6477 s

The lane's run ended SIGNOFF PASS (29 passed). Its record check and the cluster's compared every figure with ``runs/signoff.csv`` and passed, and the flat timing, the clock check, the SLVT shares, the utilization and the drop reports repeat the figures above to the last digit. The bump map's new fault run failed as it must, so the power scripts step passed. The top's run took half the time of the first clean run, with no drop runs beside it. Its mutant prover was stopped by the out-of-memory handler again, with the top's run alone on the machine, so a sign-off run of the cluster at 8 threads does not get its survivors tried for equivalence on a 47 GB machine.

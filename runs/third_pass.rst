Third pass: lane drop margin, better tests and the clean run
===========================================================

This pass widened the lane's drop margin, answered the mutants that survived the second pass, ran the independent CI and sign-off steps side by side and then ran ``make signoff`` whole from a clean checkout. The sign-off command was version 1.6d.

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

``scripts/ci.sh`` now runs the cluster's sign-off checks (lock, design, bench, coverage and mutants) on eight threads in one stream, and every other step in a second stream beside it. From an empty build folder on commit ``15b7ff9`` it passed all ten steps in 1,034 s (17 minutes), against 35 minutes when the steps ran one after another. The cluster's stream set the time. The lane's stream took 872 s.

Surviving mutants
-----------------

Each survivor of the second pass was applied by hand to a copy of the RTL (a cluster fault in its named lane only) and the benches were run against it. Where a port can show the fault, a run now does. Where none can, the reason is given in ``tests/README.rst`` under Known misses.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Now
   * - cluster 12
     - DC-only eligibility of ``u_lane_0`` (``rdo_quant_trellis.sv:204``)
     - caught by ``directed``, which sends each DC block into an empty cluster so that lane 0 scores candidates 1 to 3. Before, the lane that got them followed the random waits, and the fault passed at Verilator seeds 2, 8, 11 and 12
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

Second pass: last RTL changes, lane outline and both levels again
================================================================

The first whole runs left four causes open at the lane and the top. This pass removed them, rebuilt both levels from synthesis and ran the sign-off command on each again. Every figure below comes from the build of commit ``5008684`` (``9a507b3`` for the rebuild with the new stamps, which gave the same routed lane). The sign-off command was version 1.6d.

Measured later: the cluster's 220.6 cycles per block in this record is a single window of the 30-block workload of the time, and its workload power averages whole runs, table loads included. The locked 128-block workload gives 224.0 cycles per block on the RTL of every release from 1.0 to 1.3, this pass's RTL being release 1.0's (cluster bench, its expected ID set to each release's), and the power over the runs' steady windows is in ``runs/steady_window.rst``.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``63dc2ab``, ``6dec528``
     - the lane modules' assertions start after eight cycles of reset
     - the top's gate-level runs start every flop at a random value, and ``traceback job overwritten`` fired at the first edge. A flag set by the first reset was not enough: from seed 3 the kernel RAM's check fired at the second edge, because the reset synchronizers themselves start random and gave a one-cycle low
   * - ``2937146``
     - six writes to a part-select with a variable base written as loops of constant selects
     - the mutation check simulates the RTL as Yosys writes it back, and such a write comes back as a select at a negative offset, which a Verilator model reads as zero. Version 1.6d of the command still writes it so (checked on a three-line module)
   * - ``c6b9704``
     - lane growth factor 1.18 (from 1.27), outline rounded to the nearest grid step
     - the routed lane filled 50.59% of its core. Its cells grew from 11,010 um2 at synthesis to 12,997 um2 routed
   * - ``9dc6f1c``
     - the lane feed fault moves the M7 pins by 1.35 um
     - moved by the pin pitch of 2.7 um, every pin lands on its neighbour of the same net, and on the new outline the script passed the fault
   * - ``5008684``
     - the top's register chains use BUFx2 stages
     - see the top's clock below

Both benches passed every run after each RTL change, with 256.0 cycles per candidate and 220.6 cycles per block.

Lane
----

The lane is 146.448 x 231.120 um (1:1.58), down from 150.768 x 239.760 um. Its routed cells fill 54.47% of the core (``scripts/check_utilization.py``, limit 53 to 55%).

Three whole runs at four cores, 39 to 46 minutes each, read the same routed lane. The first ended open on its record alone. The second, with ``--record``, wrote the lane's figures into ``runs/signoff.csv`` (commit ``f32b34a``) and failed only because the pending row of the record was still listed. The third compared its figures with that row::

    SIGNOFF PASS rdo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults


.. list-table::
   :header-rows: 1

   * - Check
     - First whole run
     - This run
   * - mutants
     - could not run
     - 28 of 30 caught, 3 more proved equivalent; control 20 of 20
   * - coverage
     - 100% of 1,854 lines and 903 branches
     - 100% of 1,896 points
   * - setup at SS, hold at FF
     - +42.4 ps, +5.9 ps
     - +43.9 ps, +6.3 ps
   * - clocks
     - slew 25.3 ps, port registers within 6.7 ps
     - slew 25.3 ps, port registers within 3.5 ps
   * - power on the workload run at SS
     - 55.97 mW
     - 56.11 mW
   * - drop at the feeds of ``u_lane_0`` (limit 0.5%)
     - VDD 0.5595%, VSS 0.3551%
     - VDD 0.3168%, VSS 0.4716%
   * - goals: drop at 1.25 times the power (limit 0.625%)
     - 0.6994%
     - 0.5895%
   * - size
     - 75,558 cells
     - 75,437 cells, buffers and ties aside (limit 81,000)
   * - routing, DRC, LVS
     - pass
     - pass

The survivors are the two of ``coverage_mutants.rst``: the reset of ``read_valid`` in ``rdo_quant``, which shows only with a reset shorter than two cycles, and the equivalent class mutant in the trellis. DRC ran on 72 of the lane's 360 windows of 10 um. Its 55,119 markers all lie in 12 rules that stock blocks break too.

The drop on VSS is now the worse rail, at a clock leaf buffer east of ``u_result`` in the port band. The straps of the top's smaller die land on other M7 pins of the lane than before.

Worst paths of the lane
~~~~~~~~~~~~~~~~~~~~~~~

From the third whole run's timing reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack
     - Path
   * - ``func``, SS, setup
     - +43.9 ps
     - ``u_quant.u_precompute.distance_6[15]`` to ``distortion_7[89]``, 1.137 ns of data path through 14 full adders of the distortion sum
   * - ``func``, FF, hold
     - +6.3 ps
     - ``u_quant.u_precompute.magnitude_2[6]`` to ``square_2[10]``
   * - ``func``, SS, hold
     - +23.4 ps
     - ``u_ctrl.rate_addr[4]`` to ``u_quant.u_traceback.g_row[63].value[18]``
   * - ``shift``, SS, setup
     - +3,761 ps
     - from the input port ``job_data[1]``

The setup path is the quantizer's distortion sum, as in every run since the first trial. With the derates its capture clock arrives 39.4 ps before its launch clock, and 24.5 ps of that comes back as common path pessimism.

Lane drop at each placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --only power,ir`` with ``-D placement=N``:

.. list-table::
   :header-rows: 1

   * - Placement
     - VDD
     - VSS
     - Worst place
   * - ``u_lane_0`` to ``u_lane_3`` (R0)
     - 0.3168%
     - 0.4716%
     - VSS at ``clkbuf_leaf_264_clk`` (85.5, 16.7)
   * - ``u_lane_4`` to ``u_lane_7`` (MX)
     - 0.3211%
     - 0.4721%
     - VSS at ``clkbuf_leaf_264_clk`` (85.5, 16.7)

``u_lane_0`` comes from the whole run, the others from runs of their own (``make lane-ir``). The feed points differ only between the two rows (``scripts/lane_feeds.py`` finds two distinct sets among the eight lanes). The top's M8 straps run east to west, so where they land on a lane's vertical M7 pins depends only on the lane's row and orientation. Every placement passes the specification's share, 0.5% at the workload's power, with 0.028 points to spare on VSS. At 1.25 times the power the worst rail reads 0.590% against 0.625%. Each run reads 56.11 mW on the workload run at SS, with the SRAMs at the powers that the specification gives.

Top
---

The top was rebuilt on the lane's new views, with register chains of ``BUFx2`` stages (``5008684``). After the tree, at SS with estimated parasitics, the lane clock pins are reached at 209.3 to 210.2 ps and the top's 6,583 registers at 431.4 to 446.7 ps, against 434.4 ps at the lanes' registers. With ``BUFx4`` stages of 26 ps, 525 registers had been more than 15 ps away.

The whole run at eight cores took 90 minutes. The DRC deck, on 643 windows of 10 um, ran for the last 75 of them::

    SIGNOFF FAIL rdo_cluster (not signed off): 26 passed; failed: ir, drc, goals;
    not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - levels
     - pass: the lane's own run says PASS on the same GDS and RTL
   * - gatesim
     - pass, 22 items: every run from three random starts and from all ones, on the synthesized and the final netlist (the first whole run failed every one)
   * - mutants
     - pass: 27 of 30 (bar 85%) and 15 of 20 control mutants (bar 70%)
   * - coverage
     - 100% of 2,315 lines, 99.3% of 1,144 branches
   * - slack, both modes, SS / TT / FF
     - setup +191.7 ps, hold +7.4 ps (lanes by their views)
   * - clocks
     - clk port registers within 13.7 ps of their mean at SS (limit 62.5), slew 24.5 ps at TT
   * - power on the workload run at SS
     - 457.7 mW, each lane with the 56.11 mW of its own run
   * - ir (limit 1.9% at the workload's power)
     - **fail**: VDD 2.099%, VSS 2.384%, worst at the centres of the lower lanes
   * - goals
     - **fail**: drop at 1.25 times the power 2.98% (limit 2.375%); 220.6 cycles per block (limit 224)
   * - drc
     - **fail**: 40,877 markers of M4.W.3, besides markers of 16 rules that stock blocks break
   * - lvs, routing, equiv, rtl, structure, crossings, electrical
     - pass

The run wrote no record row, since it failed.

Drop with the lanes' current
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first whole run had judged the top with its own 8.8 mW. With the lanes' 449 mW the grid of 1.6 um M8 and M9 straps every 10 um dropped 13 to 15 mV at the lanes and at the spine's cells between them, so the drop is the mesh's, not a lane's own. The VDD and VSS bumps alternate, so each rail's bumps stand 100 um apart along a row. The deck allows M8 and M9 straps of 2.0 um at most, and long M9 edges need 1 um between them. We made two trial builds and ran ``--only power,ir`` on each:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Lane feeds
   * - M8 1.6 um and M9 1.6 um, pairs every 10 um (whole run)
     - 2.099%
     - 2.384%
     - as committed before
   * - M9 1.44 um, pairs every 5 um
     - 1.784%
     - 1.902%
     - unchanged
   * - M9 1.44 um every 5 um, M8 2.0 um
     - 1.651%
     - 1.730%
     - one more row of feeds on each lane

The third grid went in (``8e71b77``). Under each 16 um pad it puts three straps of the pad's net, so each bump has nine source points. The wider M8 straps reach one more row of each lane's M7 pins. The lane's drop was run again at all eight placements with the new feeds (1,196 on each net) and read the same figures as before, VDD 0.3168% and VSS 0.4716% in the upper row, 0.3211% and 0.4721% in the lower. A fourth whole run of the lane, at eight cores in 27 minutes on these feeds, ended SIGNOFF PASS again (29 checks, record compared).

DRC over the lanes' SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~

Every M4.W.3 marker of the top's run lies over one of the 56 SRAMs inside the lanes (``scripts/check_drc_macros.py``, ``make check-drc-macros``). The SRAMs' supply pins are M4 bars 0.096 um tall, and the lane's grid puts V4 vias on them. The SRAMs have no layout, so in the GDS each via's M4 enclosure stands alone, 0.096 um tall, an even multiple of the minimum width. The lane's own run takes the SRAMs as black boxes with their LEF pins, and its DRC had no such marker. The top's run traces the lanes' GDS without the SRAMs' pins. We list this as a fault of the command at the top (``signoff/pending``). A real SRAM's layout would carry the bars that these enclosures lie on.

Mutant survivors at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both bars pass. The survivors are listed for better tests in the next pass:

* 12, ``out_n[4]`` of the precompute stuck at 1 in the trellis's ``option_nonzero``;
* 14, the result RAM's chip enable held on, which adds reads that no one uses;
* 24, ``hold_final`` of the forward LFNST never set, which the lane bench catches by its cycle count and the cluster bench does not;
* 90, 99, 103, 107 and 109 (control), in ``rdo_cost``'s tag, the inverse engines' start parity, and the forward transform's ring bookkeeping.

Flat checks
~~~~~~~~~~~

On both levels' whole-run outputs (``make flat-timing``, ``make flat-clock``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS
     - +43.22 ps
     - +23.38 ps
   * - ``func``
     - FF
     - +354.06 ps
     - +3.33 ps
   * - ``shift``
     - SS
     - +4,890 ps
     - +23.38 ps
   * - ``shift``
     - FF
     - +5,135 ps
     - +3.33 ps

The clock reaches 142,391 clock pins at 394.5 to 493.0 ps at SS with derates: insertion 493.0 ps (limit 600) and skew 85.2 ps (limit 100), between an SRAM of ``u_lane_7`` and a register of ``u_regs``. Hold inside a lane is 3 ps worse flat than alone (+3.33 against +6.3 ps).

Not run in this pass
--------------------

* A whole run of the top on the grid of ``8e71b77``, which the power and drop run alone has judged.
* ``make signoff`` from a clean checkout, as one command. Its steps ran one by one as recorded above.

Second pass: last RTL changes, lane outline and both levels again
================================================================

The first whole runs left four causes open at the lane and the top. This pass removed them, rebuilt both levels from synthesis and ran the sign-off command on each again. Every figure below comes from the build of commit ``5008684`` (``9a507b3`` for the rebuild with the new stamps, which gave the same routed lane). The sign-off command was version 1.6d.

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

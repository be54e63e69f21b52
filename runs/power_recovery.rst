Power recovery on the workload (release 1.3)
============================================

Release 1.2's revised top drew 441.04 mW on the workload at SS, and release 1.3's target is 396.9 mW, 10% below it. We broke the power down from release 1.2's own sign-off runs before touching the RTL, took the largest measure first and judged it with the power check on the lane's routed database. The plan and the reasoning behind each measure are in ``doc/physical.rst`` (section Workload power).

Breakdown of release 1.2
------------------------

``make power-breakdown`` on the whole runs of release 1.2's release run at ``35b156b`` (lane ``rdo_lane``, revised top ``rdo_cluster_eco``). The split reads each run's own database, parasitics and activity and agrees with the sign-off command's instance table on every instance. A register's clock-pin part is its power with every other pin still, less its leakage. A cell without a unit in its name (the netlist is flat) takes the unit of the nearest register or SRAM that its output reaches.

.. list-table:: Lane, 54.022 mW
   :header-rows: 1

   * - Group
     - Part
     - Cells
     - mW
     - Of it leakage
   * - SRAM Liberty energy
     - 4 ``fakeregfile_64x64``, 2 ``fakeram_256x128``, 1 ``fakeram_256x64``
     - 7
     - 17.750, 4.582, 2.285 (24.617)
     - 0.902
   * - SRAM fixed figures
     - 1.2, 3.0 and 2.0 mW an instance
     - 7
     - 12.800
     - none
   * - clock network
     - register clock pins
     - 15,369
     - 8.655
     - none
   * - clock network
     - tree buffers (7 of them SRAM clock buffers)
     - 447
     - 3.872
     - 0.024
   * - clock network
     - spare flops, clock gates
     - 53, 8
     - 0.043, 0.003
     - 0.001
   * - register data
     - ``u_quant`` 0.430, ``u_inv`` 0.251, ``u_fwd`` 0.188, others 0.104
     - 15,369
     - 0.973
     - 0.370
   * - combinational
     - ``u_inv`` 0.715, ``u_quant`` 0.684, ``u_fwd`` 0.610, repair and port buffers 0.811, others 0.234
     - 58,616
     - 3.054
     - 0.757
   * - spare gates and ties
     -
     - 795
     - 0.005
     - 0.005

.. list-table:: Top's own cells, 8.865 mW (lanes 8 x 54.022 mW from the lane's run)
   :header-rows: 1

   * - Group
     - Part
     - Cells
     - mW
     - Of it leakage
   * - clock network
     - register clock pins
     - 6,667
     - 5.175
     - none
   * - clock network
     - tree buffers, spare flops
     - 279, 27
     - 2.650, 0.022
     - 0.010
   * - register data
     - top module 0.077, ``u_collect`` 0.074, ``u_intake`` 0.042, others 0.036
     - 6,667
     - 0.229
     - 0.151
   * - combinational
     - top module 0.226, ``u_collect`` 0.094, repair buffers 0.291, others 0.176
     - 19,923
     - 0.787
     - 0.339
   * - spare gates and ties
     -
     - 405
     - 0.003
     - 0.002

Clock gates on the lane's workload: the quantizer's eight gates hold 4,736 of the 15,369 registers (30.8%) and are open in 0.3% (descriptors, tags), 0.4% (rate table), 7.8% (coefficient banks) and 15.5% (traceback store) of cycles. The top has no clock gate.

The SRAMs' clock pins are clocked every cycle, and each edge costs 1.345 pJ in the kit's views whether or not the SRAM is enabled: 2.15 mW a pin. On the workload their enables are high in these shares of cycles (the activity that the power check annotates):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Read or chip enable
     - Write enable
   * - ``u_fwd_tile_0``, ``u_fwd_tile_1``
     - 7.7%, 3.8%
     - 3.8%, 15.4%
   * - ``u_inv_tile_0``, ``u_inv_tile_1``
     - 7.7%, 3.8%
     - 30.4%, 3.8%
   * - ``u_kernel_fwd``, ``u_kernel_inv`` (one clock pin each)
     - 21.1%, 18.3%
     -
   * - ``u_result`` (one clock pin)
     - 12.7%
     -

Measure 1: SRAM clock gates
---------------------------

One integrated clock gate in front of each of the lane's 11 SRAM clock pins, enabled by that port's own enable (``rtl/rdo_macro_clock_gate.sv``). The lane's clock hooks hold the gates' clock pins, in place of the SRAMs', back from the tree builder and hang each on the input net of the nearest leaf buffer, where each SRAM's own clock buffer used to stand (1.9 to 18.4 um from the leaf in the build below). Expected from the duties: the pins draw 2.77 mW in place of 23.72 mW.

Judged on the routed lane of the working tree after the change, with the power check alone (``signoff run signoff/rdo_lane.toml --only power``):

.. list-table:: Lane, by group (mW)
   :header-rows: 1

   * - Group
     - Release 1.2 (``35b156b``)
     - Measure 1
     - Change
   * - SRAM Liberty energy (estimate)
     - 24.617
     - 3.712
     - -20.905
   * - SRAM fixed figures
     - 12.800
     - 12.800
     - 0
   * - clock network (register clock pins 8.662, tree 3.625, 19 gates 0.020)
     - 12.573
     - 12.351
     - -0.222
   * - register data, combinational, spares
     - 4.032
     - 4.039
     - +0.007
   * - total
     - 54.022
     - 32.901
     - -21.121

The lane's logic, all but the two SRAM rows, went from 16.605 to 16.390 mW. The saving rests almost entirely on the SRAM views, which are the estimate. With eight such lanes and the top's 8.87 mW the cluster would draw about 272 mW, against the target of 396.9 mW.

Tries of measure 1
------------------

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Outcome
   * - 1
     - gates on the input net of the nearest leaf buffer; core size from the rule
     - lane 33.198 mW in a whole lane run, setup +47.0 ps, hold +4.6 ps; failed the die goal (core 136.080 um wide, die 31,236 um2 against 31,141 um2) and the drop (VSS 0.577% at the workload's power, 0.722% at 1.25 times, at the root buffer beside ``u_result``'s halo on the port band). The SRAM clock pins arrived about 32 ps after the registers' mean.
   * - 2
     - core frozen at release 1.1's 135.648 x 218.160 um (``LANE_CORE_SIZE``); root buffer moved halfway to its load and above any SRAM
     - ``--only ir,slack,clocks,electrical`` passed: setup +43.95 ps, hold +7.0 ps; drop within the lane's share
   * - 3
     - each gate on the input net of the buffer that drives its nearest leaf buffer, and a check that every gate traces back to the clock port through buffers
     - release 1.3's run (section Release 1.3 below)

Measures 2 and 3 (register clock gating in the lane and in the top) act on the logic's own rows. They were not taken in this release, because measure 1 alone meets the target and the release run needs the rest of the session. They stay in the plan.

Release 1.3
-----------

``make power-breakdown`` in release 1.3's run at ``2cc25f1`` (``runs/release_1_3.rst``), against release 1.2's breakdown above. Both come from whole sign-off runs on the same workload, corner and settings.

.. list-table:: By group (mW)
   :header-rows: 1

   * - Group
     - Release 1.2 (``35b156b``)
     - Release 1.3 (``2cc25f1``)
     - Change
   * - Lane: SRAM Liberty energy (estimate)
     - 24.617
     - 3.712
     - -20.905
   * - Lane: SRAM fixed figures
     - 12.800
     - 12.800
     - 0
   * - Lane: clock network (register clock pins, tree buffers, spare flops, clock gates)
     - 12.573
     - 12.664
     - +0.091
   * - Lane: register data
     - 0.973
     - 0.975
     - +0.002
   * - Lane: combinational
     - 3.054
     - 2.957
     - -0.097
   * - Lane: spare gates and ties
     - 0.005
     - 0.005
     - 0
   * - Lane, total
     - 54.022
     - 33.112
     - -20.910
   * - Top's own cells
     - 8.865
     - 8.771
     - -0.094
   * - Cluster
     - 441.04
     - 273.67
     - -167.37 (-37.9%)

The lane's logic, all but the two SRAM rows, went from 16.605 to 16.600 mW. Its tree buffers grew from 447 to 469 cells and from 3.872 to 3.968 mW, its 19 clock gates (8 before) draw 0.020 mW, and the combinational part fell by 0.097 mW. Of the cluster's saving of 167.37 mW, 167.24 mW (eight times 20.905) lie in the SRAM Liberty energy row, which rests on the SRAMs' typical-only views and is an estimate. Without that row the cluster reads 244.1 mW in release 1.2 and 244.0 mW in release 1.3, so the target is met through the estimate's row alone. These figures average whole workload runs, table loads included. Over the runs' steady windows, as the power check takes them from ``d637b6a`` on, release 1.3's layout draws 35.812 mW a lane and 295.52 mW for the cluster, and 259.2 mW without the estimate's row (``runs/steady_window.rst``).

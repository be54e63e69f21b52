Integration of the cluster
==========================

The cluster ``rdo_cluster`` is a hard block of 597.888 x 490.320 um in ASAP7. It holds eight lanes of 139.968 x 222.480 um in two rows of four, the spine between the rows and 56 SRAMs inside the lanes. It runs on ``clk`` at 800 MHz and ``cfg_clk`` at 200 MHz, takes its supply from bumps over its whole area through its own M8 and M9 mesh, and has its signal pins on the west, east and north edges. The encoder chip places four clusters, one per 1080p60 stream, and each cluster has its own clocks, resets, streams and register port.

The figures are those of release 1.2, release 1.1's cluster with spare cells in both levels and a metal revision of the top (:doc:`spec`, section Metal revision). Unless another run is named, they come from the run of ``make signoff`` at commit ``35b156b``, which ``runs/release_1_2.rst`` records, and they are the revised top's where the base and the revision differ. In that run the lane's sign-off ended SIGNOFF PASS, and the base top's and the revised top's SIGNOFF OPEN (see Open items). Release 1.1's figures come from the clean run at ``3d4ff43`` (``runs/release_1_1.rst``). Where release 1.0 is given for comparison, its figures come from its build at commit ``db1b12f`` (``runs/third_pass.rst``, section Release 1.0), on a cluster of 623.808 x 507.600 um with lanes of 146.448 x 231.120 um.

Outline and pins
----------------

Release 1.1's outline is the die-area limit of each level, 293,157 um2 in ``signoff/rdo_cluster.limits.toml`` (the die is 293,156.4 um2) and 31,141 um2 in ``signoff/rdo_lane.limits.toml`` (the die is 31,140.1 um2). Release 1.2 keeps it, since the spares were placed after the cores were sized. The lanes stand at the placements given in :doc:`physical`, section Rows and columns. The lower row's port edges face up and the upper row's face down, towards the spine, which spans y = 228.960 to 261.360 um.

The pins are placed by ``flow/cluster/pins.tcl`` from the groups in ``flow/cluster/config.mk``. The south edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 18 38 8 10 26

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span (um)
   * - west
     - ``res_valid``, ``res_ready``, ``res_data``
     - 66
     - M4
     - y = 231.120 to 259.200
   * - east
     - ``lvl_*``, ``rec_*``, ``cost_*``
     - 166
     - M4
     - y = 231.120 to 259.200
   * - north, centre
     - ``clk``, ``rst_n``
     - 2
     - M5 or M7
     - the tracks nearest x = 298.944
   * - north, west of centre
     - ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
     - 81
     - M5 and M7
     - x = 295.272 to the centre pair
   * - north, east of centre
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 42
     - M5 and M7
     - the centre pair to x = 302.616

The west and east pins are spread over the spine less its two port bands of 2.16 um. The 125 north pins share the central channel between columns 1 and 2, less the lanes' halos of 1.08 um, and keep 0.2 um from the M7 supply pair on the die's centre line. The chip brings these wires in from the north to a span of about 7.3 um, so its own channel north of the cluster must be planned for them. The pins' counts, layers and spans are those of the routed cluster's DEF in the run.

Inside the cluster, signals route on M2 to M7 and the lanes on M2 to M6. M8 and M9 hold the cluster's supply mesh across the whole die and carry no signal. The chip's signals reach the pins around the cluster's edges rather than over it.

Supply
------

Bumps and the M9 grid
~~~~~~~~~~~~~~~~~~~~~

The cluster is fed from a bump array over its whole area. ``scripts/bump_map.py`` derives the array from the die's size, and ``flow/cluster/pdn.tcl`` places the M9 straps from the bump columns.

* Bumps stand on a 50 um pitch with 16 um pads, in 12 columns and 10 rows centred on the die. The first bump is at (23.944, 20.160) um and the last at (573.944, 470.160) um. Release 1.0's die held 13 columns.
* VDD and VSS alternate in both directions, with VDD at the south-west corner. Each net has 60 bumps.
* M9 straps are vertical, 1.44 um wide, in VDD/VSS pairs every 5 um (1.06 um apart). They are the cluster's supply pins.
* The straps stand a quarter and three quarters of the M9 pitch either side of each bump column. Under every pad at x = ``b`` the VDD straps are centred at ``b`` - 6.25, ``b`` - 1.25 and ``b`` + 3.75 um, and the VSS straps at ``b`` - 3.75, ``b`` + 1.25 and ``b`` + 6.25 um. Every pad therefore covers three straps of each net.
* M8 straps are horizontal, 2.0 um wide, in pairs every 10 um, symmetric about the spine's centre line (y = 245.160 um). They land on the lanes' M7 supply pins, which are the feed points of each lane's own drop analysis.

The drop runs model each pad as three points 5.333 um apart along each strap of its own net under it. ``signoff/bump_sources.toml`` lists them, 540 points on each net, all on M9 (``make update-bump-sources`` writes the file and ``make check-bump-sources`` compares it with the floorplan).

The chip's bumps must land on this array. A cluster is placed so that its bump positions fall on the chip's bumps and the net of each matches. If the chip continues one 50 um checkerboard across all four clusters, the cluster's south-west bump sits on a VDD bump of the chip. Clusters side by side then stand a multiple of 100 um apart, at least 600 um from origin to origin (12 bump columns), and clusters one above the other at least 500 um (10 bump rows). Release 1.0's cluster needed 700 and 600 um. A chip bump array of another pitch or phase needs a new bump map, grid and lane feed points, which means a rebuild of the top and new drop runs of the lane at its eight placements.

A mirrored cluster is the mirror image of the analysed one and drops the same, as long as every bump keeps its net. The array has an even number of columns (12) and rows (10), so a cluster placed MY or MX swaps VDD and VSS at every bump position, and the chip's checkerboard must be shifted by one bump column or row under it. MY also swaps the west and east pins. Placed R180, the cluster keeps the net of every position. Note that this differs from release 1.0, whose 13 columns kept every net under MY.

Drop budget
~~~~~~~~~~~

The specification limits the static drop to 3% per rail at 1.25 times the workload's power. The limits files share it out between the two levels, since their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - At the workload's power
     - At 1.25 times it
   * - top (``rdo_cluster.limits.toml``)
     - bump pads to the lanes' M7 pins and the spine's cells
     - 1.9%
     - 2.375%
   * - lane (``rdo_lane.limits.toml``)
     - its M7 pins to its cells
     - 0.5%
     - 0.625%

The two shares add up to the whole 3%, so none of it is left to the chip. The drop runs take the bump pads as ideal sources at the supply, so any drop in the package or the bumps comes on top of the 3% and must be budgeted by the chip.

.. list-table:: Measured drop (steady window of the workload, sign-off run at ``d637b6a``)
   :header-rows: 1

   * - Level
     - Run
     - VDD
     - VSS
     - At 1.25 times the power
   * - lane, upper row and lower row
     - power and drop at each of the eight placements
     - 0.387% and 0.387%
     - 0.374% and 0.375%
     - 0.484% (worst rail)
   * - top
     - whole sign-off run
     - 1.039%
     - 1.222%
     - 1.528% (worst rail)

The lane passes at every placement, 0.141 points under its share at 1.25 times the power. Its row comes from ``make lane-ir`` in the run, with 1,100 feed points on each net at each placement. Its worst point on both rails is the leaf buffer ``clkbuf_leaf_11_clk`` near the port band, at (80.946, 11.61) um on VDD. The top passes with 0.847 points to spare at 1.25 times the power. Its worst VDD point lies in ``u_lane_0`` at (76.0, 372.6) um and its worst VSS point in ``u_lane_4`` at (75.1, 117.7) um, both in column 0. ``make ir-reports`` adds the two levels at each placement, since a lane's cells see the top's drop at the lane plus the lane's own. The worst sums at 1.25 times the power are 1.996% on VSS at ``u_lane_4`` (1.004 points under the specification's 3%) and 1.782% on VDD at ``u_lane_0`` (``stacked.txt``). Release 1.2, whose power averaged whole runs, read 0.437% for the lane, 2.302% for the top and 2.648% stacked at 1.25 times the power (``runs/release_1_2.rst``).

Power
~~~~~

On the workload run at SS (0.63 V), between the run's ``steady_from_ns`` and ``steady_to_ns``, the lane reads 35.81 mW and the cluster 295.52 mW, each lane taking the 35.81 mW of its own run, so four clusters draw about 1.18 W on this workload (sign-off run at ``d637b6a``, ``runs/steady_window.rst``). Averaged over whole runs, table loads included, release 1.3's lane read 33.11 mW and the cluster 273.67 mW, against 54.02 mW and 441.04 mW in release 1.2; the saving comes from the clock gates on the SRAMs' clock pins (``runs/power_recovery.rst``). The SRAMs' power in these runs is that of the specification's ``macro_mw`` in ``signoff/rdo_lane.limits.toml`` added to their Liberty figures, which are typical only, so the SRAMs' Liberty share is an estimate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Shift period
     - Pins
   * - ``clk``
     - 1.25 ns (800 MHz)
     - 10 ns
     - the streams, ``scan_in[18:0]``, ``scan_out[18:0]``, ``rst_n``
   * - ``cfg_clk``
     - 5.0 ns (200 MHz)
     - 10 ns
     - the register port, ``scan_in[19]``, ``scan_out[19]``, ``cfg_rst_n``

Both clocks come from the chip, and the cluster has no clock of its own, no divider and no generated clock. ``clk`` and ``cfg_clk`` are asynchronous to each other. They meet only in the register port's handshake and in the synchronizer that brings ``cfg_rst_n`` into ``clk``, all inside the cluster. Each of the four clusters takes its own ``clk`` and ``cfg_clk`` pins, and nothing requires the clusters' clocks to be related.

The constraints give both clocks 30 ps of setup and 10 ps of hold uncertainty, and 5% early and late derates on cells and nets (10% on the SRAMs, whose views are typical only).

The cluster's tree starts at the ``clk`` pin at the north centre. On the routed cluster it reaches the lanes' clock pins at 189.8 to 194.7 ps and the top's registers at 396.4 to 417.5 ps at SS, against 405.5 ps at the lanes' registers (:doc:`physical`, section Clock, which also gives the figures after the tree). Inside the lane, the mean register arrival is 235.0 ps at SS in the lane's sign-off run, and the registers at its clock port lie within 7.1 ps of their mean arrival at every corner (4.0 ps at SS), against 6.5 ps in release 1.0.

On the routed cluster of release 1.3 the latest of its 130,075 clock pins is reached at 489.4 ps at SS with derates, at a register of ``u_lane_7/u_inv``, and the skew is 74.2 ps (``make flat-clock`` on the build of ``265fd2a``). Release 1.2 read 485.4 and 78.5 ps, and release 1.0 490.2 and 81.4 ps on 142,391 pins. The specification caps this insertion at 600 ps (``README.rst``, Targets and results).

The port budgets are counted from the mean clock arrival at the cluster's registers, not from the ``clk`` pin. The chip's registers on the streams must therefore be clocked later than the cluster's ``clk`` pin by about the insertion of the cluster's registers (396.4 to 417.5 ps at SS on the routed cluster) to see the budgets below.

Resets and configuration
------------------------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain. Both are active low and may be asserted at any time. Each pin passes through a synchronizer of two flops of its own clock, so the chip can drive it asynchronously. ``cfg_rst_n`` also has a synchronizer in ``clk`` that aborts an access in progress on that side. Every reset behind the synchronizers is synchronous.

* At power-up, both resets are asserted with both clocks running, each for at least 16 cycles of its own clock.
* They may be released in either order. An access issued while the ``clk`` side is still in reset waits and is performed after it.
* ``cfg_rst_n`` alone leaves the ``clk`` domain's registers, tables and traffic as they are.
* ``rst_n`` alone drops every block and returns the registers to their reset values. An access in flight may then be performed again after the reset. To avoid this, the chip should assert ``rst_n`` only with no access outstanding, or together with ``cfg_rst_n``.

The outcome of each reset in mid-traffic is given in :doc:`interface`, sections Resets and Where requests meet.

After ``rst_n``, alone or with ``cfg_rst_n``, TABLE_LOAD is set and intake stays closed until software has configured the cluster:

1. Write the rate table, 32 words at 0x200 to 0x21F (words 28 to 31 are not used).
2. Write the kernel memory, 1,024 parts at 0x400 to 0x7FF.
3. Write QP, LAMBDA and CAND_MASK.
4. Write CTRL with TABLE_LOAD = 0. Intake opens.

Steps 1 to 3 may come in any order. The table writes are acknowledged without delay, because the cluster is empty. A read of DROPPED before step 4 should return 0, and ID reads 0x5244_4F02 on release 1.2's revised top (0x5244_4F01 on release 1.1 and on release 1.2's base).

After ``cfg_rst_n`` alone, the configuration is still in place. Software reads CTRL. If TABLE_LOAD reads 1, a load window was open or the write that opens it was cut short, and software repeats the table writes that may not have been performed and then clears TABLE_LOAD. An access that was in flight during the reset may or may not have been performed, and any write can be repeated with the same result.

The tables are reloaded in operation by writing CTRL with TABLE_LOAD = 1, which is acknowledged once the cluster is drained, then the tables, then CTRL with TABLE_LOAD = 0 (:doc:`interface`, section Table load window).

Scan and test mode
------------------

The six flops of the three reset synchronizers and the spare flops (53 in each lane, 27 in the top) are outside the scan chains. From release 1.3 STATUS bit 2, SATURATED, is an ordinary register on a chain; in release 1.2's metal revision it was a spare flop outside them. There are 20 chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Path
     - Flops
   * - ``scan_in[4c+k]`` to ``scan_out[4c+k]`` (``c``, ``k`` = 0 to 3)
     - ``clk``
     - chain ``k`` of ``u_lane_c``, then chain ``k`` of ``u_lane_{c+4}``
     - twice the lane's chain, which has 3,842, 3,842, 3,842 and 3,843 flops
   * - ``scan_in[16]`` to ``scan_in[18]``
     - ``clk``
     - the top's ``clk`` flops, in three stripes across the spine
     - 2,193 each
   * - ``scan_in[19]``
     - ``cfg_clk``
     - the top's ``cfg_clk`` flops
     - 82

The chain lengths come from the placement logs of both levels in the run. The lane holds 15,369 scan flops, against 16,965 in release 1.0 (4,241 and 4,242 a chain), and the top's chains are as long as in release 1.0. In the run the shift simulation traced and shifted all 20 chains of the routed top with the routed lane, with no wrong bit in 7,942 shifts (8,740 in release 1.0, with longer lane chains).

To shift, ``scan_en`` and ``test_mode`` are held at 1, both resets are held high and both clocks run at 10 ns. ``test_mode`` bypasses the reset synchronizers, so the reset pins reach the flops directly. It is set before a test and held through it. Each scan flop inverts (its output is ``QN``), so a chain's polarity follows its number of flops. The test program takes each chain's length and polarity from the trace of ``scripts/scan_chains.py``.

In each lane the register clock gates and, from release 1.3, the 11 clock gates on the SRAMs' clock pins take ``scan_en`` as their test enable. The top has no clock gates.

With ``scan_en`` at 1 the SRAM clock gates are open, so every SRAM is clocked during shift while its enables follow the shifted state. SRAM contents are therefore not kept through a scan test. The gates' enable and test enable inputs are observed only through the SRAMs, and an ATPG run that does not model the SRAMs counts the logic cones behind these inputs as untestable. No ATPG run is part of this project.

The constraints time two modes, ``func`` and ``shift``. Capture with ``test_mode`` high is not timed as a mode of its own.

Constraints and views
---------------------

The chip times the cluster with ``constraints/rdo_cluster.sdc``. It holds both modes, chosen by ``SIGNOFF_MODE`` (``func`` or ``shift``). Without it, the file gives the flow's mode, ``func`` timing with ``scan_en`` and ``test_mode`` left free. The port delays are set against the mean clock arrival at the cluster's registers, which the file takes from the sign-off command's procedures that it sources on its first line. A chip flow must source the same procedures or give its own reference for these delays. The lane's ``constraints/rdo_lane.sdc`` is written the same way, and the lane's timing views are written from it without its port drivers.

Timing is judged at three corners.

.. list-table::
   :header-rows: 1

   * - Corner
     - Checks
   * - SS (slow, 0.63 V, 100 C)
     - setup and hold in both modes, power and drop. Setup is tightest here.
   * - TT (typical)
     - setup and hold in both modes, clock slew
   * - FF (fast)
     - setup and hold in both modes. Hold is tightest here.

The top's layout reads the lane's slow and fast views. Sign-off timed both modes at all three corners. In release 1.3's run at ``265fd2a`` the lane's whole run reads setup +42.3 ps at SS and hold +6.8 ps at FF (+54.8 and +6.8 ps in release 1.2), and the top's +118.9 and +6.75 ps with the lanes by their views (+91.5 and +7.1 ps for release 1.2's revised top). The flat cluster reads setup +42.28 ps at SS and hold +6.75 ps at FF in ``func`` in OpenSTA (``make flat-timing-sta``), and +41.86 and +6.75 ps in the router's timer (``make flat-timing``), against +54.81 and +6.83 ps, and +54.75 and +5.34 ps, in release 1.2.

The hand-off views are built by ``make views`` under ``build/views/rdo_cluster`` and ``build/views/rdo_lane``. The target passed in the run, as in release 1.0's. The views are, for the cluster and for the lane:

* GDS, the lanes merged into the cluster's
* LEF abstract
* Liberty at SS, TT and FF, each written in a session of its own
* netlist
* SPEF for the timing corners
* SDC for each mode, ``func`` and ``shift``
* the routed database

``make lane-views`` writes the lane's LEF and Liberty alone, which the top's layout reads. Its Liberty gives the lane a clock-to-output delay of 329.7 ps at SS, 246.4 ps at TT and 198.9 ps at FF, and a clock insertion of 233.9, 179.5 and 149.4 ps, and ``scripts/check_views.py`` passes on these views. Release 1.0's lane read 350.3, 261.1 and 209.5 ps and 247.6, 191.8 and 160.5 ps.

The SRAMs are the kit's ``fakeregfile_64x64``, ``fakeram_256x64`` and ``fakeram_256x128``, which have no layout. Their cells are empty in the GDS, and the chip must merge real SRAM layouts with the same pins and supply bars. Their Liberty is typical only, which the 10% derate covers.

Port timing budgets
-------------------

The budgets give the part of the period outside the cluster, counted from the mean clock arrival at its registers. The minimum delay outside is 0 at every port.

.. list-table::
   :header-rows: 1
   :widths: 42 14 22 22

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``res_valid``, ``res_data``, ``lvl_ready``, ``rec_ready``, ``cost_ready``, ``scan_en``, ``scan_in[18:0]``
     - ``clk``
     - 0.5 ns in (40%)
     - 4.0 ns in (40%)
   * - ``res_ready``, ``lvl_valid``, ``lvl_data``, ``rec_valid``, ``rec_data``, ``cost_valid``, ``cost_data``, ``scan_out[18:0]``
     - ``clk``
     - 0.5 ns out (40%)
     - 4.0 ns out (40%)
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``scan_in[19]``
     - ``cfg_clk``
     - 2.25 ns in (45%)
     - 4.5 ns in (45%)
   * - ``cfg_ack``, ``cfg_rdata``, ``scan_out[19]``
     - ``cfg_clk``
     - 2.25 ns out (45%)
     - 4.5 ns out (45%)
   * - ``rst_n``
     - ``clk``
     - at most 1.25 ns to the first synchronizer stage, no hold
     - at most 10 ns
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - at most 5.0 ns to the first synchronizer stage, no hold
     - at most 10 ns
   * - ``test_mode``
     - none
     - static, held at 0
     - static, held at 1

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF. The stream figures are those of ``timing.port`` in ``signoff/rdo_cluster.limits.toml`` (0.5 ns in and out for the streams, 2.25 ns for the register port).

Spare cells and metal revisions
-------------------------------

From release 1.2 both levels hold spare groups of 14 cells and a tie cell, 53 in each lane (742 spare cells) and 27 in the top (378), laid on grids of 25 and 40 um so that every site has a group within 16.4 um in the lane and 25.5 um in the top (:doc:`physical`, section Spare cells). Their inputs are tied low, their outputs are open, and each group's flop is clocked by the ungated ``clk`` and is not on a scan chain. A later fix can therefore be made on metal only, as release 1.2's revision was made: ``eco/revision.tcl`` rewires spares of the routed top and routes only the nets that it touched, and ``signoff/rdo_cluster_eco.toml`` holds the base's cells, places, pins, outline, ports and clock tree unchanged.

The hand-off views of release 1.2 are those of the revised top, which used 63 of the top's spares and left 315. From release 1.3 the flag is built from the RTL and every spare of both levels is free again.

Open items
----------

The cluster is not signed off. In the sign-off run of release 1.3's layout at ``d637b6a`` the lane ended SIGNOFF PASS with 28 checks passed and the cluster SIGNOFF OPEN with 28 checks passed and only the ``drc`` item ``rule/M4.W.3`` open, which ``signoff/pending`` lists as a fault of the sign-off command (``runs/steady_window.rst``). In release 1.2's run at ``35b156b`` the lane's sign-off ended SIGNOFF PASS with 28 checks passed. The base top's ended SIGNOFF OPEN with 28 checks passed and the revised top's with 29, each with only its ``drc`` row open, which ``signoff/pending`` lists as a fault of the sign-off command. In release 1.1's run at ``3d4ff43`` the lane passed and the cluster ended OPEN on the same row. The first clean run of release 1.2's base, at ``6742c20``, ran without recording and failed the lane's record check alone, since the spares moved the lane's drop (``runs/release_1_2.rst``).

Release 1.0 comes from the routed databases built at commit ``db1b12f``, whose release runs end SIGNOFF PASS for the lane and SIGNOFF FAIL for the cluster, on that row alone (``runs/third_pass.rst``, section Release 1.0).

The top's DRC fails on M4.W.3 with 33,761 markers at ``d637b6a`` and in release 1.3 (32,624 on both tops of release 1.2), every one over one of the 56 SRAMs inside the lanes. No other rule that the sign-off command judges fails at the top. The deck ran on 600 of the die's 3,000 windows (32,722 markers in release 1.1, and 40,084 on 643 of 3,213 windows in release 1.0). It reads the lanes' GDS without the SRAMs' LEF pins, so the vias onto the SRAMs' M4 supply bars stand alone. ``make check-drc-macros`` confirms that every marker lies over an SRAM, and the lane's own DRC has none. Real SRAM layouts carry the bars under these vias.

The deck checks only a sample of each die: a fifth of its windows of about 10 um, drawn towards the windows with more signal wire. In release 1.1 the lane's run checked 65 of its 322 windows and the top's 600 of its 3,000. On release 1.0's layout we ran four more draws of the lane and one more of the top. Together they checked 219 of the lane's 360 windows (60.8% of its area) and 1,043 of the top's 3,213 (32.5%), and found no marker outside the rules that stock blocks break and the M4.W.3 row over the SRAMs (``runs/drc_coverage.rst``). The windows over the SRAMs are rarely drawn, and no single run checks more than a fifth of either die.

In release 1.0's clean run at ``9ed57e7`` the only other step that failed was the fault run of the bump map check. Its fault was too weak for the check to fail on, and it was replaced in commit ``db1b12f`` (``runs/third_pass.rst``, section Bump map fault run). In release 1.1's run the bump sources and lane feeds matched the committed files, and the bump map and lane feed checks failed their fault runs as they must.

The sign-off configuration differs from the SDC on the scan and register ports. ``signoff/rdo_cluster.toml`` asks 40% for the scan ports in ``func`` and for every port in ``shift``, while the SDC gives ``scan_in[19]``, ``scan_out[19]`` and the register port 45% of the ``cfg_clk`` period in both modes. The table above gives the SDC's figures, which are what the timer reads.

Physical design
===============

The cluster is built in two levels. The lane ``rdo_lane`` is hardened once, with its seven SRAM macros, and placed eight times in the top ``rdo_cluster``. The lanes stand in two rows of four on either side of a horizontal spine, which holds all of the top's logic and carries the job bus, the table load bus and the result chain. Every lane port lies on the lane's south edge, and both rows face the spine with that edge. The supply comes from a bump array over the whole cluster through an M8/M9 mesh.

These notes give the sizes, the rules that derive them and the state of each figure. A figure marked *estimate* comes from the plan. A figure marked *run* comes from a run of the flow, named where it is given. The figures are those of release 1.1, whose lane folds four units (:doc:`spec`, section Folded units). Unless another run is named, *run* figures come from the clean run of ``make signoff`` at commit ``3d4ff43`` (``runs/release_1_1.rst``), in which the lane is 139.968 x 222.480 um and the cluster 597.888 x 490.320 um. The first clean run, at ``f891255``, built the same layout to the last digit of every figure below and stopped after the lane's sign-off, whose die-area goal was set 0.08 um2 too low. Where release 1.0 is given for comparison, its figures come from its build at commit ``db1b12f`` (lane 146.448 x 231.120 um, cluster 623.808 x 507.600 um), which equal those of the clean run at ``9ed57e7`` (``runs/third_pass.rst``, section Release 1.0). A few figures come from experiments made before release 1.0 that were not run again for 1.1, and each is marked where it is given.

Lane
----

Outline
~~~~~~~

The lane core is sized from the synthesized cell area ``A``:

    core area = (1.18 A + 4,448 um2) / 0.54,   height = 1.6 x width

The factor 1.18 covers scan, repair, hold buffers and the clock tree, 4,448 um2 is the area of the seven macros, and 54% is the utilization that the routed lane must reach. Widths step by 0.432 um (sites of 0.054 um and M5 tracks of 0.048 um) and heights by 2.16 um (rows of 0.27 um and M4 tracks of 0.048 um), each rounded to the nearest step, so that the lane's pins land on the top's tracks wherever the lane is placed. The die adds a margin of 2.16 um on each side.

* ``A`` is 9,732.8 um2 (release 1.1's run at ``3d4ff43``, the floorplan's ``Lane core`` line), against 11,012.2 um2 in release 1.0. The rule gives (1.18 x 9,732.8 + 4,448) / 0.54 = 29,505 um2, so the width is 135.80 um, rounded to 135.648 um (314 steps), and the height 1.6 x 135.80 = 217.27 um, rounded to 218.160 um (101 steps). Note that the height is taken from the width before rounding. The core is thus 135.648 x 218.160 um (29,593 um2) and the die 139.968 x 222.480 um (1:1.59, 31,140.1 um2), which is the run's outline. Release 1.0's core was 142.128 x 226.800 um and its die 146.448 x 231.120 um (1:1.58). From release 1.3 the core keeps this size (``LANE_CORE_SIZE``): with the SRAM clock gates the cells came to 9,747.0 um2 and the rule gave a width of 136.080 um, which would have broken the die goal (release 1.3's run at ``265fd2a``).
* The factor was set in the run before release 1.0, in which the cells grew from 11,012 um2 at synthesis to 12,997 um2 by routing. In release 1.1 the routed lane holds 11,622.0 um2 of standard cells (fill, decap and tap cells aside), which is 1.19 times ``A``, so the folded lane grows a little more than the factor allows. It fills 54.30% of its core (``scripts/check_utilization.py`` on the routed DEF), against the 53.8% that the floorplan predicts with 1.18 and the 54.24% of release 1.0. With 1.19 the rule would give a core of 136.512 x 218.160 um, one step of 0.864 um wider.
* Of the routed lane's 74,951 standard cells, 3,483 (4.6%) are SLVT, against the limit of 32% (``scripts/check_slvt.py``) and 4.0% in release 1.0.
* The plan's estimate of ``A`` was about 3,900 um2, for a core of about 103 x 165 um, from 27,000 cells (``runs/mac_columns.rst``). The release 1.1 lane comes out at 66,641 standard cells at synthesis. The synthesis log counts 66,648, the seven SRAMs included, and the sign-off size check counts 66,573, buffers and ties aside. Release 1.0 came out at 75,523 and 75,437.
* The top's flow takes the lane's size from its LEF, so none of its settings changes with the lane. Its floorplan log reads the 1.1 lane as 139.968 x 222.480 um.

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - Place
     - Instances, from the south up
     - Orientation
   * - west column, x = 2.160 to 18.880, y = 12.960 to 153.120
     - ``u_fwd_tile_0``, ``u_fwd_tile_1``, ``u_kernel_fwd``
     - MY, pins facing the logic
   * - east column, x = 121.068 to 137.798, y = 12.960 to 153.120
     - ``u_inv_tile_0``, ``u_inv_tile_1``, ``u_kernel_inv``
     - R0, flush with the core's east edge
   * - south centre, (61.290, 12.960) to (78.010, 54.960)
     - ``u_result``
     - MY, upright, pins facing east towards the output ports

The places are those of the floorplan log (release 1.3's run at ``265fd2a``, ``Lane macro`` lines, in um from the die's lower left corner). The result RAM stands upright because, turned by 90 degrees to face the port edge, its M4 pins had no access for the router. The 205 port registers stand in a band between the south edge and the lowest macro, below y = 10.96 um. The 240 ports are on M5 along the south edge, with ``clk`` at the centre (x = 69.996 um), 110 ports (``job_*`` and ``load_*``) to its west and 129 (``rst_n``, ``rpt_*``, ``fetch_*``, ``out_*``, ``idle`` and ``scan_*``) to its east. Signals route on M2 to M6.

Cluster floorplan
-----------------

Rows and columns
~~~~~~~~~~~~~~~~

Lanes ``u_lane_0`` to ``u_lane_3`` form the upper row, west to east, placed R0. Lanes ``u_lane_4`` to ``u_lane_7`` form the lower row, placed MX, so that their port edges also face the spine. Lane ``c`` and lane ``c+4`` form column ``c``. The floorplan hook places them from the lane's LEF size:

* lane ``c`` (upper): ``x = e + c (W + w)``, ``y = e_y + H + S``
* lane ``c+4`` (lower): same ``x``, ``y = e_y``
* die: ``(4W + 4w) x (2H + S + 2 e_y)``

where ``W`` and ``H`` are the lane's size, ``w`` the channel, ``e = w/2`` the east and west edge, ``e_y`` the same rounded up to 2.16 um, and ``S`` the spine.

.. list-table:: Placements (release 1.3's run at ``265fd2a``)
   :header-rows: 1

   * - Lane
     - Orientation
     - Lower left (um)
   * - ``u_lane_0`` to ``u_lane_3``
     - R0
     - (4.752, 261.360), (154.224, 261.360), (303.696, 261.360), (453.168, 261.360)
   * - ``u_lane_4`` to ``u_lane_7``
     - MX
     - (4.752, 6.480), (154.224, 6.480), (303.696, 6.480), (453.168, 6.480)

The columns stand on a pitch of 149.472 um (``W + w``), and the spine spans y = 228.960 to 261.360 um. In release 1.0 the pitch was 155.952 um and the upper row stood at y = 270.000 um.

Channel
~~~~~~~

The central channel, between columns 1 and 2, carries every north port down to the spine on M5 and M7, beside one M7 supply pair and the lanes' halos of 1.08 um. We allow 60% of the M5 and M7 tracks to these wires:

    w = 2 x 1.08 + 125 / (0.6 x (1/0.048 + 1/0.064)) + (2 x 0.544 + 0.352) = 9.31 um

which rounds up to 9.504 um in steps of 0.864 um, against the limit of 12 um. All three channels take this width, so the four columns stand on one pitch and the clock taps of all columns look alike. The other two channels and the edges hold no rows. They carry M7 supply straps only.

Spine
~~~~~

The spine's height is set by its horizontal wires on M4 and M6, again at 60% of the tracks. Nets that reach lanes of several columns run its whole length. Nets common to the two lanes of one column come from per-column copies of a bus, so the bus is counted once, at its widest column. Half of the nets that reach a single lane are taken to pass the centre. A port band of 2.16 um along each row holds the boundary registers.

.. list-table:: Spine (release 1.3's run at ``265fd2a``)
   :header-rows: 1

   * - Term
     - Value
   * - nets across several columns
     - 2
   * - widest per-column bus
     - 97
   * - single-lane nets, half of 960
     - 480
   * - wires / (0.6 x 36.46 tracks per um)
     - 26.47 um
   * - cells at 50% of the spine, with the growth factor 1.2 (3,303.9 um2)
     - 13.26 um
   * - spine, the larger term with two bands, in steps of 2.16 um
     - 32.400 um
   * - die
     - 597.888 x 490.320 um (0.293 mm2)

The narrower die raises the cells' term from the 12.71 um of release 1.0, but routing still sets the spine, so the spine keeps its height and the die loses 17.280 um of height and 25.920 um of width against release 1.0's 623.808 x 507.600 um (0.317 mm2).

The plan's first estimate of about 30 um for the spine holds. With the plan's lane of about 103 x 165 um (*estimate*), the same rules give a die of about 468 x 387 um, above the plan's 448 x 360 um because of the lane's own margins and the half channels at the edges.

Global routing of the placed spine (release 1.3's run at ``265fd2a``) used 12.9% of M2, 21.4% of M4 and 18.9% of M6, and ended with one track of overflow on M6. Detailed routing ended with no violations. In release 1.0 global routing ended with 8 tracks of overflow on 8 edges.

Spine placement
~~~~~~~~~~~~~~~

Regions follow the data flow from west to east. Every standard cell of the synthesized netlist belongs to one of them during global placement, and the regions are released afterwards, so that clock and repair buffers can be placed where they are needed. Without the ``spine`` region the global placer left 125 cells over the lanes' outlines, which the legalizer then moved by up to 255 um (*run* before release 1.0 with that region left out, not repeated for 1.1).

.. list-table:: Regions (*run*)
   :header-rows: 1

   * - Region
     - Contents
     - Extent
     - Cells
   * - ``lane_band_N``
     - registers that reach a pin of lane ``N`` through at most two cells, and no other lane
     - under the lane, 2.16 um deep
     - 115 or 116 each
   * - ``intake``
     - the west ports' logic through two register stages (input registers, staging buffer)
     - x = 0 to 109.41 um
     - 5,486
   * - ``output``
     - the last two register stages before the east ports, found backwards
     - east of x = 433.28 um
     - 8,338
   * - ``spine``
     - every other cell, the north port buffers included
     - between the two
     - 7,204

A logic cell joins a group when at least half of its inputs come from the group, or when all of its loads are in it, so that a region's edge cuts buses rather than the read multiplexers behind a register bank or the enable multiplexers ahead of it. Selects and resets (nets of more than 64 pins) are not counted. The intake and output regions are sized for 30% cell density. The groups hold as many cells as in release 1.0, and only the output region's west edge moves with the narrower die (from x = 459.20 um).

.. list-table:: Region edges (*run*, placement experiment at commit ``86e7c5c`` before release 1.0, not repeated for 1.1)
   :header-rows: 1

   * - Figure
     - Registers only
     - With the joining rule
   * - nets across the intake's edge
     - 3,065
     - 397
   * - nets across the output region's edge
     - 4,276
     - 567
   * - overflow of global routing, in tracks
     - 236,412
     - 31
   * - wire length of global routing
     - 652 mm
     - 475 mm

The ports are buffered in the placement hook, so that each buffer joins the group on its port's side. The stock timing-driven placement would strip those buffers again, so global placement is run without it. A soft blockage keeps the global placer out of the central channel, while the repair step may still put repeaters there. In the run it placed 152 buffers there.

In the run, global placement ended at 5.2% overflow, just above its target of 5% (5.5% in release 1.0). Repair added 2,019 buffers on 1,492 nets, and no cell moved more than 0.8 um in legalization. The placement check and both supply checks passed. Each stage from the netlist to detailed placement took under 8 s on eight threads. In the routed top, 968 of the 26,811 standard cells (3.6%) are SLVT (``scripts/check_slvt.py``), against 5.6% in release 1.0.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span
   * - west
     - ``res_*``
     - M4
     - spine, between the port bands
   * - east
     - ``lvl_*``, ``rec_*``, ``cost_*``
     - M4
     - spine, between the port bands
   * - north, centre
     - ``clk``, ``rst_n``
     - M7, M5
     - the tracks nearest the die's centre line
   * - north, west half of the central channel
     - ``cfg_*``
     - M5 and M7
     - channel less the halos
   * - north, east half of the central channel
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M5 and M7
     - channel less the halos

North pins keep 0.2 um from the channel's M7 supply pair, whose via stacks reach down through M5 at every rail. Signals route on M2 to M7 at the top. M8 and M9 carry supply only.

Clock
-----

The top's tree is built by ``flow/cluster/clock_tree.tcl`` after placement.

* The trunk runs from the ``clk`` pin at the north centre down the central channel to the spine's centre, as SLVT ``BUFx12f`` buffers about every 130 um on M6 and M7 only (11 buffers in the run). On M4 the router had made the east branch 8 ps slower than the west, in a run before release 1.0.
* From there, balanced branches along the spine's centre line reach four taps, one at the centre of each column.
* Each tap drives the clock pins of the upper and the lower lane of its column directly.
* The column's registers, its boundary registers among them, hang on the same tap through a chain of ``BUFx2`` buffers. The chain's length is set after the tree is built, from the lane's mean register arrival that the lane's timing views record, so that the top's registers are clocked with the lanes' registers rather than with the lane's latest SRAM pin. A stage takes about 19 ps (18.5 to 19.2 ps in the run, where every column's chain went from 10 stages to 5), so a column lands within about 10 ps of its target. With ``BUFx4`` stages of 26 ps, 525 registers were more than 15 ps away, in a run before release 1.0.

.. list-table:: Clock arrival at SS (*run*)
   :header-rows: 1

   * - Figure
     - After the tree, parasitics estimated
     - Routed, extracted wires
     - Release 1.0 after the tree
   * - lane clock pins
     - 204.9 to 205.6 ps
     - 189.8 to 194.7 ps
     - 209.3 to 210.2 ps
   * - lanes' registers (pins' mean plus the lane's own)
     - 418.7 ps (plus 213.4 ps)
     - 405.5 ps (plus 213.4 ps)
     - 434.4 ps (plus 224.6 ps)
   * - top registers, 6,583
     - 415.5 to 434.5 ps, mean 421.8 ps
     - 396.4 to 417.5 ps, mean 407.4 ps
     - 431.4 to 446.7 ps
   * - top registers more than 15 ps from the lanes'
     - 8
     - none
     - none

The figures after the tree come from ``cts_post.tcl``, and the routed ones from ``final_post.tcl``, which measures the same tree again on the extracted wires. After the tree, 8 of the top's registers miss the 15 ps budget by up to 0.8 ps, so the hook reports it as missed. On the routed cluster every register meets it. At FF the top's registers lead the lanes' by about 14 ps on average after the tree (264.6 against 278.4 ps) and 13 ps when routed (257.0 against 270.1 ps), against 17 ps in release 1.0. The budgets hold at SS only, and hold at FF is repaired against the fast views.

.. list-table:: Clock budgets at SS
   :header-rows: 1

   * - Item
     - Budget
   * - top pin to lane clock pins
     - 230 ps, matched within 10 ps
   * - insertion inside the lane
     - 300 ps
   * - top pin to the lane's registers
     - 530 ps, 557 ps with the 5% late derate, against a cap of 600 ps
   * - top registers
     - within 15 ps of the lanes' mean arrival
   * - skew
     - 40 ps in the lane + 10 ps between lane pins + 15 ps for top registers + 45 ps of derate = 110 ps, above the cap of 100 ps, which the flat clock check holds instead (74.2 ps in the sign-off run at ``d637b6a``)

Power
-----

Workload power
~~~~~~~~~~~~~~

The sign-off command's ``power`` check gives the workload's power at SS on the routed netlist: the lane from its own bench's ``workload`` run, the top from the cluster bench's, each lane counted at its own run's figure. It counts the activity between the run's own ``steady_from_ns`` and ``steady_to_ns``, so table loads and the drain are left out: on release 1.3's layout the lane draws 35.81 mW and the cluster 295.52 mW (sign-off run at ``d637b6a``, ``runs/steady_window.rst``). Until then it averaged whole runs, on which the plan below rests. Over a whole run, release 1.2's revised top drew 441.04 mW, eight lanes of 54.02 mW and 8.87 mW of the top's own cells (release run at ``35b156b``). ``make power-breakdown`` splits such a run (``scripts/power_split.tcl`` reads the run's database, parasitics and activity; ``scripts/power_breakdown.py`` sums the groups, which must add up to the run's ``power_mw``). ``runs/power_recovery.rst`` holds the whole tables. In short, at ``35b156b``:

.. list-table:: Release 1.2's workload power at SS, by group (mW)
   :header-rows: 1

   * - Group
     - Lane
     - Top's own cells
     - Cluster
   * - SRAM Liberty energy: 11 clock pins of 7 SRAMs, each edge 1.345 pJ whether or not the SRAM is enabled, and their leakage
     - 24.62
     - none
     - 196.9
   * - SRAM fixed figures of the specification (1.2, 2.0 and 3.0 mW an instance)
     - 12.80
     - none
     - 102.4
   * - register clock pins (15,369 and 6,667 registers)
     - 8.66
     - 5.18
     - 74.4
   * - clock tree buffers
     - 3.87
     - 2.65
     - 33.6
   * - register data, combinational logic, repair buffers, spares
     - 4.07
     - 1.04
     - 33.6
   * - total
     - 54.02
     - 8.87
     - 441.04

Leakage is 2.06 mW of the lane, of which 0.90 mW is the SRAMs' Liberty leakage, and 0.50 mW of the top. The SRAM rows rest on the kit's SRAM views, which are typical-only estimates that the power check reads at SS. They are shown apart from the logic's rows in every table of the recovery.

In release 1.2's whole run the lane's SRAMs were clocked every cycle, and the workload enabled them rarely: the read ports of the four tile memories in 3.8% to 7.7% of cycles and their write ports in 3.8% to 30.4%, the two kernel memories in 21.1% and 18.3%, the result memory in 12.7%. Of the lane's registers, 4,736 (30.8%) sit behind the quantizer's eight clock gates, which are open in 0.3% to 15.5% of cycles. The other 10,633 are clocked every cycle at about 0.8 uW each, while all registers' data together take 0.97 mW, so most of them hold their value in most cycles. None of the top's 6,667 registers is gated.

Plan
   Release 1.3's target is at most 396.9 mW for the cluster on the workload at SS, 10% (44.1 mW) below release 1.2. The cluster's sign-off configuration holds it as a goal on ``power_mw``. The measures, by expected saving:

   1. Clock gates on the SRAMs' clock pins (lane, RTL). Acts on the SRAM Liberty energy row. Each of the 11 clock pins gets an integrated clock gate whose enable is that port's own enable, which stays on the SRAM's pin, so every access happens at the same edge as before. With the workload's enable duties the pins would draw 2.77 mW in place of 23.72 mW, so about 20.9 mW a lane and 167 mW for the cluster are expected, all of it in the estimate's rows. The tree builder does not see the gates. The flow hangs each gate's clock input on the input net of the buffer that drives its nearest leaf buffer (``flow/lane/cts_post.tcl``), so that the SRAMs keep their place in the tree's balance, and stops if a gate does not trace back to the clock port.
   2. Clock gating of the lane's registers with an enable, inferred by synthesis (lane). Acts on the register clock pins and the tree buffers below the new gates. The ungated registers with an enable draw about 6.2 mW a lane at their clock pins (``u_inv`` 2.41, ``u_quant`` about 1.4, ``u_fwd`` 1.33, ``u_ctrl`` 0.59, ``u_secondary`` 0.51 mW); pipeline registers without an enable (2.45 mW) stay. Expected up to 5 mW a lane, 40 mW for the cluster, depending on how often the enables are open.
   3. The same in the top (top). Acts on its 5.18 mW of register clock pins and 2.65 mW of tree; about 3 mW expected.

   Measure 1 alone is expected to take the cluster to about 274 mW. It is taken first and judged on the lane's routed database with the power check on the workload. Measures 2 and 3 act on the logic's own rows; they are taken after measure 1 where time allows, and are not needed for the target if measure 1's saving is measured as expected. The SRAM fixed figures, the workload, its activity, the corner and the power check's settings stay as they are.

   Result (release 1.3's run at ``2cc25f1``, ``runs/power_recovery.rst``): measure 1 took the lane from 54.022 to 33.112 mW and the cluster from 441.04 to 273.67 mW, both over whole runs. Over the steady window the cluster draws 295.52 mW, 101.4 mW under the target. Of the saving, 167.24 mW lie in the SRAM Liberty energy row, the estimate; the lane's logic and the top's own cells changed by less than 0.1 mW each. Measures 2 and 3 were not taken.

Grids
~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Lane
     - Cluster
   * - M1, M2
     - rails along the rows
     - rails along the rows of the spine and the central channel
   * - M5
     - vertical, 0.12 um, pairs every 5.4 um
     - none
   * - M6
     - horizontal, 0.288 um, pairs every 5.4 um
     - none
   * - M7
     - vertical, 0.544 um, pairs every 2.7 um: the lane's supply pins (a grid of M5 every 0.648 um and M6 every 1.35 um stands over each SRAM, runs/lane_ir.rst)
     - vertical, 0.544 um, pairs every 5.4 um, one pair on the die's centre line, over the spine and channels only
   * - M8
     - none
     - horizontal, 2.0 um (the deck's widest), pairs every 10 um, symmetric about the spine's centre line
   * - M9
     - none
     - vertical, 1.44 um, pairs every 5 um (1.06 um apart, where long M9 edges need 1 um), placed from the bump columns: the cluster's supply pins

The spine's rails reach M7 through via stacks, the M7 straps reach M8, and M8 reaches M9. Over each lane the M8 straps land on the lane's M7 straps. Vias between M6 and M7 use a cut pitch of 0.078 um and vias between M8 and M9 one of 0.114 um, since the default arrays break the rule deck's spacing. Routing blockages on M7 over every lane keep the cluster's own M7 straps, and its signals, off the lanes' supply pins, which the lane's LEF need not block.

Both nets passed the connectivity check of the supply grid at the floorplan and again after detailed placement (release 1.3's run at ``265fd2a``).

Drop budget
~~~~~~~~~~~

Static drop scales with current, so the 3% per rail at 1.25 times the workload's power is split as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - At the workload's power
     - At 1.25 times it
   * - cluster, from the bumps to the lanes' pins and the spine's cells
     - 1.9%
     - 2.375%
   * - lane, from its M7 pins to its cells
     - 0.5%
     - 0.625%

The drop is judged by the sign-off command's ``ir`` check at each level: the lane at each of its eight placements, fed at the points below, and the top from the bumps, with each lane's current from its own run. On the steady window of the workload (sign-off run at ``d637b6a``) the lane passes at all eight placements, with at most 0.387% on either rail at the workload's power and 0.484% at 1.25 times it, 0.141 points under its share (:doc:`integration`, section Drop budget). The top passes with 1.222% at the workload's power, 1.528% at 1.25 times it, 0.847 points under its share. Release 1.2's figures, over whole runs, were 0.437% and 2.302% at 1.25 times (``runs/release_1_2.rst``). The platform gives M8 and M9 no resistance, so the flow's own final report sets them with ``set_layer_rc`` (8.4e-3 and 8.9e-3 from the extraction rules).

Bumps
~~~~~

``scripts/bump_map.py`` writes the bump map from the die's size. Bumps stand on a 50 um pitch in as many columns and rows as fit with the whole 16 um pad inside the die, centred on it. VDD and VSS alternate in both directions, VDD at the south-west corner. The M9 pairs are placed so that straps stand a quarter and three quarters of the M9 pitch either side of every bump column, which puts three straps of the pad's own net under every pad. Each pad is modelled by three points, 5.3 um apart, along each strap of its own net under it. These points are the ``[power] sources`` of the sign-off configuration. The script fails when a pad covers fewer than two straps of its net.

On the die of 597.888 x 490.320 um this gives 12 columns and 10 rows, 60 bumps of each net, and 540 source points of each net (release 1.3's run at ``265fd2a``), against 13 columns, 65 bumps and 585 points on release 1.0's die. With the lanes' current, the first grid (1.6 um straps of M8 and M9 every 10 um) dropped 2.384% against the top's 1.9% (``runs/second_pass.rst``). The present one dropped 1.846% on VSS and 1.569% on VDD in release 1.1's run with the lanes' power of then, and drops 1.222% on VSS and 1.039% on VDD on the steady window of the sign-off run at ``d637b6a``, against 1.724% and 1.645% on release 1.0's die with its 65 bumps of each net.

Lane feed points
~~~~~~~~~~~~~~~~

``scripts/lane_feeds.py`` takes the V7 vias where the cluster's M8 straps land on a lane's M7 straps, moves them into the lane's own frame (undoing R0 or MX) and checks each against the lane's M7 pins. These are the feed points of the lane's own drop analysis at that placement. The script also lists the bumps over the lane in the lane's frame, and fails when a lane gets no feed on a net.

Each lane gets 1,100 feeds on each net (release 1.3's run at ``265fd2a``, ``signoff/lane_feeds``), against 1,196 in release 1.0. The feed points form two sets, one for each row, because the lower row is placed MX. The bump array lies differently over every column, and its net swaps from one column to the next and between the rows. In the lane's frame the first bump stands at x = 19.192, 19.720, 20.248 and 20.776 um in columns 0 to 3, and y = 8.800 um. It is VSS, VDD, VSS and VDD in the upper row and the opposite in the lower row. Three bump pitches exceed the column pitch by 0.528 um, so the offsets differ far less than release 1.0's (7.152, 1.200, 45.248 and 39.296 um). The lane's drop is still analysed at all eight placements.

Spare cells
-----------

From release 1.2 both levels carry spare cells, so that a fix found after tape-out can be made by changing metal only. ``flow/common/spares.tcl`` runs after global placement in both flows, before the legalizer, and lays the groups on a regular grid over the rows. The tap step has already cut the rows round every macro and its halo, so their free segments are the standard-cell area. Abutting rows of equal extent are stacked into rectangles, each rectangle is split into equal tiles no larger than the pitch, and a group goes to the centre of each tile. Slivers under a quarter of a tile are left out of the grid. The script then samples every fourth row every 2 um and adds a group wherever a site is farther than the reach from every group. None had to be added in either level.

Sizing
   A spare budget of about 1% of a level's cells is usual. We derive the group from the fixes that this block can need after silicon:

   * a term added to or removed from a condition or an enable (two to four NAND, NOR or AOI/OAI gates and an inverter)
   * a status or control bit with set, clear and reset (one flop and three or four gates)
   * a compare or decode of a field (a tree of NAND3/NOR3 and NAND2/NOR2 gates, an XOR for a bit compare)
   * a buffer on a long or slow connection

   A group therefore holds 14 cells, all LVT at drive 1 (BUF at 2), plus the tie cell that holds their inputs low. Its width is 6.4 um and its area 1.72 um2.

   .. list-table::
      :header-rows: 1

      * - Cell
        - Count
      * - ``INVx1``, ``NAND2x1``, ``NOR2x1``
        - 2 each
      * - ``NAND3x1``, ``NOR3x1``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``XOR2x1``, ``BUFx2``
        - 1 each
      * - ``DFFHQNx1`` (plain flop)
        - 1
      * - ``TIELOx1`` (holds the inputs)
        - 1

Spacing
   The lane's pitch is 25 um. Its rows stack into six rectangles round the seven SRAMs, which give 53 tiles of at most 25 x 25 um. The farthest free site lies 16.4 um from a group. The top's cells stand only in the spine and the central channel. With a pitch of 40 um the spine (595.7 x 30.2 um) takes 15 tiles and each half of the channel (7.3 x 224.6 um) takes 6, and the farthest site lies 25.5 um from a group, inside the 30 um that we want along the spine and channels. The script measures the reach in a straight line. Along the routes, a corner of a spine tile lies up to 35 um from its group, which adds about 3 ps to a connection.

.. list-table:: Spares per level (release 1.2 base, runs of make signoff at ``6742c20`` and ``35b156b``)
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Tie cells
     - Share of the level's cells
     - Area
   * - ``rdo_lane``
     - 53
     - 742
     - 53
     - 1.0% of 74,762
     - 91 um2
   * - ``rdo_cluster`` (top cells)
     - 27
     - 378
     - 27
     - 1.4% of 26,651
     - 46 um2

The top's share is higher because the reach, not the count, sets its grid. The shares are counted against release 1.1's routed cells, without fill and taps.

Connections
   Every input of a group hangs on its tie cell's net. Outputs are open. The flop's data input is tied too, and its clock pin is on the ungated core clock ``clk``, which the tree builder then reaches like any other sink, so that a change can use the flop without touching the clock tree. The spares are created after the scan chains are stitched, so no spare flop is on a chain, and the scan checks count only scan flops. A revision that uses a spare flop therefore adds an unscanned register, which its own record must list. The gates and the tie cells are set dont_touch when they are created, so that repair neither sizes nor removes them. The flops get dont_touch in the clock tree hook once the tree stands, because the tree builder stops on a dont_touch sink.

Cost
   The spares are added after the core is sized, so the outlines of release 1.1 stay. The routed lane's utilization rose from 54.30% to 54.49%: its spares take 91.2 um2 of the 29,593 um2 core, and repair took 35 um2 less than in release 1.1 (``scripts/check_utilization.py``, run at ``35b156b``). The gates' inputs never switch, so the gates add only leakage. The spare flops' clock pins toggle every cycle, 27 in the top and 53 in each lane, about 0.5 mW in the cluster, which the power and drop runs include.

Release 1.2's metal revision of the saturation flag (:doc:`spec`, section Saturation flag; built from the RTL since release 1.3) needed one flop and 54 two- and three-input gates and inverters in the top, built from QN outputs: 27 for the 29-bit compare of the cost field and the transfer, 16 for the address decode of STATUS and ID, 4 for the flag's next state and 7 for the read data. The cost record's registers (x = 440 um) and the register port's (x = 245 um) stand 195 um apart along the spine, so 8 spare buffers carry the long nets. The 63 cells came from the 10 spine groups between x = 178 and 535 um, and 315 of the top's 378 spares remain for later changes (``eco/revision.tcl``, ``runs/release_1_2.rst``).

Flow
----

The top's flow is the stock flow with hooks in ``flow/cluster``.

.. list-table::
   :header-rows: 1

   * - Hook
     - Stage
     - Work
   * - ``floorplan.tcl``
     - before the floorplan
     - derives channel, spine, die and core, writes them for the later hooks
   * - ``pins.tcl``
     - floorplan
     - places every port
   * - ``lanes.tcl``
     - macro placement
     - places the eight lanes and checks where they landed
   * - ``rows.tcl``
     - before the taps
     - keeps rows only in the spine and the central channel, adds the channel's soft blockages
   * - ``regions.tcl``
     - after the taps
     - port bands, intake, output and spine regions
   * - ``pdn.tcl``
     - supply grid
     - bump map, M7 blockages over the lanes, the cluster's grid and the lanes' connections
   * - ``floorplan_checks.tcl``
     - after the grid
     - connectivity check of both nets, floorplan DEF
   * - ``ports.tcl``
     - before global placement
     - port buffers, each joined to its side's group
   * - ``place_def.tcl``
     - after global placement
     - releases the regions, adds the spare groups (``flow/common/spares.tcl``), placed DEF
   * - ``place_checks.tcl``
     - after detailed placement
     - placement check, supply check of both nets, placed DEF

The clock tree hooks (``cts_pre.tcl``, ``cts_post.tcl`` with ``clock_tree.tcl``) and the final report hooks (``final_pre.tcl``, ``final_post.tcl``) follow these. The sign-off runs of both levels, from the clean runs of ``make signoff`` at ``f891255`` and ``3d4ff43``, are in ``runs/release_1_1.rst``.

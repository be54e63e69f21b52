DRC coverage of release 1.0's build
===================================

For ASAP7 the sign-off command runs the flow's KLayout deck on a sample of the die. It cuts the die into a grid of equal windows of at most 10 um and checks 36 of them or a fifth, whichever is more. The draw is weighted towards windows that hold more signal wire, and ``--seed`` draws others. Each window is cut with a margin of 0.6 um, and only markers that touch the window itself are kept.

We ran four more draws of the lane and one more of the top on the build of commit ``ab0dd96`` (release 1.0's layout), and counted the windows that the draws cover together. The sign-off command was version 1.6d.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Grid
     - Window (um)
     - Windows per draw
   * - ``rdo_lane``
     - 146.448 x 231.120
     - 15 x 24 = 360
     - 9.763 x 9.630
     - 72
   * - ``rdo_cluster``
     - 623.808 x 507.600
     - 63 x 51 = 3,213
     - 9.902 x 9.953
     - 643

Runs
----

The lane's default draw is the DRC check of the lane's whole sign-off in ``make signoff`` at ``ab0dd96``. Each other draw was run alone with ``signoff run signoff/NAME.toml --only drc --seed N`` and an ``--out`` folder of its own under ``build/drc_seeds``. Times are those of 21 and 22 December.

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Ran
     - DRC time
     - Windows
     - Stock markers
     - Other markers
   * - lane, default draw
     - 8
     - 20:00 to 20:27
     - 1,459 s
     - 72
     - 54,278
     - none
   * - lane, seed 1
     - 2
     - 20:34 to 20:54
     - 1,181 s
     - 72
     - 55,716
     - none
   * - lane, seed 2
     - 2
     - 20:34 to 20:54
     - 1,193 s
     - 72
     - 53,412
     - none
   * - lane, seed 3
     - 2
     - 20:56 to 21:17
     - 1,290 s
     - 72
     - 54,378
     - none
   * - lane, seed 4
     - 2
     - 20:56 to 21:18
     - 1,325 s
     - 72
     - 53,570
     - none
   * - top, default draw (second clean run, ``58c847d``)
     - 8
     - ended 17:26
     - 4,172 s
     - 643
     - 1,330,148
     - 40,084 M4.W.3, all over the SRAMs
   * - top, seed 1
     - 6
     - 23:25 to 00:32
     - 4,005 s
     - 643
     - 1,327,043
     - 40,194 M4.W.3, all over the SRAMs

The top's default draw was not run on this build. The cluster's whole run in ``make signoff`` at ``ab0dd96`` was stopped, and only its parasitics, slack, power and drop checks were run by hand, so it left no DRC folder. The default draw of the second clean run (``runs/third_pass.rst``) stands in. That run read the same routed DEF (SHA-256 ``af95827a01d55ced...``), and its GDS differs from this build's only in the time stamps of the library and cell headers. The draw depends only on the die, the DEF's signal wires and the seed, so that run checked the windows that the default draw would check here.

The first run of the top's seed 1 was stopped by hand at 23:15, after 37 minutes and about 300 windows. A CI run had started the cluster's mutant proofs beside it, which take about 33 GB, and the two together would have gone past the machine's 47 GB. It was started again once the proofs had ended.

Every lane run passed its DRC check, for example seed 1::

    PASS  drc          3 of 3 items passed, 1181 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64, fakeregfile_64x64
            note: the deck ran on 72 of the die's 360 windows; --seed draws others
            note: 55716 markers lie in 13 rules that stock blocks break too, and are not judged

The top's seed 1 ended open on the pending row alone::

    OPEN  drc          3 of 4 items passed, 4005 s
            fail rule/M4.W.3: 40194 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (616.76, 104.69) in rdo_cluster, ... [open: tool: ...]
            note: the deck ran on 643 of the die's 3213 windows; --seed draws others
            note: 1327043 markers lie in 16 rules that stock blocks break too, and are not judged

Windows covered
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Windows checked at least once
     - Share of the die
   * - ``rdo_lane``
     - default, seeds 1 to 4
     - 219 of 360
     - 60.8% (20,590 of 33,847 um2)
   * - ``rdo_cluster``
     - default, seed 1
     - 1,043 of 3,213
     - 32.5% (102,789 of 316,645 um2)

The weight towards signal wire leaves the SRAMs nearly unchecked. At the lane, 53 windows lie mostly over the seven SRAMs, which the lane's run takes as black boxes with their LEF pins, and only 2 of them were drawn. Of the other 307 windows, 217 were checked (70.7%). At the top, the draws favour the top's own logic between the lanes:

.. list-table::
   :header-rows: 1

   * - Windows of the top lying mostly over
     - Default draw
     - Default and seed 1
   * - the top's own logic
     - 227 of 457
     - 271 of 457 (59.3%)
   * - a lane's logic
     - 358 of 2,382
     - 669 of 2,382 (28.1%)
   * - an SRAM inside a lane
     - 58 of 374
     - 103 of 374 (27.5%)

Markers outside the stock rules
-------------------------------

No run has a marker outside the rules that stock blocks break and the known M4.W.3 row, so there is no new failure to report. The lane has no marker outside the stock rules in any of its five draws. At the top, every marker of a judged rule is M4.W.3 and lies over one of the 56 SRAMs inside the lanes. The two draws hold 73,985 distinct M4.W.3 markers between them, 6,293 of them in windows that both drew. Every one of seed 1's markers is a vertical edge of 0.096 um. In KLayout, the one at (616.764, 104.64) is the edge of an M4 pad of 0.216 x 0.096 um under two V4 cuts, with no other M4 beneath it, which is the cause that ``signoff/pending`` gives.

Release 1.1
-----------

The clean run of release 1.1 at ``3d4ff43`` drew 65 of the lane's 322 windows (20.2% of 31,140 um2) and 600 of the top's 3,000 (20.0% of 293,156 um2). The script finds no marker there outside the stock rules, and puts all 32,722 M4.W.3 markers over the SRAMs. No other draw was run on release 1.1.

The script
----------

``scripts/drc_coverage.py`` takes the run folders of one level and prints the windows of each run, their union as a count and as a share of the die's area, and every marker by rule. Markers are sorted into the stock rules (those that the report does not judge), the known M4.W.3 row over the SRAMs, and any other. A marker is in the known row when its box lies within an SRAM placed from the top's routed DEF, the lane's routed DEF and the SRAMs' LEFs, as in ``make check-drc-macros``. The script only counts and sorts. The verdict stays the sign-off command's.

Each window file is a flat GDS of every shape that touches the window and its margin, plus the one tap cell that the deck adds for the latch-up rule. The script places it on the square whose grown span touches the most shapes along each axis. It fails if the count differs from the report's note, if a marker touches none of the squares read, or if its stock and judged counts differ from the report's figures. It also refuses a top DEF that is not among the inputs of the run's report. As a cross-check, KLayout found in all 72 windows of lane seed 2 and in all 643 of each top draw that every shape touches the square chosen, save one cluster of under 0.25 x 0.5 um (the tap cell).

Each input below was a copy of a kept run with one fault, and each made the script fail with exit code 1:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - an empty folder
     - ``FAIL  drc_coverage: /tmp/drc_faults/empty has no report.json``
   * - a folder that does not exist
     - ``FAIL  drc_coverage: /tmp/drc_faults/missing is not a folder``
   * - a report without a DRC check
     - ``FAIL  drc_coverage: .../report.json can't be read (KeyError('drc'))``
   * - a marker line with four fields
     - ``FAIL  drc_coverage: line 54279 of .../violations.txt can't be read: M4.W.3 12.5 13.0 12.6``
   * - no window files and no window list
     - ``FAIL  drc_coverage: .../drc holds no window files and no windows.txt``
   * - one window missing from the list
     - ``FAIL  drc_coverage: window_lost: read 71 windows of a grid of 360, and the report gives 72 of 360``
   * - a window file cut short
     - ``FAIL  drc_coverage: .../window5.gds breaks off at byte 99968``
   * - every window moved five columns
     - ``FAIL  drc_coverage: shifted: the marker LIG.LISD.S.7 65.7545 218.214 65.7775 218.228 touches none of the windows read``

A copy of the top's default draw with one M4.W.3 marker moved into the spine between the lanes, at (311.0, 253.8), was sorted as other, and the 1.1 build's top DEF was refused for a 1.0 run.

A window file takes 8 MB at the lane and 12 MB at the top, so a run to be kept is copied with ``--keep``. That copies the report, the marker list and the deck's logs, and writes the windows placed (``drc/windows.txt``), which the script reads in place of the window files::

    python3 scripts/drc_coverage.py RUN --keep KEPT
    python3 scripts/drc_coverage.py LANE_RUNS...
    python3 scripts/drc_coverage.py TOP_RUNS... --top-def build/top/orfs/results/asap7/rdo_cluster/base/6_final.def \
        --lane-def build/lane/orfs/results/asap7/rdo_lane/base/6_final.def \
        --lef $FLOW_HOME/platforms/asap7/lef/{fakeregfile_64x64,fakeram_256x64,fakeram_256x128}.lef

Not run
-------

* The top's default draw on this build. Its figures are those of the second clean run on the same layout.
* More draws of the top. One takes about an hour at six threads, and two leave two thirds of the die unchecked.
* Any draw other than the default on release 1.1.
* The whole die at either level. The sign-off command has no switch for it.
* The lane's windows over its SRAMs, which the weighted draw almost never picks. At the lane they hold only the SRAMs' pins and the straps above.

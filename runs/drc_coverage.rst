DRC coverage: how much of each die the deck ran on
==================================================

The sign-off command has no DRC deck of the kit for ASAP7, so it runs the flow's KLayout deck on a sample of each die. It cuts the die into a grid of equal windows of at most 10 um, and checks 36 of them or a fifth, whichever is more. The draw is weighted towards windows that hold more signal wire, and ``--seed`` draws others. Each window is cut with a margin of 0.6 um, and only markers that touch the window itself are kept. The default draw of each level had been run before this record, at every whole sign-off. This record adds four other draws of the lane and one of the top, and counts the windows that the draws cover together.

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

Every figure below comes from the routed layouts of commit ``ab0dd96`` and from version 1.6d of the sign-off command.

Runs
----

The lane's default draw is the DRC check of the whole lane sign-off in ``make signoff`` at ``ab0dd96``. The other draws were run alone, with ``signoff run signoff/NAME.toml --only drc --seed N`` and an ``--out`` folder of their own under ``/var/cache/garrya-rdo/drc_seeds``.

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Started
     - DRC time
     - Windows
     - Stock markers
     - Other markers
   * - lane, default draw (``make signoff``)
     - 8
     - 19:59
     - 1,459 s
     - 72
     - 54,278
     - none
   * - lane, seed 1
     - 2
     - 20:34
     - 1,181 s
     - 72
     - 55,716
     - none
   * - lane, seed 2
     - 2
     - 20:34
     - 1,193 s
     - 72
     - 53,412
     - none
   * - lane, seed 3
     - 2
     - 20:55
     - 1,290 s
     - 72
     - 54,378
     - none
   * - lane, seed 4
     - 2
     - 20:55
     - 1,325 s
     - 72
     - 53,570
     - none
   * - top, default draw (second clean run)
     - 8
     - 15:45
     - 4,172 s
     - 643
     - 1,330,148
     - 40,084 M4.W.3, all over the SRAMs
   * - top, seed 1
     - 6
     - 23:25
     - TOP_SECONDS
     - 643
     - TOP_STOCK
     - TOP_OTHER

The top's default draw was not run in this pass. The whole cluster run of ``make signoff`` at ``ab0dd96`` was stopped, and only its parasitics, slack, power and drop checks were run by hand, so it left no DRC folder. The default draw of the second clean run (``58c847d``, ``runs/third_pass.rst``) stands in. That run read the same routed DEF (SHA-256 ``af95827a...``), and its GDS differs from this build's only in the time stamps of the library and cell headers. The draw depends on the die, the DEF's signal wires and the seed alone, so that run checked the windows that the default draw checks here.

The first run of the top's seed 1 was stopped by hand after 37 minutes, at about window 300. A CI run had started the cluster's mutant proofs beside it, which take about 33 GB, and the two runs together would have gone past the machine's memory. It was started again once the proofs had ended.

Every lane run passed its DRC check::

    PASS  drc          3 of 3 items passed, 1181 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64, fakeregfile_64x64
            note: the deck ran on 72 of the die's 360 windows; --seed draws others
            note: 55716 markers lie in 13 rules that stock blocks break too, and are not judged

TOP_EXCERPT

Windows covered
---------------

``scripts/drc_coverage.py`` takes the run folders of one level and places each window file on the die's grid. A window file is a flat GDS of every shape that touches the window and its margin, plus the one tap cell that the deck adds for the latch-up rule. The script takes the square whose grown span touches the most shapes along each axis. It holds the count to the report's note, and fails if a marker of ``drc/violations.txt`` touches none of the squares read. As a cross-check, KLayout found, in all 72 windows of lane seed 2 and all 643 of the top's default draw, that every shape touches the square chosen, save one cluster of under 0.25 x 0.5 um (the tap cell).

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Windows checked at least once
     - Share of the die
   * - ``rdo_lane``
     - default, seeds 1 to 4
     - 219 of 360
     - 60.8% (20,590 of 33,847 um2)
   * - ``rdo_cluster``
     - default, seed 1
     - TOP_UNION
     - TOP_SHARE

At the lane, 53 windows lie mostly over the seven SRAMs, which the lane's run takes as black boxes with their LEF pins. Only 2 of them were ever drawn, because little signal wire crosses an SRAM. Of the other 307 windows, 217 were checked.

TOP_PLACES

Markers outside the stock rules
-------------------------------

The script sorts each run's markers into the rules that stock blocks break too (those that the report does not judge), the known M4.W.3 row over the SRAMs inside the lanes, and anything else. At the top, a marker is in the known row when its box lies within an SRAM's footprint, placed from the top's routed DEF, the lane's routed DEF and the SRAMs' LEFs, as in ``make check-drc-macros``. The script refuses a top DEF that is not among the inputs of the run's report.

TOP_MARKERS

Fault runs of the script
------------------------

Each input below was a copy of a kept run with one fault, and each made the script fail with exit code 1:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - an empty folder
     - ``FAIL  drc_coverage: /tmp/drc_faults/empty has no report.json``
   * - a folder that does not exist
     - ``FAIL  drc_coverage: /tmp/drc_faults/missing is not a folder``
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

A copy of the top's default draw with one M4.W.3 marker moved into the spine between the lanes (311.0, 253.8) was sorted as "other", and a top DEF of another build was refused.

Use
---

The window files are large (8 MB a window at the lane, 12 MB at the top), so a run that is to be kept is copied with ``--keep``. That writes the report, the marker list, the deck's logs and a list of the windows placed (``drc/windows.txt``), which the script reads in place of the window files::

    python3 scripts/drc_coverage.py RUN --keep KEPT
    python3 scripts/drc_coverage.py LANE_RUNS...
    python3 scripts/drc_coverage.py TOP_RUNS... --top-def build/top/orfs/results/asap7/rdo_cluster/base/6_final.def \
        --lane-def build/lane/orfs/results/asap7/rdo_lane/base/6_final.def \
        --lef $FLOW_HOME/platforms/asap7/lef/{fakeregfile_64x64,fakeram_256x64,fakeram_256x128}.lef

Not run
-------

* The top's default draw on this build (see Runs). The figures of that draw are those of the second clean run on the same layout.
* More draws of the top. One draw at six threads takes about an hour, so four more would still leave about half of the top's windows unchecked.
* The whole die at either level. The sign-off command has no switch for it, and its windows are its only record of what was checked.
* The lane's windows over its SRAMs, which the weighted draw almost never picks. The lane's GDS has no layout inside them, only the SRAMs' pins and the straps above.

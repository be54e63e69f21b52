Runs
====

One row per run that decided something, failed ones included. Slack figures are in ps at the SS corner for setup and the FF corner for hold, from the sign-off timer where the source says so and from the flow's own final report otherwise. Area is the synthesized cell area plus macros. Each run's record is the ``.rst`` file named in the last column.

Release 1.0 is the build of commit ``db1b12f``, with its records complete at ``ab0dd96``. It is rebuilt by ``git checkout db1b12f`` and ``make signoff`` in an empty build folder.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 7 7 7 7 6 9 21

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - quantizer alone
     - ``a768f67``
     - placement
     - +73
     - 0
     - not run
     - not run
     - not run
     - 5,073
     - ``quant_trial.rst``
   * - lane at 2, 3, 4 MAC columns
     - ``6a68c62``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,707 / 15,348 / 15,435
     - ``mac_columns.rst``
   * - lane, first route and sign-off pass
     - ``fcd74ab``
     - GDS, sign-off without function group
     - +33.8 (sign-off)
     - 0
     - +2.0 (sign-off)
     - 0
     - 0
     - 14,707
     - ``lane_first_signoff.rst``
   * - top, first route on the lane's views
     - ``9400109``
     - GDS
     - +127 (sign-off slack only)
     - 0
     - +8.1 (sign-off slack only)
     - 0
     - 0
     - 3,301 + 8 lanes
     - ``top_first_route.rst``
   * - lane, clock slew and grid
     - ``fe10fb1``
     - GDS, sign-off clocks, slack, electrical; power and drop at u_lane_0
     - +34 (sign-off)
     - 0
     - +5 (sign-off)
     - 0
     - 0
     - 15,367
     - ``lane_clock_slew.rst``, ``lane_ir.rst``
   * - lane, drop at the eight placements
     - ``fe10fb1``
     - GDS, sign-off clocks, slack, electrical, grid, routing, DRC; power and drop at every placement
     - +40.7 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 0
     - 0
     - 15,367
     - ``lane_clock_slew.rst``, ``lane_ir.rst``
   * - top, scan chains
     - ``82867ae``
     - GDS, sign-off slack
     - +144 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0
     - 3,301 + 8 lanes
     - ``top_scan.rst``
   * - lane, whole sign-off
     - ``82867ae`` (flow), ``8c31d4b`` (RTL)
     - whole sign-off: 25 checks pass; mutants, ir, goals, record fail
     - +42.4 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 0
     - 0
     - 15,367
     - ``lane_full_signoff.rst``
   * - top, whole sign-off
     - ``fe10fb1`` (flow), ``8c31d4b`` (RTL)
     - whole sign-off: gatesim, ir, mutants, structure fail
     - pass (sign-off)
     - 0
     - pass (sign-off)
     - 0
     - 0
     - 3,301 + 8 lanes
     - ``top_full_signoff.rst``
   * - coverage and mutants
     - ``43aef40``
     - sign-off coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``coverage_mutants.rst``
   * - lane, second pass
     - ``5008684``
     - whole sign-off: SIGNOFF PASS (29 checks) on its third run, after a run with ``--record``
     - +43.9 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 0
     - 0
     - 15,369
     - ``second_pass.rst``
   * - top, second pass
     - ``5008684``
     - whole sign-off: 26 checks pass; ir, drc (M4.W.3 over the lanes' SRAMs), goals fail
     - +191.7 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 40,877 (M4.W.3)
     - 3,304 + 8 lanes
     - ``second_pass.rst``
   * - top, grid trials and the new grid
     - ``8e71b77``
     - power and drop alone
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - 3,304 + 8 lanes
     - ``second_pass.rst``
   * - flat cluster
     - ``5008684``
     - flat timing and clock checks
     - +43.2 (flat)
     - 0
     - +3.3 (flat)
     - n/a
     - n/a
     - n/a
     - ``second_pass.rst``
   * - lane, drop margin
     - ``1b8f01f``
     - power and drop at ``u_lane_0``
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - 15,369
     - ``third_pass.rst``
   * - lane, ``make signoff`` from an empty build folder
     - ``9ed57e7``
     - whole sign-off: SIGNOFF PASS (28 checks); drop passes at all eight placements
     - +45.3 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0
     - 15,369
     - ``third_pass.rst``, ``ir_placements.rst``
   * - top, ``make signoff`` from an empty build folder
     - ``9ed57e7``
     - whole sign-off: SIGNOFF OPEN, 28 checks pass, drc open (M4.W.3 over the lanes' SRAMs, pending row)
     - +141.8 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - 40,084 (M4.W.3)
     - 3,304 + 8 lanes
     - ``third_pass.rst``, ``ir_placements.rst``
   * - flat cluster, ``make signoff`` from an empty build folder
     - ``9ed57e7``
     - flat timing and clock checks, both modes at SS and FF
     - +45.1 (flat)
     - 0
     - +3.1 (flat)
     - n/a
     - n/a
     - n/a
     - ``third_pass.rst``
   * - lane, release 1.0 (``--release``)
     - ``db1b12f``
     - whole sign-off with the release bars: SIGNOFF PASS (29 checks)
     - +45.3 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0
     - 15,369
     - ``third_pass.rst``, ``ir_placements.rst``
   * - top, release 1.0 (``--release``)
     - ``db1b12f``
     - whole sign-off with the release bars: SIGNOFF FAIL, 29 checks pass, drc fails (its pending row)
     - +141.8 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - 40,084 (M4.W.3)
     - 3,304 + 8 lanes
     - ``third_pass.rst``, ``ir_placements.rst``
   * - CI, ``.ci/run`` on a fresh clone
     - ``1dedd9a``
     - lock, design, bench, coverage and mutants at both levels; lane to global placement with its checks; equivalence; reset; early sign-off: 10 of 10 steps pass in 913 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``third_pass.rst``
   * - lane and top, second ``make signoff`` from an empty build folder
     - ``58c847d``
     - lane SIGNOFF PASS (29 checks), top SIGNOFF OPEN (29 checks pass, drc open), project checks all pass; 19 of 20 steps in 6,477 s
     - +45.3 / +141.8 (sign-off)
     - 0
     - +6.9 / +6.8 (sign-off)
     - 0
     - 0 / 40,084 (M4.W.3)
     - 15,369 / 3,304 + 8 lanes
     - ``third_pass.rst``
   * - top, partial run on the 1.0 build for the stacked drop and flat timing
     - ``ab0dd96``
     - ``--only parasitics,slack,power,ir``: SIGNOFF PARTIAL, 4 checks pass, same figures as release 1.0
     - +141.8 (sign-off)
     - 0
     - +6.8 (sign-off)
     - n/a
     - not run
     - 3,304 + 8 lanes
     - ``ir_placements.rst``
   * - lane, unit table for area recovery
     - ``ab0dd96``
     - synthesis with units kept apart, floorplan; busy cycles from the bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,069 (units apart) / 11,012 (flat)
     - ``area_recovery.rst``
   * - lane, area attempt 1 (precompute, inverse LFNST, SSE folded)
     - ``3e166c7``, ``86a5659``, ``e077518``
     - floorplan: 9,959.6 um2 of standard cells, 49.6 over the target
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,960
     - ``area_recovery.rst``
   * - lane, area attempt 2 (and forward LFNST folded)
     - ``0fe8d4e``
     - floorplan: 9,732.8 um2, target met
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,733
     - ``area_recovery.rst``
   * - lane and top, first ``make signoff`` of release 1.1 from an empty build folder
     - ``f891255``
     - lane SIGNOFF FAIL on its own die-area goal alone (31,140.08 against 31,140); stopped in the cluster's run
     - +61.9 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 0
     - 0
     - 14,090
     - ``release_1_1.rst``
   * - lane and top, release 1.1 ``make signoff`` from an empty build folder
     - ``3d4ff43``
     - lane SIGNOFF PASS (28 checks), top SIGNOFF OPEN (28 checks pass, drc open), project checks all pass; 19 of 20 steps in 5,350 s
     - +61.9 / +144.3 (sign-off)
     - 0
     - +7.2 / +7.3 (sign-off)
     - 0
     - 0 / 32,722 (M4.W.3)
     - 14,090 / 3,304 + 8 lanes
     - ``release_1_1.rst``
   * - CI, ``.ci/run`` on a fresh clone
     - ``53477a5``
     - as at ``1dedd9a``, with the 4x4 stream bench and the fold benches of the precompute and cost unit and their fault runs: 13 of 13 steps pass in 1,015 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_1.rst``
   * - flat cluster in sta and in the router's timer
     - ``ab0dd96``
     - flat timing, both modes at SS and FF in both timers; arc delays of both compared at SS and FF
     - +45.1 / +45.4 (flat, router / sta)
     - 0
     - +3.1 / +6.8 (flat, router / sta)
     - n/a
     - n/a
     - n/a
     - ``flat_timing_sta.rst``
   * - DRC at other draws of windows (lane seeds 1 to 4, top seed 1)
     - ``ab0dd96``
     - sign-off DRC alone, with 219 of the lane's 360 windows checked over five draws and 1,043 of the top's 3,213 over two
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 / 40,194 (M4.W.3)
     - n/a
     - ``drc_coverage.rst``
   * - lane and top, release 1.2 base ``make signoff`` from an empty build folder, without recording
     - ``6742c20``
     - lane SIGNOFF FAIL on its record check alone (drop moved by the spares), top SIGNOFF FAIL on ``levels`` (the lane's verdict) with drc open; 19 of 21 steps in 6,949 s
     - +54.8 / +153.6 (sign-off)
     - 0
     - +6.8 / +7.1 (sign-off)
     - 0
     - 0 / 32,624 (M4.W.3)
     - 14,090 / 3,304 + 8 lanes
     - ``release_1_2.rst``
   * - flat base cluster, arc delays of both timers
     - ``6742c20``
     - flat timing in func at SS and FF with SDF written by both timers, compared by ``sdf_arcs.py``
     - +54.8 / +54.8 (flat, router / sta)
     - 0
     - +5.3 / +6.8 (flat, router / sta)
     - n/a
     - n/a
     - n/a
     - ``release_1_2.rst``
   * - metal revision of the top, nine tries of ``eco/revision.tcl``
     - ``e81c467``
     - revised top through the flow's final report; the last try has no slew, capacitance or timing violation
     - -250.8 to +48.5 (flow's report); +48.2 last
     - 0 last
     - no violation
     - n/a
     - n/a
     - 63 spares used, none added
     - ``release_1_2.rst``
   * - CI, ``.ci/run`` on a fresh clone
     - ``6f6d0e4``
     - with the metal revision's patched bench: 14 of 14 steps pass in 991 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_2.rst``
   * - lane, base top and revised top, release 1.2 ``SIGNOFF_RECORD=1 make signoff`` from an empty build folder
     - ``35b156b``
     - lane SIGNOFF PASS (28 checks), base top and revised top SIGNOFF OPEN (28 and 29 checks pass, drc open); revision: 0 cells added, removed, moved or resized, 141 nets rerouted; project checks all pass; 23 of 25 steps in 10,527 s
     - +54.8 / +153.6 / +91.5 (sign-off); flat +54.8
     - 0
     - +6.8 / +7.1 / +7.1 (sign-off); flat +6.8 (OpenSTA)
     - 0
     - 0 / 32,624 / 32,624 (M4.W.3)
     - 14,090 / 3,304 + 8 lanes, spares 742 / 378
     - ``release_1_2.rst``
   * - CI, ``.ci/run`` on a fresh clone
     - ``160d26d``
     - with the patched bench and the patched model's checks: 15 of 15 steps pass in 908 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_2.rst``
   * - lane with SRAM clock gates (measure 1), power check alone on the routed lane of the working tree
     - before ``8dee750``
     - routed lane; ``power`` check only
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - ``power_recovery.rst`` (lane 32.901 mW against 54.022)
   * - lane, measure 1 try 1: gates on the input net of the nearest leaf buffer, core from the sizing rule
     - before ``1eb2427``
     - whole lane sign-off run: failed the die goal (31,236 um2 against 31,141) and the drop (VSS 0.722% at 1.25 times)
     - +47.0 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0
     - not read
     - ``power_recovery.rst``, Tries of measure 1
   * - lane, measure 1 try 2: core frozen at 135.648 x 218.160 um, root buffer moved
     - before ``1eb2427``
     - sign-off ``--only ir,slack,clocks,electrical``: all pass
     - +43.95 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 0
     - not run
     - not read
     - ``power_recovery.rst``, Tries of measure 1
   * - lane and top, first release 1.3 ``SIGNOFF_RECORD=1 make signoff`` from an empty build folder
     - ``265fd2a``
     - lane SIGNOFF PASS (28 checks), top SIGNOFF OPEN (28 pass, drc open); all 23 steps ended, 22 pass; the build was lost before its last five steps were recorded
     - +42.3 / +118.9 (sign-off); flat +42.28 (OpenSTA)
     - 0
     - +6.8 / +6.75 (sign-off); flat +6.75 (OpenSTA)
     - 0
     - 0 / 33,761 (M4.W.3)
     - cells 11,631 / 4,393 as placed (sign-off), SRAMs aside; spares 742 / 378
     - ``release_1_3.rst``
   * - CI, ``.ci/run`` on a fresh clone
     - ``dfca088``
     - 14 of 14 steps pass in 1,552 s (first try at ``b238e0a``: 12 of 14)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_3.rst``
   * - lane and top, release 1.3 ``SIGNOFF_RECORD=1 make signoff`` from an empty build folder
     - ``2cc25f1``
     - lane SIGNOFF PASS (28 checks), top SIGNOFF OPEN (28 pass, drc open); 22 of 23 steps pass (the top's counts as failed on OPEN) in 8,833 s; every figure equal to the run at ``265fd2a``
     - +42.3 / +118.9 (sign-off); flat +42.28 (OpenSTA), +41.86 (router)
     - 0
     - +6.8 / +6.75 (sign-off); flat +6.75 (both timers)
     - 0
     - 0 / 33,761 (M4.W.3)
     - cells 11,631 / 4,393 as placed (sign-off), SRAMs aside; spares 742 / 378; power 33.11 / 273.67 mW
     - ``release_1_3.rst``
   * - CI, ``.ci/run`` on a fresh clone
     - ``2cc25f1``
     - with the SRAM clock gates' equivalence proof: 14 of 14 steps pass in 909 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_3.rst``
   * - cluster bench on the 128-block workload, on the RTL of releases 1.0 to 1.3
     - ``9ed57e7``, ``3d4ff43``, ``35b156b``, ``2cc25f1``
     - 224.0 cycles per block on each (expected ID set to each release's; the older RTLs fail ``directed``, which checks the saturation flag)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``steady_window.rst``
   * - lane and top, ``SIGNOFF_RECORD=1 make signoff`` from an empty build folder, with the 128-block workload and the power window
     - ``d637b6a``
     - lane SIGNOFF PASS (28 checks), top SIGNOFF OPEN (28 pass, drc open on rule M4.W.3 alone); 23 of 24 steps pass (the top's counts as failed on OPEN) in 7,975 s; 224.0 cycles per block
     - +42.3 / +118.9 (sign-off); flat +42.28 (OpenSTA), +41.86 (router)
     - 0
     - +6.8 / +6.75 (sign-off); flat +6.75 (both timers)
     - 0
     - 0 / 33,761 (M4.W.3)
     - power 35.81 / 295.52 mW over the steady windows; drop at 1.25x lane 0.484%, top 1.528%, stacked 1.996%
     - ``steady_window.rst``
   * - CI, ``.ci/run`` on a fresh clone
     - ``a7c0d3d``
     - with the 128-block workload: 14 of 14 steps pass in 924 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``steady_window.rst``

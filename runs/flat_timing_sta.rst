Flat timing in sta
==================

The flat cluster is ``rdo_cluster`` with its eight ``rdo_lane`` copies, 696,943 cells in all. We timed it in ``sta`` (OpenSTA 3.1.0) beside the router's own timer, both in func and shift mode at SS and FF, and compared the delays that each timer gives every cell arc. The inputs are the sign-off folders of the build of commit ``ab0dd96`` (``build/signoff/rdo_cluster`` and ``build/signoff/rdo_lane``). Both routed netlists are byte for byte those of release 1.0 (``db1b12f``) and of the clean run, and the parasitics differ from theirs in the SPEF date line only. That build's ``make signoff`` was stopped in the cluster's sign-off step, which was then run by hand in part, so its own flat checks did not run. Every figure below comes from our runs on its folders, with the scripts of this change on top of ``cdb3fdc``.

Script
------

``sta`` stopped in the annotation check of ``scripts/flat_design.tcl``, where ``get_nets -of_objects`` was given a port. It takes pins only there, and it does not find the net of a bus bit such as ``res_data[0]`` by name either. The check now collects the top's nets once, the first time an unannotated port turns up, and finds each port's net with ``get_ports -of_objects``, which both timers take. A port whose net is not found counts as unannotated. Nothing else had to change for sta.

- ``make flat-timing-sta`` runs ``scripts/flat_timing.tcl`` with ``sta -no_init -no_splash -exit`` and keeps its logs in ``build/checks/flat_timing_sta``. ``make flat-timing`` runs the same script in the router's timer as before.
- ``FLAT_SDF`` set to a file stem makes each run write its delays to ``STEM_MODE_CORNER.sdf`` after its reports.
- ``scripts/sdf_arcs.py`` compares two SDF files of one netlist (``doc/checks.rst``).

The router's timer gives the same figures as in release 1.0 with the new script, to the last digit.

Worst slack
-----------

Slack in ps, with each run's worst path. Every run annotated every loaded driver and clocked every register.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 8 33 33

   * - Mode, corner
     - Check
     - Router
     - sta
     - Router's worst path
     - sta's worst path
   * - func, SS
     - setup
     - +45.14
     - +45.35
     - ``u_lane_1/u_quant.u_precompute.distance_6[43]`` to ``distortion_7[151]``
     - ``u_lane_0/u_secondary.p2_weight[1][3]`` to ``p3_product[1][22]``
   * - func, SS
     - hold
     - +19.19
     - +20.45
     - ``u_lane_2/u_cost.square[1][1]`` to ``u_cost.pair_sum[1]``
     - ``u_lane_2/u_quant.u_precompute.out_weighted[130]`` to ``u_quant.g_rate[12].value[26]``
   * - func, FF
     - setup
     - +365.17
     - +375.32
     - ``u_lane_7/rpt_data[0]`` to ``scan_out[13]``
     - ``scan_in[13]`` to ``u_lane_3/load_addr_q[3]``
   * - func, FF
     - hold
     - +3.13
     - +6.83
     - ``u_lane_2/u_cost.square[1][1]`` to ``u_cost.pair_sum[1]``
     - ``u_dispatch.beat_q[0]`` to ``u_dispatch.tag[1]``
   * - func, FF
     - hold, ``cfg_clk``
     - +9.84
     - +9.83
     - ``u_regs.cfg_rdata[16]`` to ``u_regs.cfg_rdata[3]``
     - the same
   * - shift, SS
     - setup
     - +4,864.10
     - +4,863.65
     - ``cfg_rst_n`` to ``cfg_ack``
     - the same
   * - shift, SS
     - hold
     - +20.43
     - +20.45
     - ``u_lane_2/u_quant.u_precompute.out_weighted[130]`` to ``u_quant.g_rate[12].value[26]``
     - the same
   * - shift, FF
     - setup
     - +5,124.08
     - +5,123.18
     - ``cfg_rst_n`` to ``cfg_ack``
     - the same
   * - shift, FF
     - hold
     - +4.26
     - +6.83
     - ``u_lane_2/u_inv.group_value[5][1]`` to ``u_lane_2/u_inv_tile_0.u_macro`` (``wdata_in[17]``)
     - ``u_dispatch.beat_q[0]`` to ``u_dispatch.tag[1]``

Where both timers name the same path they agree within 0.9 ps. The rest differs for two reasons. The last lines of the func FF logs::

    RESULT func FF 365.17 3.13 0 0        (router)
    RESULT func FF 375.32 6.83 0 0        (sta)

and the full adder in the router's hold path::

      30.94  303.37 ^ u_lane_2/u_cost.square[1][1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
      -8.54  294.83 v u_lane_2/_089301_/SN (FAx1_ASAP7_75t_SL)
       0.08  294.91 v u_lane_2/u_cost.pair_sum[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)


- The router's timer shortens the early delays of many multi-input cells (next section). Both of its thin hold paths run through such a cell, the full adder ``_089301_`` and the ``OA331x1`` cell ``_129956_``. sta puts the lane's ``square[1][1]`` path behind +18.33 ps at FF (the worst path to ``pair_sum[1]`` starts at ``pair_sum[2]``), which agrees with the lane's sign-off figure of +19.5 ps. The router's timer puts the path that sta finds worst at +6.84 ps.
- The SDC takes the port budgets against the register clock pin nearest the mean clock arrival. The sign-off helper that it sources finds that pin by one route in the router's timer and by another in sta, and they pick different pins, ``u_lane_3/u_quant.g_rate[15].value[3]`` (274.96 ps at FF) and ``u_lane_1/u_quant.u_trellis.state_cost[47]`` (315.98 ps). Every port path therefore moves. The router's worst FF setup path arrives at 648.21 ps in both timers, and sta gives it +387.77 ps. The router's timer gives sta's worst path +375.35 ps.

At SS the lane's sign-off timing gives the two setup paths of the first row +45.35 ps (``p2_weight``) and +45.55 ps (``distance_6``), so sta names the lane's own worst path and the router's timer is 0.4 ps short on the other. We did not trace that path, which may hold a cell whose late delay the router's timer lengthens.

Negative arc delays
-------------------

Both timers wrote an SDF file of the whole cluster in func mode at FF and at SS (``FLAT_SDF``), and ``sdf_arcs.py`` compared them. An entry below is the minimum or maximum of one output edge (rise or fall) of one IOPATH of one instance, conditional ones included. An entry counts when its minimum or maximum is below zero. Each file holds 25,514,710 such entries (sta's 25,522,180), of which 25,507,240 match by instance, pins, condition and edge.

The router's timer gives 104 entries below zero at FF and 100 at SS, in 16 instances at both corners: the full adder ``_089301_`` (``FAx1_ASAP7_75t_SL``) of every lane, and one ``XOR2x1_ASAP7_75t_L`` per lane (``_138199_`` in lanes 0 to 5, ``_134473_`` in lanes 6 and 7). No cell of the top has one. sta gives no entry below zero in either corner.

.. list-table::
   :header-rows: 1

   * - Cell, arc, output edge
     - Entries below zero, FF
     - Entries below zero, SS
     - Instances
     - Most negative, FF
     - sta, same entry
     - Worst gap, FF
     - Most negative, SS
     - sta, same entry
     - Worst gap, SS
   * - ``FAx1_ASAP7_75t_SL`` A to SN, fall
     - 16
     - 16
     - 8
     - -8.31
     - 7.86
     - -16.17
     - -10.95
     - 13.65
     - -24.60
   * - ``FAx1_ASAP7_75t_SL`` A to SN, rise
     - 16
     - 24
     - 8
     - -9.19
     - 10.34
     - -19.54
     - -16.28
     - 18.92
     - -35.20
   * - ``FAx1_ASAP7_75t_SL`` B to SN, fall
     - 16
     - 16
     - 8
     - -7.80
     - 8.37
     - -16.17
     - -10.45
     - 14.16
     - -24.61
   * - ``FAx1_ASAP7_75t_SL`` B to SN, rise
     - 16
     - 16
     - 8
     - -8.52
     - 11.02
     - -19.54
     - -15.28
     - 19.93
     - -35.21
   * - ``XOR2x1_ASAP7_75t_L`` A to Y, rise
     - 14
     - 8
     - 8
     - -4.54
     - 6.90
     - -12.10
     - -7.28
     - 12.64
     - -19.92
   * - ``XOR2x1_ASAP7_75t_L`` A to Y, fall
     - 8
     - 8
     - 8
     - -5.08
     - 5.10
     - -10.18
     - -5.82
     - 9.51
     - -15.33
   * - ``XOR2x1_ASAP7_75t_L`` B to Y, rise
     - 10
     - 10
     - 8
     - -5.71
     - 5.72
     - -12.10
     - -8.95
     - 10.98
     - -21.78
   * - ``XOR2x1_ASAP7_75t_L`` B to Y, fall
     - 8
     - 2
     - 8 (2 at SS)
     - -4.61
     - 5.57
     - -10.17
     - -5.15
     - 10.18
     - -15.33

Delays are in ps. The gap is the router's value less sta's on the same entry, and the worst gap of a row need not fall on its most negative entry. At FF the full adder's negative entries are the conditional arcs with B and CI (or A and CI) both low or both high, and at SS also its unconditional A to SN rise. The arc that set the release's flat hold, A rising to SN falling at ``u_lane_0/_089301_``, is -8.31 ps in the router's SDF against 7.86 ps in sta's, which is the kit's table value at this slew and load. The router's file, then sta's::

    (COND (~B & ~CI)
     (IOPATH A SN (-4.525::17.584) (-8.313::9.811)))

    (COND (~B & ~CI)
     (IOPATH A SN (15.009::15.872) (7.858::8.094)))

The negative entries are the tail of a wider pattern. At FF 8,083,408 minimum and 4,170,604 maximum entries lie more than 1 ps apart, and at SS 8,248,639 and 4,216,289. The largest gaps are a shorter minimum and a longer maximum in the router's file, by 28.8 and 23.1 ps at FF and by 52.3 and 41.4 ps at SS, both on full adders. Most of the entries apart belong to ``AO32x1``, ``OA332x1`` and ``AO332x1`` cells::

    cell                         from     to  edge    apart       of   min gap   max gap
    AO32x1_ASAP7_75t_L             B2      Y  fall   522529   788277   -11.750     2.914
    OA332x1_ASAP7_75t_L            A2      Y  fall   515983   537662   -13.849     9.296
    AO32x1_ASAP7_75t_L             A3      Y  fall   411640   450444   -15.049     2.833

The router's timer takes the inputs of a gate that it finds to carry one signal as switching together, and it does so for 22,083 driver pins of the lane (``tools/README.rst``). With that model turned off, the lane alone has no negative entry at FF, its minimum entries more than 1 ps apart from sta drop from 980,301 to 37,576, and the flat hold at FF becomes +6.84 ps in both modes, on the path that sta finds worst. What remains apart lies mostly on the full adders' SN arcs, where the router's file gives some conditional entries the minimum of the unconditional one. We did not trace these further. ``make flat-timing`` keeps the model on, so its FF hold figures are 3.7 ps (func) and 2.6 ps (shift) below what the same timer gives without it, and its late delays on these cells are longer than sta's.

The router's SDF also holds 7,470 entries that sta's has not and lacks 14,940 of sta's. These are arcs that the router's timer does not use and writes as a single zero delay, 888 per lane, all of them buffers and inverters, and 366 at the top, all but 13 of them buffers and inverters. They are counted apart and not as negative.

Runs
----

Each mode and corner ran as its own ``make`` call with ``FLAT_MODES`` and ``FLAT_CORNERS``, under ``/usr/bin/time -v``, which gives the elapsed time and the largest resident size. The func runs include writing the SDF file (about 2 GB on disk).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Router, time
     - Router, memory
     - sta, time
     - sta, memory
   * - func, SS (with SDF)
     - 1:22
     - 7.2 GiB
     - 11:13
     - 9.8 GiB
   * - func, FF (with SDF)
     - 1:34
     - 7.2 GiB
     - 11:24
     - 9.9 GiB
   * - shift, SS
     - 0:52
     - 3.2 GiB
     - 10:03
     - 9.9 GiB
   * - shift, FF
     - 0:55
     - 3.2 GiB
     - 10:33
     - 10.1 GiB

``sdf_arcs.py`` took 2:44 per corner and 17 MiB. The first sta runs were stopped or killed for memory while another ``make signoff`` ran its mutant proofs beside them, and ran again whole once memory was free.

Checks of the check
-------------------

- With ``FLAT_LANE_DIR`` pointing at a folder without a netlist, ``make flat-timing-sta`` failed every run with ``FAIL  flat_timing: .../layout/final.v is missing`` and exit code 2.
- With one input port's net (``res_data[0]``) cut from the top's SPEF and one net (``_000759_``) from the lane's, both timers failed the run with ``9 loaded drivers without parasitics`` and named all nine, the port among them, with exit code 2.
- ``sdf_arcs.py`` failed on a missing file, a file cut short, an unreadable value in an IOPATH, a file without TIMESCALE, a file that is no SDF, and a pair in which the negative instance was missing from the second file.

Not run
-------

- ``clock_check.tcl`` in sta.
- The TT corner, and SDF files in shift mode.
- The router's timer with the joint-input model off at SS, and in the flat SDF (the lane's alone was compared).
- sta's path reports beyond the worst path per group, except the FF func paths named above.

Release 1.1
-----------

``make flat-timing-sta`` was run on the sign-off folders of the clean run at ``3d4ff43`` (``runs/release_1_1.rst``), one process for each mode (``FLAT_MODES``), the two side by side. Each took 18 minutes for its two corners, in 9.2 GiB at most. The router's timer figures come from that run's own ``flat_timing`` step.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, router / sta (ps)
     - Hold, router / sta (ps)
   * - func SS
     - +61.79 / +61.86
     - +20.73 / +20.71
   * - func FF
     - +378.42 / +378.07
     - +7.24 / +7.23
   * - shift SS
     - +4,894.77 / +4,894.16
     - +20.73 / +20.71
   * - shift FF
     - +5,142.58 / +5,141.86
     - +7.24 / +7.23

In release 1.1 the two timers agree within 0.7 ps in every run. The worst hold at FF no longer runs through a cell whose early delay the router's timer shortens. No SDF was written for release 1.1, so its negative arcs were not counted.

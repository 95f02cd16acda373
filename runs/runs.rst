Runs
====

Each row is one run of the flow on ``dmd_chip`` with ``MF_TAPS`` = 96, at the
commit named. Slack is at the slow corner (1.08 V, 125 C) with 5% derates and
0.25 ns setup uncertainty, hold at the fast corner (1.32 V, -40 C); area is
standard-cell area without fill. A record of each run that decided something
follows the table in its own file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synthesis sweep
     - 4ae4509
     - synthesis
     - +0.12 (estimate)
     - 0
     -
     -
     -
     - 708,955
     - ``synthesis.rst``
   * - first placement
     - 68453bb
     - placement, stopped by its checks
     - -6.53
     - -35.7
     - not timed
     - not routed
     - not routed
     - 847,457
     - ``placement.rst``
   * - first full pass
     - 37d5c11
     - routed, ECO, final
     - +0.029
     - 0
     - +0.106
     - 0
     - 0 (router)
     - 909,851
     - ``routing.rst``
   * - first sign-off subset
     - 2d5816c
     - sign-off of logic, timing and layout
     - +0.029
     - 0
     - +0.039
     - 0
     - 0 (router)
     - 909,851
     - ``routing.rst``

   * - full pass r2
     - 11c1f71
     - GDS, own checks
     - +0.042
     - 0
     - -0.043 (shift)
     - 0
     - 0 (router)
     - 912,719
     - ``signoff.rst``
   * - full pass r3
     - 279fcb0
     - GDS, sign-off of every check
     - +0.031
     - 0
     - -0.048 (shift)
     - 0
     - see ``signoff.rst``
     - 908,149
     - ``signoff.rst``

   * - closure r5
     - a62cbeb
     - GDS, sign-off timing and constraints, density
     - +1.213
     - 0
     - +0.041 (shift)
     - 0
     - density passes
     - 910,640
     - ``closure.rst``
   * - first signing run
     - 5212ee8
     - GDS, ``make signoff`` from a clean checkout
     - +1.214
     - 0
     - +0.040 (shift)
     - 0
     - none
     - 911,565
     - ``release.rst``
   * - release 1.0
     - 07f5e5c
     - GDS, ``make signoff`` from a clean checkout, release bars, views
     - +1.214
     - 0
     - +0.040 (shift)
     - 0
     - none
     - 911,565
     - ``release.rst``

   * - power report
     - 9d65e91
     - power at the workload and in tracking on the release 1.0 layout
     -
     -
     -
     -
     -
     -
     - ``power.rst``

   * - r11
     - 268ec8c, fill of a73f3e3
     - GDS, sign-off timing and DRC, density margin
     - +1.191
     - 0
     - +0.084 (shift)
     - 0
     - none
     - 920,543
     - ``correlation.rst``
   * - release 1.1
     - d42df0d
     - GDS, ``make signoff`` from a clean checkout, release bars, views
     - +1.191
     - 0
     - +0.084 (shift)
     - 0
     - none
     - 920,543
     - ``release_1_1.rst``
   * - power analysis
     - a8e4d5b
     - release 1.1 sources rebuilt, sign-off power and drop, SRAM access power
     -
     -
     -
     -
     -
     - 920,543
     - ``power_analysis.rst``
   * - g1
     - d666f00
     - search units gated; final, sign-off power 15.39 mW
     - not run
     -
     -
     - 0
     - not run
     - 930,423
     - ``power_1_2.rst``
   * - g2
     - b23c6f9
     - every unit gated; final, sign-off power 10.35 mW
     - not run
     -
     -
     - 0
     - not run
     - 941,565
     - ``power_1_2.rst``
   * - g3
     - ca5a4a1
     - scan outputs held low, read registers reset; final, sign-off power
       9.84 mW, slack and clocks
     - +1.224
     - 0
     - +0.093 (shift)
     - 0
     - not run
     - 948,704
     - ``power_1_2.rst``
   * - release 1.2
     - f52f13d (and 9bb80a8)
     - GDS, ``make signoff`` from a clean checkout, release bars, views
     - +1.224
     - 0
     - +0.093 (shift)
     - 0
     - none
     - 948,704
     - ``release_1_2.rst``
   * - release 1.3
     - d9869b9
     - GDS, ``make signoff`` from a clean checkout, release bars, views
     - +1.298
     - 0
     - +0.087 (shift)
     - 0
     - none
     - 945,268
     - ``release_1_3.rst``
   * - RTL proof without the allowance for unknowns
     - 0326cfe
     - synthesis, proof of the netlist against the RTL
     - +0.15 (estimate)
     - 0
     -
     -
     -
     - 710,338
     - ``synthesis.rst``
   * - clock gate enables timed through the clear arcs
     - b3a9d69
     - routed database from the clock tree on, in a copy of the release 1.3
       build; sign-off slack and electrical checks
     - +1.285
     - 0
     - +0.089 (shift)
     - 0
     - none
     - 943,838
     - ``release_1_4.rst``
   * - the kit's extra DRC rules on the release 1.3 layout
     - 9fafcb0
     - GDS rebuilt, sign-off's drc check with the extra rules
     - +1.298
     - 0
     - +0.087 (shift)
     - 0
     - none
     - 945,268
     - ``release_1_4.rst``
   * - release 1.4
     - 6503d69
     - GDS, ``make signoff`` from a clean checkout with the extra DRC rules,
       release bars, views
     - +1.285
     - 0
     - +0.089 (shift)
     - 0
     - none
     - 943,838
     - ``release_1_4.rst``
   * - release 1.5, first signing run
     - a500eec
     - GDS, ``make signoff`` from a clean checkout with the extra DRC rules;
       SIGNOFF PASS, the SRAM access power check failed
     - +1.199
     - 0
     - +0.091 (shift)
     - 0
     - none
     - 936,105
     - ``release_1_5.rst``
   * - release 1.5
     - 2e1ebf7
     - GDS, ``make signoff`` from a clean checkout with the extra DRC rules,
       release bars, views
     - +1.199
     - 0
     - +0.091 (shift)
     - 0
     - none
     - 936,105
     - ``release_1_5.rst``
   * - release 1.6, first signing run
     - 37d6be7
     - GDS, ``make signoff`` from a clean checkout with the extra DRC rules;
       stopped in the drc check after the RTL was amended
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - ``release_1_6.rst``
   * - release 1.6
     - 10195f7
     - GDS, ``make signoff`` from a clean checkout with the extra DRC rules,
       release bars, views
     - +1.263
     - 0
     - +0.093 (shift)
     - 0
     - none
     - 940,502
     - ``release_1_6.rst``
   * - release 1.7
     - a1a17b8
     - GDS, ``make signoff`` from a clean checkout with the extra DRC rules,
       release bars, views
     - +1.285
     - 0
     - +0.087 (shift)
     - 0
     - none
     - 941,871
     - ``release_1_7.rst``

The layout picture ``layout.png`` is drawn from ``build/pnr/final.def`` of the
release 1.7 run by ``flow/image.tcl`` (OpenROAD) at 560 pixels. The figures of
the release 1.7 run are in ``signoff.csv``, written by the sign-off command's
``--record``; those of releases 1.6, 1.5, 1.4, 1.3, 1.2 and 1.1 are in
``release_1_6.rst``, ``release_1_5.rst``, ``release_1_4.rst``,
``release_1_3.rst``, ``release_1_2.rst`` and ``release_1_1.rst``.
Runs
====

Flow runs of the ``base`` variant, at the slow corner unless noted. Setup and hold are the worst slack of the functional
mode (hold at the fast corner). Area is the standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - GRT overflow
     - DRC
     - cell area (um2)
   * - ``cts_macro_taps``
     - before e54719d
     - global route (detailed route stopped on DRT-0509)
     - -2.485
     - n/a
     - 0.100 (flow margin)
     - 0
     - not run
     - n/a
   * - ``base_full1``
     - e54719d
     - GDS (6_final)
     - -1.377 after the tree, -6.501 signed off
     - -20.8, -336 signed off
     - +0.032, -0.074 signed off
     - 0
     - 0 router markers; decks pending
     - 699,350
   * - ``base_noinc``
     - d2d3045
     - GDS (6_final)
     - +0.026 after the tree, -0.894 at global route, -2.630 flow extraction
     - -6.10 flow extraction
     - -0.293 flow extraction
     - 0
     - 0 router markers; decks not run
     - 711,562
   * - ``base_grt``
     - d2d3045
     - GDS (6_final), whole sign-off run ``build/signoff/full2``
     - +0.050 at global route, -0.542 flow extraction, -0.966 signed off
     - -4.48 signed off (31 endpoints)
     - +0.028 signed off
     - 0
     - 0 router markers; 1246 TV1.a and 2 TV1.b (Metal5 stripes on rail via stacks)
     - 716,871
   * - ``base_full3``
     - d2d3045
     - GDS, whole sign-off run ``build/signoff/full3``
     - +0.047 at global route, -0.170 flow extraction, -0.565 signed off
     - -1.43 signed off (6 endpoints)
     - +0.080 signed off
     - 0
     - 7454 / 1659 / 673 minimum-area faults on Metal2 / 3 / 4 after the second routing
     - 726,388
   * - ``base_full4``
     - d2d3045
     - GDS, whole sign-off run ``build/signoff/full4``, recorded in runs/signoff.csv
     - +0.047 at global route, -0.065 flow extraction, -0.450 signed off
     - -1.28 signed off (6 endpoints)
     - +0.08 signed off
     - 0
     - 7450 / 1669 / 666 minimum-area faults on Metal2 / 3 / 4, 8 Metal2 spacing
     - 726,431
   * - ``fpA`` (``runs/south_band.rst``)
     - d2d3045
     - global route, stopped on overflow
     - +1.744 placed on ``s3_syndrome`` (ideal clocks)
     - n/a
     - n/a
     - 1482
     - not routed
     - n/a
   * - ``fpB`` (``runs/south_band.rst``)
     - d2d3045
     - global route, stopped on overflow
     - +1.664 placed on ``s3_syndrome``
     - n/a
     - n/a
     - 152
     - not routed
     - n/a
   * - ``fpC`` (``runs/south_band.rst``)
     - d2d3045
     - routed, sign-off of slack, clocks and electrical only (``build/signoff/fpC``); the final report stopped on
       PSM-0069 (floating rows beside the outer columns)
     - -0.012 at global route, +0.114 signed off
     - 0
     - +0.066 signed off
     - 0
     - 0 router markers
     - n/a
   * - ``r6`` (``runs/r6.rst``)
     - d2d3045
     - GDS, whole sign-off run ``build/signoff/issoire_iocb``
     - +0.230 signed off
     - 0
     - +0.062 signed off
     - 0
     - 0 router markers, 0 in the kit's deck
     - 763,146
   * - release 1.0 (``runs/release_1_0.rst``)
     - d2d3045
     - GDS, whole sign-off run on a clean clone of 570aae4
     - +0.203 signed off
     - 0
     - +0.054 signed off
     - 0
     - 0 router markers, 0 in the kit's deck
     - 767,894
   * - ``r7`` (``runs/clock_closure.rst``)
     - d2d3045
     - the release 1.0 flow built again to ``5_2_route``; its ECO ran with a faulty first clock-pin repair and is
       not used
     - +0.026 flow extraction before the ECO
     - 0
     - -0.108 flow extraction before the ECO
     - 0
     - not read
     - n/a
   * - ``r8`` (``runs/clock_closure.rst``)
     - d2d3045
     - GDS; skew schedule on the flow's extraction at sign-off's scale
     - +0.328 flow extraction
     - 0
     - +0.096 flow extraction
     - 0
     - 0 router markers; decks not run
     - 775,798 (without fill)
   * - ``r9`` (``runs/r9.rst``)
     - d2d3045
     - GDS, whole sign-off run on a clean clone of afac1fa (9496483 by the global-route stage)
     - +0.178 signed off
     - 0
     - +0.072 signed off
     - 0
     - 0 router markers, 0 in the kit's deck
     - 779,432
   * - release 1.1, ``r10`` (``runs/release_1_1.rst``)
     - d2d3045
     - GDS, whole sign-off run on a clean clone of 3241a76 (d49857f by the global-route stage)
     - +0.019 signed off
     - 0
     - +0.079 signed off
     - 0
     - 0 router markers, 0 in the kit's deck
     - 779,403
   * - ``rc8`` (``runs/rc8.rst``)
     - d2d3045
     - GDS, whole sign-off run on a clean clone of d307aa6
     - +0.003 signed off
     - 0
     - +0.065 signed off
     - 0
     - 0 router markers, 0 in the kit's deck; 1 antenna fault
     - 783,612
   * - ``rc9`` (``runs/rc9.rst``)
     - d2d3045
     - GDS, whole sign-off run on a clean clone of 66077d9 (netlist checks stopped on a name clash)
     - +0.191 signed off
     - 0
     - +0.031 signed off
     - 0
     - 0 router markers, 0 in the kit's deck
     - 775,275
   * - release 1.2, ``rc11`` (``runs/release_1_2.rst``)
     - d2d3045
     - GDS, whole sign-off run on a clean clone of cabf66d: SIGNOFF PASS
     - +0.173 signed off
     - 0
     - +0.024 signed off
     - 0
     - 0 router markers, 0 in the kit's deck
     - 774,863
   * - ``p1``, ``p2``, ``o1``, ``o2`` (``runs/dev_1_3.rst``)
     - d2d3045
     - global route: spare cells, the macro clock branch, a target density of 0.50 (``p2``)
     - +0.119 (``p1``), -0.000 (``p2``) at global route
     - 0
     - +0.059 (``p1``), +0.078 (``p2``) at global route
     - 0
     - not routed
     - n/a
   * - ``rc12`` (``runs/release_1_3.rst``)
     - d2d3045
     - GDS, whole sign-off run on a clean clone of 0effcc0: SIGNOFF FAIL (three branch nets open)
     - +0.165 signed off
     - 0
     - +0.077 signed off
     - 0
     - 6 minimum-area faults on the branch, in the router's check and the kit's deck
     - 788,798
   * - release 1.3, ``rc13`` (``runs/release_1_3.rst``)
     - d2d3045
     - GDS, whole sign-off run on a clean clone of 737f0f0: SIGNOFF PASS, own checks pass
     - +0.135 signed off
     - 0
     - +0.073 signed off
     - 0
     - 0 router markers, 0 in the kit's deck
     - 788,692
   * - ``an_a`` to ``an_e``, ``an_r12`` (``runs/dev_1_4_analysis.rst``)
     - d2d3045
     - placement of 668c4d7 and 56687ae side by side for the CI time; release 1.2 (cabf66d) rebuilt through routing
       for the setup loss
     - +0.213 (``an_r12``, routed before its ECO, as rc11)
     - 0
     - n/a
     - 0
     - not read
     - n/a
   * - ``rb1`` (``runs/release_1_4.rst``)
     - d2d3045
     - detailed route of release 1.3 rebuilt on a clean clone of da3bb7c: odb checksums equal rc13's at every stage
       but the global route's, whose cells, places and connections are equal too; stopped after ``5_2_route``
     - not read
     - 0
     - not read
     - 0
     - not read
     - 788,692 (as rc13)
   * - ``eco_dev1`` (``runs/eco_1_4.rst``)
     - d2d3045 patched
     - release 1.4 patch on rc13's database, whole sign-off run: 30 passed, ``record`` failed (no recorded figures yet)
     - +0.134 signed off
     - 0
     - +0.073 signed off
     - 0
     - 0 router markers, 0 in the kit's deck
     - 788,692
   * - release 1.4, ``rc14`` (``runs/release_1_4.rst``)
     - d2d3045 patched
     - GDS, whole sign-off run on a clean clone of cc4d093 (release 1.3 rebuilt and patched): SIGNOFF PASS, own
       checks and base identity pass
     - +0.134 signed off
     - 0
     - +0.073 signed off
     - 0
     - 0 router markers, 0 in the kit's deck
     - 788,692
   * - ``rc15`` (``runs/release_1_5.rst``)
     - c6d1daf
     - GDS and a whole sign-off run on a clean clone (release 1.5 development): 28 passed, ``crossings`` failed on
       two names, ``record`` on figures not yet recorded
     - +0.027 signed off
     - 0
     - +0.067 signed off
     - 0
     - 0 router markers, 0 in the kit's deck
     - 792,089
   * - release 1.5, ``rc16`` (``runs/release_1_5.rst``)
     - bc5f3a7
     - GDS, whole sign-off run on a clean clone of bc5f3a7: SIGNOFF PASS (29), own checks pass; the same
       routed database as rc15
     - +0.027 signed off
     - 0
     - +0.067 signed off
     - 0
     - 0 router markers, 0 in the kit's deck
     - 792,089

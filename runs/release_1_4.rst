Release 1.4
===========

A candidate is one ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of one commit, with ``build/`` a link
to an empty folder and nothing touched in the clone until the run ends. It builds release 1.3 from the frozen
sources (8 flow threads, as rc13), patches it (``eco/eco.mk``, 4 router threads), streams GDS and runs
``signoff run signoff/issoire_iocb_eco_1_4.toml``, then the own checks on the patched design and
``make base-identity``.

The rebuilt base
----------------

The flow repeats exactly at a fixed thread count. Run ``rb1`` rebuilt release 1.3 on a clean clone of da3bb7c,
whose flow files equal 737f0f0's, while other work loaded the machine. The odb checksums that the flow prints
equal rc13's at every stage through detailed routing, but one:

.. list-table::
   :header-rows: 1

   * - stage
     - rc13
     - rb1
   * - ``3_4_place_resized``
     - ``d4e5c9304fc39c520ee3``
     - ``d4e5c9304fc39c520ee3``
   * - ``4_1_cts``
     - ``ef3db092c99806a68a5a``
     - ``ef3db092c99806a68a5a``
   * - ``5_1_grt``
     - ``d30241b6f3e183a79a53``
     - ``700dc33eef1001b29eda``
   * - ``5_2_route``
     - ``6a6bed2dcd608a27666f``
     - ``6a6bed2dcd608a27666f``

At ``5_1_grt`` the instances (38,123, checksum ``831757e6``) and the connectivity
(``b14e6302``) of ``scripts/layout_checksum.tcl`` are equal, and so are the route guides and the SDC, byte for
byte; the detailed route that follows them is bit-identical. ``rb1`` was stopped after ``5_2_route``.

rc14, commit cc4d093
--------------------

The base that rc14 rebuilt equals rc13's whole routed database: ``scripts/layout_checksum.tcl`` on its
``base/6_final.odb`` gives every line of ``runs/release_1_3_layout.sum`` (instances 102,326, connectivity 37,662,
every layer, total ``bbd6ac4f``). The flow's odb checksums equal rc13's at ``5_2_route`` (``6a6bed2d...``) and
``5_3_fillcell`` (``6eb8cdd7...``), and its routed repair ends with the same figures::

    rc13   worst slack max 0.159   worst slack min 0.073   tns max 0.000
    rc14   worst slack max 0.159   worst slack min 0.073   tns max 0.000

The patch stages then wrote the same 40 connections as the development run, changed 28 nets and routed them in
264 s with 0 markers and 0 antenna faults. rc14's routed patch ``eco_1_4/6_1_fill.odb`` equals that of
``eco_dev1`` in instances, connectivity and every wire (compare mode: 0 nets rerouted), so the figures of
runs/eco_1_4.rst hold for it.

rc14 ran from 06:01 to 09:43 (222 minutes; its placement repair took 1,350 s beside other work, against 649 s
in rc13). Release 1.4 is this run::

    SIGNOFF PASS issoire_iocb_eco_1_4: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed, 2765 s

Own checks within the run: four-state PASS (patched RTL), scan shift PASS (6,275 flops on 8 chains, chain 4 with
1,199, 121 spare flops set aside), skew schedule PASS (12 of 12 offsets at every corner), hold share PASS
(2.29%), utilization and current density PASS, base identity PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (rc13)
     - release 1.4 (rc14)
   * - setup at slow / typical / fast (ns)
     - +0.135 / +1.242 / +1.877
     - +0.134 / +1.242 / +1.877
   * - hold at fast, func / shift (ns)
     - +0.073 / +0.073
     - +0.073 / +0.073
   * - skew fclk / lclk at slow (ns)
     - 0.487 / 0.473
     - 0.487 / 0.473
   * - port registers by sign-off (ns)
     - 0.288
     - 0.288
   * - power (mW), IR drop
     - 58.2, 0.11%
     - 58.2, 0.11%
   * - cell area (um2), placed cells
     - 788,692, 38,228
     - 788,692, 38,228
   * - registers, synthesized cells
     - 6,274 on chains, 21,871
     - 6,275 on chains, 21,906
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - n/a
     - 0, 0, 0, 0; 28

The run recorded its figures in runs/signoff.csv under ``issoire_iocb_eco_1_4``, and wrote doc/skew_schedule.rst.
The views and doc/integration.rst come from run ``eco_dev1``, whose database equals rc14's.

CI on the candidate's commit
----------------------------

``.ci/run`` with an empty HOME on clean clones of cc4d093 passed three times:

.. list-table::
   :header-rows: 1

   * - run
     - time
     - ``repair_design`` in ``3_4_place_resized``
     - also on the machine
   * - ``ci16``
     - 1,522 s
     - 1,047 s
     - rc14's placement, the sign-off run ``eco_dev1`` (DRC), a rebuild of release 1.2
   * - ``ci17``
     - 1,454 s
     - 874 s
     - rc14's global and detailed route
   * - ``ci18``
     - 1,232 s
     - 828 s
     - nothing but the layout pictures, after rc14

The function checks on the patched sources (lock, design, bench, coverage, mutants) took 190 s beside the
placement, so the placement repair sets the time. It took 649 s in rc13 (runs/dev_1_4_analysis.rst), , so even ci18
after the release run is 32 s over the 20-minute aim. The repair's cost and the fix at its cause, which would
change the base, are in runs/dev_1_4_analysis.rst and LR-32.

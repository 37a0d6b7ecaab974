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

CI on the candidate's commit
----------------------------

``.ci/run`` with an empty HOME on clean clones of cc4d093 passed twice, both times beside the release run:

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

The function checks on the patched sources (lock, design, bench, coverage, mutants) took 190 s beside the
placement, so the placement repair sets the time. It took 649 s in rc13 (runs/dev_1_4_analysis.rst), which would
bring CI to about 17 minutes on a quiet machine; that has not been measured.

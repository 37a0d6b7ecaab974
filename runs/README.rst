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

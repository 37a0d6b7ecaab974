Run r6: the opened south band to sign-off
==========================================

Run ``r6`` is the flow of commit 5929000 (RTL d2d3045) at 8 threads: the south band of ``runs/south_band.rst`` with
the outer columns flush with the core's edges, wire capacitance scaled per corner as sign-off scales it, the
routed-design repair that reroutes only the nets it changed, and the tree settings of that commit (clusters within
100 um, buffers every 200 um, balanced levels, macro-aware steering, repeaters on clock wires over 400 um). The
whole ``signoff run`` on it is ``build/signoff/issoire_iocb`` (recorded into ``runs/signoff.csv``, later replaced
by the release run's figures). The database then served as ``base`` for the own checks.

Result
------

Every check passed except the port-register window of ``clocks``, and the rows of the old pending list, which
had all become stale:

::

    PASS  routing, drc (862 KLayout rules, 0 markers), lvs, antenna, grid, ir (0.10%), electrical (no slew,
          capacitance or fanout item over), corners, parasitics, power (52.8 mW), slack
    fail port_skew/func/slow_1p08V_125C/fclk: 0.70473 ns (at most 0.5), u_request_gen.posted_word[3]$_DFF_PN0_/CLK
          at 2.809, mean 2.104; 1 of 294 port registers over
    fail port_skew/func/slow_1p08V_125C/lclk: 0.53103 ns (at most 0.5), u_link_ingress.rx_data[1]$_DFF_PN0_/CLK
          at 2.897, mean 2.366; 31 of 145 port registers over

.. list-table::
   :header-rows: 1

   * - figure
     - ``base_full4``
     - ``r6``
   * - setup, func, slow (ns)
     - -0.450 (6 endpoints)
     - +0.230
   * - hold, worst of both modes (ns)
     - +0.076
     - +0.062 (shift, fast)
   * - router markers after the repair
     - 7450 / 1669 / 666 minimum-area (Metal2/3/4)
     - 0
   * - kit's DRC deck
     - 26,666 M2.d, 5697 M3.d, 2266 M4.d and 5 more
     - 0
   * - SRAM pins over slew / capacitance
     - 8 / 4
     - 0 / 0
   * - clock pins over 150 ps at typical
     - 8 (worst 444 ps)
     - 0 (worst 110.7 ps)
   * - wire length (m)
     - 2.74
     - 2.63
   * - IR drop
     - 0.15%
     - 0.10%

Clock findings
--------------

The port-register misses and the own skew check (``make skew-schedule`` on this database: fclk skew 0.884 ns and
lclk 0.720 ns at slow against 0.6 ns, lclk insertion 2.897 ns against 2.7 ns, four offsets 163 to 275 ps off their
intent) have two causes, both in the tree stage:

- The tree builder moves the test clock muxes. ``flow/cts.tcl`` places each mux at its clock port, but
  ``clock_tree_synthesis`` puts both in the middle of the scan_clk tree's sinks (``u_lclk_mux.u_cell`` at
  (1107, 567), 1,100 um from lclk's port), so every lclk register's clock crosses half the die twice. The same
  happened in ``base_full4``.
- The macro-aware tree (``-obstruction_aware``) hung channel registers on H-tree leaves far away.
  ``u_request_gen.posted_word[3]`` at (67, 204) is fed from ``clkbuf_6_33__f_fclk_tree_regs`` at (900, 461) through
  four repeaters that the 400 um wire rule added, 0.70 ns after the fclk mean.

Tree-stage trials on this run's placement (slow corner, placement parasitics, ``scripts/clock_tree_report.tcl``):

.. list-table::
   :header-rows: 1

   * - trial
     - fclk port registers from the mean (ps)
     - lclk port registers from the mean (ps)
     - latest fclk / lclk sink (ns)
   * - ``r6`` settings
     - 641
     - 356
     - 2.819 / 2.935
   * - ``t1``: muxes fixed at their ports
     - 690
     - 178
     - 3.028 / 2.823
   * - ``t3``: muxes fixed, plain builder (60 um clusters, 300 um buffers, no level balancing, no steering)
     - 348
     - 177
     - 2.689 / 2.303

``t3`` is the flow's tree from commit e4ee678 on, and the release run is built with it.

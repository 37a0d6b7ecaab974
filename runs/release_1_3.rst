Release 1.3
===========

Each candidate is one ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of one commit, with ``build/`` a
link to an empty folder, and nothing touched in the clone until the run ended. 8 flow threads.

rc12, commit 0effcc0: SIGNOFF FAIL
----------------------------------

Started 22:17, ended 00:44 (147 minutes, most of it beside the development route of ``p1`` and the next
candidate's flow).

::

    SIGNOFF FAIL issoire_iocb (not signed off): 25 passed; failed: routing, drc, lvs, parasitics;
    not applicable: frozen, rebuilt, levels, faults, record

All four failures are the macro clock branch of ``u_response_buf.u_ram_lo/A_CLK``, whose nets then carried a rule
of double width and double spacing:

- routing and lvs: three opens, ``macro_clock_1_1``, ``macro_clock_1_2`` and ``macro_clock_1_4``, each in two pieces
  with a cell's Metal1 pin cut off (``macro_clock_repeater_1_4/X`` does not reach ``macro_clock_buffer_1/A``);
- routing and drc: six minimum-area faults (M2.d twice, M3.d four times) on the same nets;
- parasitics: those three nets have partial parasitics at every corner.

The fourth branch net, ``macro_clock_1_3``, and the 340 tree nets with the tree builder's rule (double spacing,
default width) are whole. The branch's rule now doubles the spacing alone (commit 737f0f0).

Own checks: four-state, scan shift (122 spare flops set aside), hold share (2.30%) and utilization/current
density pass. The skew schedule fails on that pin alone, -1.019 ns at slow against -0.85 ns (169 ps early),
with three of its four branch nets read without their full wires; the flow's own routed extraction had it 29 ps
early before the break (ECO trim). Skew 0.522 / 0.473 ns (fclk / lclk) at slow, 0.331 / 0.296 typical, 0.224 /
0.199 fast, all other 11 offsets within 150 ps at every corner.

Figures that the failures do not touch: setup at slow +0.165 ns (release 1.2: +0.173), hold +0.077 ns in both
modes at fast (release 1.2: +0.077 func, +0.024 shift), clock-pin slew 67.2 ps at typical, port registers
within 0.292 ns of the mean, power 58.2 mW (56.0), IR drop 0.11%, cell area 788,798 um2 (774,863), 38,234 placed
cells. ECO: 119 cells added (103 hold, 10 wire, 4 limit, 2 slew), 27 resized, 15 moved, 321 nets routed again.

rc13, commit 737f0f0
--------------------

Started 00:14, ended 03:03 (169 minutes; its first 30 minutes shared the machine with rc12's DRC, and the kit's
DRC deck alone took 41 minutes). Release 1.3 is this run.

::

    SIGNOFF PASS issoire_iocb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks (``make own-checks`` within the run): four-state reset PASS; scan shift PASS (8 chains, 6,274 flops,
122 spare flops set aside with their inputs tied low and outputs open); skew schedule PASS; hold-buffer share PASS
(2.29%); starting utilization and current density PASS.

Not as the release asks: the commit's ``signoff/pending`` still held release 1.2's row for the offset (the run
had nothing failing, so the row matched nothing). The list is emptied in the commit that records this run, and
no run has been made on that commit.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (rc11)
     - rc12
     - release 1.3 (rc13)
   * - setup, func, slow / typical / fast (ns)
     - +0.173 / +1.278 / +1.903
     - +0.165 / +1.258 / +1.884
     - +0.135 / +1.242 / +1.877
   * - hold, func fast / shift fast (ns)
     - +0.077 / +0.024
     - +0.077 / +0.077
     - +0.073 / +0.073
   * - skew, fclk / lclk at slow (ns)
     - 0.559 / 0.496
     - 0.522 / 0.473
     - 0.487 / 0.473
   * - skew at typical, fast (ns)
     - 0.338 / 0.328, 0.228 / 0.243
     - 0.331 / 0.296, 0.224 / 0.199
     - 0.312 / 0.296, 0.216 / 0.199
   * - insertion, fclk / lclk at slow (ns)
     - 2.396 / 2.342
     - 2.376 / 2.302
     - 2.335 / 2.303
   * - scheduled offsets within 150 ps (12 pins)
     - 11 at slow, 12 typical and fast
     - 11 at slow (branch nets open)
     - 12 at every corner
   * - ``u_response_buf.u_ram_lo/A_CLK`` at slow (intent -0.85 ns)
     - -0.654 (196 ps late)
     - -1.019 (169 ps early, wires open)
     - -0.883 (33 ps early)
   * - clock-pin slew at typical (ps)
     - 67.4
     - 67.2
     - 68.6
   * - port registers from the mean, worst (ns)
     - 0.276
     - 0.292
     - 0.288
   * - hold-buffer share
     - 2.60%
     - 2.30%
     - 2.29%
   * - power (mW), IR drop
     - 56.0, 0.12%
     - 58.2, 0.11%
     - 58.2, 0.11%
   * - cell area (um2), placed cells
     - 774,863
     - 788,798, 38,234
     - 788,692, 38,228
   * - routing, DRC, LVS, antenna
     - clean
     - 3 opens, 6 minimum-area faults
     - clean

The branch of ``u_response_buf.u_ram_lo/A_CLK``: four sg13g2_buf_16, the first beside ``wire13177`` (the tree's
first buffer, ``net13176``), then every 600 um, and the pin's own buf_8. Its last tap round on global routes left
it 12 ps from its aim; the ECO's trim read it 35 ps early of its intent on the flow's routed extraction and
resized nothing on it; sign-off's parasitics give -0.883 ns at slow, -0.562 typical, -0.381 fast (aims -0.850,
-0.537, -0.361). The other 11 scheduled pins are within 150 ps at every corner, the tag table at -1.081 ns.

ECO (routed database): setup at slow -0.016 ns before it on the flow's extraction, +0.159 after; hold at fast
-0.044 before, +0.073 after. Changes by kind: 107 cells added (91 hold, 10 wire, 3 limit buffers, 2 slew, 1
antenna diode), 27 resized, 15 moved, 297 nets routed again; the macro clock trim resized 6 chain cells.

Spare cells: 61 groups (49 with flops on fclk, 12 on lclk), 793 cells, 14,056 um2, every logic site within
143 um of a group; their places are in doc/integration.rst.

Setup at slow is 38 ps under release 1.2's. Release 1.2's routed database had +0.213 ns before its ECO; this one
had -0.016, and the ECO brought it to +0.135 at sign-off. Which paths moved, and whether the spare groups or the
new tree taps moved them, was not read; the margin loss is listed as open.

Clock trees per corner are in ``runs/release_1_3_clock_trees.rst``: port registers within 245 ps (fclk) and
182 ps (lclk) of their domain's mean at slow, no register clock pin over 150 ps at any corner (worst 110.5 ps at
slow). ``runs/route.png`` and ``runs/density.png`` are from this database (``make route-picture density-map``):
15.4% of the free 20 um bins are over 90% and 15.6% under 5%, as in ``p1`` at global route (runs/dev_1_3.rst);
the placement is unchanged from release 1.2 but for the spare groups.

After the run: the floorplan check of CI (``make flow-check``, scripts/check_floorplan.tcl) counted the 122 spare
flops as flops on no chain and failed on a clean clone of 6d4bb88 ("8 chains over 6274 of 6396 scan flops"). It
now sets a flop aside on the same terms as the scan shift check (commit 56687ae), and passes on that placement.
``make signoff`` does not run it, so the release run is not touched by the change.

Placement of the first RTL and the pipelining that followed
===========================================================

Runs ``base`` (first RTL, commit b990d0f with the collector fix of 308f725) and ``rtlfix`` (commit e54719d), both
placed by ``make place`` at 8 threads. Timing is the slow corner with placement parasitics, read with our own
OpenSTA session on ``3_place.odb`` and ``3_place.sdc``.

The first placement missed fclk by 7.8 ns on about 1,000 endpoints. The paths were in the RTL, not in the flow:

::

    Startpoint: u_request_gen.s2_from_nonposted$_DFF_PN0_
    Endpoint: u_request_gen.fab_req_poison$_DFF_PN0_
    ... six sg13g2_xnor2_1 in series (the syndrome), then select and poison logic
                                     -7.75   slack (VIOLATED)

    Startpoint: u_nonposted_cmd_fifo.g_entry[4].word[56]$_DFF_P_   (lclk)
    Endpoint: u_ordering_unit.np_depend[6]$_DFF_PN0_               (fclk)
                                     -1.09   slack (VIOLATED)      (against its crossing bound)

    Startpoint: fclk_rst_n (input port clocked by fclk)
    Endpoint: u_ahb_regs.ahb_hrdata[0]$_DFFE_PN0P_ (recovery)
                                     -1.54   slack (VIOLATED)

The causes were a SEC-DED decode sharing a stage with the source select and the output logic, the posted head picked
through the order list in the same cycle as its use, the dependency vector built straight from the crossing's read
mux, synchronized Gray pointers compared without a binary register, and every AHB register reset by the raw port
reset. The fixes, all in the RTL:

- ``request_gen``: macro read data into a register, then select and a balanced XOR tree per check bit into
  registers, then correction and poison into the output register.
- ``ordering_unit``: a registered head index, and a pop register after the non-posted crossing with nothing between
  the storage mux and it. The dependency vector still uses the next-cycle valid bits.
- Binary copies of synchronized pointers, a registered clear in ``fab_credit``, a parallel completion compare in the
  collector.
- ``ahb_regs``: only the front end on ``fclk_rst_n``, storage and ``hrdata`` on the synchronized reset.

.. list-table::
   :header-rows: 1

   * - run
     - fclk WNS / TNS (ns)
     - failing fclk endpoints
     - lclk WNS (ns)
     - recovery WNS (ns)
     - cells
   * - base, placed, no setup repair
     - -7.75 / -2319
     - about 1,000
     - +0.38
     - -1.54
     - 21,953
   * - rtlfix, placed, no setup repair
     - -6.03 / -876
     - 461
     - -0.62
     - -0.25
     - 22,491
   * - rtlfix, placed, then ``repair_timing -setup``
     - -0.62 / -8.6
     - 29
     - +0.82
     - +0.23
     - 22,491

The posted-write latency in the bench went from 7.75 to 8.78 fclk cycles (limit 15), and every other figure stayed
as it was. Bench, coverage (99.8% of lines, 98.0% of branches) and mutants (26 of 30, 17 of 20 in control) pass on
e54719d (``build/signoff/mut2``).

What is still open: every one of the 29 endpoints left after repair is the AHB read path from ``ahb_haddr`` into
``ahb_hrdata``. Reads have no wait state, so the address is decoded into the read data register in the address
phase, behind 3.9 ns of input delay. The last gate is an ``sg13g2_a22oi_1``, which has no larger size in the kit.
The path moved between -0.6 and -2.3 ns over four placements of nearly the same RTL, because placement is not timing
driven and ``u_ahb_regs`` lands away from its pins. A wait state on reads would put ``ahb_haddr`` straight into a
register as the plan asks, and is the fix we intend. It changes the interface, so it waits for the next RTL change.

Release 1.5
===========

Release 1.5 mends five faults at the resets and in error injection and is laid out afresh from rtl/ by the flow,
with the floorplan, pin plan, spare cells and flow settings of release 1.3. The change of function of release 1.4
(``CTRL.STRICT_ORDER``), which was a patch in eco/, is now part of rtl/ and tb/. The ECO rules of release 1.4 stay
in eco/ and run at commit cc4d093.

Causes and repairs
------------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - repair
   * - fabric credits granted in the first cycle after a hub reset were lost
     - ``fab_credit`` registered the pulses and kept the counts under the output of the two-stage ``fclk`` reset
       synchronizer, still asserted at that edge
     - the pulse registers and counts reset on ``fclk_rst_n`` itself, which the hub releases synchronously, as the
       AHB front end does. No other ``fclk`` input can carry a transfer then: responses need an outstanding request.
   * - transmit credit pulses while ``link_ready`` was 0 were counted
     - ``link_egress`` counted them whenever its reset was released, and ``link_ready`` rises only after the
       handshake
     - the pulses are taken only with the link side's copy of ``link_ready`` at 1
   * - ``CREDIT_INIT`` written during a long link reset was not applied
     - the shadow was copied once, when the drain ended, long before ``link_ready`` rose
     - the shadow follows ``CREDIT_INIT`` while the ``fclk`` side flushes and acknowledges, and the ``lclk`` side
       takes it on its step to run, after the synchronized ``flush_ack`` has fallen. The crossing reasons say so.
   * - a link reset just after an ``lclk`` edge could corrupt an inbound buffer word that the pointer had counted
     - ``lclk_rst_n`` cleared the ingress registers asynchronously, and they drive the macro write port, the command
       crossings and the event counters through logic alone
     - the link reset reaches the link side as ``link_run``, out of a two-flop synchronizer fed by the port
       registers' reset synchronizer, and clears it synchronously. Only the hub reset clears ``lclk`` registers
       asynchronously, and only the link port registers still clear at once.
   * - ``ERR_INJECT`` written again while armed kept the old fields on the link side
     - the register side reloaded the fields on every write while the link arm stayed up, and the link side takes
       them only when its copy of the arm rises
     - a write while the arm is up keeps it up until the link side has taken it (new flag ``inject_taken``, back
       through ``u_inject_taken_sync``), drops it until the link side has seen it fall, then loads the fields and
       raises it again. ``inject_fields`` now changes only as the arm rises.

The first version of the link reset repair (fd0c8fe) sampled ``lclk_rst_n`` directly into ``u_link_rst_sync``. A
2 ns pulse between two ``lclk`` edges then cleared the port registers but not the rest, ``link_ready`` rose again
35 ns later while the link side still counted the receive credits that the link layer had dropped, and no credit
was granted again. c6d1daf takes ``link_run`` from the port registers' reset synchronizer instead, and the
link_reset_loop run now makes two such pulses (on fd0c8fe: ``initial receive credit 0: 0 granted, expected 24``).

The link reset's reach
----------------------

A zero-delay simulation cannot show a reset that changes a macro input within its hold window.
``make link-reset-reach`` (scripts/link_reset_reach.tcl) follows ``lclk_rst_n`` through every clear arc in a netlist
and fails where it reaches a macro pin or a register data pin. Release 1.4's RTL, synthesized by the flow's Yosys step
from a copy of its sources::

    port          72
    clear         351
    synchronizer  0
    macro         202
    register      1095
      macro u_nonposted_buf.u_ram_ext/A_DIN[0]
      ...
    LINK RESET REACH FAIL: lclk_rst_n reaches 1297 macro or register data pins through clear arcs

Release 1.5's synthesized netlist::

    port          72
    clear         75
    synchronizer  1
    macro         0
    register      0
    LINK RESET REACH PASS

The 72 ports are ``link_ready``, ``link_rx_crd_*`` and ``link_tx_*``. A monitor in a scratch copy of the testbench,
not kept because the bench may not look inside the block, watched the buffer write ports, the command crossings'
write sides and the event counters' inputs for a change outside an ``lclk`` edge. On release 1.4 it fired 3.1 ns
after the edge at the first link reset of the link_reset, link_reset_loop and credits runs, and on release 1.5 it
stayed quiet in all twelve runs.

Testbench
---------

The cases are listed in doc/verification.rst (Release 1.5). Each fails on release 1.4's RTL and passes on release
1.5, and each also failed on the repaired RTL with only its own repair undone. Mutant 96 of the new draw (the
fabric flush state without reset) survived the first bench. It leaves the state in ``FABRIC_RESUME`` through a hub
reset that comes at the end of a link reset's handshake, where neither side moves again. The hub_reset run now
resets the hub at 28 points of that handshake, and the mutant is caught.

Runs
----

Development run rc15
~~~~~~~~~~~~~~~~~~~~

rc15 ran ``make final`` on a clean clone of c6d1daf (8 flow threads) from 23:29 to 00:56, and then ``make signoff``
on the same build after a fast-forward to 40cc83f, which changed no flow input. The flow's own routed repair ended
at -0.044 ns setup and +0.067 ns hold on the flow's extraction (``5_3_fillcell``), and sign-off's extraction gave
+0.027 ns. Sign-off passed 28 checks and failed two:

- ``crossings``: the link side's taken flag goes by its port name ``u_link_ingress.inject_taken`` in the netlist,
  not by its register's name, and synthesis now merges the Gray and binary top bits of ``u_overflow_count`` and
  ``u_slot_fifo``'s write pointer as it did for twelve others. bdb5a82 lists them, and ``--only crossings`` on
  rc15's build then passed 10 of 10.
- ``record``: two figures against release 1.4's recorded ones, as expected of a run without ``--record``.

Among the own checks, ``link-reset-reach`` failed on the stitched netlist: the link port registers' outputs reach
the scan inputs of the next flops in their chains, which scan_en at 0 leaves unused. bc5f3a7 counts scan inputs
apart, and the check then passed on rc15's netlist (72 ports, 74 scan inputs, one synchronizer, no macro or data
pin). The other own checks passed. Views (``make views-doc``) and the pictures come from rc15.

The worst setup path at slow runs from ``ahb_hwdata[0]`` to ``u_ahb_regs.error_status[0]``, the write-one-to-clear
of ``ERR_STATUS``, as in release 1.4 (``error_status[3]`` there)::

    3.9000    6.0808 ^ input external delay
    0.1966    6.2774 ^ ahb_hwdata[0] (in)
    0.2145    6.4919 ^ input4720/X (sg13g2_buf_8)
    ...       (inv, o21ai, two wire buffers of 166 fF, nand3, two more wire buffers)
    0.0029    8.3266 v u_ahb_regs.error_status[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
             -0.3517    8.3537   library setup time
                        0.0271   slack (MET)

The port's budget takes 3.9 ns of the 7.042 ns period, and the register lies far from the north edge.

Release run rc16
~~~~~~~~~~~~~~~~

rc16 ran ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of bc5f3a7 from 01:34 to 03:20 (106 minutes, 8
flow threads), untouched until it ended. Its flow's odb checksums equal rc15's at every stage but the global route
(``5_2_route`` ``407380f0...``, ``5_3_fillcell`` and ``6_1_fill`` ``38c63d4a...``), and every sign-off figure
equals rc15's except the bench's simulation time::

    PASS  crossings    10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed, 1408 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS issoire_iocb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks in the same run: four-state PASS, scan shift PASS (6,292 flops on 8 chains, 120 spare flops set aside),
skew schedule PASS (12 of 12 offsets at every corner), hold share PASS (2.39%), utilization and current density
PASS, link reset reach PASS (72 ports, 74 scan inputs, one synchronizer, no macro or data pin).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (rc14)
     - release 1.5 (rc16)
   * - setup at slow / typical / fast (ns)
     - +0.134 / +1.242 / +1.877
     - +0.027 / +1.151 / +1.791
   * - hold at fast, func / shift (ns)
     - +0.073 / +0.073
     - +0.067 / +0.049
   * - skew fclk / lclk at slow (ns)
     - 0.487 / 0.473
     - 0.590 / 0.498
   * - port registers by sign-off (ns)
     - 0.288
     - 0.279
   * - power (mW), IR drop
     - 58.2, 0.11%
     - 58.9, 0.10%
   * - cell area (um2), placed cells
     - 788,692, 38,228
     - 792,089, 38,693
   * - registers on chains, synthesized cells
     - 6,275, 21,906
     - 6,292, 22,019
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20

Not checked here: the views and doc/integration.rst come from rc15, whose routed database is the same. The setup
margin at slow (+0.027 ns) and the fclk skew (0.590 against 0.6 ns) are met with little room, and neither was worked
on in this release.

CI
~~

``.ci/run`` with an empty HOME passed on clean clones of 17ad62c in 612 s (ci19, beside rc15's global route) and of
bc5f3a7 in 668 s (ci20, beside rc16's detailed route), and of e168cd8 in 553 s with nothing else running (ci21). The placement repair took 393 s in rc15.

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

«runs»

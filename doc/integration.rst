Integration notes
=================

issoire_iocb is handed to the chip as one hardened flat block of 2040.48 x 1285.20 um, with the link layer abutting
its west edge, the coherent fabric on its east edge and the AHB-Lite peripheral bridge reached over its north edge.
Its ports, packets and registers are specified in doc/interface.rst and its implementation in doc/spec.rst. These
notes give what the chip must provide and what it gets.

The tables between the ``begin generated`` and ``end generated`` markers are written by
scripts/views/integration_tables.tcl from the checked views and the sign-off report (``make views-doc RUN=...``), and
each names the run it comes from. The rest of the text gives the settings that the tables follow from.

Hand-off views
--------------

``make views`` brings the final database up to date through the flow and then writes the views from it into
build/views, again wherever a view is older than the database or its scripts. Each view is read back by a script of
ours, which fails the target on a mismatch, and ``make views-bad`` shows each of these scripts failing on a broken
view (tests/cases/views_*).

.. list-table::
   :header-rows: 1

   * - view
     - files
     - contents
     - read back by
   * - layout
     - ``issoire_iocb.gds``
     - The final stream, with the kit's SRAM layouts merged in.
     - scripts/views/check_gds.py: one top cell of the die's size, no placed cell without shapes, each SRAM macro
       placed as often as in the netlist and equal to the kit's stream on every layer.
   * - abstract
     - ``issoire_iocb.lef``
     - Outline, signal pins, the TopMetal1 stripes as ``VDD`` and ``VSS`` pins, obstructions.
     - scripts/views/check_lef.tcl, beside the database: outline, every pin's shapes, layers and edge, obstructions
       over the whole block on Metal1 to Metal5, nothing on TopMetal2.
   * - netlist
     - ``issoire_iocb.v``, ``issoire_iocb_scan_chains.txt``
     - The routed netlist without fill cells, and the scan chains in shift order.
     - scripts/views/check_netlist.tcl, beside the database: ports, instances and the net of every pin; each chain
       followed through the netlist.
   * - parasitics
     - ``issoire_iocb_{slow,typ,fast}.spef``
     - Extracted from the routed layout for each corner.
     - scripts/views/check_spef.tcl: units, the corner's capacitance scale, unscaled resistance, every loaded net
       annotated.
   * - constraints
     - ``issoire_iocb_{func,shift}_{slow,typ,fast}.sdc``
     - The block's constraints for each mode, standing alone, with port delays counted from the clock ports.
     - scripts/views/check_sdc.tcl: read in sta on the netlist and parasitics, every endpoint's setup and hold slack
       equal within 1 ps to the block's own SDC read as sign-off reads it.
   * - timing model
     - ``issoire_iocb_{slow,typ,fast}.lib``
     - The functional mode at one corner each.
     - scripts/views/check_liberty.tcl: ports, supply pins and area, then the model under a wrapper against the flat
       block at the same corner.

The netlist leaves out the fill cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``) only. The kit needs no tap cells and
the flow places no decap cells. The antenna diodes stay, because they load their nets and the parasitics name their
pins. The drivers without parasitics (683 in run base_full4) drive no load: unread inputs, the clock tree's dummy
loads and the unused data outputs of the SRAM write ports.

The kit's three SRAM streams share the names of many of their cells. The merged stream keeps one cell of each name
with the shapes of every copy, so shapes are doubled or tripled there, but each macro covers exactly the kit's
geometry on every layer. A chip that merges its own copies of these SRAMs will meet the same names.

Pins
----

Every signal pin sits on the die edge that flow/io.tcl gives it: the link ports on the west edge, the fabric ports
and ``fclk`` on the east edge, AHB-Lite in the gap at the north-east corner and the test ports in the two gaps on the
south edge. Pins on the west and east edges are on Metal3, those on the north and south edges on Metal2.

.. begin generated pins

From run development run rc15, flow inputs of commit bc5f3a7, whose layout the release run rc16 repeats (make views-doc).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - direction
     - pins
     - along the edge (um)
   * - west
     - Metal3
     - ``link_rx_data[0]``, ``link_rx_data[1]``, ``link_rx_data[2]``, ``link_rx_data[3]``, ``link_rx_data[4]``, ``link_rx_data[5]``, ``link_rx_data[6]``, ``link_rx_data[7]``, ``link_rx_data[8]``, ``link_rx_data[9]``, ``link_rx_data[10]``, ``link_rx_data[11]``, ``link_rx_data[12]``, ``link_rx_data[13]``, ``link_rx_data[14]``, ``link_rx_data[16]``, ``link_rx_data[17]``, ``link_rx_data[18]``, ``link_rx_data[19]``, ``link_rx_data[20]``, ``link_rx_data[21]``, ``link_rx_data[22]``, ``link_rx_data[23]``, ``link_rx_data[24]``, ``link_rx_data[25]``, ``link_rx_data[26]``, ``link_rx_data[27]``, ``link_rx_data[28]``, ``link_rx_data[29]``, ``link_rx_data[30]``, ``link_rx_data[31]``, ``link_rx_data[32]``, ``link_rx_data[33]``, ``link_rx_data[34]``, ``link_rx_data[35]``, ``link_rx_data[36]``, ``link_rx_data[37]``, ``link_rx_data[38]``, ``link_rx_data[39]``, ``link_rx_data[40]``, ``link_rx_data[41]``, ``link_rx_data[42]``, ``link_rx_data[43]``, ``link_rx_data[44]``, ``link_rx_data[45]``, ``link_rx_data[46]``, ``link_rx_data[47]``, ``link_rx_data[48]``, ``link_rx_data[49]``, ``link_rx_data[50]``, ``link_rx_data[51]``, ``link_rx_data[52]``, ``link_rx_data[53]``, ``link_rx_data[54]``, ``link_rx_data[55]``, ``link_rx_data[56]``, ``link_rx_data[57]``, ``link_rx_data[58]``, ``link_rx_data[59]``, ``link_rx_data[60]``, ``link_rx_data[61]``, ``link_rx_data[62]``, ``link_rx_data[63]``
     - input
     - 63
     - 186.90 to 258.30
   * - west
     - Metal3
     - ``link_rx_data[15]``
     - input
     - 1
     - 500.22
   * - west
     - Metal3
     - ``link_rx_crd_npcmd``
     - output
     - 1
     - 612.78
   * - west
     - Metal3
     - ``link_rx_valid``
     - input
     - 1
     - 613.62
   * - west
     - Metal3
     - ``link_rx_crd_pcmd``
     - output
     - 1
     - 614.46
   * - west
     - Metal3
     - ``link_rx_crd_pdat``
     - output
     - 1
     - 615.30
   * - west
     - Metal3
     - ``link_rx_crd_npdat``
     - output
     - 1
     - 616.14
   * - west
     - Metal3
     - ``link_rx_ctl``
     - input
     - 1
     - 616.98
   * - west
     - Metal3
     - ``link_ready``
     - output
     - 1
     - 658.14
   * - west
     - Metal3
     - ``lclk``
     - input
     - 1
     - 661.50
   * - west
     - Metal3
     - ``lclk_rst_n``
     - input
     - 1
     - 662.34
   * - west
     - Metal3
     - ``link_tx_crd_cmd``
     - input
     - 1
     - 942.90
   * - west
     - Metal3
     - ``link_tx_crd_dat``
     - input
     - 1
     - 943.74
   * - west
     - Metal3
     - ``link_tx_valid``
     - output
     - 1
     - 972.30
   * - west
     - Metal3
     - ``link_tx_ctl``
     - output
     - 1
     - 973.14
   * - west
     - Metal3
     - ``link_tx_data[63:0]``
     - output
     - 64
     - 985.74 to 1071.42
   * - west
     - Metal3
     - ``link_tx_poison``
     - output
     - 1
     - 1040.34
   * - east
     - Metal3
     - ``fab_req_be[7:0]``
     - output
     - 8
     - 196.98 to 216.30
   * - east
     - Metal3
     - ``fab_req_data[63:0]``
     - output
     - 64
     - 202.02 to 486.78
   * - east
     - Metal3
     - ``fab_prb_kind[1:0]``
     - output
     - 2
     - 231.42 to 232.26
   * - east
     - Metal3
     - ``fab_prb_addr[33:0]``
     - output
     - 34
     - 577.50 to 616.98
   * - east
     - Metal3
     - ``fab_req_vc``
     - output
     - 1
     - 578.34
   * - east
     - Metal3
     - ``fab_req_valid``
     - output
     - 1
     - 579.18
   * - east
     - Metal3
     - ``fab_req_poison``
     - output
     - 1
     - 580.02
   * - east
     - Metal3
     - ``fab_req_ctl``
     - output
     - 1
     - 580.86
   * - east
     - Metal3
     - ``fab_req_crd_p``
     - input
     - 1
     - 581.70
   * - east
     - Metal3
     - ``fab_req_crd_np``
     - input
     - 1
     - 582.54
   * - east
     - Metal3
     - ``fab_prb_valid``
     - output
     - 1
     - 583.38
   * - east
     - Metal3
     - ``fab_prb_tag[5:0]``
     - output
     - 6
     - 584.22 to 588.42
   * - east
     - Metal3
     - ``fab_prb_crd``
     - input
     - 1
     - 589.26
   * - east
     - Metal3
     - ``fclk``
     - input
     - 1
     - 661.50
   * - east
     - Metal3
     - ``fclk_rst_n``
     - input
     - 1
     - 662.34
   * - east
     - Metal3
     - ``fab_rsp_tag[5:0]``
     - input
     - 6
     - 846.30 to 923.58
   * - east
     - Metal3
     - ``fab_rsp_valid``
     - input
     - 1
     - 856.38
   * - east
     - Metal3
     - ``fab_rsp_kind[1:0]``
     - input
     - 2
     - 888.30 to 937.02
   * - east
     - Metal3
     - ``fab_rsp_ctl``
     - input
     - 1
     - 901.74
   * - east
     - Metal3
     - ``fab_rsp_data[63:0]``
     - input
     - 64
     - 1039.50 to 1101.66
   * - east
     - Metal3
     - ``fab_rsp_beat[2:0]``
     - input
     - 3
     - 1042.02 to 1048.74
   * - north
     - Metal2
     - ``ahb_haddr[11:0]``
     - input
     - 12
     - 1901.28 to 2025.12
   * - north
     - Metal2
     - ``ahb_hrdata[31:0]``
     - output
     - 32
     - 1909.92 to 1939.68
   * - north
     - Metal2
     - ``ahb_hready``
     - input
     - 1
     - 1940.64
   * - north
     - Metal2
     - ``ahb_hreadyout``
     - output
     - 1
     - 1941.60
   * - north
     - Metal2
     - ``ahb_hresp``
     - output
     - 1
     - 1942.56
   * - north
     - Metal2
     - ``ahb_hsel``
     - input
     - 1
     - 1943.52
   * - north
     - Metal2
     - ``ahb_htrans[1:0]``
     - input
     - 2
     - 1944.48 to 2020.32
   * - north
     - Metal2
     - ``ahb_hwdata[31:0]``
     - input
     - 32
     - 1945.44 to 2019.36
   * - north
     - Metal2
     - ``ahb_hwrite``
     - input
     - 1
     - 1970.40
   * - north
     - Metal2
     - ``ahb_hsize[2:0]``
     - input
     - 3
     - 2021.28 to 2023.20
   * - south
     - Metal2
     - ``scan_out[3:0]``
     - output
     - 4
     - 725.28 to 728.16
   * - south
     - Metal2
     - ``test_mode``
     - input
     - 1
     - 729.12
   * - south
     - Metal2
     - ``scan_clk``
     - input
     - 1
     - 730.08
   * - south
     - Metal2
     - ``scan_en``
     - input
     - 1
     - 731.04
   * - south
     - Metal2
     - ``scan_in[3:0]``
     - input
     - 4
     - 732.00 to 734.88
   * - south
     - Metal2
     - ``scan_out[7:4]``
     - output
     - 4
     - 1525.92 to 1528.80
   * - south
     - Metal2
     - ``scan_in[7:4]``
     - input
     - 4
     - 1529.76 to 1532.64

.. end generated pins

The abstract is written with ``write_abstract_lef -bloat_occupied_layers``, which covers every layer that the block
uses with one obstruction over the whole block: Metal1 to Metal5 and TopMetal1. The exact shapes would leave gaps on
Metal2 to Metal5 through which the chip could route over nets that were signed off without such neighbours, and the
file would be six times larger. TopMetal1 holds the block's own supply stripes, so its obstruction is intended, and
the supply pins lie inside it. The chip's straps reach the pin shapes with TopVia2, which OpenROAD's grid generator
places through the obstruction. TopMetal2 has neither pins nor obstructions and belongs to the chip.

The abstract carries no antenna figures, so the chip's antenna check cannot see the gates behind the block's input
pins. Every input that the block reads drives one buffer or delay cell (the clock ports a clock mux), and a long chip
net that ends at one needs its own protection.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - source
     - frequency
     - edge
     - notes
   * - ``fclk``
     - hub clock generator
     - 142 MHz (7.042 ns)
     - east, middle
     - Also clocks the AHB-Lite port, so the peripheral bridge must run on the same clock.
   * - ``lclk``
     - HyperTransport link layer
     - 100 MHz (10.0 ns)
     - west, middle
     - Asynchronous to ``fclk``. The block needs no phase relation between the two.
   * - ``scan_clk``
     - test pin
     - 25 MHz (40.0 ns)
     - south-west gap
     - Used only while ``test_mode`` is 1.

No clock is divided or forwarded. The table gives the clock arrival at the clock pins of each domain (registers and
SRAM clock pins) with the port driven by an ``sg13g2_buf_4``, as the constraints assume, and 5% derates: the earliest
early arrival, the mean of early and late over all pins, and the latest late arrival. The mean is the one that the
port budgets count from. The model columns are the timing model's clock tree paths, which start at an ideal clock
edge on the port without a driver or derates, so they are lower. The SRAM clock pins are the earliest sinks of each
domain, because their clocks are scheduled early. doc/skew_schedule.rst judges insertion delay and skew against
their limits, measured from the port without a driver.

.. begin generated clocks

From run development run rc15, flow inputs of commit bc5f3a7, whose layout the release run rc16 repeats (make views-doc).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - clock pins
     - earliest (ns)
     - mean (ns)
     - latest (ns)
     - model, earliest (ns)
     - model, latest (ns)
   * - ``fclk``
     - slow
     - 4911
     - 1.012
     - 2.077
     - 2.579
     - 1.038
     - 2.429
   * - ``lclk``
     - slow
     - 1520
     - 1.150
     - 2.020
     - 2.475
     - 1.183
     - 2.329
   * - ``fclk``
     - typ
     - 4911
     - 0.624
     - 1.314
     - 1.622
     - 0.641
     - 1.529
   * - ``lclk``
     - typ
     - 1520
     - 0.712
     - 1.279
     - 1.565
     - 0.733
     - 1.475
   * - ``fclk``
     - fast
     - 4911
     - 0.406
     - 0.883
     - 1.084
     - 0.419
     - 1.023
   * - ``lclk``
     - fast
     - 1520
     - 0.468
     - 0.860
     - 1.052
     - 0.483
     - 0.993
   * - ``scan_clk``
     - slow
     - 6431
     - 1.871
     - 2.966
     - 3.529
     - n/a
     - n/a
   * - ``scan_clk``
     - typ
     - 6431
     - 1.165
     - 1.874
     - 2.219
     - n/a
     - n/a
   * - ``scan_clk``
     - fast
     - 6431
     - 0.775
     - 1.266
     - 1.491
     - n/a
     - n/a

.. end generated clocks

Port timing
-----------

The block's budgets count from the mean clock arrival at its registers, so the chip must clock the logic on the far
side of each interface with that mean insertion delay for the budgets to hold. The constraints drive every input
port with an ``sg13g2_buf_4`` and load every output with 10 fF (20 fF on the AHB-Lite outputs).

The hand-off SDC gives each budget as a delay that counts from the clock's rising edge at the block's clock port, with
the clock propagated. The block's own SDC counts it from the clock pin of the register nearest the mean arrival, and
the timer takes that pin's late arrival for ``-max`` and its early arrival for ``-min``, so the hand-off delay is the
budget plus that arrival on inputs and the budget less that arrival on outputs. The SDC's header names the register
and its arrivals. These figures move with the corner, so there is one SDC for each mode and corner, and the rest of
each file is the same. The constraints also carry the crossing bounds of the block's own SDC, with every register
named, and they source no other file.

.. begin generated budgets

From run development run rc15, flow inputs of commit bc5f3a7, whose layout the release run rc16 repeats (make views-doc).

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - clock
     - budget, -max / -min (ns)
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - func
     - ``ahb_*`` inputs
     - ``fclk``
     - 3.900 / 0.000
     - 6.081 / 1.973
     - 5.280 / 1.247
     - 4.828 / 0.839
   * - func
     - ``fab_*`` inputs
     - ``fclk``
     - 3.500 / 0.000
     - 5.681 / 1.973
     - 4.880 / 1.247
     - 4.428 / 0.839
   * - func
     - ``fclk_rst_n``
     - ``fclk``
     - 3.943 / 0.000
     - 6.124 / 1.973
     - 5.324 / 1.247
     - 4.871 / 0.839
   * - func
     - ``lclk_rst_n``
     - ``lclk``
     - 5.600 / 0.000
     - 7.721 / 1.919
     - 6.943 / 1.214
     - 6.504 / 0.817
   * - func
     - ``link_*`` inputs
     - ``lclk``
     - 4.000 / 0.000
     - 6.121 / 1.919
     - 5.343 / 1.214
     - 4.904 / 0.817
   * - func
     - ``scan_in[3:0]``
     - ``lclk``
     - 5.600 / 0.000
     - 7.721 / 1.919
     - 6.943 / 1.214
     - 6.504 / 0.817
   * - func
     - ``scan_in[7:4]``
     - ``fclk``
     - 3.943 / 0.000
     - 6.124 / 1.973
     - 5.324 / 1.247
     - 4.871 / 0.839
   * - func
     - ``ahb_*`` outputs
     - ``fclk``
     - 3.900 / 0.000
     - 1.719 / -1.973
     - 2.520 / -1.247
     - 2.972 / -0.839
   * - func
     - ``fab_*`` outputs
     - ``fclk``
     - 3.500 / 0.000
     - 1.319 / -1.973
     - 2.120 / -1.247
     - 2.572 / -0.839
   * - func
     - ``link_*`` outputs
     - ``lclk``
     - 4.000 / 0.000
     - 1.879 / -1.919
     - 2.657 / -1.214
     - 3.096 / -0.817
   * - func
     - ``scan_out[3:0]``
     - ``lclk``
     - 5.600 / 0.000
     - 3.479 / -1.919
     - 4.257 / -1.214
     - 4.696 / -0.817
   * - func
     - ``scan_out[7:4]``
     - ``fclk``
     - 3.943 / 0.000
     - 1.763 / -1.973
     - 2.563 / -1.247
     - 3.016 / -0.839
   * - shift
     - ``ahb_*`` inputs
     - ``scan_clk``
     - 10.000 / 0.000
     - 13.115 / 2.818
     - 11.969 / 1.780
     - 11.330 / 1.202
   * - shift
     - ``fab_*`` inputs
     - ``scan_clk``
     - 10.000 / 0.000
     - 13.115 / 2.818
     - 11.969 / 1.780
     - 11.330 / 1.202
   * - shift
     - ``fclk_rst_n``
     - ``scan_clk``
     - 10.000 / 0.000
     - 13.115 / 2.818
     - 11.969 / 1.780
     - 11.330 / 1.202
   * - shift
     - ``lclk_rst_n``
     - ``scan_clk``
     - 10.000 / 0.000
     - 13.115 / 2.818
     - 11.969 / 1.780
     - 11.330 / 1.202
   * - shift
     - ``link_*`` inputs
     - ``scan_clk``
     - 10.000 / 0.000
     - 13.115 / 2.818
     - 11.969 / 1.780
     - 11.330 / 1.202
   * - shift
     - ``scan_en``
     - ``scan_clk``
     - 10.000 / 0.000
     - 13.115 / 2.818
     - 11.969 / 1.780
     - 11.330 / 1.202
   * - shift
     - ``scan_in[7:0]``
     - ``scan_clk``
     - 10.000 / 0.000
     - 13.115 / 2.818
     - 11.969 / 1.780
     - 11.330 / 1.202
   * - shift
     - ``test_mode``
     - ``scan_clk``
     - 10.000 / 0.000
     - 13.115 / 2.818
     - 11.969 / 1.780
     - 11.330 / 1.202
   * - shift
     - ``ahb_*`` outputs
     - ``scan_clk``
     - 10.000 / 0.000
     - 6.885 / -2.818
     - 8.031 / -1.780
     - 8.670 / -1.202
   * - shift
     - ``fab_*`` outputs
     - ``scan_clk``
     - 10.000 / 0.000
     - 6.885 / -2.818
     - 8.031 / -1.780
     - 8.670 / -1.202
   * - shift
     - ``link_*`` outputs
     - ``scan_clk``
     - 10.000 / 0.000
     - 6.885 / -2.818
     - 8.031 / -1.780
     - 8.670 / -1.202
   * - shift
     - ``scan_out[7:0]``
     - ``scan_clk``
     - 10.000 / 0.000
     - 6.885 / -2.818
     - 8.031 / -1.780
     - 8.670 / -1.202

.. end generated budgets

In shift mode every port except the clocks is timed against ``scan_clk``, as the tester drives and strobes it.

Timing model
------------

Each Liberty model describes the functional mode (``test_mode`` and ``scan_en`` at 0) at one corner, and was written
in an OpenROAD session with only that corner loaded, from that corner's parasitics. With several corners loaded the
fast model takes the slow clock-to-output delays, 1.4 to 1.6 ns late in run base_full4
(tests/cases/views_liberty_two_corners.tcl).

The shift mode is not modelled. A Liberty cell holds one set of arcs, and the chip selects modes with its own test
controls, not with the model's. Shift runs at 25 MHz with 10 ns tester budgets and more than 23 ns of setup slack at
every corner in run base_full4, so the chip's test paths are timed flat on the netlist, parasitics and shift SDC.

The model leaves out what the chip adds in its own analysis:

- No input has a driver, because the model writer counts the clock port's driving cell into every arc. The models
  are written from the functional SDC without ``set_driving_cell``.
- The writer sets the port delays, loads and derates aside, and the arcs carry no clock uncertainty.
- The clock-to-output arcs give the latest arrival only, so a hold check on a path from a block output is optimistic
  by the spread between latest and earliest in the table below.
- The SRAM fast views are characterized at -55 C and the cells at -40 C, so the fast model is an estimate wherever a
  macro is on the path.

The table compares the model, read back under a wrapper as the chip will read it, with the flat block at the same
corner: on the worst input of each interface (setup and hold, counted from the clock port) and on the latest output.
Under the model's own conditions (no drivers, no derates, no uncertainty) the check allows 20 ps between the two, and
in the run below they agree to the picosecond. The last column is the flat block with 5% derates and an
``sg13g2_buf_4`` on every input, clock ports included. The hold requirement at the inputs grows most there, mostly
because the driven clock port is slower than the ideal one, so the chip must give the block's inputs that much more
hold margin than the model asks, or time them flat.

.. begin generated arcs

From run development run rc15, flow inputs of commit bc5f3a7, whose layout the release run rc16 repeats (make views-doc).

.. list-table::
   :header-rows: 1

   * - corner
     - port
     - arc
     - model (ns)
     - flat (ns)
     - flat, 5% derates and drivers (ns)
   * - slow
     - ``link_rx_data[46]``
     - setup
     - -0.044
     - -0.044
     - 0.158
   * - slow
     - ``link_rx_data[46]``
     - hold
     - 0.154
     - 0.154
     - 0.344
   * - slow
     - ``fab_rsp_data[48]``
     - setup
     - -0.187
     - -0.187
     - 0.010
   * - slow
     - ``fab_rsp_data[48]``
     - hold
     - 0.323
     - 0.323
     - 0.491
   * - slow
     - ``ahb_htrans[1]``
     - setup
     - 0.344
     - 0.344
     - 0.557
   * - slow
     - ``ahb_htrans[1]``
     - hold
     - 0.686
     - 0.686
     - 0.860
   * - slow
     - ``link_tx_data[36]``
     - clock to output, latest
     - 3.031
     - 3.031
     - 3.212
   * - slow
     - ``link_tx_data[36]``
     - clock to output, earliest
     - 3.031
     - 3.007
     - 2.883
   * - slow
     - ``fab_req_be[6]``
     - clock to output, latest
     - 3.139
     - 3.139
     - 3.325
   * - slow
     - ``fab_req_be[6]``
     - clock to output, earliest
     - 3.139
     - 3.127
     - 2.997
   * - slow
     - ``ahb_hrdata[25]``
     - clock to output, latest
     - 2.990
     - 2.990
     - 3.168
   * - slow
     - ``ahb_hrdata[25]``
     - clock to output, earliest
     - 2.990
     - 2.943
     - 2.822
   * - typ
     - ``link_rx_data[46]``
     - setup
     - -0.127
     - -0.127
     - -0.000
   * - typ
     - ``link_rx_data[46]``
     - hold
     - 0.191
     - 0.191
     - 0.310
   * - typ
     - ``fab_rsp_data[48]``
     - setup
     - -0.172
     - -0.172
     - -0.049
   * - typ
     - ``fab_rsp_data[48]``
     - hold
     - 0.251
     - 0.251
     - 0.360
   * - typ
     - ``ahb_htrans[1]``
     - setup
     - 0.165
     - 0.165
     - 0.297
   * - typ
     - ``ahb_htrans[1]``
     - hold
     - 0.476
     - 0.476
     - 0.584
   * - typ
     - ``link_tx_data[36]``
     - clock to output, latest
     - 1.900
     - 1.900
     - 2.012
   * - typ
     - ``link_tx_data[36]``
     - clock to output, earliest
     - 1.900
     - 1.885
     - 1.807
   * - typ
     - ``fab_req_be[6]``
     - clock to output, latest
     - 1.966
     - 1.967
     - 2.082
   * - typ
     - ``fab_req_be[6]``
     - clock to output, earliest
     - 1.966
     - 1.962
     - 1.879
   * - typ
     - ``ahb_hrdata[25]``
     - clock to output, latest
     - 1.872
     - 1.873
     - 1.983
   * - typ
     - ``ahb_hrdata[25]``
     - clock to output, earliest
     - 1.872
     - 1.844
     - 1.767
   * - fast
     - ``link_rx_data[46]``
     - setup
     - -0.149
     - -0.149
     - -0.063
   * - fast
     - ``link_rx_data[46]``
     - hold
     - 0.191
     - 0.191
     - 0.272
   * - fast
     - ``fab_rsp_data[48]``
     - setup
     - -0.162
     - -0.162
     - -0.080
   * - fast
     - ``fab_rsp_data[48]``
     - hold
     - 0.200
     - 0.200
     - 0.275
   * - fast
     - ``ahb_htrans[1]``
     - setup
     - 0.076
     - 0.076
     - 0.166
   * - fast
     - ``ahb_htrans[1]``
     - hold
     - 0.363
     - 0.363
     - 0.435
   * - fast
     - ``link_tx_data[36]``
     - clock to output, latest
     - 1.274
     - 1.274
     - 1.347
   * - fast
     - ``link_tx_data[36]``
     - clock to output, earliest
     - 1.274
     - 1.268
     - 1.213
   * - fast
     - ``fab_req_be[6]``
     - clock to output, latest
     - 1.319
     - 1.319
     - 1.395
   * - fast
     - ``fab_req_be[6]``
     - clock to output, earliest
     - 1.319
     - 1.318
     - 1.260
   * - fast
     - ``ahb_hrdata[25]``
     - clock to output, latest
     - 1.243
     - 1.243
     - 1.314
   * - fast
     - ``ahb_hrdata[25]``
     - clock to output, earliest
     - 1.243
     - 1.227
     - 1.174

.. end generated arcs

Power
-----

The block's supply pins are TopMetal1 stripes of 3.0 um, VDD and VSS in pairs 3.0 um apart at a pitch of 75.6 um,
running north-south over the whole core (flow/pdn.tcl). A few shorter pieces of the same nets sit in the channels
between the SRAM macros. The chip's TopMetal2 straps cross the stripes east-west and connect at every crossing.

.. begin generated supply

From run development run rc15, flow inputs of commit bc5f3a7, whose layout the release run rc16 repeats (make views-doc).

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - full-height stripes
     - first at x (um)
     - pitch (um)
     - shorter pieces
   * - VDD
     - TopMetal1
     - 27
     - 29.68
     - 75.60
     - 2
   * - VSS
     - TopMetal1
     - 27
     - 23.68
     - 75.60
     - 2

.. end generated supply

The static drop was analysed with the supply fed at the crossings of straps 100 um apart for each net, VDD from
y = 50 um and VSS half a pitch above it (flow/power_sources.tcl, ``power.sources`` in signoff/issoire_iocb.toml). The
limit is 3% of the supply per rail for the block, measured from those crossings. The chip's drop down to its straps
adds to it and must be budgeted by the chip. The current is that of the testbench's workload run.

.. begin generated power

From run development run rc15, flow inputs of commit bc5f3a7, whose layout the release run rc16 repeats (make views-doc).

The workload run (test=workload, mode func, corner typ_1p20V_25C) draws 58.88 mW at 1.20 V.

.. list-table::
   :header-rows: 1

   * - rail
     - current (mA)
     - static drop
   * - VDD
     - 49.1
     - 1.16 mV (0.097%)
   * - VSS
     - 49.1
     - 1.15 mV (0.096%)

.. end generated power

Resets and link_ready
---------------------

- ``fclk_rst_n`` (hub reset) may be asserted at any time but must be released synchronously to ``fclk``, from a
  register on ``fclk``, as AHB requires. It resets the whole block, and the fabric must be reset with the hub.
- ``lclk_rst_n`` (link warm reset) is asynchronous in both directions and resets the link side only.

After a hub reset the AHB port takes an address phase in the first cycle and holds its data phase with
``ahb_hreadyout`` at 0 until the ``fclk`` domain is out of reset. ``link_ready`` rises once both domains are out of
reset and the flush handshake has run, and the fabric grants its request and probe credits again from 0.

A link reset alone drains the ``fclk`` side while the link side is held in reset. ``link_ready`` falls at once and
stays low until every fabric request outstanding at the reset has completed, so its length depends on the fabric's
slowest response. The fabric credits, the registers and ``ERR_STATUS`` keep their values, and the registers stay
accessible throughout.

The link layer must follow ``link_ready``.

- While ``link_ready`` is 0 it must not send, and beats and transmit credit pulses are ignored. In the first 3
  ``lclk`` cycles after ``lclk_rst_n`` falls, before the link side is cleared, they can still be taken.
- When ``link_ready`` falls it discards every receive credit it holds, and it drops a response whose beats stop.
- After ``link_ready`` rises it counts receive credits from the grant pulses only, and it returns transmit credits
  with ``link_tx_crd_*``. The initial credits come one pulse per cycle on each ``link_rx_crd_*`` output, and a write
  sent meanwhile can hold back the last data credits beyond 40 cycles (doc/interface.rst, Receive credits).

Fabric assumptions
------------------

The bridge relies on the following, which are also assumptions of its message model.

- The fabric keeps the order of requests from the bridge on each channel (posted and non-posted).
- For a DMA write to a line, the home invalidates every cached copy and merges dirty data before it returns
  write-done. The bridge sends no probe for a write.
- A cache that holds a probed line dirty returns it as 8 beats and keeps a clean copy.
- The fabric takes every request beat and every probe (there is no ready), and it sends responses only for
  outstanding tags. The bridge takes a response beat in every cycle.
- After a hub reset the fabric grants its request and probe credits again, starting from 0. A link reset leaves the
  fabric credits as they are.

Test
----

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - hook-up
   * - ``test_mode``
     - south-west gap
     - 1 for the whole of a scan test, 0 in operation. Selects ``scan_clk`` for both clock trees and puts every
       internal reset under the port resets.
   * - ``scan_en``
     - south-west gap
     - 1 while shifting. Also opens every clock gate.
   * - ``scan_clk``
     - south-west gap
     - Shift clock, at most 25 MHz.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - south-west gap
     - Chains 0 to 3, ``lclk`` registers.
   * - ``scan_in[7:4]``, ``scan_out[7:4]``
     - south-east gap
     - Chains 4 to 7, ``fclk`` registers.

There are eight chains, four in each clock domain, so no chain needs a lockup latch. Each ``scan_out`` port has a
buffer of its own beside the pin, and no chain ends on the first stage of a synchronizer (flow/dft.tcl). The
``fclk`` chains are about three times as long as the ``lclk`` ones, so the longest chain sets the shift length of a
pattern. ``issoire_iocb_scan_chains.txt`` lists every chain's flops from ``scan_in`` to ``scan_out``, and the scan
shift simulation (``make scan-shift-sim``) flushes a pattern through each chain of the routed netlist.

.. begin generated scan

From run development run rc15, flow inputs of commit bc5f3a7, whose layout the release run rc16 repeats (make views-doc).

.. list-table::
   :header-rows: 1

   * - chain
     - scan in
     - scan out
     - domain
     - flops
     - inverting
     - first flop
     - last flop
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``lclk``
     - 372
     - no
     - ``u_posted_cmd_fifo.g_entry[3].word[3]$_DFF_P_``
     - ``u_posted_cmd_fifo.g_entry[6].word[0]$_DFF_P_``
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``lclk``
     - 372
     - no
     - ``u_nonposted_cmd_fifo.g_entry[5].word[4]$_DFF_P_``
     - ``u_overflow_count.source_count[3]$_DFF_PN0_``
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``lclk``
     - 372
     - no
     - ``u_link_ingress.rx_data[40]$_DFF_PN0_``
     - ``u_malformed_count.source_gray[2]$_DFF_PN0_``
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``lclk``
     - 369
     - no
     - ``u_link_ingress.rx_data[20]$_DFF_PN0_``
     - ``u_link_ingress.first_be[1]$_DFFE_PN0P_``
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``fclk``
     - 1202
     - no
     - ``u_request_gen.posted_word[2]$_DFF_PN0_``
     - ``u_request_gen.lookup_valid$_DFF_PN0_``
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``fclk``
     - 1202
     - no
     - ``u_ordering_unit.posted_head_addr[6]$_DFF_PN0_``
     - ``u_probe_collector.c0_data[11]$_DFF_PN0_``
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``fclk``
     - 1202
     - no
     - ``u_ordering_unit.np_pop_data[6]$_DFFE_PN0P_``
     - ``u_ordering_unit.order_index[77]$_DFFE_PN0P_``
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``fclk``
     - 1201
     - no
     - ``u_ordering_unit.g_nonposted[4].payload[6]$_DFF_P_``
     - ``u_ordering_unit.g_posted[16].payload[3]$_DFF_P_``

.. end generated scan

Scan patterns must hold ``fclk_rst_n`` and ``lclk_rst_n`` high while shifting. In operation ``test_mode`` and
``scan_en`` must be tied low.

Spare cells
-----------

The base layers hold groups of spare cells for a later fix in metal and vias alone (flow/spares.tcl). Every logic
site of the core lies within 150 um of a group. Each group has a 2-input NAND (``nand2_1``) and NOR (``nor2_1``),
two inverters (``inv_1``, ``inv_2``), a 2-to-1 multiplexer (``mux2_1``), an AND-OR (``a21o_1``), an OR-AND-invert
(``o21ai_1``, the kit's OR-AND gate), a buffer (``buf_4``) and two scan flops with reset (``sdfrbpq_1``), with
three ``tielo`` cells. Every input, the flops' reset, scan enable and scan input included, is tied low through the
group's own tie cells, eight pins to a tie at most, and every output is open. The flops hold zero. Their clock pins
are on the tree of the domain whose registers are most numerous within 150 um, and balanced with its registers,
so that a fix that uses a flop moves no clock. The flops are in no scan chain: a fix that takes one into the
function stitches it then. Spare cells are named ``spare_<group>_<cell>``, their tie nets ``spare_<group>_lo_<k>``.
Gates and ties are dont_touch.

None is in use. The table's last column gives the cells in use in each group.

.. begin generated spares

From run development run rc15, flow inputs of commit bc5f3a7, whose layout the release run rc16 repeats (make views-doc).

60 groups, 13 with flops on ``lclk``, 47 with flops on ``fclk``: 780 cells, 13824.0 um2, of which 0 are in use.

.. list-table::
   :header-rows: 1

   * - group
     - clock
     - centre (um)
     - farthest cell from centre (um)
     - cells
     - masters
     - in use
   * - 0
     - ``lclk``
     - 155.9, 225.8
     - 26.0
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 1
     - ``fclk``
     - 321.9, 239.2
     - 28.2
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 2
     - ``fclk``
     - 494.6, 227.2
     - 25.1
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 3
     - ``fclk``
     - 679.5, 239.4
     - 36.6
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 4
     - ``fclk``
     - 855.5, 228.4
     - 20.2
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 5
     - ``fclk``
     - 1040.8, 229.6
     - 34.4
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 6
     - ``fclk``
     - 1235.2, 227.8
     - 26.3
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 7
     - ``fclk``
     - 1388.1, 254.0
     - 27.0
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 8
     - ``fclk``
     - 1603.8, 270.3
     - 29.0
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 9
     - ``fclk``
     - 1799.1, 240.9
     - 33.7
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 10
     - ``fclk``
     - 1956.1, 259.2
     - 33.2
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 11
     - ``lclk``
     - 84.1, 497.1
     - 31.3
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 12
     - ``lclk``
     - 320.0, 466.0
     - 30.3
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 13
     - ``lclk``
     - 496.7, 465.7
     - 31.1
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 14
     - ``lclk``
     - 695.0, 470.6
     - 28.3
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 15
     - ``lclk``
     - 872.8, 464.2
     - 42.1
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 16
     - ``lclk``
     - 1056.6, 466.0
     - 36.1
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 17
     - ``lclk``
     - 1209.4, 490.4
     - 28.8
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 18
     - ``fclk``
     - 1407.7, 465.4
     - 29.3
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 19
     - ``fclk``
     - 1599.9, 496.5
     - 32.5
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 20
     - ``fclk``
     - 1785.7, 495.9
     - 28.1
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 21
     - ``fclk``
     - 1960.1, 496.8
     - 37.1
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 22
     - ``lclk``
     - 108.6, 657.6
     - 36.8
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 23
     - ``fclk``
     - 307.1, 638.4
     - 30.5
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 24
     - ``fclk``
     - 485.5, 634.9
     - 24.6
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 25
     - ``fclk``
     - 647.2, 631.1
     - 35.6
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 26
     - ``fclk``
     - 856.6, 610.2
     - 28.7
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 27
     - ``fclk``
     - 1028.3, 661.9
     - 32.5
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 28
     - ``fclk``
     - 1205.9, 632.0
     - 31.3
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 29
     - ``fclk``
     - 1365.0, 635.5
     - 34.3
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 30
     - ``fclk``
     - 1600.4, 659.9
     - 33.8
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 31
     - ``fclk``
     - 1797.8, 636.1
     - 34.6
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 32
     - ``fclk``
     - 1958.3, 602.3
     - 23.8
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 33
     - ``fclk``
     - 122.8, 819.2
     - 31.6
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 34
     - ``fclk``
     - 311.1, 819.2
     - 29.8
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 35
     - ``fclk``
     - 495.5, 817.5
     - 20.0
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 36
     - ``fclk``
     - 653.8, 817.2
     - 22.9
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 37
     - ``fclk``
     - 858.8, 837.0
     - 32.5
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 38
     - ``fclk``
     - 1027.4, 838.7
     - 32.1
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 39
     - ``fclk``
     - 1206.6, 818.7
     - 34.4
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 40
     - ``fclk``
     - 1389.2, 817.8
     - 27.0
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 41
     - ``fclk``
     - 1621.7, 836.4
     - 29.6
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 42
     - ``fclk``
     - 1750.1, 835.8
     - 44.1
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 43
     - ``fclk``
     - 1973.7, 806.7
     - 28.6
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 44
     - ``lclk``
     - 118.6, 1000.1
     - 30.9
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 45
     - ``lclk``
     - 308.0, 1000.1
     - 37.3
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 46
     - ``lclk``
     - 504.2, 986.1
     - 30.3
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 47
     - ``lclk``
     - 672.1, 999.2
     - 32.3
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 48
     - ``fclk``
     - 862.6, 1038.8
     - 26.2
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 49
     - ``fclk``
     - 1040.7, 1039.9
     - 31.9
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 50
     - ``fclk``
     - 1247.4, 933.2
     - 60.2
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 51
     - ``fclk``
     - 1441.0, 938.7
     - 29.0
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 52
     - ``fclk``
     - 1620.8, 937.0
     - 39.6
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 53
     - ``fclk``
     - 1766.6, 930.6
     - 40.2
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 54
     - ``fclk``
     - 1999.1, 968.4
     - 23.1
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 55
     - ``fclk``
     - 1983.6, 1176.3
     - 27.5
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 56
     - ``fclk``
     - 1333.4, 1086.8
     - 41.1
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 57
     - ``fclk``
     - 1539.3, 1087.9
     - 38.0
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 58
     - ``fclk``
     - 1713.1, 1083.3
     - 78.3
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none
   * - 59
     - ``fclk``
     - 1877.5, 1086.5
     - 34.8
     - 13
     - 1 a21o_1; 1 buf_4; 1 inv_1; 1 inv_2; 1 mux2_1; 1 nand2_1; 1 nor2_1; 1 o21ai_1; 2 sdfrbpq_1; 3 tielo
     - none

.. end generated spares

Sign-off status
---------------

The release 1.3 run (rc13, commit 737f0f0, runs/release_1_3.rst) gives SIGNOFF PASS with 29 checks, and the
project's own checks pass: skew, all 12 scheduled macro clock offsets within 150 ps at every corner, hold-buffer
share, four-state reset, scan shift, utilization and current density. Setup at slow is +0.135 ns and hold at
fast +0.073 ns in both modes. The figures of this document's generated tables name the run they come from.

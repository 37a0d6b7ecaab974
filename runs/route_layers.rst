Detailed routing stopped on its layer arguments
===============================================

Run ``base`` at the first RTL, ``make flow-do-route`` on ``5_1_grt.odb`` (global route with no overflow, 3.41 m of
wire, 29.5% of the routing resources, 0 antenna violations left after repair).

The router stopped before its first pass:

::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.
    Error: detail_route.tcl, 54 DRT-0509

``DETAILED_ROUTE_ARGS`` had named Metal2 and Metal5 as the router's layers. This OpenROAD takes them only from
``set_routing_layers``, which ``flow/fastroute.tcl`` already sets to Metal2 to Metal5, so the arguments were
dropped. This database was not routed again: the pipelined RTL replaced it.

Before that, the flow's own metrics report at global route never ended (15 minutes in ``report_checks`` with
``test_mode`` selecting the clock ahead of the ports' reference pins), so ``SKIP_REPORT_METRICS = 1`` was set and
the step was run again (3.5 minutes).

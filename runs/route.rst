Routing at TAPS 4
=================

Global routing (``make global-route``, ``flow/global_route.tcl``) read
``4_cts.odb`` and routed every net on M2 to M7, with the clock nets on M4 to
M7, in 13 s and without overflow. The stage then repaired on the routed
parasitics and wrote ``5_1_grt.odb`` after about 8 minutes.

.. code-block:: none

   Total          2835700        797149           28.11%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 570446 um
   global_route: after routing, setup WNS -58.5 ps, TNS -2991.0 ps at SS, hold WNS 4.4 ps at FF
   [INFO RSZ-0094] Found 250 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 58 hold buffers.
   global_route: after repair, setup WNS 0.1 ps, TNS 0.0 ps at SS, hold WNS 9.3 ps at FF

M2 is the busiest layer at 49% of its derated capacity, M3 follows at 44%,
and M7 carries 1% in signals.

Detailed routing
----------------

The detailed routing stage (``make route``, ``flow/route.tcl``) starts only
when setup at SS is within 5% of the period on the global routes. It read
0.1 ps of setup slack and 7.7 ps of hold slack from ``5_1_grt.odb``.

The first start stopped at once with ``[ERROR DRT-0510] -top_routing_layer
is deprecated``. The script now sets the layers with ``set_routing_layers``.

The second start routed to zero violations in 43 minutes on 8 threads, with
a peak of 23 GB. From its 25th minute a second run of the same stage, started
by another make target that depends on ``6_final.odb``, ran beside it and
wrote to the same log. The third start, alone on the machine, gave the same
counts in each iteration:

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 22438.
   [INFO DRT-0199]   Number of violations = 3070.
   [INFO DRT-0199]   Number of violations = 2260.
   [INFO DRT-0199]   Number of violations = 79.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 472748 um.
   Total number of vias = 761394.

It then stopped in the fill step with ``[ERROR DPL-0050] No fillers found
for SLVTN``, because only the RVT fillers were listed and the rows hold LVT
and SLVT cells too. The database was written only at the end of the stage,
so the routing was lost. The fill step now lists the fillers of all three
Vt (3 s on the global-route database, 293,346 fillers), and the stage writes
``5_2_unfilled.odb`` as soon as detailed routing ends.

.. list-table:: Detailed routing
   :header-rows: 1

   * - Start
     - Result
     - Violations left
     - Elapsed
   * - 1
     - stopped with DRT-0510
     - not routed
     - under 1 minute
   * - 2
     - routed, stopped with DPL-0050 in the fill
     - 0
     - 52 minutes
   * - 3
     - routed, filled, ``5_route.odb`` written
     - 0
     - 40 minutes of detailed routing, 45 for the stage

Final views
-----------

``make final`` then wrote ``6_final.odb``, ``6_final.def``, ``6_final.v``
(without fill and tap cells), ``6_final.spef`` from OpenRCX with the
platform's rules, ``6_final.gds`` and the picture. The platform ships no
layout for the fakeram macros, so they are empty cells in the GDS:

.. code-block:: none

   [WARNING] LEF Cell 'fakeram_256x64' ignored. Matches GDS_ALLOW_EMPTY.
   [WARNING] LEF Cell 'fakeram7_256x32' ignored. Matches GDS_ALLOW_EMPTY.
   [INFO] No orphan cells in the final layout
   final: setup WNS -28.4 ps, TNS -179.8 ps at SS, hold WNS 1.9 ps at FF

.. list-table:: Timing before and after routing
   :header-rows: 1

   * - Database
     - Parasitics
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Hold WNS at FF (ps)
   * - ``4_cts.odb``
     - placement estimate
     - +1.0
     - 0.0
     - +6.3
   * - ``5_1_grt.odb``
     - global routes
     - +0.1
     - 0.0
     - +9.3
   * - ``6_final.odb``
     - extracted
     - -28.4
     - -179.8
     - +1.9

The worst extracted paths run inside the coefficient unit, from
``u_coef.older_raise`` to ``u_coef.tap_inter0`` and ``u_coef.part_sum``. The
routed design holds 67,484 standard cells besides 293,346 fillers and 2,850
taps, at 56% utilization, with 472,748 um of signal wire and 761,394 vias.

Not checked: antennas were checked by ``check_antennas`` only, since the
ASAP7 technology LEF has no antenna rules. The figures rest on the flow's own
extraction and the typical-only fakeram views, so they are estimates until
sign-off extracts and times the layout. The sign-off run itself, DRC and LVS
on the GDS have not been run.

Abstract routed in a top
========================

The release 1.0 abstract was written with ``write_abstract_lef
-bloat_occupied_layers``, which obstructs M1 to M7 over the whole die. Its
M4 and M5 obstructions therefore covered the signal pins on the same
layers, and no router had been tried on it. The views step now opens the
M4 and M5 obstructions around each signal pin (``flow/abstract_pins.tcl``),
and ``scripts/top_route.sh`` routes a small top around the abstract.

``make lef_check lef_check-negative top_route top_route-negative`` ran on a
checkout of ``4bbe8e1`` in 43 seconds, after ``flow/views.tcl`` had written
the SS views (``VIEW_CORNER=ss VIEW_MODE=func``) from the release 1.0
database ``7_eco.odb`` of ``4a591c9``. The abstract's pins are those of the
release abstract, unchanged.

Cut-outs
--------

Each cut-out is the pin shape grown by 0.072 um on every side and clipped
to the die. The technology LEF sets ``USEMINSPACING OBS OFF``, so a router
measures its spacing to an obstruction as to wide metal, and the spacing
table of M4 and M5 asks for 0.072 um from metal wider than 0.025 um. That
is larger than every other rule of the two layers (minimum spacing 0.024,
end-of-line spacing 0.025 within 0.04, end-of-line keep-out extensions of
at most 0.048, corner spacing 0.04). A cut-out is 0.168 um across the track
and 0.264 um deep, so it admits a wire of the pin's own net on the pin's
track and nothing else.

Before the LEF is rewritten, the views step reads every wire, via, special
wire and instance outline of the routed database within 0.264 um of the die
edges and fails if metal of another net lies in a cut-out on the same
layer. Vias are taken with their own shape on each layer. Two nets come
exactly to the edge of a neighbour's cut-out (``reg_wdata[9]`` jogs on M5 at
0.072 um from ``reg_wdata[8]``, and ``reg_rdata[3]`` from ``reg_rdata[2]``),
so any larger cut-out would expose them. A trial with 0.1 um failed with
six shapes of these nets in the neighbouring cut-outs.

.. code-block:: none

   views: 416 pin cut-outs on M4 M5, 0.072 um around each pin
   views: no metal of another net lies in a pin cut-out
   views: M4 obstructed by 51 rectangles around 48 cut-outs
   views: M5 obstructed by 371 rectangles around 368 cut-outs

``scripts/lef_check.tcl`` now requires the obstructions of M1 to M7 to
cover the die apart from these cut-outs, and no obstruction to reach into
one. The release abstract fails it with all 416 pins buried. Its negative
copy also places an M5 obstruction of the pin's own shape on ``rdb_in[0]``:

.. code-block:: none

   lef_check: PASS, 416 signal pins on their edges, layers and tracks, 416 pin cut-outs of 0.072 um, M1 to M7 obstructed over the rest of the die, supplies on M7 only
   lef_check: FAIL, smp_valid (M4 0 64.392 0.192 64.416) is not on the west edge on a M4 track
   lef_check: FAIL, the M6 obstructions leave part of the die open beyond the pin cut-outs
   lef_check: FAIL, rdb_in[0] is buried, the M5 obstruction (59.376 118.608 59.4 118.8) reaches into its cut-out
   lef_check-negative: PASS, the check failed the pin off its track, the missing M6 obstruction and the buried pin

Top
---

The top is 202.77 by 140.40 um, the block with 10.8 um on each side, which
is a whole number of M4 and M5 tracks, sites and rows. The block is placed
by its LEF at (10.8, 10.8) and fixed. A ``BUFx2_ASAP7_75t_R`` is placed
1 um outside the block edge facing each pin, as the driver of each of the
227 inputs and the load of each of the 189 outputs, clock, resets and scan
ports included, and then legalized (largest displacement 0.2 um). Tracks
come from the platform's ``make_tracks.tcl``. The global and detailed
routers run on M2 to M7 with four threads. The top has no supply nets.

.. code-block:: none

   [INFO GRT-0018] Total wirelength: 744 um
   [INFO GRT-0014] Routed nets: 416
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:01:02, elapsed time = 00:00:18, memory = 1008.62 (MB), peak = 1008.11 (MB)
   top_route: PASS, 416 signal pins of u_block reached, 416 nets in one piece each and 0.072 um clear of the block obstructions, 0 DRC markers

The markers are counted both in the router's report (``-output_drc``) and
in the ``DRC`` marker category of the database. Connectivity is traced per
net through the wire's segments and vias and the cells' pin shapes, and
every net must form one piece.

In these runs the detailed router took an obstruction that overlaps a pin
of the block as part of the pin. It routed the release abstract with no
marker, and also a copy with a 0.8 um square obstruction over
``rdb_in[0]``. Only an obstruction of exactly the pin's shape stopped it,
at pin access (``[ERROR DRT-0073] No access point for u_block/rdb_in[0]``). The script therefore
also holds every wire of the top 0.072 um clear of the block's
obstructions, which the release abstract fails on every net:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Abstract
     - Markers
     - Open nets
     - Nets too close to an obstruction
     - Result
   * - Release 1.0, whole-die obstructions
     - 0
     - 0
     - 416
     - FAIL
   * - With pin cut-outs
     - 0
     - 0
     - 0
     - PASS
   * - Cut-out of ``rdb_in[0]`` obstructed again (negative run)
     - 0
     - 0
     - 1
     - FAIL

Negative runs
-------------

``top_route-negative`` routes a copy of the abstract whose M5 obstructions
cover the cut-out of ``rdb_in[0]`` again, then reads the routed top of
``top_route`` with the driver of ``rdb_in[0]`` moved 1 um west:

.. code-block:: none

   top_route: FAIL, net rdb_in_0_ has 1 shapes within 0.072 um of a u_block obstruction on M5
   top_route-negative: PASS, the top failed on the buried pin rdb_in[0]
   top_route: FAIL, net rdb_in_0_ is open, 2 pieces, pins apart: driver_rdb_in_0_/Y, u_block/rdb_in[0]
   top_route-negative: PASS, the check failed the net of the moved driver

A third negative run, added after ``4bbe8e1``, routes the top with the
driver of ``rdb_in[0]`` stacked on that of ``rdb_in[1]`` after
legalization, so that their pins short on M1. It ran on the merged main
branch, together with the first two (1 minute 54 seconds for ``top_route``
and ``top_route-negative``):

.. code-block:: none

   top_route: stacked driver_rdb_in_0_ on driver_rdb_in_1_
   top_route: FAIL, 2 DRC markers in the database and 2 in build/scripts/top_route/negative/stacked/route_drc.rpt
   top_route-negative: PASS, the top failed on the markers of two stacked cells

In its first form the clearance test held every layer to 0.072 um. In the
stacked run the router, searching for a repair of the short, moved 31 nets
onto M3 wires within 0.072 um of the block's M3 obstruction, which was
flagged although M3 asks for only 0.018 um. The test now holds wires to the
cut-out spacing on the pin layers M4 and M5, where the router ignores an
obstruction over a pin, and to each other layer's minimum spacing
elsewhere. The pass line of ``top_route`` became:

.. code-block:: none

   top_route: PASS, 416 signal pins of u_block reached, 416 nets in one piece each, 0.072 um clear of the block obstructions on M4 and M5 and minimum spacing clear on the other layers, 0 DRC markers

Not checked
-----------

- The top has no power. The block's M7 supply pins and the cells' rails
  were not connected, and no M8 straps were routed over the block.
- No signal was routed across the block on M8 or above.
- Only the SS abstract of the release database was routed. ``make views``
  itself was not run, because it would rebuild the flow's stages.

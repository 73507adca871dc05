Views timed in a top
====================

The hand-off views were placed in a small top and their boundary timing was
compared with the flat block. ``make top_timing top_timing-negative
lef_check lef_check-negative`` ran on a checkout of ``6733ef1`` with an
empty ``build/scripts`` in 2 minutes 39 seconds. The build folder was that
of the run Sign-off from an empty build folder at f881822, so the views,
the database ``7_eco.odb`` and its SPEF are those of the signed-off build.

``scripts/top_timing.sh`` runs two OpenROAD sessions a corner, each with one
corner's cell views and four threads. The flat session reads the database
and SPEF with the resolved functional SDC (``lakebed_det_func.sdc``) and the
limits' driver (``BUFx2_ASAP7_75t_R``) and load (4 fF). The top session
writes a netlist from the abstract's pins, with the block as its one
instance, links it against the abstract LEF and the corner's timing model,
and applies the same SDC, driver and load. The SDC refers each port budget
to a register near the mean clock arrival, which the top does not have. Its
arrival in the flat session (early for ``-min``, late for ``-max``) is
therefore added to each input delay and taken from each output delay, so
the spread of that register's clock between early and late (65 ps at SS)
is the same in both sessions. Setup
is compared at SS and hold at FF, as the worst slack of each port group.

Results
-------

.. list-table:: Worst boundary slack, top against flat (ps)
   :header-rows: 1

   * - Ports
     - Setup at SS, top
     - flat
     - difference
     - Hold at FF, top
     - flat
     - difference
   * - ``smp_*`` inputs
     - 270.7
     - 253.1
     - +17.6
     - 47.8
     - 32.0
     - +15.8
   * - ``rdb_in`` inputs
     - 107.3
     - 98.5
     - +8.8
     - 49.7
     - 31.2
     - +18.4
   * - ``reg_*`` inputs
     - 2044.8
     - 2039.4
     - +5.5
     - 38.0
     - 27.2
     - +10.8
   * - ``dec_*`` outputs
     - 315.9
     - 306.3
     - +9.5
     - 79.6
     - 61.7
     - +17.9
   * - ``rdb_out`` outputs
     - 42.8
     - 23.2
     - +19.6
     - 71.2
     - 60.1
     - +11.0
   * - ``reg_*`` outputs
     - 2145.9
     - 2147.0
     - -1.1
     - 59.3
     - 49.7
     - +9.6
   * - Tolerance
     -
     -
     - 44
     -
     -
     - 25

The run took 79 s, most of it in the two flat sessions:

.. code-block:: none

   top_timing: reference u_seed.merge_q[17]$_DFF_P_/CLK arrives at 443.252 508.018 ps (early, late)
   top_timing: ss setup rdb_out top     42.8 ps, flat     23.2 ps, difference  +19.6 ps
   top_timing: ss within 44.0 ps of the flat block
   top_timing: reference u_seed.merge_q[17]$_DFF_P_/CLK arrives at 230.607 263.162 ps (early, late)
   top_timing: ff hold  rdb_in  top     49.7 ps, flat     31.2 ps, difference  +18.4 ps
   top_timing: ff within 25.0 ps of the flat block
   top_timing: PASS, the views time every port group within the tolerance of the flat block at SS and FF

Every group agrees within the tolerance. The top reads the boundary better
than the flat block in all groups but one, by up to 19.6 ps at SS and
18.4 ps at FF, so you should keep that much margin when you time the block
from its views. Hold at FF uses 74% of its tolerance.

Tolerance
---------

``write_timing_model`` writes nominal arcs. The top therefore leaves out
the 5% early and late derates on the clock insertion and on the path
between a port and its register. Because the ports are registered, that
path is shorter than the largest insertion of the views (436 ps at SS,
247 ps at FF), and the derates move a check by less than 10% of it, which
gives 44 ps at SS and 25 ps at FF. The model's ideal clock slew and its
single clock-to-output table per output get no allowance of their own, so
that a model which counts the clock driver into its arcs (about 25 ps)
fails at FF.

The worst ``smp_*`` path at SS shows the parts. The flat block gives
97.5 ps between the capture clock less the setup time and the data path
from the pin, and the model's setup arc gives 123.3 ps. Of the difference,
about 35 ps are the derates on the 430 ps capture insertion and the 274 ps
data path, and about -9 ps the model's ideal clock slew. The driver at the
clock pin adds 54.7 ps in the top against 63.1 ps in the flat block, where
it also drives the port's wire. Together they give the +17.6 ps.

Negative runs
-------------

With the FF model given as the SS one, the top differed from the flat block
at SS by 196 to 403 ps on the outputs and by 8 to 75 ps on the inputs, and
the script failed (72 s):

.. code-block:: none

   top_timing: FAIL, 4 groups at ss differ from the flat block by more than 44.0 ps
   top_timing-negative: PASS, the script failed the FF model at SS

Note that a corner swap barely moves the input setup arcs, because the data
path and the capture insertion scale together. The output groups are what
catch it.

Abstract
--------

``scripts/lef_check.tcl`` holds the abstract to the floorplan script. It
takes the pin layers and length from the flow settings and the tracks from
the platform's ``make_tracks.tcl``, which the floorplan sources. Every
signal pin must touch its edge with one shape of the pin length, on M4 with
its centre on a horizontal M4 track on the west and east edges, and on M5
on a vertical M5 track on the north and south edges. ``rdb_out[i]`` must
share the x of ``rdb_in[i]`` in bit order from the west, and the register
port must lie west of the bus. The obstructions must cover the die on each
of M1 to M7, no shape may lie on a layer that the technology LEF lists above
M7 (V7 to Pad), and the supply pins must lie on M7 alone.

.. code-block:: none

   lef_check: build/flow/views/lakebed_det.lef holds 418 pins on a die of 181.17 x 118.8 um
   lef_check: PASS, 416 signal pins on their edges, layers and tracks, M1 to M7 obstructed over the die, supplies on M7 only

A copy with ``smp_valid`` moved by half a track and the M6 obstruction
removed failed on both:

.. code-block:: none

   lef_check: FAIL, smp_valid (M4 0 64.392 0.192 64.416) is not on the west edge on a M4 track
   lef_check: FAIL, the M6 obstructions leave part of the die open
   lef_check-negative: PASS, the check failed the pin off its track and the missing M6 obstruction

Not checked
-----------

- Setup at FF, hold at SS and the TT model were not compared.
- The resets and the scan ports are not among the groups.
- The top has no wires. A real top adds its own wire on every port.
- The abstract's obstructions on M4 and M5 cover the signal pins on the same
  layers. Whether a router reaches the pins through them was not tried.

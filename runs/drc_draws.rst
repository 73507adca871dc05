Other draws of the DRC check
============================

Sign-off's DRC check runs the deck on 46 windows of the die's 228, drawn
from a seed. The default draw and seeds 1 to 6 had judged no marker (the run
record Sign-off from an empty build folder at f881822, section Other DRC
draws). To see more of the die, the same check ran with seeds 7 to 30 on the
GDS of that build (``7_eco.gds``, SHA-256 beginning ``ca09f6e3``), three
runs at a time, each with its own output folder::

    signoff run signoff/lakebed_det.toml --only drc --seed N -j 4 --out DIR

Each of the 24 runs ended the same way, in 464 to 553 s:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 496 s
           note: the deck ran on 46 of the die's 228 windows; --seed draws others
           note: 16430 markers lie in 15 rules that stock blocks break too, and are not judged

Across all 31 draws the unjudged markers in those 15 rules ranged from
15,898 to 17,799 a draw.

Windows covered
---------------

The windows form a grid of 19 by 12 on the die (9.54 x 9.90 um). Each
window's clipped layout was read from the run's ``drc/window*.gds`` and
placed on that grid by the centre of its shapes. Every draw gave 46 distinct
grid positions, as the tool's note says. The earlier figure of 65.6% for
seven draws was an estimate by area. Counted by window it is 67.5%.

.. list-table::
   :header-rows: 1

   * - Draws
     - Windows judged
     - Share of the die
   * - default
     - 46
     - 20.2%
   * - default and seeds 1 to 6
     - 154
     - 67.5%
   * - default and seeds 1 to 12
     - 182
     - 79.8%
   * - default and seeds 1 to 18
     - 187
     - 82.0%
   * - default and seeds 1 to 30
     - 191
     - 83.8%

The draws are not uniform. Windows with many cells come up often (up to 16
times in 31 draws), while windows over the SRAMs almost never do. Of the 37
windows that no draw reached, 29 lie more than half over an SRAM, and each
of the other 8 lies at least 9% over one, at the edges of the seed banks in
the north-west and of the decision banks in the east. Further draws added
about one window in five runs, so they were stopped at seed 30.

What stays unchecked
--------------------

The deck has not run on 37 windows (16.2% of the die). Inside an SRAM it
would see only the macro's pins, because the macros are black boxes with
obstructions on M1 to M4, and the signal wires and power straps over them
from M5 up. Sign-off's routing and LVS checks read the whole die, but the
deck's own spacing and via rules have not been applied there.

Lakebed-DET integration
=======================

``lakebed_det`` is delivered as a hard macro of 181.17 x 118.80 um that
contains its own power grid up to M7, six SRAMs and about 68,000 standard
cells. You place it, connect its supply pins from your M8 straps, drive its two
clocks and meet its port budgets. This guide gives what you need for that. The
ports and registers are described in the Lakebed-DET interface, and the
behaviour in the Lakebed-DET specification.

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/flow/views``. ``make signoff`` builds them too, from a clean checkout.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``lakebed_det.gds``
     - layout, with the standard cells as instances of the ASAP7 platform's
       cells. The SRAM cells are empty, because the platform's fakeram
       macros have no layout, so their layout must be merged at the SoC.
   * - ``lakebed_det.lef``
     - abstract with pins and obstructions on M1 to M7
   * - ``lakebed_det_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models in functional mode, in ps and fF
   * - ``lakebed_det.v``
     - scan-inserted gate-level netlist
   * - ``lakebed_det.spef``
     - parasitics of the final layout
   * - ``lakebed_det_func.sdc``, ``lakebed_det_shift.sdc``
     - the block's constraints of both modes, resolved

Each timing model is written in an OpenROAD session that has only its own
corner loaded, so a fast model never carries slow delays. The models are
written from the constraints without the input driving cells, because your
timing adds the driver of each input. The SRAM views are typical only, so
every arc through an SRAM is an estimate at SS and FF.

Placement and power
-------------------

The pins are on the edges that the specification's floorplan gives: samples
on the west edge, decisions on the east, the read-data bus in the middle of
the north (``rdb_in``) and south (``rdb_out``) edges with ``rdb_out[i]`` at
the x of ``rdb_in[i]``, and the register port at the west end of the south
edge. Signal routing stays on M1 to M7, so your routes may cross the block on
M8 and above.

``VDD`` and ``VSS`` are M7 straps 0.544 um wide, one pair every 10.8 um,
running the full height of the die. Cross them with M8 straps, and connect each
crossing of straps of the same net with vias. The static IR drop was computed
with one M8 strap of each net every 21.6 um (``VDD`` from y = 5.4 um, ``VSS``
from y = 16.2 um), fed at those crossings. With 1.2 mW on each decision
bank and 2 mW on each seed bank, it was 1.16% on ``VDD`` and 1.33% on
``VSS`` (an estimate, because the SRAM power is the specification's figure and not a
measured one).
A sparser grid over the block needs a new drop analysis. Your own drop adds to
the block's, so the 3% budget is shared between the two levels.

Clocks
------

``clk`` (937.5 MHz) and ``reg_clk`` (200 MHz) are asynchronous to each other.
The block's clock trees start at the two clock pins. Their insertion delay, from
the pin to the register clock pins, is given in each timing model as
``min_clock_tree_path`` and ``max_clock_tree_path``.

.. list-table:: Insertion delay in the timing models of run Sign-off on a clean checkout of 509811e (ps)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 333 to 436
     - 245 to 317
     - 193 to 247
   * - ``reg_clk``
     - 141 to 164
     - 100 to 116
     - 76 to 88

The port budgets are referenced to the mean clock arrival at the block's
registers. Balance your clock tree so that ``clk`` reaches the block's pin
earlier than your own registers' clock pins by that insertion delay. If you
clock the neighbours of the samples, decisions or bus at the same time as the
block's pin instead, the block's registers are clocked some 400 ps after
yours at SS, and the budgets below no longer hold.

Port budgets
------------

The block meets the budgets below at SS, TT and FF, with 5% derating early and
late, 10% on the SRAMs, and a ``BUFx2_ASAP7_75t_R`` driving each input and
4 fF on each output. The budget is the time that your side may use outside the
block, from the clock edge at the mean arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``smp_*``
     - ``clk``
     - 430
     -
   * - ``dec_*``
     - ``clk``
     -
     - 480
   * - ``rdb_in``, ``rdb_out``
     - ``clk``
     - 590
     - 590
   * - ``reg_*``
     - ``reg_clk``
     - 2,500
     - 2,500
   * - ``scan_*``
     - ``clk`` (chain 0: ``reg_clk``)
     - 30% of the period
     - 30% of the period

Hold is met at 0 ps of external delay on every port. ``rst_n`` and
``reg_rst_n`` are asynchronous and enter two-flop synchronizers. Each must be
held low for at least 16 ``clk`` cycles and at least 4 ``reg_clk`` cycles, as
the specification, section Resets, describes.

Timing margin
-------------

The sign-off run on a clean checkout of ``509811e`` (``runs/signoff.csv``)
gave +7.3 ps of setup slack at SS and +11.3 ps of hold slack at FF inside the
block. Flat timing of an SoC that holds a block can read hold inside it a few
picoseconds worse than the block alone, so the ECO repairs hold in the block
with a 12 ps margin. Check hold on the block's internal paths in your flat
timing, with the block's netlist and SPEF.

Scan
----

The block has eight scan chains. Chain 0 holds the 86 ``reg_clk`` flops, and
chains 1 to 7 hold the 4,793 ``clk`` flops, 684 or 685 each. Shift runs at
up to 100 MHz with ``scan_en`` high, which also opens every clock gate. The
scan flops (``SDFHx*``) have only an inverted output, so each flop inverts its
bit. A chain of odd length returns the pattern inverted. Take the chain order
and polarity from the netlist. Tie ``scan_en`` low in functional operation,
as the functional constraints assume.

Power
-----

The power ratios were measured at TT on the final netlist with extracted
parasitics, from the testbench's full-load, half-load and idle runs. They count
the standard cells and leave out the pass-through flops (about 0.61 mW in each
run).

.. list-table:: Standard-cell power at TT (run Sign-off on a clean checkout of 509811e)
   :header-rows: 1

   * - Run
     - Power (mW)
     - Against full load
     - Limit
   * - Full load, one symbol each cycle
     - 29.57
     - 100%
     -
   * - Half load, valid every other cycle
     - 16.28
     - 55.1%
     - 60%
   * - Idle, clock running
     - 1.58
     - 5.4%
     - 12%

Sign-off's power check of the full-load window gave 54.7 mW for the whole
block, of which 24.7 mW is in the SRAMs and 0.91 mW is leakage. These figures
rest on the typical-only SRAM views and are estimates.

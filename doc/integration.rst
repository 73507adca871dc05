Lakebed-DET integration
=======================

``lakebed_det`` is delivered as a hard macro of 181.17 x 118.80 um that
contains its own power grid up to M7, six SRAMs and 70,547 standard cells. You
place it, feed its M7 supply straps from your M8 straps, drive its two clocks
and meet its port budgets. The ports and registers are described in the
Lakebed-DET interface, and the behaviour in the Lakebed-DET specification.

The views and figures below belong to release 1.2, the build that ``make
signoff`` made from an empty build folder on a clean checkout of commit
``5730c07`` (the run record Build of the mended handshake, section Release
build). Against release 1.1 its register handshake is mended, which changed
the RTL, so the block was built again from synthesis in the same outline and
every view has changed. The pins, the power grid and the clock entry keep
their places.

Hand-off views
--------------

``make views`` writes the views from the ECO stage's database into
``build/flow/views``, and ``make signoff`` runs it before the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents and use
   * - ``lakebed_det.lef``
     - Abstract, ``CLASS BLOCK``, ``SIZE 181.17 BY 118.8`` with its origin at
       the south-west corner of the die. Read it after the platform's
       technology LEF (``asap7_tech_1x_201209.lef``), whose layer names it
       uses. The obstructions cover the whole die on M1 to M7 and on the Vt
       layers, so your signals cross the block on M8 and above only. On M4
       and M5 each signal pin is left open by 0.072 um around its shape,
       the spacing that the technology asks between a wire and an
       obstruction, and you reach it from outside the die on its own layer
       and track. Note that the OpenROAD detailed router gives no marker
       for a wire inside an obstruction that overlaps a pin, so hold your
       wires 0.072 um clear of the obstructions yourself, as
       ``scripts/top_route_check.tcl`` does. The run record Abstract routed
       in a top routes every pin of the block this way.
   * - ``lakebed_det_ss.lib``, ``lakebed_det_tt.lib``, ``lakebed_det_ff.lib``
     - Liberty models of functional mode at SS (0.63 V, 100 C), TT (0.70 V,
       25 C) and FF (0.77 V, 0 C), with the late clock-to-output delays.
       Read each with ``read_liberty -max`` for setup. Times are in ps and
       capacitances in fF. The models leave out the input driving cells,
       because your timing adds the driver of each input, but their arcs
       are calibrated for the specification's driver (section Timing
       margin). Their ``area`` is the die's, 21,522.996 um2.
   * - ``lakebed_det_ss_early.lib``, ``lakebed_det_tt_early.lib``, ``lakebed_det_ff_early.lib``
     - The same Liberty models with the early clock-to-output delays. Read
       each with ``read_liberty -min`` beside its late model for hold. A
       Liberty model holds one clock-to-output table per output, so the late
       and early values need a file each.
   * - ``lakebed_det.v``
     - Scan-inserted gate-level netlist with the ASAP7 cells and the six
       fakeram instances. The scan ports are ``scan_en``, ``scan_in[7:0]``
       and ``scan_out[7:0]``. The netlist has no supply ports, so ``VDD`` and
       ``VSS`` are connected through the LEF pins.
   * - ``lakebed_det.spef``
     - Parasitics of the final layout from one OpenRCX extraction with the
       platform's only set of rules, which the flow reads at every corner.
       Units are ns, pF and ohm.
   * - ``lakebed_det_func.sdc``, ``lakebed_det_shift.sdc``
     - The block's constraints of functional and scan-shift mode as OpenSTA
       resolved them. The port delays refer to internal register clock pins
       (``-reference_pin``), which stand for the mean clock arrival, and each
       input has the sign-off's ``BUFx2_ASAP7_75t_R`` as its driving cell.
       Use them to time the block alone with its netlist and SPEF, not as
       constraints of your top level.
   * - ``lakebed_det.gds``
     - Layout with a database unit of 0.25 nm and the top cell
       ``lakebed_det``. The standard cells are instances of the ASAP7
       platform's cell layouts. The cells ``fakeram7_256x32`` and
       ``fakeram_256x64`` are empty, because the platform's fakeram macros
       have no layout, so you must merge your SRAM layout into them.

The arcs of the Liberty models already carry the block's own derates (5%
early and late on cells and nets, 10% on the SRAMs), so you must not derate
them again. Each model says in its header how much was added. The setup arcs
of ``rst_n`` and ``reg_rst_n`` hold the path and setup time to the
synchronizers without the clock latency, because their bound ignores it.

A Liberty model's arcs are single values, so they cannot follow the slew
and the wire that your driver meets at each pin. The models are therefore
calibrated for a ``BUFx2_ASAP7_75t_R`` with no input slew on every input,
the driver of the block's own sign-off. The clock pins are taken at the slew
that this driver gives them (16 ps rising on ``clk`` at SS), and every port arc
is moved by the difference between the block timed with this driver and a
top that adds the driver's delay into the model's pin capacitance. Each clock
pin loads only its entry buffer, so the calibration is small, and another
driver changes the readings by the amounts in section Timing margin.

The folder also holds the log of each session that wrote the views,
``func_no_drivers.sdc`` and ``shift_no_drivers.sdc``, the copies of the
constraints that those sessions read, ``lakebed_det_*_raw.lib``, the Liberty
models as ``write_timing_model`` wrote them, without the derates and the
calibration, and the clock-pin slews (``clock_pins_*.txt``) and driver
sessions (``pin_drivers_*``) of the calibration. You do not need them. There
is no Liberty model of shift mode, so time shift with the netlist, the SPEF
and ``lakebed_det_shift.sdc``.

Pins
----

Every signal pin is a rectangle of 0.024 x 0.192 um at the die edge, on its
own routing track. The positions are pin centres, read from
``lakebed_det.lef``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 40

   * - Ports
     - Edge
     - Layer
     - Pins
     - Position (um)
   * - ``smp_*``, ``clk``, ``rst_n``
     - west
     - M4
     - 27
     - y = 54.396 to 64.380, pitch 0.384
   * - ``scan_en``, ``scan_in[7:0]``
     - west
     - M4
     - 9
     - y = 49.404 to 52.476, pitch 0.384
   * - ``dec_*``
     - east
     - M4
     - 4
     - y = 58.812 to 59.964, pitch 0.384
   * - ``scan_out[7:0]``
     - east
     - M4
     - 8
     - y = 54.204 to 56.892, pitch 0.384
   * - ``rdb_in[143:0]``
     - north
     - M5
     - 144
     - x = 49.404 to 131.772, pitch 0.576, bit 0 westmost
   * - ``rdb_out[143:0]``
     - south
     - M5
     - 144
     - each bit at the x of the same bit of ``rdb_in``
   * - ``reg_*``
     - south
     - M5
     - 80
     - x = 4.764 to 35.100, pitch 0.384
   * - ``VSS``
     - whole die
     - M7
     - 16
     - straps 0.544 wide at x = 4.968 + 10.8 k, k = 0 to 15, full height
   * - ``VDD``
     - whole die
     - M7
     - 16
     - straps 0.544 wide at x = 5.640 + 10.8 k, k = 0 to 15, full height

On the west edge the pins run from south to north in the order
``scan_en``, ``scan_in[0]`` to ``[7]``, and after a gap
``smp_seed_index[0]`` to ``[7]``, ``smp_sector_end``, ``smp_sector_start``,
``smp_data1[0]`` to ``[6]``, ``rst_n``, ``clk`` (y = 61.308),
``smp_data0[0]`` to ``[6]`` and ``smp_valid``. On the east edge they run
from ``scan_out[0]`` to ``[7]`` and after a gap ``dec_sector_end``,
``dec_bits[1]``, ``dec_bits[0]`` and ``dec_valid``. On the south edge they
run from west to east in the order ``reg_clk`` (x = 4.764), ``reg_rst_n``,
``reg_req``, ``reg_write``, ``reg_addr[0]`` to ``[10]``, ``reg_wdata[0]`` to
``[31]``, ``reg_ack`` and ``reg_rdata[0]`` to ``[31]``, followed by
``rdb_out``.

The bus pins are centred on the core (x = 90.59 um) within one track, and
they stay clear of every macro. The positions in the table are those of the
LEF.

Clocks and resets
-----------------

``clk`` and ``reg_clk`` are asynchronous to each other. Each clock pin
drives one ``BUFx12_ASAP7_75t_L`` a few um inside the die (``clk_entry_buf``
and ``reg_clk_entry_buf``), and the block's trees start there. Your driver
therefore sees the buffer's input and a short wire, and both modes' SDC limit
the transition on the block's clock paths to 90 ps. Each Liberty model gives
the insertion delay from the pin to the register clock pins as
``min_clock_tree_path`` and ``max_clock_tree_path``, taken at the clock-pin
slew of the specification's driver. The table gives them for the rising edge.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Pin capacitance (fF)
     - SS insertion delay (ps)
     - TT insertion delay (ps)
     - FF insertion delay (ps)
   * - ``clk``
     - 937.5 MHz
     - 1.41 to 1.64
     - 294 to 350
     - 222 to 265
     - 180 to 217
   * - ``reg_clk``
     - 200 MHz
     - 1.32 to 1.55
     - 119 to 142
     - 89 to 106
     - 73 to 87

In shift mode both clocks run at 100 MHz.

The port budgets are referenced to the mean clock arrival at the block's
registers. Balance your clock tree so that ``clk`` reaches the block's pin
earlier than your own registers' clock pins by the insertion delay. If you
clock the neighbours of the samples, decisions or bus at the same time as the
block's pin instead, the block's registers are clocked some 340 ps after
yours at SS, and the budgets below no longer hold.

``rst_n`` resets the channel domain and ``reg_rst_n`` the register port. Both
are active low and asynchronous at the pins, and they enter two-flop
synchronizers. Each reset must be held low for at least 16 ``clk`` cycles and
at least 4 ``reg_clk`` cycles (the Lakebed-DET specification, section
Resets), which is 20 ns at the functional clocks and 160 ns in shift mode.
What each reset clears is given in the Lakebed-DET interface, section Resets.

Port budgets
------------

The block meets the budgets below at SS, TT and FF, with 5% derating early
and late, 10% on the SRAMs, a ``BUFx2_ASAP7_75t_R`` driving each input and
4 fF on each output. The budget is the time that your side may use outside
the block, from the clock edge at the mean arrival.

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
``reg_rst_n`` have no budget. The constraints bound each of them to its
synchronizers by one ``clk`` period (1066.6 ps, ignoring clock latency) and
check no hold on them.

Power grid
----------

``VDD`` and ``VSS`` are the M7 straps in the pin table, one pair every
10.8 um. Cross them with M8 straps running east-west, and connect each
crossing of straps of the same net with vias.

The block's static IR drop was computed with the M8 grid below, fed as ideal
supplies at every crossing with an M7 strap of the same net (96 points on
``VDD`` and 80 on ``VSS``). The points are in ``signoff/power_sources.toml``,
which ``scripts/power_sources.py`` generates from the final DEF.

.. list-table::
   :header-rows: 1

   * - Net
     - First M8 strap (um)
     - Pitch (um)
     - M8 straps over the block
   * - ``VDD``
     - y = 5.4
     - 21.6
     - 6, up to y = 113.4
   * - ``VSS``
     - y = 16.2
     - 21.6
     - 5, up to y = 102.6

With the workload's power at TT, 1.2 mW on each decision bank and 2 mW on
each seed bank, the drop was 1.17% on ``VDD`` (8.17 mV) and 1.33% on ``VSS`` (9.33 mV), against a limit of 3%
(the run record Build of the mended handshake, section Release build). The figures are
estimates, because the SRAM power is the specification's figure and not a
measured one. A sparser grid over the block needs a new drop analysis. Your
own drop adds to the block's, so the 3% budget is shared between the two
levels.

Power
-----

The power ratios were measured at TT on the final netlist with extracted
parasitics, from the testbench's full-load, half-load and idle runs. They
count the standard cells and leave out the 288 pass-through flops, which
take another 0.59 to 0.60 mW in each run.

.. list-table:: Standard-cell power at TT (the run record Build of the mended handshake, section Release build)
   :header-rows: 1

   * - Run
     - Power (mW)
     - Against full load
     - Limit
   * - Full load, one symbol each cycle
     - 31.014
     - 100%
     -
   * - Half load, valid every other cycle
     - 17.086
     - 55.1%
     - 60%
   * - Idle, clock running
     - 1.652
     - 5.3%
     - 12%

Sign-off's power check of the same full-load window gave 56.21 mW for the
whole block at TT (``runs/signoff.csv``). Sign-off's report of this check on
the same build puts 24.74 mW of it in the SRAMs, 0.94 mW in leakage and
4.60 mW in the clock network. The
total and the SRAM share are estimates, because the SRAM views are typical
only.

Timing margin
-------------

``make signoff`` places the Liberty models and the abstract in a small top
with the drivers and loads of the limits, and compares the worst boundary
slack of each port group and reset with the flat block on its extracted
database, for setup and hold at SS, TT and FF (``scripts/top_timing.sh``,
the run record Views timed in a top). With the specification's driver the
models read every port group at most 4.9 ps better and at most 13.4 ps worse
than the flat block, and the resets at most 5.5 ps better. The script fails
on a reading more than 6 ps better or 40 ps worse. Time the block's ports
flat with its netlist and SPEF before tape-out.

The calibration holds for the specification's driver. ``make
top_timing_drivers`` puts another driver on every input of both the flat
block and the top and reads each group again. The table gives the largest
differences, top less flat, so a positive figure reads better in the top than
in the block.

.. list-table:: Top less flat with other drivers (ps)
   :header-rows: 1

   * - Driver
     - Corner
     - Most better
     - Most worse
   * - ``INVx1_ASAP7_75t_R``
     - SS
     - +7.6 (``rst_n`` setup)
     - -14.1 (``dec_*`` hold)
   * -
     - TT
     - +4.4 (``rst_n`` setup)
     - -7.1 (``dec_*`` hold)
   * -
     - FF
     - +3.5 (``rdb_out`` setup)
     - -3.9 (``dec_*`` hold)
   * - ``BUFx12_ASAP7_75t_R``
     - SS
     - +4.7 (``rst_n`` setup)
     - -13.7 (``dec_*`` hold)
   * -
     - TT
     - +3.1 (``rst_n`` setup)
     - -7.0 (``dec_*`` hold)
   * -
     - FF
     - +2.5 (``reg_out`` setup)
     - -3.9 (``dec_*`` hold)

A reading better than flat is optimistic. With a driver as weak as ``INVx1``
the models read the setup of ``rst_n`` up to 7.6 ps and the output setup
checks up to 7.4 ps better at SS, so give those ports that much margin or
time them flat. The worse readings with any driver come from the derate
margin, which each port takes at its worst path.

The sign-off of this build gave +9.4 ps of setup slack at SS and +9.5 ps of
hold slack at FF inside the block (``runs/signoff.csv``). Flat timing of an
SoC that holds a block can read hold inside it a few picoseconds worse than
the block alone, so the ECO repairs hold in the block with a 12 ps margin.
Check hold on the block's internal paths in your flat timing, with the
block's netlist and SPEF. Timing through the SRAMs rests on their
typical-only views, derated by 10%, and is an estimate at SS and FF.

Scan
----

The block has eight scan chains. Chain 0 holds the 90 ``reg_clk`` flops, and
chains 1 to 7 hold the 4,793 ``clk`` flops, 684 to 686 each. Shift runs at
up to 100 MHz with ``scan_en`` high, which also opens every clock gate. The
scan flops (``SDFHx*``) have only an inverted output, so each flop inverts its
bit, and a chain of odd length returns the pattern inverted. Take the chain
order and polarity from the netlist. Tie ``scan_en`` low in functional
operation, as the functional constraints assume.

What you must check at the SoC
------------------------------

The block's own sign-off leaves the following to you.

- The SRAM layout. The GDS cells of the six SRAMs are empty, and the
  block's DRC and LVS took the SRAMs as black boxes made of their LEF pins.
- LVS with devices. The platform has no LVS deck, so sign-off traced the
  GDS's metal and vias to the cells' pins and extracted no device.
- Antennas. The platform has no antenna rules, and no antenna check ran.
- DRC markers of the rules that stock ASAP7 blocks break too. Sign-off counts
  them without judging them, 16,602 in 15 rules in the default draw of
  windows on the release 1.2 GDS and 15,917 to 17,788 in each of its 12 seeded draws
  (the run record Other draws of the DRC check), most of them in the via
  rules ``V4.M5.AUX.2``, ``V6.M7.AUX.2`` and ``V2.M3.AUX.2``.
- DRC of 44 windows. Sign-off runs the DRC deck on 46 windows that it draws
  from a grid of 19 x 12 windows of 9.54 x 9.90 um over the die. On the GDS
  of release 1.2 the default draw and 12 other draws (``--seed 1`` to
  ``12``) reached 184 of the 228 windows and judged no marker there. The
  deck never ran on the 44 windows below (19.3% of the die), so none of its
  rules has been applied there. On the GDS of release 1.1, 13 draws had
  reached 181 windows, and on that of release 1.0.1, 31 draws 192; those
  layouts differ from this one in their cells and wires.

The table of windows was printed by ``scripts/drc_windows.py`` from the
output folders of the 13 draws on the release 1.2 GDS and its final DEF (the
run record Other draws of the DRC check, section Draws on the release 1.2
GDS). Coordinates are in um from the
south-west corner of the die, and the share is the part of the window's area
that lies over an SRAM.

====== ==== ======== ======== ======== ======== ========================== ======
Column Row  x0 (um)  y0 (um)  x1 (um)  y1 (um)  SRAM                       Share
====== ==== ======== ======== ======== ======== ========================== ======
13     0      123.96     0.00   133.49     9.90 none                           0%
16     0      152.56     0.00   162.10     9.90 u_traceback.u_bank3.u_ram     51%
17     0      162.10     0.00   171.63     9.90 u_traceback.u_bank2.u_ram     17%
18     0      171.63     0.00   181.17     9.90 u_traceback.u_bank2.u_ram     52%
16     1      152.56     9.90   162.10    19.80 u_traceback.u_bank3.u_ram     65%
17     1      162.10     9.90   171.63    19.80 u_traceback.u_bank2.u_ram     22%
18     1      171.63     9.90   181.17    19.80 u_traceback.u_bank2.u_ram     66%
16     2      152.56    19.80   162.10    29.70 u_traceback.u_bank3.u_ram     65%
18     2      171.63    19.80   181.17    29.70 u_traceback.u_bank2.u_ram     66%
16     3      152.56    29.70   162.10    39.60 u_traceback.u_bank3.u_ram     65%
17     3      162.10    29.70   171.63    39.60 u_traceback.u_bank2.u_ram     22%
18     3      171.63    29.70   181.17    39.60 u_traceback.u_bank2.u_ram     66%
18     6      171.63    59.40   181.17    69.30 none                           0%
0      7        0.00    69.30     9.54    79.20 u_seed.u_bank0.u_ram          30%
4      7       38.14    69.30    47.68    79.20 u_seed.u_bank1.u_ram          45%
0      8        0.00    79.20     9.54    89.10 u_seed.u_bank0.u_ram          66%
1      8        9.54    79.20    19.07    89.10 u_seed.u_bank0.u_ram         100%
2      8       19.07    79.20    28.61    89.10 u_seed.u_bank0.u_ram           9%
3      8       28.61    79.20    38.14    89.10 u_seed.u_bank1.u_ram          77%
4      8       38.14    79.20    47.68    89.10 u_seed.u_bank1.u_ram          98%
16     8      152.56    79.20   162.10    89.10 u_traceback.u_bank1.u_ram     65%
17     8      162.10    79.20   171.63    89.10 u_traceback.u_bank0.u_ram     22%
18     8      171.63    79.20   181.17    89.10 u_traceback.u_bank0.u_ram     66%
0      9        0.00    89.10     9.54    99.00 u_seed.u_bank0.u_ram          66%
1      9        9.54    89.10    19.07    99.00 u_seed.u_bank0.u_ram         100%
2      9       19.07    89.10    28.61    99.00 u_seed.u_bank0.u_ram           9%
4      9       38.14    89.10    47.68    99.00 u_seed.u_bank1.u_ram          98%
16     9      152.56    89.10   162.10    99.00 u_traceback.u_bank1.u_ram     65%
17     9      162.10    89.10   171.63    99.00 u_traceback.u_bank0.u_ram     22%
0      10       0.00    99.00     9.54   108.90 u_seed.u_bank0.u_ram          66%
1      10       9.54    99.00    19.07   108.90 u_seed.u_bank0.u_ram         100%
2      10      19.07    99.00    28.61   108.90 u_seed.u_bank0.u_ram           9%
3      10      28.61    99.00    38.14   108.90 u_seed.u_bank1.u_ram          77%
4      10      38.14    99.00    47.68   108.90 u_seed.u_bank1.u_ram          98%
16     10     152.56    99.00   162.10   108.90 u_traceback.u_bank1.u_ram     65%
17     10     162.10    99.00   171.63   108.90 u_traceback.u_bank0.u_ram     22%
18     10     171.63    99.00   181.17   108.90 u_traceback.u_bank0.u_ram     66%
0      11       0.00   108.90     9.54   118.80 u_seed.u_bank0.u_ram          52%
1      11       9.54   108.90    19.07   118.80 u_seed.u_bank0.u_ram          78%
4      11      38.14   108.90    47.68   118.80 u_seed.u_bank1.u_ram          77%
12     11     114.42   108.90   123.96   118.80 none                           0%
16     11     152.56   108.90   162.10   118.80 u_traceback.u_bank1.u_ram     51%
17     11     162.10   108.90   171.63   118.80 u_traceback.u_bank0.u_ram     17%
18     11     171.63   108.90   181.17   118.80 u_traceback.u_bank0.u_ram     52%
====== ==== ======== ======== ======== ======== ========================== ======

Of the 44 windows, 29 lie more than half over an SRAM, 12 lie up to half
over one, and 3 lie over no SRAM, at (column, row) (13, 0), (18, 6),
(12, 11).

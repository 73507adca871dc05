Views timed in a top
====================

The Liberty models of the hand-off carry the block's own derates and are
calibrated for the specification's driver, and ``scripts/top_timing.sh``
checks every model against the flat block for setup and hold at SS, TT and
FF, resets included. The final run below was made on commit ``a02b377``
with the release 1.0 database, SPEF, DEF, netlist and GDS (``7_eco.*``)
linked into ``build/flow``. ``flow/view_clock_pins.tcl`` and
``flow/views.tcl`` ran at SS, TT and FF side by side, four threads each,
about 2 minutes in all, and ``make top_timing`` (110 s) and
``top_timing-negative`` (85 s) then ran one after the other. The release
build of ``a02b377`` repeats both (the run record Release 1.0.1). The
models were reached in three steps, each recorded below: the derate margin
(commit ``17a8cbb``), the clock pins' slew (``0d92824``) and the
calibration of every port arc (``a02b377``).

What write_timing_model does
----------------------------

Four models were written at SS in one session on the release database:
with the SDC's derates and propagated clocks, after
``unset_timing_derate``, after ``unset_propagated_clock`` and, with ideal
clocks, after the global 5% derates were set again. The models with and
without derates were identical byte for byte, both with propagated and with
ideal clocks, while going from propagated to ideal clocks changed 1,570
lines. The writer therefore follows the propagated clock of the corner but
ignores ``set_timing_derate`` entirely.

Each output has one ``rising_edge`` group, and its tables hold the nominal
late clock-to-output delay. For ``dec_valid`` the table gives about 604 ps at
4 fF, where the nominal flat arrival is 593.5 ps late and 566.7 ps early.
A hold check at the top therefore read the late value. The setup arcs of
the resets fold the capture clock's latency in (``rst_n`` -321.1 ps rise
against 52.7 ps of path and setup time), which the bound of
``set_max_delay -ignore_clock_latency`` does not count. With the raw model
the top read ``rst_n`` 379.8 ps better than the flat block at SS.

The resolved SDC also derated the model's clock-to-output arcs a second
time, because its ``set_timing_derate -cell_delay`` applies to every cell of
the top, the model included. The check arcs were not affected.

Derate margin
-------------

``flow/view_margin.tcl``, which ``flow/views.tcl`` sources after
``write_timing_model``, keeps the writer's output as
``lakebed_det_<corner>_raw.lib`` and measures every port with an arc in the
same session. The port budgets are replaced by plain delays of 0 ps on the
arc's clock, so that the reference registers play no part. Each port is
timed with the derates and again after ``unset_timing_derate``, and the
worst path of each gives the margin below.

=============== ==================================================== ======= ======= =======
Arc             Margin                                               SS      TT      FF
=============== ==================================================== ======= ======= =======
Setup           nominal less derated setup slack, added              36.2    24.6    18.1
Hold            nominal less derated hold slack, added               34.0    23.5    17.7
Late output     derated less nominal late arrival, added             41.7    29.5    22.5
Early output    nominal late less derated early arrival, taken off   78.6    48.4    39.5
Reset           bound less derated slack, replacing the arc          61.2    41.6    30.8
=============== ==================================================== ======= ======= =======

The figures are the largest of each kind in ps, as the views logs of the
final run print them, with the clock pins at the driver's slew. Without
those slews (``17a8cbb``) they were up to 2 ps smaller. The setup margin thus holds the late data and the early capture
clock, and the hold margin the early data and the late capture clock. An
early output is the late table less the nominal spread between the late and
early path and the early derate. The reset arcs are set to the derated path
and setup time without the clock latency. The model's header says what was
added, in a ``comment`` attribute and a comment block.

The late and early clock-to-output tables go into two files,
``lakebed_det_<corner>.lib`` and ``lakebed_det_<corner>_early.lib``, read
with ``read_liberty -max`` and ``-min``. Two ``rising_edge`` groups in one
file were tried first, but OpenSTA gave both edges the first group's tables
(``report_edges`` showed 623.18 and 620.65 ps on each), so a hold check
would have read the late value. A pair of late and early libraries is the
usual form of early and late timing in an SoC flow, and every STA reads it.

The top session of ``scripts/top_timing.tcl`` sets the SDC's cell derate
back to 1.0 on the model, so that its arcs are derated only once.

Clock pins and drivers
----------------------

With the derate margin alone the top still failed at SS and TT (the
section Derate margin alone below). The model's arcs are single values, and
they take every pin as an ideal edge. In the top the limits'
``BUFx2_ASAP7_75t_R`` drives the model's lumped pin capacitance (17.3 fF on
``clk``), while in the flat block it drives the port's wire, and its slew
slows the first cells behind the pin. Two steps now close that gap.

First, ``flow/view_clock_pins.tcl`` times the block with the functional
constraints as sign-off reads them, drivers included, in a session of its
own for each corner. It writes the slew that the driver gives each clock
pin, and at SS the resolved functional SDC. ``flow/views.tcl`` sets those
slews on the clock pins with ``set_input_transition`` before
``write_timing_model``:

.. code-block:: none

   views: clock pin clk slew 142.978 107.488 138.213 103.643 ps
   views: clock pin reg_clk slew 36.929 29.695 32.416 26.287 ps

This moved every ``clk`` arc by about 35 ps at SS, more than the 20 ps that
the top had read early, because the top's driver delay into the lumped
17.3 fF is longer than the flat block's into the distributed wire. In that
state (``0d92824``) the top read input hold up to 14.6 ps better at SS.

Second, the margin step times the specification's driver at each clock and
input pin's capacitance in a small OpenROAD session of its own, then applies
the SDC's driving cells in the views session and times every port again,
nominal. Each port arc is moved by what a top would read, the model's
nominal slack or arrival with the driver delays at its clock and data pins,
less the block's nominal figure with the drivers. The clock-tree arcs move
by the mean nominal arrival at the register clock pins in the same way. The
resets take no correction, because their arcs hold the derated path to the
bound, which the top reads within 5 ps. A trial that gave the resets the
same correction (model slack less the data pin's driver delay, less the
block's slack) made the top read them 21.2 ps better at SS, 13.6 ps at TT
and 9.6 ps at FF. Why that formula fails for the resets' bound, which
ignores the clock latency, was not found, and the resets stay uncorrected:

.. code-block:: none

   views: clk driver delay 74.8 ps, clock-tree correction late -28.9 ps, early -30.8 ps
   views: reg_clk driver delay 32.3 ps, clock-tree correction late -18.2 ps, early -20.1 ps
   views: setup boundary correction from +1.5 to +12.8 ps over 222 pins
   views: hold boundary correction from -15.5 to -3.6 ps over 222 pins
   views: late boundary correction from -28.9 to -18.2 ps over 189 pins
   views: early boundary correction from -30.8 to -20.1 ps over 189 pins

Note that a model calibrated this way holds for the specification's driver.
A much stronger or weaker driver at the SoC changes the correction. The
model's header names the driver and gives the ranges.

The resolved functional SDC now comes from the session with the drivers,
so its reference registers are those that sign-off's ``at_mean_arrival``
picks. For ``clk`` that is ``u_coef.coefficient_set[897]$_DFF_P_/CLK``.
Release 1.0 wrote it without the drivers, which picked
``u_bmu.branch_error[64]$_DFF_P_/CLK``.

Tolerance and bound
-------------------

A check may read at most 6 ps better than the flat block. The resets carry
no boundary correction, and their arcs read the driver's lumped load
directly, 5.0 ps better at SS, 3.2 ps at TT and 2.0 ps at FF. Each port's
correction is taken at its own worst path, and a group's worst path in the
top can be another port's, which left up to 4.4 ps in the run below. The
load tables of the outputs add under 0.5 ps of interpolation between their
2.88 and 5.76 fF points.

A check may read at most 40 ps worse. Each port's margin comes from its
worst path and is applied to all its arcs, rise and fall alike, so the
model can read worse than the flat block by up to that margin. The bound
was set at the largest margin of the first run (39.6 ps, late
clock-to-output at SS). With the clock pins' slews the largest margin is
41.7 ps, so the bound is now 1.7 ps below it. The largest reading worse
than the flat block in the run below is 14.5 ps.

Results
-------

Positive differences read better than the flat block.

=========== ===== ======= ======= ======= ======= ======= ======= ======= ======= =======
Ports       Check SS top  SS flat SS diff TT top  TT flat TT diff FF top  FF flat FF diff
=========== ===== ======= ======= ======= ======= ======= ======= ======= ======= =======
smp_* in    setup   254.5   250.9    +3.6   373.2   371.9    +1.3   438.7   438.5    +0.2
smp_* in    hold     65.7    66.1    -0.4    43.3    43.8    -0.5    33.1    33.4    -0.4
rdb_in in   setup    99.9    96.3    +3.7   217.8   216.5    +1.4   280.0   279.9    +0.1
rdb_in in   hold     75.8    76.2    -0.4    44.3    44.7    -0.4    32.2    32.7    -0.5
reg_* in    setup  2043.1  2039.4    +3.7  2141.8  2140.3    +1.6  2200.1  2199.6    +0.5
reg_* in    hold     65.0    64.9    +0.1    42.2    42.2    +0.0    27.3    27.2    +0.2
dec_* out   setup   310.5   308.6    +1.9   401.6   399.4    +2.2   452.6   450.3    +2.3
dec_* out   hold    127.0   141.5   -14.5    82.5    90.1    -7.6    55.8    60.3    -4.5
rdb_out out setup    34.4    30.0    +4.4   154.0   151.6    +2.4   225.4   223.1    +2.3
rdb_out out hold    128.5   138.2    -9.7    83.0    88.6    -5.6    54.9    58.7    -3.8
reg_* out   setup  2150.2  2147.0    +3.2  2221.9  2218.7    +3.1  2262.0  2259.1    +2.9
reg_* out   hold    105.3   114.3    -9.0    68.5    73.6    -5.1    46.4    49.7    -3.3
rst_n       setup  1009.3  1004.3    +5.0  1028.4  1025.1    +3.2  1037.1  1035.2    +2.0
reg_rst_n   setup  1001.9   996.9    +5.0  1022.7  1019.6    +3.1  1034.2  1032.2    +1.9
=========== ===== ======= ======= ======= ======= ======= ======= ======= ======= =======

.. code-block:: none

   top_timing: ss within 6.0 ps better and 40.0 ps worse than the flat block
   top_timing: tt within 6.0 ps better and 40.0 ps worse than the flat block
   top_timing: ff within 6.0 ps better and 40.0 ps worse than the flat block
   top_timing: PASS, the models time every group and reset at ss tt ff within 6 ps better and 40 ps worse than the flat block

The early clock-to-output reads up to 14.5 ps worse at SS, because it is
the late table less the nominal spread and early derate of each port's
worst path.

Derate margin alone
-------------------

With the derate margin of commit ``17a8cbb`` and ideal clock pins, the top
read as follows. The FF models passed every check, and SS and TT failed.

=========== ===== ======= ======= ======= ======= ======= ======= ======= ======= =======
Ports       Check SS top  SS flat SS diff TT top  TT flat TT diff FF top  FF flat FF diff
=========== ===== ======= ======= ======= ======= ======= ======= ======= ======= =======
smp_* in    setup   235.0   251.8   -16.8   364.9   368.5    -3.6   434.0   432.5    +1.5
smp_* in    hold     88.5    66.2   +22.4    53.1    46.9    +6.1    38.2    38.4    -0.2
rdb_in in   setup    73.9    97.2   -23.2   204.2   213.0    -8.8   273.0   273.8    -0.8
rdb_in in   hold    105.4    76.2   +29.2    59.6    47.9   +11.8    39.9    37.6    +2.3
reg_* in    setup  2036.4  2039.4    -3.0  2138.7  2140.3    -1.6  2198.7  2199.6    -0.9
reg_* in    hold     76.0    64.9   +11.0    48.5    42.2    +6.3    31.2    27.2    +4.0
dec_* out   setup   318.0   307.7   +10.3   401.4   402.8    -1.4   450.9   456.4    -5.5
dec_* out   hold    124.7   141.5   -16.8    86.0    86.9    -0.9    60.2    55.3    +4.9
rdb_out out setup    49.3    29.1   +20.1   159.7   155.0    +4.7   226.6   229.2    -2.6
rdb_out out hold    119.7   138.2   -18.5    81.2    85.4    -4.2    57.1    53.8    +3.3
reg_* out   setup  2146.6  2147.0    -0.4  2217.9  2218.7    -0.8  2258.0  2259.1    -1.1
reg_* out   hold    113.9   114.3    -0.4    75.3    73.6    +1.7    52.3    49.7    +2.6
rst_n       setup  1009.3  1004.3    +5.0  1028.4  1025.1    +3.2  1037.1  1035.2    +2.0
reg_rst_n   setup  1001.9   996.9    +5.0  1022.7  1019.6    +3.1  1034.2  1032.2    +1.9
=========== ===== ======= ======= ======= ======= ======= ======= ======= ======= =======

At SS every ``clk`` input read worse for setup and better for hold, and
every ``clk`` output better for setup and worse for hold, as if the top's
``clk`` arrived about 20 ps earlier than the flat block's. The flat
reference registers of that run were those of the SDC written without the
drivers, so its flat figures differ slightly from the final run's.

Before the margin
-----------------

Release 1.0 compared setup at SS and hold at FF only, with the raw models
and a tolerance of 44 ps at SS and 25 ps at FF. The columns marked now give
the final run. Positive differences read better than the flat block.

=========== ======================= ======================= ===================== =====================
Ports       SS setup, before (ps)   SS setup, now (ps)      FF hold, before (ps)  FF hold, now (ps)
=========== ======================= ======================= ===================== =====================
smp_* in    +17.6                   +3.6                    +15.8                 -0.4
rdb_in in   +8.8                    +3.7                    +18.4                 -0.5
reg_* in    +5.5                    +3.7                    +10.8                 +0.2
dec_* out   +9.5                    +1.9                    +17.9                 -4.5
rdb_out out +19.6                   +4.4                    +11.0                 -3.8
reg_* out   -1.1                    +3.2                    +9.6                  -3.3
=========== ======================= ======================= ===================== =====================

The output rows of release 1.0 had the SDC's derates on the model's
clock-to-output arcs at the top. The top session now sets the cell derate
back to 1.0 on the model, whose arcs carry the margin.

Negative runs
-------------

``make top_timing-negative`` runs SS only, once with the FF models given as
the SS ones and once with the raw SS model, which has neither the margin
nor the calibration. Both failed as they must:

.. code-block:: none

   top_timing: FAIL, 12 checks at ss differ from the flat block beyond the tolerance or the bound
   top_timing-negative: PASS, the script failed the FF model at SS
   top_timing: FAIL, ss setup smp_* reads 52.5 ps better than the flat block, over the tolerance of 6.0 ps
   top_timing: FAIL, ss hold smp_* reads 16.7 ps better than the flat block, over the tolerance of 6.0 ps
   top_timing: FAIL, ss setup rdb_in reads 50.0 ps better than the flat block, over the tolerance of 6.0 ps
   top_timing-negative: PASS, the script failed the raw SS model

Abstract
--------

The abstract's pin cut-outs, ``lef_check`` and the routed top are in the
run record Abstract routed in a top.

Other drivers
-------------

``make top_timing_drivers`` runs the same comparison with another driver
on every input of both the flat block and the top, clock pins included,
and the models unchanged. It tabulates each group's difference (top less
flat, positive reads better in the top) without judging it, and fails
only when a session stops or a group is missing. Its negative run names a
cell that no library holds and must fail. It ran first with the scripts of
``661674d`` on the release 1.0.1 build and views, where ``clk`` loaded
17.3 fF, then with the scripts of ``3ba9de5`` on the development build of
release 1.1 (the run record Release 1.1, section Development build), where
each clock pin loads one buffer, and last in ``make signoff`` of the
release 1.1 build (the run record Release 1.1, section Release build).

.. list-table:: Largest differences at SS (ps)
   :header-rows: 1

   * - Build
     - Driver
     - Most better
     - Most worse
   * - 1.0.1
     - ``INVx1_ASAP7_75t_R``
     - +28.4 (``rdb_out`` setup)
     - -33.9 (``dec_*`` hold)
   * - 1.0.1
     - ``BUFx12_ASAP7_75t_R``
     - +25.8 (``rdb_in`` setup)
     - -27.6 (``rdb_in`` hold)
   * - 1.1, development build
     - ``INVx1_ASAP7_75t_R``
     - +7.8 (``rdb_out`` setup)
     - -14.6 (``dec_*`` hold)
   * - 1.1, development build
     - ``BUFx12_ASAP7_75t_R``
     - +4.7 (``rst_n`` setup)
     - -14.0 (``dec_*`` hold)
   * - 1.1, release build
     - ``INVx1_ASAP7_75t_R``
     - +7.4 (``rdb_out`` setup)
     - -14.4 (``dec_*`` hold)
   * - 1.1, release build
     - ``BUFx12_ASAP7_75t_R``
     - +4.7 (``rst_n`` setup)
     - -14.0 (``dec_*`` hold)

On release 1.0.1 most of the dependence came from the clock pin: a weaker
driver slowed the 17.3 fF clock edge more than the model's calibration
allowed for, and every input check against that clock moved with it. With
the buffer at the pin, the clock pin's load is 1.35 fF and the edge moves by
a few ps. On the development build the worse readings (up to 14.6 ps at
SS) are within 1 ps of those with the specification's driver (13.8 ps on
``dec_*`` hold), which come from the margin that each port takes at its
worst path. The better readings that remain (up to 7.8 ps, against 5.4 ps
with the specification's driver) come from each data pin's own load.

The tables below are those of the release build.

.. code-block:: none

   Driver INVx1_ASAP7_75t_R, slack in ps, positive differences read better than the flat block

   Group     Check  SS flat   SS top SS diff  TT flat   TT top TT diff  FF flat   FF top FF diff
   smp_*     setup    298.7    302.2    +3.5    401.1    402.7    +1.7    454.9    455.5    +0.6
   smp_*     hold      30.8     33.7    +2.9     13.7     15.5    +1.8      6.8      7.8    +1.0
   rdb_in    setup    121.9    125.7    +3.8    234.0    235.8    +1.8    296.8    297.5    +0.7
   rdb_in    hold      58.2     60.7    +2.4     31.2     33.4    +2.2     14.1     14.9    +0.8
   reg_in    setup   2077.1   2082.8    +5.7   2163.2   2165.8    +2.6   2208.8   2209.8    +1.0
   reg_in    hold      69.8     72.6    +2.8     42.5     44.8    +2.3     25.2     26.7    +1.5
   dec_*     setup    304.8    309.7    +4.9    390.8    394.8    +4.0    439.9    443.3    +3.4
   dec_*     hold     135.4    121.0   -14.4     89.4     82.2    -7.2     63.5     59.4    -4.1
   rdb_out   setup     23.7     31.2    +7.4    153.8    158.0    +4.2    223.7    227.2    +3.5
   rdb_out   hold     108.5     98.8    -9.7     67.5     62.3    -5.2     44.8     41.4    -3.4
   reg_out   setup   2172.8   2178.2    +5.4   2235.3   2239.7    +4.3   2269.6   2273.2    +3.6
   reg_out   hold     113.9    104.6    -9.3     73.4     68.3    -5.1     49.7     46.3    -3.4
   rst_n     setup    995.8   1002.9    +7.1   1019.4   1023.6    +4.2   1032.8   1035.2    +2.4
   reg_rst_n setup    993.7    999.5    +5.8   1017.7   1021.0    +3.3   1031.6   1033.5    +1.9

   Driver BUFx12_ASAP7_75t_R, slack in ps, positive differences read better than the flat block

   Group     Check  SS flat   SS top SS diff  TT flat   TT top TT diff  FF flat   FF top FF diff
   smp_*     setup    306.7    311.0    +4.4    406.4    408.2    +1.8    458.4    458.8    +0.5
   smp_*     hold      31.1     29.2    -2.0     13.9     12.7    -1.2      6.9      6.2    -0.8
   rdb_in    setup    131.1    135.3    +4.2    240.1    241.8    +1.7    300.5    300.9    +0.4
   rdb_in    hold      56.9     55.2    -1.7     31.1     30.1    -1.0     14.4     13.6    -0.9
   reg_in    setup   2091.8   2094.2    +2.4   2172.1   2172.8    +0.8   2213.9   2214.0    +0.1
   reg_in    hold      70.5     68.6    -1.9     43.4     42.3    -1.1     26.0     25.4    -0.6
   dec_*     setup    304.8    306.2    +1.4    390.8    392.9    +2.1    439.9    442.2    +2.3
   dec_*     hold     135.4    121.4   -14.0     89.4     82.3    -7.2     63.5     59.4    -4.1
   rdb_out   setup     23.8     27.7    +3.9    153.8    156.1    +2.3    223.7    226.2    +2.5
   rdb_out   hold     108.5     99.2    -9.3     67.5     62.3    -5.2     44.8     41.4    -3.4
   reg_out   setup   2172.8   2175.0    +2.3   2235.3   2238.0    +2.6   2269.6   2272.3    +2.7
   reg_out   hold     113.9    104.7    -9.2     73.4     68.1    -5.3     49.7     46.2    -3.5
   rst_n     setup   1004.4   1009.2    +4.7   1024.5   1027.6    +3.1   1035.7   1037.6    +1.9
   reg_rst_n setup    999.8   1004.4    +4.6   1021.3   1024.2    +3.0   1033.6   1035.4    +1.9

Not checked
-----------

- The scan ports, which serve shift mode and have no model.
- The top has no wires. A real top adds its own wire on every port.
- Drivers other than ``BUFx2_ASAP7_75t_R``, ``INVx1_ASAP7_75t_R`` and
  ``BUFx12_ASAP7_75t_R``, and drivers with an input slew.
- The clock-tree arcs were moved by the mean arrival at the register clock
  pins, and no check reads them.

Clock-tree slew at release 1.0
==============================

The channel clock enters at the ``clk`` pin on the west edge. One net runs
from the pin to the root buffer ``clkbuf_0_clk`` at the centre of the core,
with a delay buffer (``delaybuf_18_clk``) near the pin. The register tree
then fans out from the centre to the leaf buffers along the north and south
edges and to the four ``BUFx12`` that clock the decision banks on the east
edge. ``reg_clk`` enters at the south-west corner and stays there.

Neither mode's SDC limits clock-path slew (``set_max_transition
-clock_path``), so ``scripts/clock_slew.sh`` printed PASS at release 1.0
without measuring anything. It now measures every mode at every corner in
either case. It reads the slew at every pin of the tree, from the clock
ports through buffers, gates and muxes to the register and macro clock
pins, and names the worst pin with its net, driver, fanout and routed wire
length. With no limit it prints the figures and ends in NOT APPLICABLE. A
run that cannot read the database or the SDC, finds no clock pins, leaves a
tree net without parasitics or ends without its summary line still fails.

Exit status
-----------

At release 1.0 and 1.0.1 no mode set a limit, so the script ended in NOT
APPLICABLE with status 0. From release 1.1 both SDC limit the clock path to
90 ps, and the script always ends in PASS or FAIL. A mode whose SDC sets no
limit is still measured and then fails. ``make clock_slew`` takes its verdict
from the last line of the log and accepts only PASS, so a script that dies
before its verdict fails the target, and ``make signoff`` fails with it.
The runs on the development build and on the release build of release 1.1
are in the run record Release 1.1.

Run
---

Commit ``2989822`` ran, one after the other and with four threads::

    make clock_slew clock_slew-unreadable-negative clock_slew-negative

from 17:35 to 17:45 UTC on ``build/flow/7_eco.odb``, the release 1.0
database. Each mode and corner takes about a minute, most of it in the
extraction of the routed database. The same extraction rules serve every
corner, so the wire parasitics are identical at SS, TT and FF and only the
cell views change.

.. code-block:: none

   clock_slew: func at SS, 4885 register and macro clock pins, worst 56.5 ps at u_acs.decision_copy[12]$_DFF_P_/CLK
   clock_slew: func at SS, 6297 clock-tree pins, worst 154.6 ps at clkbuf_0_clk/A, net clk, driven by port clk (SDC driving cell BUFx2_ASAP7_75t_R), fanout 2, wire 108.22 um, no limit in func
   clock_slew: func at TT, 4885 register and macro clock pins, worst 45.6 ps at u_acs.decision_copy[12]$_DFF_P_/CLK
   clock_slew: func at TT, 6297 clock-tree pins, worst 125.7 ps at clkbuf_u_traceback_u_bank0_u_ram/A, net clknet_1_1__leaf_clk_regs, driven by clkbuf_1_1__f_clk_regs/Y (BUFx12_ASAP7_75t_R), fanout 19, wire 299.57 um, no limit in func
   clock_slew: NOT APPLICABLE, no mode's SDC limits clock-path slew, worst clock-tree slew 154.6 ps in func at SS at clkbuf_0_clk/A

Results
-------

Both modes use the same tree, and ``shift`` gave exactly the figures of
``func``.

.. list-table:: Worst clock-tree slew, release 1.0 database
   :header-rows: 1

   * - Mode
     - Corner
     - Worst tree pin
     - Slew (ps)
     - Driver
     - Fanout
     - Wire (um)
     - Worst register or macro clock pin (ps)
   * - func
     - SS
     - ``clkbuf_0_clk/A``
     - 154.6
     - port ``clk``, SDC driving cell ``BUFx2_ASAP7_75t_R`` (x2)
     - 2
     - 108.2
     - 56.5
   * - func
     - TT
     - ``clkbuf_u_traceback_u_bank0_u_ram/A``
     - 125.7
     - ``clkbuf_1_1__f_clk_regs``, ``BUFx12_ASAP7_75t_R`` (x12)
     - 19
     - 299.6
     - 45.6
   * - func
     - FF
     - ``clkbuf_u_traceback_u_bank0_u_ram/A``
     - 118.8
     - ``clkbuf_1_1__f_clk_regs``, ``BUFx12_ASAP7_75t_R`` (x12)
     - 19
     - 299.6
     - 40.8
   * - shift
     - SS
     - ``clkbuf_0_clk/A``
     - 154.6
     - port ``clk``, SDC driving cell ``BUFx2_ASAP7_75t_R`` (x2)
     - 2
     - 108.2
     - 56.5
   * - shift
     - TT
     - ``clkbuf_u_traceback_u_bank0_u_ram/A``
     - 125.7
     - ``clkbuf_1_1__f_clk_regs``, ``BUFx12_ASAP7_75t_R`` (x12)
     - 19
     - 299.6
     - 45.6
   * - shift
     - FF
     - ``clkbuf_u_traceback_u_bank0_u_ram/A``
     - 118.8
     - ``clkbuf_1_1__f_clk_regs``, ``BUFx12_ASAP7_75t_R`` (x12)
     - 19
     - 299.6
     - 40.8

The worst register clock pin at TT, 45.6 ps, is the figure of sign-off's
clock slew line in the run record Release 1.0 (45.629 ps, at most 60). The
slower pins are buffer inputs on the two nets at the top of the tree. All
figures are below the specification's general slew limit of 320 ps.

Why the root pins are slow
--------------------------

The two nets at the top of the tree were read in a separate OpenROAD
session with the SPEF that the run wrote for each corner:

.. list-table:: Root and trunk nets (func, extracted)
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Wire cap (fF)
     - Slew at driver, SS / TT / FF (ps)
     - Slew at far load, SS / TT / FF (ps)
   * - ``clk``
     - port ``clk`` at (0, 61), SDC driving cell ``BUFx2_ASAP7_75t_R``
     - ``delaybuf_18_clk`` at (11, 61), ``clkbuf_0_clk`` at (99, 57)
     - 15.1
     - 107.5 / 74.1 / 54.7
     - 154.6 / 108.9 / 86.9
   * - ``clknet_1_1__leaf_clk_regs``
     - ``clkbuf_1_1__f_clk_regs`` (``BUFx12``) at (103, 57)
     - 15 leaf ``BUFx8`` along the north and south edges, 4 decision-bank
       ``BUFx12`` on the east edge
     - 47.4
     - not read
     - 146.7 / 125.7 / 118.8

The ``clk`` net is driven by the cell that both SDCs give every input
(``set_driving_cell -lib_cell BUFx2_ASAP7_75t_R``). An x2 buffer driving
108 um of wire from the west edge to the root at the centre, with about
17 fF in all, gives 107.5 ps at the pin at SS, and the wire adds the rest
up to 154.6 ps at ``clkbuf_0_clk/A``. The figure therefore depends on the
SoC's clock driver as the SDC models it, not on a cell in the block. The
delay buffer near the pin sees 143.5 ps.

The first trunk net below the root is a single ``BUFx12`` at the centre
that drives 19 loads over 300 um of wire, from the north edge to the south
edge and out to the decision banks. Its slew is set mostly by the wire,
which is the same at every corner, so it falls only from 146.7 ps at SS to
118.8 ps at FF and is the worst pin at TT and FF. The farthest loads are the
clock buffers of banks 0 and 1 in the north-east corner, about 125 um from
the driver. Below this net each leaf buffer drives a short local net, so
the register clock pins stay at 56.5 ps or less.

The clock tree, the layout and the constraints were not changed. No limit
was chosen or applied here, so nothing was judged against these figures.

Negative runs
-------------

``clock_slew-negative`` appends ``set_max_transition 10 -clock_path
[all_clocks]`` to a copy of the functional SDC, and every corner failed:

.. code-block:: none

   clock_slew: FAIL, func at SS, 6297 clock-tree pins, worst 154.6 ps at clkbuf_0_clk/A, ..., 6228 over the 10 ps limit
   clock_slew: FAIL, func at TT, 6297 clock-tree pins, worst 125.7 ps at clkbuf_u_traceback_u_bank0_u_ram/A, ..., 6084 over the 10 ps limit
   clock_slew: FAIL, func at FF, 6297 clock-tree pins, worst 118.8 ps at clkbuf_u_traceback_u_bank0_u_ram/A, ..., 5929 over the 10 ps limit
   clock_slew-negative: PASS, the script failed a 10 ps clock-path limit

``clock_slew-unreadable-negative`` runs the script without a limit twice,
once on a database path that does not exist and once on a copy of the
functional SDC that ends in mid-command (``set_load 4 [get_ports``). Both
must end in FAIL with a non-zero status:

.. code-block:: none

   clock_slew: FAIL, no database build/scripts/clock_slew/unreadable/missing.odb
   clock_slew: FAIL, 6 mode and corner runs over the limit or not measured
   Error: clock_slew.tcl, 53 STA-0341
   clock_slew: FAIL, func at SS ended with status 1 and no summary, see build/scripts/clock_slew/unreadable/func.SS.log
   clock_slew: FAIL, 3 mode and corner runs over the limit or not measured
   clock_slew-unreadable-negative: PASS, the script failed without a database and on an unreadable SDC

Not run
-------

``make signoff`` and the other project scripts were not run. The
``reg_clk`` root reads 29.7 ps at the pin and 37.0 ps at
``clkbuf_0_reg_clk/A`` at SS, and no ``reg_clk`` pin is among the ten worst
tree pins at any corner. The slews at the decision
banks' own clock pins rest on the typical-only fakeram views and are
estimates. The buffer inputs in the tables do not depend on them.

Scan chains at TAPS 4
=====================

The chains were stitched on the TAPS 4 placement by ``make chains``
(``flow/scan_chains.tcl``), which reads ``3_place.odb`` and writes
``3_chains.odb``. Chain 0 holds the 86 ``reg_clk`` flops of the register port
and its synchronizers. The 4,793 ``clk`` flops are cut into seven bands of
equal count from south to north, and each band is stitched as a snake of
columns from west to east, so that it starts near the ``scan_in`` pins and
ends near the ``scan_out`` pins. Every synchronizer's first stage is put
right ahead of its second stage, so it drives nothing else and never ends a
chain.

.. list-table:: Chains on ``3_chains.odb``
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Wire between flops (um)
     - Last flop
   * - 0
     - ``reg_clk``
     - 86
     - 175
     - ``u_reg_port.reg_rdata[23]``
   * - 1
     - ``clk``
     - 685
     - 1,226
     - ``u_acs.group_metric_q[14]``
   * - 2
     - ``clk``
     - 685
     - 1,326
     - ``u_acs.decision[0]``
   * - 3
     - ``clk``
     - 684
     - 1,599
     - ``u_traceback.reorder_odd[43][1]``
   * - 4
     - ``clk``
     - 685
     - 1,459
     - ``u_traceback.reorder_odd[48][1]``
   * - 5
     - ``clk``
     - 685
     - 1,317
     - ``u_traceback.reorder_even[28][0]``
   * - 6
     - ``clk``
     - 684
     - 1,573
     - ``u_traceback.reorder_odd[31][1]``
   * - 7
     - ``clk``
     - 685
     - 1,407
     - ``u_bmu.branch_error[218]``

The wire figure is the sum of the Manhattan distances between neighbouring
flops, without the runs from the pins. The stage removed the 4,879 tie cells
that held the scan inputs low and the eight ties on ``scan_out``, and put a
``BUFx2`` at each ``scan_in`` pin. ``repair_design`` then buffered the long
scan nets.

.. code-block:: none

   scan_chains: 4793 clk flops, 86 reg_clk flops, 8 chains
   scan_chains: removed 4879 tie cells from scan inputs
   worst slack max -13.9
   tns max -150.1

.. list-table:: Timing at SS with ideal clocks
   :header-rows: 1

   * - Database
     - Setup WNS (ps)
     - Setup TNS (ps)
   * - ``3_place.odb``
     - +0.4
     - 0.0
   * - ``3_chains.odb``
     - -13.9
     - -150.1

The loss comes from the scan input loads on the outputs of flops on the
critical paths. Repair after the clock tree recovers it (see the clock tree
record). ``make check-floorplan`` traces every chain from its ``scan_in``
port and passed on ``3_chains.odb``, and ``make check-floorplan-negative``
still rejects a copy with one decision bank unmirrored. The early sign-off
run on ``3_chains.odb`` gave SIGNOFF PARTIAL with lock, placement,
constrained, exceptions and sdc passed.

Not checked: no shift simulation has run through the chains yet. In shift
mode OpenSTA leaves the flops behind clock gates unclocked, because the
gates' SE is held at 1, so the shift paths on those flops are timed only at
sign-off.

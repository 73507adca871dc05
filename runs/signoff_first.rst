First whole sign-off
====================

The first whole run of ``signoff run signoff/lakebed_det.toml`` on the routed
design of commit ``51edbb2`` (RTL of ``ff9ee1d``, ``TAPS`` = 4), followed by
the project's scripts on the same final database. It took about 11 minutes
with 12 cores. The verdict was SIGNOFF FAIL with 24 checks passed.

.. code-block:: none

   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 909 crossings with no [[crossing]] entry
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 70 pins over; worst u_passthru.rdb_out[135]$_DFF_P_/D 0.464 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.028375 ns, u_coef.older_raise[84]$_SDFF_PP0_/QN to u_coef.tap_inter0[27]$_DFF_P_/D; 29 of 10093 endpoints miss
           fail hold/shift/FF: -0.003489 ns, scan_in[0] to u_reg_port.request_wdata[0]$_DFF_P_/SI
   FAIL  exceptions   2 of 3 items passed
           fail reasons: 2 of 14 exceptions have no reason
   ERROR record       runs/signoff.csv has no row for lakebed_det
   PASS  drc, lvs, routing, gatesim, equiv, rtl, power, ir, clocks, constrained, sdc, ...

Diagnosis and fixes:

- The crossings had no entries yet. They were listed (resets, toggles, the
  channel reset flag, held request and read data), and the crossings check
  then passed on the same database.
- Two exceptions shared one comment block. Each now has its own comment, and
  the exceptions check passed.
- ``scan_in[0]`` and ``scan_out[0]`` serve the ``reg_clk`` chain, but the
  functional SDC timed them on ``clk``, so the flow never repaired hold on
  that path in shift mode. The functional SDC now times them on ``reg_clk``.
- The bus crossing's slew confirms review finding R10 for ``SDFHx2`` drivers
  without repeaters, and the coefficient unit lost 28 ps between the global
  route and extraction. Both go to the ECO stage on the routed database.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, func
     - -28.4 ps
   * - Hold slack at FF, func / shift
     - +1.9 ps / -3.5 ps
   * - Clock latency and skew (clk, SS)
     - 441 ps, 50 ps
   * - Port registers against the mean arrival
     - 25 ps
   * - Placed standard cells, utilization
     - 67,478, 56.5%
   * - Power of the workload (estimate)
     - 54.7 mW, 24.7 mW of it in the SRAMs
   * - Static IR drop (estimate)
     - 0.82% (5.7 mV)
   * - DRC, router markers
     - 0, 0
   * - SLVT share (script)
     - 18.6%
   * - Idle and half-load power at TT (script, estimate)
     - 5.2% and 55.0% of 29.56 mW

The IR drop is fed at the M7 supply pins, not at the SoC's M8 strap
crossings, because no ``power.sources`` were given; it is optimistic. The
scan shift script and the negative runs of the scripts were still running
when this record was written.

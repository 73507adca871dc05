Placement at TAPS 4
===================

The first placement of the full design at ``TAPS`` = 4, with the RTL of commit
``ff9ee1d`` (``make place TAPS=4``). It decided that the RTL needs no further
change for placed timing: the coefficient stage, which missed by 218 ps at
``TAPS`` = 6 with the LMS step shifted inside the stage, now meets, because
the older error is kept as its two shifted steps.

The run uses scan flops, the clock gates, 5% derates, the 10% SRAM derate and
32 ps of setup uncertainty at SS, with ideal clocks.

.. code-block:: none

   [INFO RSZ-0094] Found 113 endpoints with setup violations.
          0* |  ... |  -77.992 |    -2686.1 |    -2625.6 |    113 | u_bmu.branch_metric\[18\]$_DFF_P_/D
       final |  ... |    0.354 |    -2559.8 |        0.0 |      0 | u_bmu.branch_metric\[7\]$_DFF_P_/D
   worst slack max 0.4
   tns max 0.0
   place: 70669 cells without taps
   place: SLVT 12251 of 70663 standard cells (17.3%)

.. list-table::
   :header-rows: 1

   * - Figure
     - TAPS 6, earlier coefficient unit
     - TAPS 4, this run
   * - Synthesized cells
     - 85,492
     - 65,961
   * - Core (um)
     - 189.4 x 127.4
     - 174.7 x 114.5
   * - Worst setup slack at SS before repair (ps)
     - -368
     - -78
   * - Worst setup slack at SS after placement (ps)
     - -217.9
     - +0.4
   * - Total negative slack (ps)
     - -151,669
     - 0
   * - Placed cells without taps
     - 109,288
     - 70,669
   * - SLVT share
     - 17.2%
     - 17.3%

The remaining worst paths run from the sample register through the BMU into
the branch-metric register. Hold was not repaired and clocks are ideal, so
the figure leaves out skew and the clock tree's own repair. The scan inputs
were still tied (one tie cell for each flop) in this run, and the three reset
synchronizer inputs are reported as unconstrained endpoints although their
``set_max_delay`` bounds them. The ``signoff --early`` verdict for this
database was not run.

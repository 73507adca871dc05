Synthesis at TAPS 4, 5 and 6
============================

The detector was synthesized at each accepted number of taps per reader and
survivor, with the settings in the flow configuration: ORFS synthesis at the
slow corner (WC), RVT first with LVT and SLVT allowed, no adder map, ABC's
speed script, and DFFHQx4 barred so that every flop has a scan twin. The
three runs read the same copy of the RTL, and only ``TAPS`` differed
(``make synth TAPS=N BUILD=build/tapsN``).

.. list-table:: Synthesized netlist by TAPS, run of working tree (ORFS with
   OpenROAD 26Q2, Yosys 0.69, 24 December 2026)
   :header-rows: 1

   * - TAPS
     - All cells
     - Logic cells
     - Buffers and ties
     - Flops
     - Cell area (um2)
     - SLVT share
   * - 4
     - 66,728
     - 62,125
     - 4,603
     - 4,685
     - 10,615
     - 25.4%
   * - 5
     - 72,598
     - 67,547
     - 5,051
     - 5,038
     - 11,245
     - 24.8%
   * - 6
     - 80,728
     - 75,114
     - 5,614
     - 5,359
     - 12,151
     - 25.2%

All cells include the six SRAM macros and the 20 clock gates. Logic cells
leave out every ``BUF*`` and ``TIE*`` cell. Cell area includes the macros
(2,809 um2). The SLVT share is taken over standard cells.

Every setting lies above the planned 50,000 cells, and ``TAPS`` = 4 comes
nearest. Placement adds to these counts: one tap cell about every 25 um of
row, one tie cell for each flop's scan input until the chains are stitched,
a buffer on each switching port and the repair buffers. The placed figure at
``TAPS`` = 6 is in the placement record.

The SLVT share stays under the 28% limit at every setting, so the flow keeps
SLVT allowed in synthesis. Repair after placement can raise the share, and
the placed figure must be measured again.

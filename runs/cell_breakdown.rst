Cell breakdown at TAPS 4
========================

The signed-off block places 67,750 standard cells against the requirements'
early estimate of about 50,000. This record splits that figure, and the
65,955 cells of synthesis, by unit and by the class of cell that the flow
added, and compares each unit's flops with what its function needs.

The figures come from ``make cell_breakdown`` (``scripts/cell_breakdown.tcl``)
at commit ``1f419ce``, run on the signed-off build, whose ``1_synth.v`` and
``7_eco.odb`` are the files that sign-off's report lists as its inputs. The
script reads the synthesized netlist, the final database and the stage
databases between them, and writes its tables to
``build/scripts/cell_breakdown``. It took about a minute. It stops on any cell
that it cannot place in a unit or class, and ``make cell_breakdown-negative``
showed it stopping on a copy of the netlist with one register renamed out of
every unit.

.. code-block:: none

   cell_breakdown: final: 0 cells without function, 0 constant flops, 23 flops sharing a D net (see final_findings.txt)
   cell_breakdown: final: 67750 cells other than taps, fillers and macros
   cell_breakdown: final: 4879 scan flops take 355.7 um2 more than plain flops of the same drive and Vt
   cell_breakdown: PASS

   cell_breakdown: FAIL, cannot classify u_spare.best_valid$_SDFFE_PP0P_: no known unit prefix
   cell_breakdown-negative: PASS, the breakdown rejected a register of no unit

Counting
--------

Sign-off's placement check gives ``placed_cells`` 67,750 and
``cell_area_um2`` 8,436.73. The script gets both exactly when it counts every
instance of the final database other than the six macros, the 2,850 tap and
row-end cells (``TAPCELL_ASAP7_75t_R``, named ``TAP_*`` and
``PHY_EDGE_ROW_*``) and the 292,196 fillers (``FILLER*``, 8,159 um2). Taps and
fillers are therefore not in the placed figure. The synthesis figure is the
65,955 standard cells of ``1_synth.v``, also without the macros (2,809.0 um2).

Attribution rule
----------------

Flops, clock gates and macros keep their RTL names (``u_bmu.branch_metric[366]``),
so their unit is exact. A combinational cell takes the unit of the flops,
clock gates, macros and output ports in its fan-out, traced through
combinational cells up to the next register. Data pins count, clock pins
do not, and a cell whose fan-out reaches only scan pins (``SI``, ``SE``,
``scan_out``) is counted as scan. A cell whose fan-out reaches two or more
units takes the unit of the flops in its fan-in when they all belong to one
unit, which gives broadcast control (``load``, ``rst``) to the unit that
drives it. What is left is shared.

.. list-table:: Cells by rule
   :header-rows: 1

   * - Rule
     - Synthesis
     - Final
   * - Name (flops, clock gates, ties, clock tree)
     - 4,899
     - 5,584
   * - Fan-out in one unit
     - 59,481
     - 60,253
   * - Fan-in in one unit
     - 1,509 (2.3%)
     - 1,224 (1.8%)
   * - Shared
     - 58 (0.09%)
     - 30 (0.04%)
   * - Scan only
     - 8
     - 659

The rule places the save multiplexer (the best state's 80-bit set, written
in ``det_coef``) in ``det_seed``, which its fan-out reaches. About 2,200 of
the 2,772 cells of ``det_seed`` at synthesis are fed by the ACS's best state
and the coefficient sets. The reset inverter and the reset synchronizer go
to the top level (``lakebed_det``).

Cells by unit
-------------

.. list-table:: Standard cells by unit (macros aside)
   :header-rows: 1

   * - Unit
     - Cells, synthesis
     - Flops
     - Area (um2), synthesis
     - Cells, final
     - Area (um2), final
   * - ``det_input``
     - 230
     - 65
     - 33.9
     - 300
     - 45.5
   * - ``det_bmu``
     - 23,839
     - 1,280
     - 2,879.9
     - 24,093
     - 3,000.0
   * - ``det_acs``
     - 7,131
     - 478
     - 931.5
     - 7,271
     - 985.2
   * - ``det_coef``
     - 28,007
     - 2,240
     - 3,187.2
     - 27,217
     - 3,307.8
   * - ``det_traceback``
     - 2,744
     - 351
     - 316.2
     - 2,799
     - 350.0
   * - ``det_seed``
     - 2,772
     - 38
     - 261.1
     - 2,730
     - 265.6
   * - ``det_regs``
     - 364
     - 51
     - 42.9
     - 335
     - 44.5
   * - ``det_reg_port``
     - 212
     - 86
     - 34.3
     - 340
     - 51.6
   * - ``det_passthru``
     - 576
     - 288
     - 96.6
     - 1,273
     - 186.9
   * - ``lakebed_det`` (reset synchronizer and glue)
     - 13
     - 2
     - 1.3
     - 17
     - 2.0
   * - Scan only
     - 8
     - 0
     - 0.6
     - 659
     - 69.8
   * - Tie
     - 1
     - 0
     - 0.0
     - 0
     - 0.0
   * - Shared
     - 58
     - 0
     - 4.4
     - 30
     - 3.3
   * - Clock tree
     - 0
     - 0
     - 0.0
     - 686
     - 124.6
   * - Total
     - 65,955
     - 4,879
     - 7,790.0
     - 67,750
     - 8,436.7

Flop counts do not change from synthesis to the final database. The final
area of each unit includes its scan flops and the port, repair and hold
buffers in its fan-out. The 19 clock gates are counted in their units:
four in ``det_acs``, three each in ``det_input``, ``det_reg_port`` and
``det_traceback``, two each in ``det_regs`` and ``det_seed``, and one each in
``det_bmu`` and ``det_coef``. So are the six two-flop synchronizers, three in
``det_reg_port`` and two in ``det_regs``, while the one of ``rst_n`` is the
top level's.

``det_passthru`` grows most for its size. It gains 288 port buffers, 121
repair buffers and 288 hold buffers (``HB4xp67``), two on each path from
``rdb_in`` to stage one.

Cells by class
--------------

.. list-table:: Standard cells by class
   :header-rows: 1

   * - Class
     - Cells, synthesis
     - Area (um2), synthesis
     - Cells, final
     - Area (um2), final
   * - Flops (``DFFHQNx1``, then ``SDFH``)
     - 4,879
     - 1,422.7
     - 4,879
     - 1,780.7
   * - Clock gates (``ICGx1``)
     - 19
     - 5.0
     - 19
     - 5.0
   * - Logic (``_N_``, inverters aside)
     - 50,992
     - 5,774.7
     - 50,993
     - 5,775.9
   * - Inverters (``_N_``)
     - 5,193
     - 228.5
     - 5,192
     - 235.3
   * - Synthesis buffers (``_N_``, ``BUF*``)
     - 4,863
     - 358.6
     - 0
     - 0.0
   * - Ties (``TIE*``)
     - 1
     - 0.0
     - 0
     - 0.0
   * - Port buffers (``input*``, ``output*``)
     - 0
     - 0.0
     - 397
     - 28.9
   * - Repair buffers (``place*``, ``wire*``, ``rebuffer*``, ``split*``,
       ``load_slew*``, ``eco_split_*``)
     - 0
     - 0.0
     - 4,257
     - 349.0
   * - Repair clones (``clone*``)
     - 0
     - 0.0
     - 2
     - 0.2
   * - Hold buffers (``hold*``)
     - 0
     - 0.0
     - 665
     - 67.3
   * - Clock tree (``clkbuf_*``, ``clkload*``, ``delaybuf_*``)
     - 0
     - 0.0
     - 686
     - 124.6
   * - Scan: hold buffers on shift paths only
     - 0
     - 0.0
     - 480
     - 49.0
   * - Scan: repair buffers on ``scan_en`` and shift nets only
     - 0
     - 0.0
     - 162
     - 19.4
   * - Scan: ``scan_in_buffer_*``, ``eco_scan_in_*``, the ``scan_en``
       port buffer and the 8 ``scan_out`` buffers
     - 8
     - 0.6
     - 18
     - 1.5
   * - Total placed
     - 65,955
     - 7,790.0
     - 67,750
     - 8,436.7
   * - Taps and row ends (not placed cells)
     - 0
     - 0.0
     - 2,850
     - 83.1
   * - Fillers (not placed cells)
     - 0
     - 0.0
     - 292,196
     - 8,159.1

The scan flops take 355.7 um2 more than ``DFFHQN`` flops of the same drive
and Vt would, which is almost all of the flops' growth of 358.0 um2. With
the 660 cells added for scan (69.9 um2) scan costs 425.6 um2, 5.0% of the
final cell area. No decap is placed, and no tie cell is left.

Growth from synthesis
---------------------

The final database holds 1,795 cells and 646.7 um2 more than the netlist.
The stage databases show where they came from.

.. list-table:: Placed cells by stage (taps, fillers and macros aside)
   :header-rows: 1

   * - Database
     - Cells
     - Area (um2)
     - Change
   * - ``1_synth.v``
     - 65,955
     - 7,790.0
     -
   * - ``2_scan.odb``
     - 70,841
     - 8,361.5
     - scan flops, and one tie for each scan input (4,887 ties)
   * - ``3_place.odb``
     - 70,735
     - 8,394.1
     - 398 port buffers, and the placer's repair swaps the 4,863 synthesis
       buffers for 4,359 of its own
   * - ``3_chains.odb``
     - 65,874
     - 8,182.7
     - the ties go, 8 scan input buffers and 18 repair buffers come
   * - ``4_cts.odb``
     - 67,491
     - 8,402.2
     - 686 clock tree cells, 909 hold buffers, 22 repair buffers
   * - ``5_route.odb``
     - 67,585
     - 8,412.3
     - 74 hold buffers, 18 repair buffers, 2 clones
   * - ``7_eco.odb``
     - 67,750
     - 8,436.7
     - 162 hold buffers, 2 split buffers, 1 scan buffer

The clock tree (686 cells) and the hold buffers (1,145 cells, 480 of them on
shift paths) make up the growth. The hold repair of the clock tree stage
reports ``Inserted 259 hold buffers``, but ``4_cts.odb`` holds 909 cells
named ``hold*`` (888 ``HB4xp67`` and 21 ``BUFx2``) and ``3_chains.odb`` none,
so the counts here are taken from the databases. The later repairs report
74 and 162, as counted.

Of the 4,419 repair buffers, 4,280 are named ``place*`` and were added in
placement (4,285 in ``3_place.odb``). The 91 ``wire*`` and 2 ``load_slew*``
buffers come from the design repairs of placement, the scan chains and the
global route, the 44 ``rebuffer*`` from setup repair at the clock tree stage
(23) and the global route (21), and the 2 ``eco_split_*`` from the ECO. The
global route also added the 2 clones. The repair and port buffers (4,817, of
which 163 serve scan alone) nearly replace the synthesis buffers (4,863),
which timing-driven placement removed (``Removed Buffers 5105`` and
``Inserted Buffers 5389`` in its first repair in ``3_place.log``).

Flops against function
----------------------

The counts that the function needs are taken from the specification's
formats at ``TAPS`` = 4.

.. list-table:: Flops by unit
   :header-rows: 1

   * - Unit
     - Needed
     - Found
     - Difference
   * - ``det_coef``
     - sets 16 x 2 readers x 4 taps x 10 = 1,280, history 16 x 2 symbols x 2 = 64,
       errors q1 and q2 16 x 2 x 2 x 5 = 320, partial sums 16 x 2 x 12 = 384
       (below), 2,048 in all
     - 2,240
     - +192: q2 is held as its two shifted LMS steps (``older_raise`` 5 bits
       and ``older_lower`` 6 bits a reader), a timing choice explained in
       the run record Placement at TAPS 4
   * - ``det_bmu``
     - metrics 64 x 10 = 640, errors 64 x 2 x 5 = 640
     - 1,280
     - none
   * - ``det_acs``
     - path metrics 16 x 12 = 192, decisions 32 and their copy 32, survivor
       errors 16 x 2 x 5 = 160, best-state search 4 x 12 + 4 x 2 + 4 + 2 = 62
     - 478
     - none
   * - ``det_traceback``
     - reorder buffer 2 x 64 x 2 = 256, and pointers, counters and outputs
     - 351
     - 95 control flops, not derived one by one
   * - ``det_passthru``
     - 2 x 144 = 288
     - 288
     - none
   * - ``det_input``, ``det_regs``, ``det_reg_port``, ``det_seed``,
       ``lakebed_det``
     - registers and counters of the specification's sector sequence,
       register map and handshake
     - 65, 51, 86, 38, 2
     - every register has a role in the specification

No logic without function was found. The script found no cell without a
path of data pins to an output port or a macro, and no flop with a constant
or undriven ``D``, in either netlist. Two groups of flops share a ``D`` net
in synthesis. The 32 decision copies (``u_acs.decision_copy``) feed only the
coefficient selection and the originals only the traceback, so the selection
that steers every state's 80-bit set has flops of its own. The
specification did not state this duplicate, and the size statement in its
Floorplan section now does. The two first stages that synchronize
``reg_rst_n`` in the ``reg_clk`` and ``clk`` domains are both required,
since each domain needs its own synchronizer.

Partial sums
------------

A partial sum is the sum of the lag-1 and lag-2 main taps with fixed signs,
registered in the 13 bits of the expected-sample format. At ``TAPS`` = 4 both
terms lie in -512 to 511, so a sum lies in -1023 to 1024 and needs 12 bits.
The value 1024 occurs when both taps are -512 and both are subtracted (state
0). Bit 12 is then always equal to bit 11. Yosys ``sat`` on ``det_coef`` at
``TAPS`` = 4 proved this for all 32 sums, and found a counterexample for bit
11 against bit 10. It was run by hand on ``read_slang`` of ``det_coef.sv`` and
``det_clock_gate.sv`` with the clock gate cell removed, as ``sat -seq 2
-prove-skip 1``, so that the sums come from any register state.
Synthesis merged the two equal flops, so the netlist holds exactly 12 bits of
each sum (bits 0 to 10 of all 32 sums, and bit 11 or 12 of 16 each). The
13th bit of the format costs no flop at this setting.

Hierarchical cross-check
------------------------

``make cell_breakdown-hierarchy`` (``scripts/cell_breakdown_hierarchy.tcl``)
maps the flow's elaborated design (``1_1_yosys_canonicalize.rtlil`` of the
signed-off build) again with the hierarchy kept. It runs the flow's steps
without ``-flatten``: ``synth`` to ``fine`` and from ``fine``, ``dfflibmap``,
``abc`` with the flow's speed script, libraries, don't-use list, constraints
and ``-D 1066.6``, ``hilomap`` and ``insbuf``. It then sums Yosys ``stat`` by
unit and sets each unit against the flat breakdown. It took about three
minutes, and its negative run (``make cell_breakdown-hierarchy-negative``, a
flat breakdown without the ``det_acs`` row) failed as it must.

The same steps with ``-flatten``, run once by hand, gave 66,721 cells and
10,624.3 um2 with the macros, against the flow's 65,961 and 10,541.9, so they
follow the flow within about 1%. With the hierarchy kept they give 74,692
standard cells, 13% more than the flat netlist, because nothing is merged
across module ports and ``insbuf`` puts 5,636 buffers on module outputs.

.. list-table:: Cells by unit, flat rule against kept hierarchy
   :header-rows: 1

   * - Unit
     - Flat netlist, rule
     - Hierarchy
     - Flops, hierarchy
   * - ``det_input``
     - 230
     - 259
     - 65
   * - ``det_bmu``
     - 23,839
     - 26,881
     - 1,280
   * - ``det_acs``
     - 7,131
     - 10,811
     - 478
   * - ``det_coef``
     - 28,007
     - 32,082
     - 2,224
   * - ``det_traceback``
     - 2,744
     - 2,796
     - 351
   * - ``det_seed``
     - 2,772
     - 758
     - 38
   * - ``det_regs``
     - 364
     - 286
     - 51
   * - ``det_reg_port``
     - 212
     - 229
     - 86
   * - ``det_passthru``
     - 576
     - 576
     - 288
   * - Top level and shared
     - 80
     - 14
     - 2

``det_coef`` and ``det_seed`` together differ by 7% (30,779 against 32,840),
which is the save multiplexer that the rule moves. ``det_bmu`` differs by 13%
and ``det_acs`` by 52%. Mapped alone, the ACS has more ``NAND2``, ``AO21``
and ``AND2`` cells (708, 687 and 641, against 179, 219 and 126 in the flat
netlist's ACS) and fewer majority cells (667 ``MAJx2`` against 1,551), so
ABC built its adders differently. The flop counts agree but for ``det_coef``, where the
hierarchical run merged 16 more flops than the flat one.

Other findings
--------------

The ECO's hold buffer for the scan input of chain 0 is inserted on the ``SI``
net of ``u_reg_port.request_wdata[0]``, found by name. In the signed-off
build that net is the ``QN`` net of ``u_reg_port.request_address[9]``, the
head of chain 0, which also drives its functional load (``place13603``). The
buffer therefore sits on a shift path between two flops and in front of the
functional load, not after ``scan_in[0]`` as the ECO comment says. Sign-off
passes with it, and the rule counts it in ``det_reg_port``. It is a fault of
the ECO script (review finding R13). The edit was removed, and the ECO run
record, section Chain-0 buffer removed, gives the trial without it.

Release 1.1
-----------

``make cell_breakdown cell_breakdown-negative`` ran on the release 1.1
build of ``fb7c88c`` from a clean checkout of ``a5fafde`` on 26 December.
The breakdown of ``fd2f623`` and earlier stopped on
``cannot classify clk_entry_buf (BUFx12_ASAP7_75t_L)``, because the entry
buffers of release 1.1 were new names; ``a5fafde`` counts them in the clock
tree. Both targets then passed, and the synthesis tables equal those above,
since the netlist of release 1.1 is that of release 1.0 (65,955 cells).
The final database gave:

.. code-block:: none

   final by unit             cells   flops   area um2
   det_input                   277      65       43.5
   det_bmu                   24273    1280     3012.0
   det_acs                    7138     478      971.8
   det_coef                  27269    2240     3313.6
   det_traceback              2789     351      349.2
   det_seed                   2679      38      260.2
   det_regs                    335      51       44.6
   det_reg_port                335      86       51.6
   det_passthru               1097     288      169.8
   lakebed_det                  15       2        1.7
   scan                        521       0       54.1
   shared                       28       0        3.0
   clock tree                  694       0      126.5
   total                     67450    4879     8401.7

   final by class            cells   flops   area um2
   flop                       4879    4879     1780.7
   clock gate                   19       0        5.8
   logic                     50992       0     5775.2
   logic inverter             5193       0      235.3
   port buffer                 397       0       28.9
   repair buffer              4409       0      360.4
   hold buffer                 346       0       34.7
   clock tree                  694       0      126.5
   scan buffer                   8       0        0.6
   scan logic                    8       0        0.6
   scan repair buffer          165       0       18.1
   scan hold buffer            339       0       34.6
   tap                        2850       0       83.1
   filler                   293377       0     8194.2
   scan port buffer              1       0        0.2
   total                    363677    4879    16678.9

Against the build above, the block places 300 cells fewer (67,450). The
clock tree has 694 cells with the two entry buffers, 8 more than the 686 of
that build, and the hold buffers are 685 (346 functional and 339 on shift
paths), against 1,145 there.

Release 1.2
-----------

Release 1.2 changes the RTL of the register handshake (``det_reg_port`` and
``det_regs``). ``make cell_breakdown`` ran on the release 1.2 build of
``5730c07`` on 27 December, first from that checkout, where it stopped on
``cannot classify eco2_split_116257 (BUFx12f_ASAP7_75t_R)``, the first split
buffer of the second ECO round, and then from a clean checkout of
``64eb5b0``, which counts those buffers as repair buffers like the first
round's. There it passed, and ``make cell_breakdown-negative`` failed the
netlist with a register of no unit, as it must:

.. code-block:: none

   synthesis by unit         cells   flops   area um2
   det_input                   232      65       34.0
   det_bmu                   26046    1280     3130.3
   det_acs                    7122     478      933.9
   det_coef                  28544    2240     3250.5
   det_traceback              2760     351      316.2
   det_seed                   2772      38      260.7
   det_regs                    364      51       43.1
   det_reg_port                231      90       36.5
   det_passthru                576     288       96.6
   lakebed_det                  13       2        1.3
   scan                          8       0        0.6
   tie                           1       0        0.0
   shared                       55       0        4.1
   total                     68724    4883     8107.9

   final by unit             cells   flops   area um2
   det_input                   283      65       43.9
   det_bmu                   26873    1280     3293.7
   det_acs                    7140     478      977.1
   det_coef                  27665    2240     3367.4
   det_traceback              2786     351      347.9
   det_seed                   2687      38      259.3
   det_regs                    344      51       45.5
   det_reg_port                367      90       54.7
   det_passthru               1085     288      168.7
   lakebed_det                  10       2        1.3
   scan                        569       0       60.8
   shared                       24       0        2.2
   clock tree                  714       0      129.0
   total                     70547    4883     8751.6

   final by class            cells   flops   area um2
   flop                       4883    4883     1782.4
   clock gate                   19       0        5.8
   logic                     53678       0     6083.9
   logic inverter             5148       0      234.0
   port buffer                 397       0       28.9
   repair buffer              4793       0      391.3
   repair clone                  1       0        0.2
   hold buffer                 345       0       35.2
   clock tree                  714       0      129.0
   scan buffer                   8       0        0.6
   scan logic                    8       0        0.6
   scan repair buffer          186       0       22.2
   scan hold buffer            366       0       37.3
   tap                        2850       0       83.1
   filler                   281758       0     7844.2
   scan port buffer              1       0        0.2
   total                    355155    4883    16678.9

Synthesis gave 2,769 cells more than the netlist of releases 1.0 to 1.1
(68,724 against 65,955). The units whose RTL changed account for 19 of
them (``det_reg_port`` 231 against 212, with 4 more flops; ``det_regs`` 364
in both). Most of the rest is in ``det_bmu`` (26,046 against 23,839) and
``det_coef`` (28,544 against 28,007), whose RTL did not change: the netlist
is flat, and ABC maps it differently as a whole when a small part changes.
Which mapping choices moved was not traced. The final database holds 70,547
cells, 3,097 more than release 1.1, with 714 clock tree cells (694 there)
and 711 hold buffers (685 there).

Not checked
-----------

- Flops that hold a constant through their own feedback, and logic that is
  redundant inside a cone, were not searched for. The checks are structural,
  apart from the proof on the partial sums.
- The 95 control flops of ``det_traceback`` and the registers of the small
  units were compared with the specification by name, not bit by bit.
- Why ABC maps the ACS differently alone, and which 16 flops only the
  hierarchical run merged, were not traced.

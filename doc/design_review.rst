Lakebed-DET design review
=========================

The plan was reviewed against the requirements before design work, and again
later by reading the plan for reset and crossing cases. R13 was found in
the results of the flow. The revised clocking of release 1.1 (the entry
buffers, the tree and its transition limit) was reviewed the same way, with
only the specification and the revision in hand, and gave R14 to R19. Each row below is a fault that was shown with a
concrete case. The fix is the one in the
specification, and the last column names the bench run (``test=NAME``), the
flow check or the run record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - With four registers in the loop (expected sums, branch metrics,
       decisions and the coefficient store), symbol ``n`` used the sets after
       ``n - 4`` at full load instead of ``n - 3``.
     - The coefficient stage forms the partial expected sums of ``n + 1``
       from the sets it updates in the same advance. The loop holds three
       registers, and the stage is among the SLVT and LVT cones.
     - ``test=workload`` bit-exact against the model; placed timing at SS
       in the placement run record.
   * - R2
     - serious
     - Stages that advanced on their own symbol's valid gave a coefficient
       age of 2 at half load and 3 after one idle cycle, so the same samples
       decided differently.
     - The three loop stages advance together on the entering sample, and a
       stage that holds no symbol changes no state.
     - ``test=workload``, ``test=half`` and ``test=gaps`` give identical,
       bit-exact decisions.
   * - R3
     - serious
     - Decoding block ``b - 2`` while training over ``b - 1`` needed a start
       state that exists only after the last training read.
     - Per block period: write ``b``, train ``b - 1``, hold ``b - 2``, decode
       ``b - 3``. A symbol leaves with the write of the symbol 256 later.
     - Bit-exact decisions at every block boundary, and the exact latency
       checked in ``test=sector_ends``.
   * - R4
     - serious
     - A sector ending four symbols into a block left 132 symbols that a
       traceback from the best state yields newest first, more than the
       reorder buffer holds. With every unit on valid, the last sector of a
       read never left.
     - One backward pass from the best final state records the block
       boundary states, then the last blocks are decoded oldest first. The
       flush runs on its own enable, and the 512-cycle minimum gap covers
       it.
     - ``test=sector_ends`` (offsets 0, 1, 4 and 63, sectors of 40 and 200
       symbols, a last sector with no samples after it); ``test=gaps``
       (minimum gap, and a start inside it).
   * - R5
     - serious
     - The channel reset cleared the read data while its acknowledge
       crossed to ``reg_clk``, so ``reg_ack`` came with mixed bits.
     - The channel-side handshake registers are never cleared by the channel
       reset. Address and data are captured on the request edge.
     - ``test=reset_channel``: ``rst_n`` in each cycle of a register read
       and of a write, then an access in the first cycle after it.
   * - R6
     - serious
     - A synchronous reset held through a valid gap never reached registers
       behind clock gates enabled by valid alone.
     - Every clock gate's enable includes its domain's synchronized reset.
     - ``test=reset_channel`` (reset in a valid gap mid-sector); the
       four-state Icarus simulation after reset.
   * - R7
     - serious
     - A channel reset in mid-sector cleared the seed index, and the next
       sector end saved an unloaded set into seed 0.
     - An in-sector flag gates samples, the save and the flush. A sector end
       outside a sector sets END and saves nothing.
     - ``test=reset_channel``: reset mid-sector, then a sector end, and the
       seed store read back.
   * - R8
     - medium
     - With the sector start on the first sample, symbols 0 and 1 used the
       previous sector's sets.
     - The start leads the first sample by at least eight cycles. An earlier
       sample is dropped and sets LEAD.
     - ``test=lead``: back-to-back sectors with different seeds at the
       minimum lead, and one with samples inside the lead.
   * - R9
     - medium
     - Every fakeram pin is on one edge, so two seed banks back to back could
       not share a pin channel.
     - The seed banks face each other, the west one mirrored, across a
       channel of at least 10 um.
     - The floorplan check in CI (macro orientation and pin edges).
   * - R10
     - medium
     - The logic budget of 880 ps holds only with LVT flops, and an
       ``SDFHx1`` driving the 110 um bus crossing nears the slew limit.
     - The budget is 849 ps with RVT scan flops. Bus stage one uses
       ``SDFHx2`` or larger.
     - Placed timing at SS with scan flops in, in the placement run record.
       After extraction the bus nets reached 464 ps at SS, because the
       QN-only stage-one flops drive them through an ``INVx1``. The ECO stage
       sizes those inverters to ``INVx4``. The ``bus_slew`` script of
       ``make signoff`` reads the crossing nets at SS after extraction:
       197 ps at worst in the run record Sign-off on a clean checkout of
       509811e. Sign-off's electrical check holds every bus net to 320 ps.
   * - R11
     - serious
     - A seed write waits in the seed store behind a load. ``reg_rst_n``
       alone clears the captured address and data, and the write then lands
       at set 0 with data 0.
     - The register-port reset never clears the captured request while an
       access is outstanding. The access finishes, its acknowledge is
       dropped, and no new request is accepted until then.
     - ``test=reset_port``: ``reg_rst_n`` in each cycle of a transfer, with
       a seed write held behind a load.
   * - R12
     - serious
     - ``rst_n`` alone while a seed write is accepted or waiting: the write
       is either acknowledged without reaching the bank or never
       acknowledged.
     - The request stays pending in handshake registers that the channel
       reset does not clear. The access is carried out from its start after
       the reset and acknowledged only when done.
     - ``test=reset_channel``: ``rst_n`` in each cycle of a register write
       and read.

   * - R13
     - minor
     - The ECO stage's hold buffer for ``scan_in[0]`` was put on the
       ``SI`` net of ``request_wdata[0]``, found by name as the head of
       chain 0. With the chains stitched by location, that net is the
       functional output of ``request_address[9]``, so the buffer delayed a
       functional net.
     - The edit is removed. ``scan_in[0]`` has the flow's own hold buffer,
       and the ECO's second round repairs hold with a 12 ps margin.
     - The ECO run record, section Chain-0 buffer removed, and the cell
       breakdown's run record.

   * - R14
     - serious
     - The SRAM buffers hang on the ungated tree, whose nearest leaf to the
       south-east decision banks lies on the south band about 48 um away.
       Modelled at SS, the stub reaches 168 ps at the SRAM buffers and
       133 ps at the tapped leaf, over the 90 ps limit, and the stage-two
       port registers on that leaf move by 37 ps.
     - The SRAM buffers are hung on before the split step, so an SRAM branch
       that is slowed down is split like any other, and the tree stage reports
       the slew of every clock pin after the splits. The SRAM arrival against
       the mean is reported at each corner.
     - ``cts:`` report in the tree run record, section Release 1.1 tree;
       ``clock_slew`` at SS, TT and FF in both modes; ``clock_figures``.
   * - R15
     - medium
     - A split adds a stage to one subtree only. If a gated tree split and
       another did not, the units would differ by a whole stage (40 to
       48 ps), and removing delay buffers from the ungated chain can only
       move the ungated registers earlier.
     - No change. On this floorplan only the ungated tree splits (six nets),
       and its chain is trimmed after the splits. Skew and the port
       registers' spread are reported at the tree stage and checked by
       sign-off's port skew at SS.
     - Tree run record, section Release 1.1 tree; ``clock_figures``;
       sign-off ``clocks port_skew``.
   * - R16
     - medium
     - The revision placed every ``reg_clk`` register behind the three
       gates. A reset synchronizer behind a gate whose enable includes the
       synchronized reset would never leave the unknown state after power-up.
     - The text was wrong, not the design. The eight synchronizer flops of
       ``reg_clk`` (port reset, channel reset, acknowledge, clear) are
       ungated, and the specification says so.
     - ``make xcheck`` (four-state simulation after reset); the tree log,
       ``reg_clk_entry_regs`` with 8 sinks.
   * - R17
     - minor
     - The revision said no clock net drives more than about 60 um after the
       splits. A split keeps slew, not length, and the ungated branch and
       band nets still span 88 to 125 um without the double-spacing rule,
       while they clock the bus's port registers.
     - Every clock net whose pins span more than 60 um gets the builder's
       double-spacing rule (13 nets at the tree stage of the build of
       ``329c7a1``).
     - ``cts:`` lines naming each spaced net; ``clock_slew``.
   * - R18
     - minor
     - The ``reg_clk`` target of 200 ps could not be met by the revision's
       own stage figures (six cells at 40 to 48 ps give at least 235 ps).
     - The tree is LVT, whose stages take about 28 ps at SS. The target is
       180 ps, from six cells at that figure.
     - ``clock_figures`` at SS; release 1.1 record.
   * - R19
     - minor
     - The ``clk`` target of 400 ps priced the gate as a buffer and counted
       188 leaves for 2,240 flops in clusters of 12 (187). The stated stage
       figures gave 380 to 444 ps.
     - The target is restated from the LVT stage delays of the built tree
       (30 to 37 ps a stage, 27 ps for the gate, 25 ps of trunk, 5% for the
       routed wires): 350 ps at SS. The leaf count is corrected.
     - ``clock_figures`` at SS; release 1.1 record.

Found to hold: the 12-bit modulo comparison, the 32-bit decision word and the
bank accesses per cycle, the trellis indexing and the traceback step, the
inheritance of sets, the bus crossing's delay and port budgets, the register
crossings, the area at 53% and the pin counts. Static IR drop, the idle power
ratio and the SLVT share were not judged from the plan and are measured in the
flow. In the clocking revision, these cases were found to hold: the SoC's
driver at each clock pin (1.1 fF and a few um of wire), scan shift, the
transition at the SRAM clock pins, hold at FF with the lower insertion delay,
the path from ``scan_en`` into ``reg_clk`` under the crossing bound, the port
budgets against the mean arrival, and the transition limit's derivation.

Lakebed-DET specification
=========================

Lakebed-DET is the joint two-track Viterbi detector of the read channel. It is
one flat ASAP7 hard macro, ``lakebed_det``, clocked by ``clk`` at 937.5 MHz.
In every valid cycle it takes one 7-bit equalized sample from each of the two
readers of the head, and it decides one joint symbol, which is one bit for each
track. The trellis has 16 states. Each state keeps its own channel estimate,
inherits the estimate of its winning predecessor at every decision, and adapts
it by LMS on its own tentative decisions. Decisions leave in order, one joint
symbol per valid cycle, after a fixed traceback latency.

The block also carries the 144-bit read-data bus of the LDPC decoder from its
north edge to its south edge through exactly two pipeline stages on ``clk``,
and a request/acknowledge register port on ``reg_clk`` for configuration and
for the seed store.

The ports and registers are listed in the interface specification. This
document gives the formats, the algorithm bit for bit, the pipeline, the
sector sequence, the resets, the floorplan and the clocking. The reference
model in ``model/`` follows it exactly.

Number formats
--------------

All values are two's complement unless marked unsigned.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Format and range
   * - Sample ``y``
     - 7
     - integer, -64 to 63
   * - Coefficient (tap)
     - 10
     - 4 fraction bits, -32.0 to +31.9375 in sample units
   * - Expected sample ``E`` (sum of taps)
     - 13
     - in coefficient LSBs (1/16 sample), at most 6 x 512 in magnitude
   * - Branch error ``e``
     - 5
     - integer, saturated to -16 to 15
   * - Branch metric
     - 10
     - unsigned, sum of two squared errors, 0 to 512
   * - Path metric
     - 12
     - unsigned modulo 4096
   * - Decision
     - 2
     - index of the winning predecessor, per state
   * - Joint symbol
     - 2
     - bit 0 is track 0, bit 1 is track 1

A bit ``b`` of a track enters the channel as the level ``a = 2b - 1``, so a one
is +1 and a zero is -1.

Trellis
-------

The state at symbol ``n`` holds the last two joint symbols,
``s = 4 x(n) + x(n-1)``, so states are numbered 0 to 15. The four predecessors
of state ``s = 4u + v`` are the states ``p = 4v + w`` for ``w`` = 0 to 3, and
the branch from ``p`` to ``s`` carries the new symbol ``u``. A branch therefore
spans the three joint symbols ``(u, v, w) = (x(n), x(n-1), x(n-2))``, and there
are 64 branches. The decision of state ``s`` at symbol ``n`` is the ``w`` of
its winning predecessor.

Channel estimate
----------------

Reader ``r`` (0 or 1) reads track ``r`` as its main track and track ``1 - r``
as its intertrack neighbour. Its part of a coefficient set has three main
taps ``m_r[0..2]`` on lags 0 to 2 and ``TAPS - 3`` intertrack taps
``i_r[k]`` on lags 0 upwards. The expected sample of reader ``r`` on a branch
is

.. code-block:: none

   E_r = sum over k = 0..2        of m_r[k] * a_r(x(n-k))
       + sum over k = 0..TAPS-4   of i_r[k] * a_(1-r)(x(n-k))

.. list-table:: Tap split
   :header-rows: 1

   * - ``TAPS``
     - Main taps per reader
     - Intertrack taps per reader
     - Bits per set
   * - 4
     - lags 0, 1, 2
     - lag 0
     - 80
   * - 5
     - lags 0, 1, 2
     - lags 0, 1
     - 100
   * - 6
     - lags 0, 1, 2
     - lags 0, 1, 2
     - 120

The sizing parameter ``TAPS`` is 4. Synthesis at 4, 5 and 6 taps gave about
67,000, 73,000 and 81,000 cells, all above the planned 50,000, so the smallest
setting was taken (the synthesis record in ``runs/``). The ID register reports
it, and the RTL and the model elaborate at every setting.

Branch metrics
--------------

The branch metric of the branch from ``p`` to ``s`` at symbol ``n`` uses the
coefficient set held in state ``p``'s slot as it stood after the coefficient
update of symbol ``n - 3``. For symbols 0, 1 and 2 of a sector this is the
seed set. For each reader the branch error is

.. code-block:: none

   e_r = sat5( floor( (16 * y_r(n) - E_r) / 16 ) )

where ``sat5`` clamps to -16 and 15, and the branch metric is
``e_0 * e_0 + e_1 * e_1``. The same saturated errors drive the LMS update.

Add-compare-select
------------------

Each state adds the branch metrics of its four incoming branches to the path
metrics of their predecessors, modulo 4096, and keeps the smallest candidate.
Candidate ``a`` is smaller than ``b`` when ``(a - b) mod 4096`` is 2048 or
more. On equal candidates the smaller ``w`` wins. All path metrics are zero at
sector start.

The comparison is exact because every state reaches every other in two
symbols. Any two path metrics therefore differ by at most 2 x 512, and any two
candidates by at most 1024 + 512 = 1536, which is below 2048.

The decision word of a symbol holds the decision of state ``s`` in bits
``2s+1:2s``, 32 bits in all.

Survivor state and LMS
----------------------

Besides its coefficient set, each state ``s`` keeps the tentative history of
its survivor: the joint symbols ``x(n-2)`` and ``x(n-3)``, and the branch
errors ``q1 = e(n)`` and ``q2 = e(n-1)`` of both readers. At sector start the
histories and errors are zero and every set is the seed set.

At symbol ``n`` the state ``s`` with decision ``w`` and predecessor ``p`` takes
over ``p``'s survivor. Its new set is ``p``'s set after one LMS step that uses
the error of symbol ``n - 2``, which is ``q2`` of ``p``, and the symbols of
that symbol's branch on the survivor, ``x(n-2)``, ``x(n-3)`` and ``x(n-4)``.
Here ``x(n-2)`` is ``w``, and ``x(n-3)`` and ``x(n-4)`` are ``p``'s history.
For reader ``r``, with the step shift ``k`` from the CTRL register:

.. code-block:: none

   m_r[j] <- sat10( m_r[j] + floor( a_r(x(n-2-j))     * e_r / 2^k ) )
   i_r[j] <- sat10( i_r[j] + floor( a_(1-r)(x(n-2-j)) * e_r / 2^k ) )

``floor`` truncates toward minus infinity, and ``sat10`` clamps to -512 and
511. With LMS disabled the set is taken over unchanged. The state's history
becomes ``x(n-2) = w`` and ``x(n-3)`` from ``p``, and its errors become
``q1 = e(n)`` of the branch from ``p`` and ``q2 = q1`` of ``p``.

The step in sample units is ``2^-(k+4)``. The update uses decisions two
symbols behind the newest branch, which is the delay that the error path of
the pipeline below allows.

Note that truncation toward minus infinity biases every tap downwards,
because the error is a whole number of samples. At shift ``k`` a tap settles
about ``(2^k - 1) / 2`` samples below its best value, 1.5 samples (24 LSBs)
at ``k`` = 2, the reset value, and at ``k`` = 7 a tap drifts down by about
half an LSB per symbol whatever the signal. The model shows the effect (taps
27 LSBs low at ``k`` = 2 on the generated channel), and shifts above 4 suit
only short sectors with good seeds. The rounding rule is the requirements'
and is kept. Without usable signal, as in a blank sector or a dropout of a
few hundred symbols, the taps drift down at every ``k`` and the save stores
them, so after such a sector you must write its seed set again, or read such
sectors with LMS disabled, which saves the seed unchanged.

Pipeline
--------

The coefficient, branch-metric and add-compare-select stages form one loop.
They advance together on one enable, the advance, which is a valid sample
entering the BMU or, at sector end, a drain step. In the advance in which
sample ``n`` of a sector enters:

.. list-table::
   :header-rows: 1

   * - Stage
     - Works on
     - Registers written
   * - BMU
     - symbol ``n``: errors and branch metrics from ``y(n)`` and the
       expected-sample register
     - branch metrics and errors
   * - ACS
     - symbol ``n - 1``: path metrics, decisions, the survivor errors
     - path metrics, decisions
   * - Coefficient
     - symbol ``n - 2``: survivor sets and histories, then the partial
       expected sums of symbol ``n + 1``
     - coefficient sets, histories, expected-sample register

The expected-sample register of symbol ``n + 1`` is therefore formed from the
sets after symbol ``n - 2``, which is the age of three symbols that the branch
metrics use. A stage that holds no symbol in an advance changes no state, so
the age is the same at every valid pattern, and the same samples decide alike
at full load, at half load and with random gaps. Cycles without an advance
change no state of the loop and toggle none of its registers.

The lag-1 and lag-2 symbols of a branch are fixed by its source state, so the
coefficient stage sums those taps with constant signs into one 13-bit partial
sum per state and reader. The BMU adds the lag-0 taps of the source state,
read from the coefficient store, with the signs of ``u``. This keeps the
loop at three registers: the expected sums, the branch metrics and the
decisions.

Traceback
---------

Decision words are written to four banks of 256 words. Symbols are grouped in
blocks of 64, and a sector starts at a block boundary. Block ``b`` is written
to bank ``b mod 4``, at addresses ``64 ((b div 4) mod 4)`` onwards. The block
number continues from sector to sector.

A traceback step goes from state ``s`` at symbol ``n`` to
``4 (s mod 4) + d_s(n)`` at symbol ``n - 1`` and yields ``x(n) = s div 4``.

While block ``b`` is written, one decision word per advance, three other
banks work in step with it:

- one pointer trains backwards over block ``b - 1``, from state 0 at its last
  symbol,
- block ``b - 2`` is held with its chip enable low,
- the other pointer decodes block ``b - 3`` backwards, from the state that
  training over block ``b - 2`` reached in the previous block period, into one
  half of a 2 x 64-symbol reorder buffer,
- block ``b - 4`` leaves in order from the other half.

Symbol ``64k + j`` is thus decoded with a traceback depth of 64 to 128 and
leaves with the write of symbol ``64(k + 4) + j``. No bank sees two accesses
in one cycle.

Latency. The decision word of symbol ``i`` is registered in the advance of
sample ``i + 1`` and written to its bank in the next cycle. The decision of
symbol ``i`` is driven on ``dec_bits`` with ``dec_valid`` in the fourth cycle
after the cycle in which sample ``i + 257`` of the sector is presented with
``smp_valid``. That is a latency of 257 valid samples plus four cycles. The
decisions of the last 257 symbols of a sector leave in the sector-end
sequence.

Sector sequence
---------------

Sector start. ``smp_sector_start`` is a one-cycle strobe, and
``smp_seed_index`` is read with it. Outside a sector, and at least 512 cycles
after the cycle of the previous sector end, the start sets the in-sector flag,
copies the CTRL register for the sector, reads the seed set at the index, and
writes it into all 16 states and the expected-sample register. The path
metrics and the survivor histories are cleared. The load takes at most eight
cycles: the first valid sample of the sector must come at least eight cycles
after the start cycle. A valid sample earlier than that is dropped and sets
``LEAD`` in STATUS. A start inside a sector sets ``START``, and a start within
the 512-cycle gap sets ``GAP``. Either is ignored.

Samples. A cycle with ``smp_valid`` high inside a sector, after the lead, is
one symbol. Samples outside a sector are ignored.

Sector end. ``smp_sector_end`` is a one-cycle strobe. A sample presented with
it is the last of the sector. It clears the in-sector flag. Outside a sector it
sets ``END`` in STATUS and does nothing else. The block then runs on its own
enable, so the last sector of a read leaves without further samples:

1. Drain: two advances without a sample finish the ACS and coefficient stages
   of the last symbols.
2. The best final state is found: the smallest path metric by the modulo
   comparison of the ACS, lowest index on equal metrics.
3. Save: the best state's set is written back to the seed index of the sector.
4. Flush: blocks ``c - 3`` and earlier finish as above. For the last three
   blocks (``c`` being the last, holding ``r`` symbols) one backward pass from
   the best final state over blocks ``c`` and ``c - 1`` records the state at
   each block boundary, and then blocks ``c - 2``, ``c - 1`` and ``c`` are
   decoded oldest first from the recorded states, each into a free half of
   the reorder buffer.
5. ``dec_sector_end`` is high for one cycle after the last decision has left.

The flush takes at most ``(64 - r) + (r + 64) + 3 x 64 + r`` reads and
outputs, 384 cycles at ``r`` = 64. With the drain, the search, the save and
the output pipeline, ``dec_sector_end`` comes within 480 cycles of the sector
end cycle, which the 512-cycle gap covers. The sequence runs on its own
schedule, so for a given sector length ``dec_sector_end`` comes the same
number of cycles after the sector end, whatever the register port does, once
the seed load of the sector has finished. The interface specification,
section Sample stream, gives the delay of a sector that ends sooner.
A sector with no symbol saves its seed taps unchanged, with the bits above
them cleared, and gives ``dec_sector_end`` alone.

The decisions are equivalent to a traceback from state 0 over block ``k + 1``
for every block ``k`` up to ``c - 3``, and from the best final state for the
last three blocks. The model computes them that way.

Seed store
----------

Two banks of 256 x 64 bits hold 256 seed sets, indexed by head and zone. Bank 0
holds reader 0's taps and bank 1 reader 1's. In each word, tap ``t`` lies in
bits ``10t+9:10t``, main taps first (``t`` = 0 to 2), then the intertrack taps.
Bits above ``10 TAPS`` are kept as written by the register port, and a save
writes them as zero.

The register port reaches a set as four 32-bit words. A write is a
read-modify-write of the 64-bit bank word, and the banks have no write mask.
Register accesses wait while a load or a save is pending, and a load or save
waits only for a read-modify-write already started, which takes three cycles.
Where both are requested in one cycle the load or save goes first.

Registers and clock crossing
----------------------------

The register port runs on ``reg_clk``, asynchronous to ``clk``. An accepted
request is captured on the ``reg_clk`` edge, and its address, direction and
write data stay in the port's registers until the access has finished. The
request crosses to ``clk`` as a toggle through a two-flop synchronizer, and
the acknowledge returns as a toggle through another. Read data is held on the
channel side from the acknowledge toggle until the next request, so it is
stable for three ``reg_clk`` cycles before it is captured.

Configuration and status live in the ``clk`` domain. A write to CTRL is seen
at the next sector start. A status bit set in the cycle of a write-one-to-clear
stays set.

Resets
------

``rst_n`` resets the channel domain and ``reg_rst_n`` the register-port
domain. Both are active low, asynchronous at the pins, and synchronized in
their own domain by two flops. They then act synchronously, because the scan
flops have no asynchronous reset. Every clock gate's enable includes its
domain's synchronized reset, so a reset reaches gated registers in a valid
gap.

The reset term matters only where a register behind the gate has a reset
value. The path metrics and every register of the coefficient unit (sets,
partial sums, histories and errors) have none, so for their two gates the term
only clocks don't-care values through the reset. After a channel reset no
sector is open, and these registers are next read after the load of the next
accepted start, which writes all of them: samples count only from eight cycles
after the start, and the drain of a sector that ends inside its lead waits for
the load. Whatever they held before that load is never used, so the term in
those two enables changes nothing at the ports. It stays there so that every
gate follows the same rule.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - the detector, the in-sector flag, the sector sequence, the traceback,
       the decision outputs, CTRL and STATUS
     - the SRAM contents, the pass-through stages, and the handshake: an
       access accepted before or during the reset is kept pending and is
       carried out, from its start, once the channel domain leaves reset
   * - ``reg_rst_n`` alone
     - ``reg_ack``, ``reg_rdata`` and the port's own state
     - an access already accepted: it finishes on the channel side, its
       acknowledge is dropped, and no new request is accepted until it has
       finished
   * - both
     - everything above, and the handshake on both sides; an access in
       flight is abandoned
     - the SRAM contents, the pass-through stages

The port also synchronizes ``rst_n``, by two ``reg_clk`` flops, and accepts
no request while it sees the channel reset. Because a channel reset can clear
what an access did after the channel side has answered it, the port delivers
each acknowledge one ``reg_clk`` cycle after the toggle arrives and holds it
back while it sees ``rst_n`` low. Once it sees ``rst_n`` high again it
requests a held-back access once more, from the same captured request, and
acknowledges only the repeat. A fall of ``rst_n`` in the last two ``reg_clk``
cycles before ``reg_ack`` is seen too late, and the access then counts as
finished before the reset. The channel side serves no request until 16
``clk`` cycles after its reset has ended, so that no access served after the
reset is answered before the port has decided.

Only the channel side judges whether the two resets came together, from its
own synchronized copy of ``reg_rst_n``. It then clears its acknowledge toggle
and raises a flag that stays up until its 16-cycle hold ends. The port sees
the flag through two flops, clears its request toggle to match, and forgets
any access in flight. The two sides so clear the handshake together whatever
the spacing of the resets, and no access runs twice and no acknowledge comes
without a request.

The master holds ``reg_req`` until ``reg_ack``, so a request made during
either reset is accepted when it ends.

Each reset must be held low for at least 16 ``clk`` cycles and at least 4
``reg_clk`` cycles, which is 20 ns in ``func``. This covers the two-flop
synchronizer of the reset, one acting edge, and the two-flop synchronizers by
which each side sees the other's reset, so that both resets together always
clear the handshake.

Pass-through
------------

``rdb_out`` is ``rdb_in`` delayed by exactly two ``clk`` cycles. The two
stages of 144 flops have no reset and no clock gate. Stage one sits along the
north edge under ``rdb_in``, stage two along the south edge over ``rdb_out``,
and stage one drives the 110 um crossing with an ``SDFHx2`` or larger and no
repeaters in the centre.

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period at 937.5 MHz
     - 1066.6
   * - Setup uncertainty
     - 32
   * - RVT ``SDFHx1`` clock to output and setup with the scan mux
     - 105 + 33
   * - 5% derate on the data path
     - about 47
   * - Logic left with RVT flops (LVT flops)
     - 849 (876)

The ACS loop (12-bit add, modulo compare, select, fanout to 12 metric bits and
the decision flops) is planned at 600 ps. The coefficient stage (decision
fanout, the transposed wires, the four-way select of the updated sets and the
four-term partial sum) at about 745 ps in RVT, so it takes SLVT or LVT cells
on its cone. The BMU (four-term add, saturation, square and sum) at 700 ps.
The SRAM read is 218 ps plus the 10% derate on the typical-only view, so a
decision word feeds only the traceback state recursion.

Scan
----

Every flop is a scan flop (``SDFH``, which has an inverted output), swapped in
after synthesis. The chains are split by clock domain, about eight in all with
under 1,000 flops each, and none ends on a synchronizer's first stage. The
SRAMs are not scanned. ``scan_in`` and ``scan_out`` are eight bits wide, and
``scan_out`` is tied low in the RTL until the chains are stitched.

Clocking
--------

``clk`` enters on the west edge beside the samples and ``reg_clk`` at the
west end of the south edge with the register port. The channel registers are
gated in coarse groups, one ``det_clock_gate`` per unit and enable, whose
test enable is ``scan_en``. ``reg_clk`` clocks only the port's front end and
its synchronizers, behind three gates of its own.

Clock entry
~~~~~~~~~~~

Each clock pin drives exactly one cell, a ``BUFx12_ASAP7_75t_L`` that the
floorplan script places in the nearest free site inside the core and fixes
(``clk_entry_buf`` and ``reg_clk_entry_buf``). It is the root of its tree.
Your driver therefore sees the buffer's 1.1 fF input and a few um of wire,
and the slew at the pin no longer depends on the length of the trunk behind
it.

Trunk and tree
~~~~~~~~~~~~~~

The tree builder starts at the entry buffer's output. It builds one tree
over the 16 ``clk`` gates, one over the registers that no gate serves (the
two pass-through stages and the synchronizers), and one behind each gate.
Each gate is moved to the centre of the registers that it clocks and sized
to ``ICGx4_ASAP7_75t_L``, so that it drives the root of its subtree over a
short wire. The tree buffers are ``BUFx8`` and ``BUFx12``, and every cell of
the tree is LVT. Leaf clusters hold at most 12 flops within 20 um.

The ungated tree spans both pass-through bands, 112 um apart, and the
builder stops its H-tree at 15 sinks a branch, so one branch buffer would
drive leaves along both bands. After the builder, every clock net whose
slowest load is over the build target is split in two by location, each
half behind a ``BUFx12`` at its centre. All nets at the same depth of a
subtree are split together, so that the branches keep equal stage counts.
The builder balances the ungated tree against the gated ones with a chain of
delay buffers at its root, sized before the splits, and buffers are taken out
of that chain until the ungated registers arrive within half a buffer delay
of the mean.

Clock nets are routed on M4 to M7, clear of the cell pins on M2 and M3. The
builder puts twice the minimum spacing on the root net of each of the 23
trees, which includes the trunk from each entry buffer and every gate's
output, to halve their coupling. A split keeps the slew within the target but
not the length, and the branch and band nets of the ungated tree still span
up to 125 um and clock the bus's port registers, so every clock net whose pins
span more than 60 um (half-perimeter) gets the same rule.

The SRAM clock pins are taken off the builder's macro tree, which would clock
them ahead of the flops, and each gets a ``BUFx12`` beside the pin, driven
from the net ahead of the nearest leaf of the ungated tree. The SRAM buffers
are hung on before the splits, so a branch that they slow down is split like
any other.

``reg_clk`` has eight ungated registers, its port-reset, channel-reset,
acknowledge and clear synchronizers, on a branch of their own, and the other
82 behind its three gates.

Transition limit
~~~~~~~~~~~~~~~~

Both modes' SDC limit the transition at every pin of both trees to 90 ps
(``set_max_transition -clock_path``). A clock edge should not take more than
10% of the period (106.7 ps at 937.5 MHz). The flow does not analyse
crosstalk, and a coupled neighbour slows an edge on a long net, so the limit
keeps 16 ps, 15% of that figure, in hand. It binds at SS. The tree is built to
75 ps at SS on placement estimates, 15 ps under the limit, to leave room for
the routed wires. The register and SRAM clock pins keep 60 ps at TT, which
sign-off checks.

Insertion delay
~~~~~~~~~~~~~~~

The registers of a gated unit are reached through nine cells: the entry
buffer, the root and two levels of the gate tree, the gate, and the root,
two branch levels and a leaf of the unit's tree. The coefficient and BMU
trees, which hold 3,520 of the 4,879 flops, need all of them, because 2,240
flops in clusters of 12 make 187 leaves. At SS an LVT ``BUFx12`` stage with
its wire takes 30 to 37 ps, the gate 27 ps, and the 85 um from the entry
buffer to the root of the gate tree add about 25 ps, which gives about
330 ps. The routed wires add about 5% (476 against 450 ps on the RVT tree of
release 1.0.1), so the target for the mean insertion delay of ``clk`` at SS is
350 ps, against 476 ps before. The ungated registers are balanced to the same
mean. ``reg_clk`` reaches its gated registers through six cells (entry,
root, leaf, gate, root and leaf of the gated tree) at about 28 ps each, and
its target is 180 ps at SS.

Skew over the register clock pins is held at the tree stage to 59 ps at SS
on placement estimates, the figure of the release 1.0.1 tree there (85 ps
once extracted on its final layout), and the port registers to 30 ps or 5% of
the period about the mean. Since the port budgets are referenced to the mean
arrival (the ``at_mean_arrival`` reference in both SDC), a lower insertion
delay moves no port budget. It shortens the ``clk`` part of the path from
``scan_en`` into ``reg_clk``, which the flow times against the one-period bound
on the crossing, and it lowers the hold margin at FF only where a path's two
ends move by different amounts.

Floorplan
---------

The outline is 1.5:1 with its long sides north and south, sized at the first
synthesis at ``TAPS`` = 4 at 53% utilization of cell and macro area
(65,955 cells of 7,790.0 um2 and macros of 2,809.0 um2), and fixed at RTL freeze.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 181.170
     - 118.800
     - 21,523.0
   * - Core
     - 174.690
     - 114.480
     - 19,998.5

The RTL is frozen at commit ``ff9ee1d``. From then on every RTL change needs a
reason from a report, a review finding or a failing test, recorded in
``runs/``.
The datapath runs west to east: the sample input, the BMU and coefficient
slices, the ACS in the centre, and the traceback in the east.

- The 16 coefficient slices form a 4 x 4 array around the ACS. Slice
  ``(u, v)`` reads the slices ``(v, w)``, so rows by ``u`` and columns by
  ``v`` keep that transpose short.
- The four decision banks sit at the east edge in two pairs, one flush with
  the north-east corner and one with the south-east corner. One macro of each
  pair is mirrored so that both pin edges face a shared channel of at least
  10 um. The decision pins sit between the pairs.
- The two seed banks sit face to face in the north-west corner, flush with
  the north edge, the west one mirrored and flush with the west edge, with a
  shared channel of at least 10 um that opens to the south. The seed logic
  and the channel-side registers sit below them, the register port at the
  south-west corner by its pins.
- The bus pins span the middle of the north and south edges, clear of every
  macro. ``rdb_out[i]`` lies at the x of ``rdb_in[i]``, bit 0 westmost.
- Macro channels carry soft placement blockages, with room for about five
  hold buffers on each input.

The power grid has M1 and M2 follow-pin rails, M5 and M6 straps over the rows
and M7 straps with the supply pins. Signals stop at M7. The M7 straps are
0.544 um wide, one pair every 10.8 um, and run the full height of the die.

The SoC feeds the block from M8 straps that run east-west across the M7
straps. The block is signed off with one M8 strap of each net every 21.6 um,
VDD from y = 5.4 um and VSS from y = 16.2 um, fed at each crossing with an M7
strap of its net. The static drop at the workload's power must stay within
3% of the supply on each net, with 1.2 mW on each decision bank and 2 mW on
each seed bank. An SoC grid with fewer M8 straps over the block must be
checked again at integration.

Sizes and margins
-----------------

The planned size at ``TAPS`` = 4 is about 68,000 placed standard cells of
8,440 um2 and six macros of 2,809.0 um2 in the frozen core of 19,998.5 um2,
which they fill to 57% with the tap cells. The placed size follows from
the run record Cell breakdown at TAPS 4 (``make cell_breakdown`` on the
build of ``f881822``). Sign-off counts 67,750 placed cells of 8,436.7 um2
there, without the 2,850 tap cells, the fillers and the macros
(2,809.0 um2).

.. list-table:: Cells by unit, macros aside
   :header-rows: 1

   * - Unit
     - Flops
     - Cells at synthesis
     - Cells placed
     - Area placed (um2)
   * - ``det_coef``
     - 2,240
     - 28,007
     - 27,217
     - 3,307.8
   * - ``det_bmu``
     - 1,280
     - 23,839
     - 24,093
     - 3,000.0
   * - ``det_acs``
     - 478
     - 7,131
     - 7,271
     - 985.2
   * - ``det_traceback``
     - 351
     - 2,744
     - 2,799
     - 350.0
   * - ``det_seed``
     - 38
     - 2,772
     - 2,730
     - 265.6
   * - ``det_passthru``
     - 288
     - 576
     - 1,273
     - 186.9
   * - ``det_input``, ``det_regs``, ``det_reg_port`` and the top level
     - 204
     - 819
     - 992
     - 143.6
   * - Scan alone, shared cells and ties
     - 0
     - 67
     - 689
     - 73.1
   * - Clock tree
     - 0
     - 0
     - 686
     - 124.6
   * - Total
     - 4,879
     - 65,955
     - 67,750
     - 8,436.7

A cell outside the registers counts for the unit of the registers that it
drives, or for the unit that drives it where it drives several. The
requirements' early figure of about 50,000 cells lies below the three loop
units alone. Because every state keeps its own set, the coefficient unit
holds and updates 16 sets of 80 bits (1,280 flops) with their LMS steps and
partial sums, and the BMU forms 128 separate errors and squares, one for each
branch and reader. These two units hold 51,846 of the 65,955 synthesized
cells, and 58,977 with the ACS. From synthesis to the final database the
block gains 1,795 cells and 646.7 um2:

- The scan flops take 355.7 um2 more than plain flops, and 659 cells of
  69.8 um2 serve scan alone, 480 of them hold buffers on shift paths.
- The clock tree adds 686 cells (124.6 um2) and hold repair 665 buffers on
  functional paths (67.3 um2).
- The port and repair buffers of placement and the later stages (4,817)
  take the place of the 4,863 buffers of synthesis.

The core's 53% at the first synthesis is 57% in the final database, taps
included. The ACS registers each decision twice, once for the traceback and
once for the coefficient selection, which steers every state's 80-bit set from
flops of its own. The coefficient unit holds 192 flops above the
function's 2,048, because the older error of each state is kept as its two
shifted LMS steps to shorten the coefficient stage. The other flops hold the
sets, histories, metrics, decisions, reorder buffer and bus stages of this
specification, and the control of its sector sequence, traceback and
register port.

The margins kept against the limits are these. Hold is repaired with 12 ps
of margin in the ECO stage, because flat timing of a top that holds the
block can read hold inside it a few picoseconds worse. Setup is repaired with
5 to 10 ps of margin, which the rerouted nets may spend after extraction.
SLVT cells are kept for the ACS and BMU cones, and the ECO stage stops
swapping at 28% of the cells. The 43% of the core left free is filled,
and includes the channel blockages at the macros.

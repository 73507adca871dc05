Lakebed-DET interface
=====================

This is what you see at the ports and registers of ``lakebed_det``. The
algorithm, the pipeline and the sector sequence behind it are in the
Lakebed-DET specification.

Ports
-----

Every input is sampled on the rising edge of its clock, and every output is
driven from a register. An input presented in cycle ``t`` is sampled at the
rising edge that ends cycle ``t``, and an output driven in cycle ``t`` changes
at the rising edge that begins it. A cycle in the tables below is one ``clk``
cycle unless it says ``reg_clk``.

.. list-table:: Samples (west edge, ``clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``smp_valid``
     - in
     - 1
     - one joint sample in this cycle
   * - ``smp_data0``
     - in
     - 7
     - reader 0 sample, two's complement
   * - ``smp_data1``
     - in
     - 7
     - reader 1 sample, two's complement
   * - ``smp_sector_start``
     - in
     - 1
     - one-cycle strobe: a sector starts
   * - ``smp_sector_end``
     - in
     - 1
     - one-cycle strobe: the sector ends; a sample in the same cycle is its
       last
   * - ``smp_seed_index``
     - in
     - 8
     - seed set for the sector (head and zone), read with the start

.. list-table:: Decisions (east edge, ``clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``dec_valid``
     - out
     - 1
     - ``dec_bits`` holds one decided joint symbol
   * - ``dec_bits``
     - out
     - 2
     - bit 0 track 0, bit 1 track 1
   * - ``dec_sector_end``
     - out
     - 1
     - one-cycle strobe after the last decision of a sector, with
       ``dec_valid`` low

.. list-table:: Read-data bus (north in, south out, ``clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``rdb_in``
     - in
     - 144
     - LDPC read data
   * - ``rdb_out``
     - out
     - 144
     - ``rdb_in`` two cycles later

.. list-table:: Register port (south edge, west end, ``reg_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``reg_clk``
     - in
     - 1
     - 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - port reset, active low, asynchronous at the pin
   * - ``reg_req``
     - in
     - 1
     - request, held until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 11
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid with ``reg_ack``

.. list-table:: Clock, reset and scan
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``
     - in
     - 1
     - channel clock, 937.5 MHz
   * - ``rst_n``
     - in
     - 1
     - channel reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 8
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain outputs, low until the chains are stitched

Register port protocol
----------------------

A request is accepted at a rising edge of ``reg_clk`` at which ``reg_req`` is
high, ``reg_ack`` is low, the port is idle and the channel domain is out of
reset. ``reg_write``, ``reg_addr`` and ``reg_wdata`` are captured at that
edge. The master holds ``reg_req`` high until it sees ``reg_ack``, and it may
change the other inputs after the accepting edge.

``reg_ack`` is high for exactly one ``reg_clk`` cycle per accepted request.
For a read, ``reg_rdata`` carries the data in that cycle and keeps it until the
next acknowledge. For a write it is zero. The master drops ``reg_req`` in the
cycle after ``reg_ack``, or keeps it high to make its next request, which is
accepted at the first edge after the acknowledge cycle.

At the functional clock rates an access takes at most 10 ``reg_clk`` cycles
from acceptance to ``reg_ack``, plus any wait for the seed banks (a load or a
save, a few ``clk`` cycles each) and for a channel reset.

Register map
------------

Addresses are 32-bit words. Unlisted addresses read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x4C4244nn
     - bits 31:8 are 0x4C4244, bits 7:0 are ``TAPS``
   * - 0x001
     - CTRL
     - RW
     - 0x00000021
     - bit 0 LMS enable, bits 6:4 LMS step shift ``k`` (step
       ``2^-(k+4)``), other bits read zero
   * - 0x002
     - STATUS
     - RW1C
     - 0
     - sticky error bits and read-only state, below
   * - 0x400 to 0x7FF
     - SEED
     - RW
     - not reset
     - seed set ``(addr - 0x400) div 4``, word ``addr mod 4``

.. list-table:: STATUS
   :header-rows: 1

   * - Bit
     - Name
     - Set by
   * - 0
     - LEAD
     - a valid sample less than 8 cycles after a sector start (dropped)
   * - 1
     - GAP
     - a sector start less than 512 cycles after a sector end (ignored)
   * - 2
     - END
     - a sector end outside a sector (ignored)
   * - 3
     - START
     - a sector start inside a sector (ignored)
   * - 8
     - IN_SECTOR
     - read only: the in-sector flag
   * - 9
     - BUSY
     - read only: a sector-end sequence is running

Writing a one to bits 0 to 3 clears them. A bit that is set in the same cycle
as its clear stays set.

.. list-table:: Seed words of set ``n``
   :header-rows: 1

   * - Address
     - Contents
   * - 0x400 + 4n
     - bank 0 bits 31:0 (reader 0, taps 0 to 2 and bits 30, 31 of tap 3)
   * - 0x400 + 4n + 1
     - bank 0 bits 63:32
   * - 0x400 + 4n + 2
     - bank 1 bits 31:0 (reader 1)
   * - 0x400 + 4n + 3
     - bank 1 bits 63:32

Tap ``t`` lies in bits ``10t+9:10t`` of its bank word, so tap 3 straddles the
two register words of a bank.

Sample stream
-------------

Samples count within a sector from 0. The first valid sample must come at
least 8 cycles after the start, and the next start at least 512 cycles after
the sector end. Valid cycles may come in any pattern. The decisions are the
same for the same samples whatever the pattern.

Decision ``i`` of a sector is driven in the fourth cycle after the cycle in
which sample ``i + 257`` of that sector is presented. The last 257 decisions
of a sector leave after the sector end, in order and at most one per cycle,
followed by ``dec_sector_end``, all within 480 cycles of the sector-end
cycle. For a given sector length the delay to ``dec_sector_end`` is
always the same, except that a sector that ends before its seed load has
finished takes up to three cycles more, because its drain waits for the load.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Register write to a seed word and a sector-start load of that set
     - Handled in the order in which they reach the seed store. A write
       acknowledged before the start is presented is seen by the load. Where
       both arrive in one cycle the load goes first and sees the old word. A
       bank word is never half written, but a load between two of the four
       writes of a set sees some words new and some old.
   * - Register read or write of a seed word and a sector-end save of that
     - The save goes first where both arrive in one cycle. A read
       acknowledged after ``dec_sector_end`` returns the saved word.
   * - Register access while a load or save is pending
     - The access waits, and is carried out after it.
   * - Sector start against a running sector-end sequence
     - A start less than 512 cycles after the sector end is ignored and sets
       GAP. The sequence always finishes within that gap.
   * - Sector start inside a sector
     - Ignored, sets START.
   * - Sector end outside a sector
     - Ignored, sets END, and nothing is saved.
   * - Valid sample in the 8 cycles from a sector start, the start cycle
       included
     - Dropped, sets LEAD.
   * - Sector start and sector end in one cycle
     - Both are judged on the state before that cycle. Inside a sector the
       end closes it and the start sets START. Outside a sector the start
       opens one and the end sets END.
   * - Sector start exactly 511 or 512 cycles after a sector end
     - At 511 the start sets GAP and is ignored. At 512 it is accepted.
   * - Sector end before the seed load has finished
     - The drain waits for the load, and the sector saves and flushes as a
       sector with no symbols.
   * - Write to CTRL in mid-sector
     - Read back at once, used from the next sector start.
   * - Write one to clear a STATUS bit in the cycle it is set
     - The bit stays set.
   * - ``rst_n`` while an access is in flight or waiting for the banks
     - The access is kept and carried out from its start after the channel
       reset, then acknowledged. A configuration write made so lands after
       the reset has cleared CTRL.
   * - ``rst_n`` falling less than two ``reg_clk`` cycles before the edge at
       which ``reg_ack`` rises
     - The port sees the reset too late to hold the acknowledge back. The
       access counts as finished before the reset: it is acknowledged with
       its result from before the reset, and the reset then clears CTRL and
       STATUS.
   * - ``reg_rst_n`` while an access is in flight
     - The access finishes on the channel side. Its acknowledge is dropped,
       and the port accepts no request until it has finished.
   * - Both resets together, overlapping by the minimum length
     - The handshake is cleared on both sides, and an access in flight is
       abandoned. A seed word is written whole or not at all.
   * - ``rst_n`` falling while ``reg_rst_n`` is low, up to its rise
     - Taken as both resets where the channel side sees the two overlap, and
       otherwise as a port reset followed by a channel reset. Either way no
       ``reg_ack`` comes without a request, an access cut by the port reset is
       carried out at most once and not acknowledged, and CTRL is cleared.
   * - ``reg_rst_n`` falling within a few ns after ``rst_n`` has risen
     - The channel side may still see both resets, and then abandons the
       access in flight. Otherwise the access is carried out once. Its
       acknowledge is dropped either way, and it never runs twice.
   * - Register request during either reset, or in the first cycle after any
       reset ends
     - Held by the master and accepted once both domains are out of reset.

Resets
------

Each reset must be low for at least 16 ``clk`` cycles and 4 ``reg_clk``
cycles. The outcomes of the register handshake across resets, given under
Where requests meet, hold with ``clk`` at 937.5 MHz and ``reg_clk`` at
200 MHz. At power-up both resets must be low together for at least that
length, because each reset alone keeps the register handshake, whose state is
random until then. After ``rst_n`` rises, ``dec_valid``, ``dec_sector_end`` and
``dec_bits`` are low (``dec_bits`` keeps its last value while ``dec_valid`` is
low during operation), no sector is open, and a sector start is accepted from
the fourth rising ``clk`` edge after the rise. A start at an earlier edge may
be ignored, and it sets no status bit. After ``reg_rst_n`` rises, ``reg_ack`` and ``reg_rdata`` are
low. ``rdb_out`` follows ``rdb_in`` through resets.

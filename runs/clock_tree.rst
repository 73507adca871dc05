Clock tree at TAPS 4
====================

The tree was built on ``3_chains.odb`` by ``make cts`` (``flow/cts.tcl``)
with both corners loaded (SS and FF, the fakeram views in both). Three runs
decided the script.

SRAM clock pins
---------------

The SRAM clock pins are taken off ``clk`` before the tree is built. In the
first run they were then joined to the nearest leaf net of the ungated
register tree. Those leaves sit up to 68 um from the decision banks, and
with the 25 fF clock pin on them the latest bank was clocked at 602.5 ps at
SS, about 150 ps after the mean of the flops:

.. code-block:: none

          602.5 network latency u_traceback.u_bank2.u_ram/clk

Each SRAM now gets its own ``BUFx12`` beside the clock pin, driven from the
net ahead of the nearest leaf buffer. A ``BUFx4`` there still left the banks
50 to 70 ps late at SS. With the ``BUFx12`` they arrive 24 to 48 ps after
the mean of the flops.

scan_en into reg_clk
--------------------

The first run also reported -217 ps at SS on ``scan_en`` into the ``SE``
pins of the register port (``u_reg_port.u_gate_rdata.u_icg/SE``). The
``scan_en`` budget counts from the mean ``clk`` arrival, about 450 ps once
the tree is built, and that delay counts against the one-period bound on
the ``clk`` to ``reg_clk`` crossing. ``scan_en`` is held by case analysis in
both sign-off modes, so the path exists only in the flow, where the enable is
left free for hold repair on the shift paths. The stages after the tree now
drop it with ``set_false_path -from scan_en -to reg_clk`` when they read the
constraints.

Clustering
----------

The same tree was built with the default clustering and with clusters of at
most 12 flops within 20 um, and timed with the clock wires on M5.

.. list-table:: Register clock arrival at SS, before repair
   :header-rows: 1

   * - Clustering
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
   * - default
     - 474.7
     - 422.2
     - 512.9
     - 90.7
   * - 12 flops, 20 um
     - 451.4
     - 427.1
     - 483.9
     - 56.8

Result
------

.. code-block:: none

   cts: after the tree
   cts: setup WNS -87.8 ps, TNS -21513.9 ps at SS, hold WNS -54.4 ps at FF
   cts: after repair
   cts: setup WNS 1.0 ps, TNS 0.0 ps at SS, hold WNS 6.3 ps at FF
   cts: clk at ss, insertion delay 450.1 ps (mean), 424.8 to 483.6 ps, skew 58.9 ps, port registers within 33.6 ps of the mean
   cts: clk at ff, insertion delay 233.4 ps (mean), 218.0 to 255.8 ps, skew 37.8 ps, port registers within 22.4 ps of the mean
   cts: reg_clk at ss, insertion delay 192.0 ps (mean), 176.8 to 196.6 ps, skew 19.8 ps, port registers within 8.8 ps of the mean

.. list-table:: Timing, estimated from placement
   :header-rows: 1

   * - Database
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Area (um2)
   * - ``3_chains.odb``, ideal clocks
     - -13.9
     - -150.1
     - not timed
     - 11,280
   * - ``4_cts.odb``, before repair
     - -87.8
     - -21,513.9
     - -54.4
     - 11,280
   * - ``4_cts.odb``, after repair
     - +1.0
     - 0.0
     - +6.3
     - 11,286

The second run ended in its own report with ``invalid command name
"all_fanout"`` after the repair had finished, so it wrote no database. The
report now uses ``get_fanout`` and ``get_fanin``, and the third run wrote
``4_cts.odb`` with the figures above.

Open: the port registers sit up to 33.6 ps from the mean ``clk`` arrival at
SS, against 30 ps or 5% of the period at sign-off. The SRAM figures rest on
the typical-only fakeram views and are estimates. ``report_clock_skew``
measures against the clock gates, which arrive early by design, so the skew
above is taken over register clock pins only.

Release 1.1 tree
----------------

The tree stage was rebuilt for release 1.1 on ``3_chains.odb`` of a
development build, whose floorplan is that of ``c89ec03`` (entry buffers and
centred bus) with RVT entry buffers,
with the SDC's 90 ps clock-path limit and a build target of 75 ps at SS on
placement estimates. Each trial ran ``flow/cts.tcl`` with four threads on the
same database, with the options or steps below changed. All figures are from
the tree stage's own report, on placement estimates.

.. list-table:: Trials of the tree stage
   :header-rows: 1

   * - Trial
     - Pins over 75 ps (worst, ps)
     - Insertion delay at SS (ps)
     - Skew at SS (ps)
     - Port registers about the mean (ps)
   * - Entry buffers alone, tree options of release 1.0.1
     - 39 over 90 (277.4)
     - 485.4
     - 111.1
     - 55.1
   * - Gates moved to their registers, gate clusters within 40 um,
       buffers every 50 um of H-tree
     - 37 over 90 (167.4)
     - 474.2
     - 112.7
     - 69.4
   * - Nets over the target split
     - 0 (72.7)
     - 447.3
     - 109.3
     - 84.4
   * - Splits at equal depth, delay chain trimmed
     - 0 (72.1)
     - 444.6
     - 55.0
     - 32.9
   * - Gate tree in one cluster of 16 within 120 um
     - rejected
     - 
     - 
     - 
   * - LVT tree cells
     - 0 (72.8)
     - 356.9
     - 43.7
     - 26.2

With the entry buffers alone, the worst pins were the inputs of the
subtree roots behind the clock gates. The placer leaves an ``ICGx1`` where
its enable logic is, up to 60 um from the centre of its registers, and
``clkbuf_0_u_acs.copy_clk/A`` reached 277.4 ps. Moving each gate to the centre
of its registers and sizing it to ``ICGx4`` removed those. The next worst
were the SRAM buffers and the leaves of the ungated tree (167.4 ps): its 297
registers lie mostly in the two pass-through bands, 112 um apart, and the
builder stops its H-tree at 15 sinks a branch, so two branch buffers drove
13 to 20 leaves each across both bands. ``-sink_clustering_levels 2`` left the
tree unchanged, and clusters of 6 within 15 um still left 114.4 ps.

Splitting every clock net over the target in two by location brought every
pin within 75 ps, but the skew stayed at 109 ps. The ungated registers
arrived 48 ps after the mean, for two reasons. The builder had balanced the
ungated tree against the gated ones with six delay buffers at its root,
sized for the slow branch nets before the splits, and the first split rule
gave some band leaves two more stages than others. Splitting every net at
the depth of an over net, and taking delay buffers out of the root chain
while the ungated registers arrive more than half a buffer delay after the
mean, gave 55.0 ps of skew and 32.9 ps for the port registers.

A gate tree of one cluster (``-macro_clustering_size 16
-macro_clustering_max_diameter 120``) was tried to save a stage. Its nets ran
across the die, setup read -136.4 ps and -71.0 ns of TNS before repair, and
five delay buffers had to come out, so it was dropped.

The path to a coefficient register then had nine cells of 40 to 67 ps at
SS, about 420 ps in all. The same tree of LVT cells took each stage to 27 to
37 ps:

.. code-block:: none

   18.5   37.4   35.8   40.8 ^ clk_entry_buf/Y (BUFx12_ASAP7_75t_R)
   13.7   25.6   54.7   95.5 ^ clkbuf_0_clk_entry/Y (BUFx12_ASAP7_75t_L)
    5.8   15.5   31.5  127.0 ^ clkbuf_1_0__f_clk_entry/Y (BUFx12_ASAP7_75t_L)
    9.1   23.2   30.3  157.3 ^ clkbuf_leaf_1_clk_entry/Y (BUFx8_ASAP7_75t_L)
    2.9   15.3   26.8  184.1 ^ u_coef.u_coef_gate.u_icg/GCLK (ICGx4_ASAP7_75t_L)
   19.3   31.3   31.0  215.1 ^ clkbuf_0_u_coef.coef_clk/Y (BUFx12_ASAP7_75t_L)
   13.1   23.8   37.0  252.1 ^ clkbuf_2_1_0_u_coef.coef_clk/Y (BUFx12_ASAP7_75t_L)
   18.4   29.9   36.3  288.3 ^ clkbuf_4_6__f_u_coef.coef_clk/Y (BUFx12_ASAP7_75t_L)
    6.0   18.1   32.5  320.9 ^ clkbuf_leaf_43_u_coef.coef_clk/Y (BUFx8_ASAP7_75t_L)

(Early path at SS with the 0.95 derate: cap in fF, slew, delay and time in
ps. The entry buffer of that trial was still RVT.) The LVT tree is the one
built for release 1.1, with an LVT entry buffer as well.

The first version of the split step read the slews of the new branch nets
from before the split in some rounds and split down to single loads. A slew
query on one pin after a netlist change can return the slew from before it,
so the step now times the whole design after each round before it reads a
slew.

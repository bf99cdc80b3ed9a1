Integration notes
=================

Bilaspur-HTF sits in a strip of the chip between the link receiver column on
the west and the vertex engine on the east. This page is for the engineer who
places it.

Clocks
------

``clk`` is the core clock at 1,017.8 MHz, twice the accelerator RF. ``axi_clk``
must be ``clk`` divided by two outside the block, with each rising edge of
``axi_clk`` aligned with a rising edge of ``clk``. The block times the two as
synchronous clocks and has no synchronizer between them, so a phase error
between them eats into the paths that cross (the tightest is one core period).
Both trees should be balanced to the same insertion point at the block's
east edge. In scan shift both clocks run at 100 MHz.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low and may be asserted asynchronously.
Release may also be asynchronous, since each goes through a two-flop
synchronizer inside. Either may be asserted alone: the core reset clears the
tables, counters and windows, while an AXI reset leaves the core running. After
``rst_n`` the block clears its accumulators for 128 cycles and then needs
``CTRL.run`` and a ``win_start`` strobe before it takes hits.

Start-up
--------

1. Release both resets.
2. Load ``TABLE``, ``THRESHOLD``, ``BAND`` and ``MERGE`` while ``STATUS.idle``
   is 1.
3. Set ``CTRL.run``. The first ``win_start`` then opens its window.

To change the table later, clear ``CTRL.run``, wait for ``STATUS.idle`` (about
1,024 cycles), write, and set ``run`` again.

Pins
----

Hits and the window strobe enter at the middle of the west edge. Tracks,
AXI4-Lite, clocks, resets and ``scan_en`` are at the middle of the east edge,
and ``scan_in[i]`` and ``scan_out[i]`` sit on the east edge beside sector
``i``. The north and south edges carry no signals. Inputs are timed for a
``BUFx4_ASAP7_75t_R`` driver and outputs for a 10 fF load.

Scan
----

There are eight chains. Chain ``i`` runs through the top flops near sector
``i`` and then through the four chains of that sector. The scan flops have
inverting outputs, so a chain inverts the data an odd or even number of times
depending on its length; the chain lengths are reported with each build.

Power
-----

The partitions carry their supply pins on M6, and the top carries its straps
on M7 north to south. Half of the 2% static IR-drop budget is used inside the
block's top level and half inside each partition, so the chip grid must feed
the M7 straps with no more than the chip's own share of drop.

Hand-off views
--------------

Each level is handed over as a folder of views, one for each stepping.
``make handoff-a0`` builds ``build/handoff/A0/htf_sector/`` and
``build/handoff/A0/htf_top/`` from the finished layouts of the flow,
``make handoff-b1`` builds ``build/handoff/B1/`` from the B1 layouts, and
``make handoff`` builds both. The rules only read the finished databases and
never start a stage of the flow, so a level must be finished and streamed to
GDS first. A view is made again when the content of its inputs changes.
In the table, ``LEVEL`` stands for ``htf_sector`` or ``htf_top``.

.. list-table::
   :header-rows: 1

   * - file
     - content and use
   * - ``LEVEL.gds``
     - the final layout, copied from the level's GDS. The register files are
       empty cells in it, since the kit has no layout of them.
   * - ``LEVEL.lef``
     - the abstract for placing the block and routing above it: outline,
       signal pins, supply pins, and every layer that the block uses blocked
       over the whole outline
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - the timing model of the block as one cell at each corner of the kit
       (SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C), with its clock tree
       delays
   * - ``LEVEL.v``
     - the netlist for timing and simulation, without supplies, taps, end
       caps or fill
   * - ``LEVEL.pg.v``
     - the netlist with ``VDD`` and ``VSS`` on every cell, taps and fill
       included, for layout against schematic
   * - ``LEVEL.spef``
     - the parasitics of the routed wires
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of the functional and the scan shift mode
   * - ``MANIFEST``
     - the name, size and SHA-256 of every file above, and the database
       that they come from

The timing models are written from the functional SDC, each corner in a
session of its own. With several corners loaded, the fast model would take
the slow corner's clock-to-output and hide hold misses at the level above.
The SDC's ``set_driving_cell`` is left out, because the model would
otherwise count the driver of the clock port into every arc. ``scan_en`` is
left free, so that the scan arcs are in the model too. At the top its setup
arc is longer than a core period (about 1,030 ps at SS), because its tree
spans the whole strip and the layout gives it ten cycles of ``clk``. The
functional mode holds ``scan_en`` low and shift runs at 10 ns, so the arc
binds in neither mode. The top's models read each partition through the
partition's own views of the same stepping (``build/views`` for A0,
``build/views_b1`` for B1). The register files have a typical Liberty view
only, so the partition's models use it at every corner and their macro
timing is an estimate.

The platform's extraction rules have one RC corner, so there is one SPEF for
SS, TT and FF. The top's netlist and SPEF hold the partitions as cells. For
flat timing, read each partition's netlist and SPEF under its instance
(``read_spef -path u_sector0``, and so on).

The B1 SDCs (``LEVEL.b1.func.sdc``, ``LEVEL.b1.shift.sdc``) add the aging
guard band to the A0 ones, which they source by their path in the repository
(``constraints/LEVEL.func.sdc``). The B1 folders therefore hold the A0 SDCs
too. The B1 models are written from the B1 functional SDC, so their pins
carry its 90 ps transition limit. Every SDC sources the sign-off command's helper
``/opt/signoff/sdc.tcl``, which counts the port budgets from the mean clock
arrival at the registers, so that file (or a fixed ``-clock`` in place of
``at_mean_arrival``) is needed wherever the SDCs are read.

Before the manifest is written, the folder is read back in a layout session.
The netlist must link, every driven net must have parasitics in the SPEF,
the pins of the LEF and the Liberty must match the netlist's ports, and the
clock-to-output of every output must fall from SS to TT to FF. If any of
these fails, the folder is left without a manifest.

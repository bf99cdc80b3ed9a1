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

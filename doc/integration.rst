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

Every file is also a make target of its own. In the table, ``DIR`` stands
for the folder (``build/handoff/A0/htf_top``), ``LEVEL`` for ``htf_sector``
or ``htf_top``, ``MODE`` for ``func`` or ``shift`` and ``CORNER`` for ``SS``,
``TT`` or ``FF``. The kit's corners are SS 0.63 V 100 C, TT 0.70 V 25 C and
FF 0.77 V 0 C. A view is marked as an estimate where it rests on the
register files' typical Liberty, which is the only view of them that the kit
has.

.. list-table::
   :header-rows: 1

   * - file
     - content and use
     - make target
     - corner or mode
     - estimate
   * - ``LEVEL.gds``
     - the final layout, copied from the level's GDS. The register files are
       empty cells in it, since the kit has no layout of them.
     - ``DIR/LEVEL.gds``
     - any
     - no
   * - ``LEVEL.lef``
     - the abstract for placing the block and routing above it: outline,
       signal pins, supply pins, and every layer that the block uses blocked
       over the whole outline
     - ``DIR/LEVEL.lef``
     - any
     - no
   * - ``LEVEL_SS.lib``, ``LEVEL_FF.lib``
     - the timing model of the block as one cell, with its clock tree delays
     - ``DIR/LEVEL_SS.lib``, ``DIR/LEVEL_FF.lib``
     - SS, FF, functional mode with ``scan_en`` free
     - yes, since the register file arcs keep their typical delays
   * - ``LEVEL_TT.lib``
     - the same model at TT
     - ``DIR/LEVEL_TT.lib``
     - TT, as above
     - no
   * - ``LEVEL.v``
     - the netlist for timing and simulation, without supplies, taps, end
       caps or fill
     - ``DIR/LEVEL.v``
     - any
     - no
   * - ``LEVEL.pg.v``
     - the power netlist, with ``VDD`` and ``VSS`` on every cell and taps and
       fill included, for layout against schematic
     - ``DIR/LEVEL.pg.v`` (made with ``LEVEL.v``)
     - any
     - no
   * - ``LEVEL.spef``
     - the parasitics of the routed wires
     - ``DIR/LEVEL.spef``
     - the platform's one RC corner, used at SS, TT and FF
     - no
   * - ``LEVEL.MODE.CORNER.sdc`` (A0), ``LEVEL.b1.MODE.CORNER.sdc`` (B1)
     - the constraints, with the port delays written as numbers for that
       corner
     - ``DIR/LEVEL.func.SS.sdc`` and so on
     - one mode and one corner each, six files a level
     - no
   * - ``MANIFEST``
     - the name, size and SHA-256 of every file above, and the database
       that they come from
     - ``DIR/MANIFEST``, after every check below
     - any
     - no

No power figures are handed over. Any power that is worked out from these
views is an estimate too, because the register files' power is typical only.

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
timing at SS and FF is an estimate. The top's models at SS and FF take
those of the partition, and so are estimates as well.

The platform's extraction rules have one RC corner, so there is one SPEF for
SS, TT and FF. The top's netlist and SPEF hold the partitions as cells. For
flat timing, read each partition's netlist and SPEF under its instance
(``read_spef -path u_sector0``, and so on).

Constraints
~~~~~~~~~~~

The SDCs in the repository count every port budget from the register
nearest the mean clock arrival at the level's own registers, which the
sign-off command's helper picks once the tree is built, and the B1 SDCs
source the A0 ones. The timer takes that register's late arrival for a
``-max`` delay and its early arrival for a ``-min`` delay. At the top only
the top's own registers count, never those inside the partitions, since the
chip's logic meets the top's port registers (see the specification, section
Targets).

The handed-over SDCs stand alone and read in any SDC reader. Each is written
for one mode and one corner, in a layout session of its own on the final
database and its SPEF, with the whole SDC read (driving cells included). A
port delay is the budget plus (input) or minus (output) the reference
register's late arrival (for ``-max``) or early arrival (for ``-min``) at
that corner, counted from the clock's edge at its port, so the port slacks
are those of the sign-off. Registers inside macros (the register files, and
at the top the partitions) are not counted. For example, the A0 partition's
reference register at SS sees ``clk`` 269.06 ps (early) and 311.40 ps (late)
after its edge at the port, against a mean of 290.23 ps, so ``hb_*``, with
budgets of 500 ps (``-max``) and 0 ps (``-min``), get ``-max 811.40`` and
``-min 269.06``. Each file gives
its arrivals and its reference register at its head.

Clocks are propagated and no latency is set. The rest of the text is that
of the repository's SDC, comments included, and in B1 the aging guard band
follows the A0 constraints that it overrides.

Checks
~~~~~~

Before the manifest is written, the folder is read back in a layout session.
The netlist must link, every driven net must have parasitics in the SPEF,
the pins of the LEF and the Liberty must match the netlist's ports, and the
clock-to-output of every output must fall from SS to TT to FF.

Each SDC is then read in a plain OpenSTA session with the folder's netlist
and SPEF, the kit's Liberty of its corner and the register files' (at the
top, the partition's model from the partition's folder). Any message while
the SDC is read fails the check, as does a port without both a ``-min`` and
a ``-max`` delay. The clock ports need none, and neither do the top's
resets, which are bound by ``set_max_delay``. ``make handoff-sdc-trial``
shows the check refusing two broken copies of the A0 partition's functional
SDC at SS, one without the setup delay of the ``sts_*`` outputs and one with
a port name that matches nothing. The sessions' logs are in
``build/handoff/STEPPING/work/LEVEL/``.

If any of these checks fails, the folder is left without a manifest. Files
that are no longer handed over (such as the SDC copies of earlier builds)
are removed when the manifest is written.

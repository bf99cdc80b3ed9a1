Integration notes
=================

Bilaspur-HTF sits in a strip of the chip between the link receiver column on
the west and the vertex engine on the east. This page is for the engineer who
places it. The block is one hard macro, ``htf_top``, with eight instances of
the hardened partition ``htf_sector`` inside it, and is handed over in two
steppings, A0 and B1, with the same outline, pins and clock tree.

Outline and pins
----------------

The top is 200.772 x 1,111.050 um, tall north to south, and is placed in R0.
Its area is 223,068 um2 (``die_area_um2`` of the A0 top's sign-off run
``top_full``, release 1.0, commit e791bdc). It routes on M1 to M7 and blocks all of them over its
outline, so chip routing passes over it on M8 and above. The partitions
(162.2 x 133.9 um each) route on M1 to M6 inside it.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
   * - ``hit0_*``, ``hit1_*``, ``win_start``, ``win_tag*``
     - west, middle 40% of the edge
     - M4
   * - ``trk_*``, ``s_axi_*``, ``clk``, ``axi_clk``, ``rst_n``,
       ``axi_rst_n``, ``scan_en``
     - east, middle 40% of the edge
     - M4
   * - ``scan_in[i]``, ``scan_out[i]``
     - east, beside sector ``i``
     - M4
   * - ``VDD``, ``VSS``
     - straps over the whole height
     - M7

The north and south edges carry no signals. Inputs are timed for a
``BUFx4_ASAP7_75t_R`` driver and outputs for a 10 fF load. The exact pin
places are in the LEF.

Supplies
--------

``VDD`` and ``VSS`` are pins on the top's M7 straps, which run north to
south over the whole die, 0.544 um wide in pairs on a 10.8 um pitch, with a
pair over the middle of each partition. The chip must strap across them on
M8 and connect at every crossing. Inside, M7 feeds M6 of the top and the
partitions' own M6 pins, and M5, M2 and M1 below.

The static IR-drop budget of 2% per rail is shared out as 1% for the top's
own grid and 1% for each partition's, since the two drops add. The sign-off
measured each with ideal supplies at its own pins (figures in the README),
so the chip's grid must deliver the supply to the M7 pins with whatever drop
the chip allows on top of the block's 2%. These figures rest on the register
files' estimated power (2.0 mW for each 128x64 and 0.6 mW for each 32x46
macro) and are estimates.

Clocks
------

``clk`` is the core clock at 1,017.8 MHz (982.5 ps), twice the accelerator
RF. ``axi_clk`` must be ``clk`` divided by two outside the block (1,965 ps),
with each rising edge of ``axi_clk`` aligned with a rising edge of ``clk`` at
the block's ports. The block times the two as synchronous clocks and has no
synchronizer between them, so any offset between the two edges at the ports
eats into the paths that cross, the tightest of which has one core period.
The sign-off assumed no offset, plus 30 ps of setup and 5 ps (B1: 10 ps) of
hold uncertainty for jitter. Both clock ports are on the east edge and both
trees start there, so the chip should balance them to that point. In scan
shift both clocks run at 100 MHz with ``scan_en`` at 1.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low and may be asserted
asynchronously, for any length of time. Release may also be asynchronous,
since each goes through synchronizers inside. Either may be asserted alone:

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - ``hit0_ready``, ``hit1_ready`` and ``trk_valid`` go low
       asynchronously, in the cycle in which it falls. The tables,
       thresholds, counters, windows and the output FIFO are cleared. The
       AXI readies go low after the second or third ``axi_clk`` edge, and an
       access that needs the core waits until the release. After release
       each partition writes zero into both accumulator banks (128 cycles),
       and hits are taken again once ``CTRL.run`` is set and a ``win_start``
       arrives.
   * - ``axi_rst_n`` alone
     - every AXI output is low and an access in flight is abandoned without
       a response. The core keeps its tables and goes on finding tracks. The
       first access after release gets its own response.

The full rules, including the first cycle after each reset, are in the
interface description (section Resets).

Start-up
--------

1. Release both resets.
2. Load ``TABLE``, ``THRESHOLD``, ``BAND`` and ``MERGE`` while ``STATUS.idle``
   is 1.
3. Set ``CTRL.run``. The first ``win_start`` then opens its window.

To change the table later, clear ``CTRL.run``, wait for ``STATUS.idle`` (about
1,024 cycles), write, and set ``run`` again.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (max, min)
     - output delay (max, min)
   * - hits, ``win_*``, tracks
     - ``clk``
     - 390 ps, 0 ps
     - 390 ps, 0 ps
   * - AXI4-Lite
     - ``axi_clk``
     - 1,080 ps, 0 ps
     - 1,080 ps, 0 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 3 ns in ``shift``, 390 ps in ``func``; 0 ps
     - 3 ns in ``shift``, 390 ps in ``func``; 0 ps

The budgets count from the mean clock arrival at the top's own registers,
never from the registers inside the partitions, since every top port is
registered next to its pin and the chip's logic meets those registers. The
hand-off SDCs write this out as numbers for each corner (see Constraints
below). The resets are bound by ``set_max_delay`` into their synchronizers
and have no port budget.

Scan
----

There are eight chains, shifted by ``clk`` and ``axi_clk`` at 100 MHz with
``scan_en`` at 1. Chain ``i`` enters at ``scan_in[i]``, runs through the top
flops near sector ``i``, then through the four chains of that sector in
turn, and leaves at ``scan_out[i]``. Each partition holds 12,373 scan flops
in four chains of 3,093 or 3,094. The top adds 3,731 of its own to chains 2
to 5, so the chains are 12,373 to 13,878 flops long (chain 3 the longest,
with 13,779 in release 1.0).
The scan flops have inverting outputs, so a chain inverts the data an odd or
even number of times depending on its length. ``make checks`` reports each
chain's length and polarity and shifts a pattern through every chain of the
netlist. Clock gates are transparent in shift.

Stepping B1
-----------

B1 is A0 with an aging guard band: 10 ps of hold uncertainty instead of 5 ps
and a 90 ps transition limit instead of 120 ps, with the same setup target.
It is made by a timing ECO on the routed A0 databases, which adds hold
buffers and resizes cells (at most 4% of a level's cells, none moved by more
than 5 um). The netlist's function, the clock tree, the macro places, the
outline and every pin are those of A0, so the LEF and the pin list do not
change, and the B1 views differ from A0's only in the GDS, the netlists, the
parasitics and the timing.

Release 1.1
-----------

Release 1.1 gates clocks inside the block to cut its power: each register
file's two clock pins, the peak finder's pipeline, the scan word register
and some of the rescore's registers in every partition, and the output
FIFO's ring at the top. For the chip, the outline, every pin (place, layer
and size), the supply straps, the port budgets and the constraints that
carry them, the clock and reset behaviour at the ports and the relation of
the two steppings are those of release 1.0. The floorplan scripts hold the
outline and the pins to release 1.0's layout. The top's hand-off LEF of the
build at commit fee8bc6 was the same file as release 1.0's, byte for byte,
and the hand-off LEFs of the build at commit 15d6c2c place every signal pin
of both levels where release 1.0 placed it. What changes:

* The workload power falls from 845.3 mW to 306.7 mW at TT, and a
  partition's from 104.8 to 37.6 mW (build at commit 15d6c2c,
  ``runs/release_1_1.rst``). Like every power figure here, these rest on
  the register files' typical view and are estimates. The static IR drop
  falls with them (partition 0.93% to 0.45%, top 0.71% to 0.32%).
* The clock trees are new, so the mean clock arrival at the top's registers,
  which the hand-off SDCs give for each corner, moves from 379.80 ps to
  395.03 ps at FF (build at commit 15d6c2c). The port delays in those SDCs
  move with it, while the budgets themselves (390 ps and 1,080 ps) stay.
* The scan chains hold as many flops as before, but the top's own 3,731
  flops are stitched by place, so they now split 552, 1,505, 1,155 and 519
  over chains 2 to 5 (build at commit 15d6c2c). The chains are 12,373 to
  13,878 flops long, the longest being chain 3.
* In capture (``scan_en`` low), a gated register loads only when its enable
  is set. In shift every gate is open.

Not checked
-----------

* The register files have no layout and no transistor netlist in the kit.
  They are empty cells in the GDS, so DRC checks only spacing to their pins
  and LVS traces the metal to their pins, as black boxes.
* The register files have a typical Liberty view only. Their timing at SS
  and FF, every power figure and the IR drop are estimates.
* At the top, DRC runs on a sample of the die's 10 um windows (about a
  fifth) and LVS traces the metal and vias to every pin without extracting
  devices. The partitions are checked by their own runs.
* The kit has no antenna rules, so no antenna check was made.
* Power comes from a simulation without cell delays, so glitch power is
  left out.
* One RC extraction corner serves SS, TT and FF.
* The partition views that the top's layout and the top's sign-off read are
  written from the layout tool's own extraction of the partition, before
  the partition's sign-off has extracted it. Paths across the partition
  edge are therefore timed on the sign-off's parasitics only by the flat
  timing of the whole design, which reads every instance's own SPEF.

Hand-off views
--------------

Each level is handed over as a folder of views, one for each stepping.
``make handoff-a0`` builds ``build/handoff/A0/htf_sector/`` and
``build/handoff/A0/htf_top/`` from the finished layouts of the flow,
``make handoff-b1`` builds ``build/handoff/B1/`` from the B1 layouts, and
``make handoff`` builds both. The rules only read the finished databases and
never start a stage of the flow, so a level must be finished and streamed to
GDS first. The parasitics are taken from the level's whole sign-off run
(``build/signoff_runs/sector_full`` and ``top_full`` for A0,
``build/b1_signoff/LEVEL`` for B1), so that run must have extracted them. A
view is made again when the content of its inputs changes.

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
     - the parasitics of the routed wires, as the level's sign-off run
       extracted them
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
SS, TT and FF. The rule checks that the sign-off run's three files are equal
before it copies one. The timing models and the SDCs are written on the same
SPEF, so they time the block as its sign-off did. The layout tool's own
extraction of the same database differs from the sign-off's. On the B1 top
of the run at commit 96c6107 it gave 4% more capacitance in all, yet put
``clk`` 21 ps earlier at FF on average over the top's registers (358.8
against 380.2 ps), so views written from it moved every port delay of the
top by about that much (``runs/handoff_parasitics.rst``).

The top's netlist and SPEF hold the partitions as cells. For flat timing,
read each partition's netlist and SPEF under its instance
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
at the top the partitions) are not counted. For example, in the build of
release 1.1 at commit 15d6c2c the A0 partition's reference register at SS
sees ``clk`` 296.25 ps (early) and 342.49 ps (late) after its edge at the
port, against a mean of 319.37 ps, so ``hb_*``, with budgets of 500 ps
(``-max``) and 0 ps (``-min``), get ``-max 842.49`` and ``-min 296.25``
(release 1.0: ``-max 814.40`` and ``-min 272.10``). Each file gives its arrivals and its reference register at
its head.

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

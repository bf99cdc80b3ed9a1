Bilaspur-HTF specification
==========================

Bilaspur-HTF is the multi-turn Hough track finder of a drift-chamber Level-1
trigger. It takes the track segments of the chamber's nine superlayers (five
axial, four stereo) at two hits per cycle, sorts them into eight azimuth
sectors, votes them into a curvature, phi and dip accumulator in each sector,
and sends up to six tracks per 512-cycle window. Low-momentum tracks curl
through the chamber several times, so the second branch of such a looper is
merged with its first instead of leaving as a second track. The method follows
the Belle II CDC trigger (the talk "Belle II CDC trigger: neurotrigger and 3D
Hough", sections "Introduction - CDC Trigger" and "3D Finder Training").

The block is built in ASAP7 at 1,017.8 MHz as one top level, ``htf_top``,
which holds eight instances of one hardened partition, ``htf_sector``. The
ports, the hit and track words and the registers are in :doc:`interface`,
which is the part of this specification that a testbench is written from.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - sign-off configuration
     - planned cells
     - first synthesis
   * - partition
     - ``htf_sector``
     - ``u_sector0`` to ``u_sector7``
     - ``signoff/htf_sector.toml``
     - 26,000
     - 47,310
   * - top
     - ``htf_top``
     - one
     - ``signoff/htf_top.toml``
     - 17,000 of its own
     - about 17,900

The partition's first synthesis came out at 1.8 times its planned size, and
the RTL at freeze at 1.6 times (41,139 cells), mostly in the table
with its write enables, the peak finder's line buffers and pipeline (about
5,700 flops) and the rescore's table columns, so the outline follows the
synthesized size and not the plan's (see Floorplan). The whole block thus
places about 478,000 cells (eight partitions of 56,189 and 28,401 at the
top, taps and fill left out) rather than 225,000, and the locked cell limit of
the partition (52,000, twice the plan) is the bound that its synthesis keeps
to. Modes are ``func`` and ``shift`` at both levels. The B1 stepping gets its own
configurations (``htf_sector_b1``, ``htf_top_b1``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - SDC name
     - period
     - domain
   * - core
     - ``clk``
     - 982.5 ps (1,017.8 MHz)
     - everything except the AXI4-Lite slave
   * - AXI4-Lite
     - ``axi_clk``
     - 1,965 ps (508.9 MHz)
     - the AXI4-Lite slave at the top
   * - scan shift
     - ``clk`` and ``axi_clk``
     - 10 ns in mode ``shift``
     - every flop

The core clock is twice the accelerator RF, so windows lock to bunch
crossings. The AXI clock is the core clock divided by two outside the block.
It enters on its own port with its rising edges aligned to every other core
edge, so both clocks are timed together as synchronous clocks and every
crossing between them is a plain timed path with no synchronizer. The
partitions see only ``clk``.

Both resets are active low and asserted asynchronously. Each passes a reset
synchronizer at the top. The core reset then reaches the partitions through
registered stages as a synchronous reset, so every partition flop is a plain
scan flop (ASAP7 has no scan flop with an asynchronous reset). The hit
readies and ``trk_valid`` are gated by the synchronizer's output, which falls
at once with ``rst_n``, so no hit is taken in the cycle in which the reset
falls. What each reset does alone is listed in :doc:`interface`, section
Resets.

Targets
-------

The targets hold at SS, 0.63 V, 100 C with 5% OCV, and hold is also met at FF.

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B1
   * - setup uncertainty
     - 30 ps
     - 30 ps
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - maximum data transition
     - 120 ps
     - 90 ps
   * - hit and track port delays
     - 390 ps in and out
     - same
   * - AXI4-Lite port delays
     - 1,080 ps each way
     - same
   * - SLVT cells
     - at most 35%
     - same
   * - hold buffers
     - under 8% of cell area per level
     - same
   * - partition utilization
     - 54%
     - same
   * - channels between partitions
     - at most 10 um
     - same
   * - routing layers
     - partitions M1 to M6, top to M7
     - same
   * - static IR drop
     - 2% per rail in total, 1% per level
     - same

The limits that the sign-off command checks stand in the locked files
``signoff/htf_sector.limits.toml`` and ``signoff/htf_top.limits.toml``.

Port budgets count from the mean clock arrival at the level's own registers,
at each corner. At the top these are the top's registers alone, never the
registers inside the partitions. The reason is how the chip will time the
block. Integration reads the top's Liberty view or its netlist with the
hand-off SDC, and in both the outside logic meets the top's port registers,
since every top port is registered next to its pin and no partition register
lies on a top port path. The partitions' registers are clocked earlier than
the top's own (in the flat timing of B1 at FF, 361.0 ps after the clock port
on average over all registers against 380.2 ps over the top's own; see the
flat timing record in ``runs/``), so a mean over all registers would move
every top port budget by a gap that depends on the partitions' tree and not
on the ports. The flat timing of the whole design takes the same
reference as the top's sign-off, and the hand-off SDC writes it out as a
number for each corner.

Units and pipeline
------------------

Input stage and window timer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two skid buffers take up to two hits per cycle. Windows are 512 cycles apart
and are set by a timer. The timer is started by the link receiver's window
strobe ``win_start`` with its tag, which is locked to the bunch crossings, so
the window phase does not depend on when the first hit happens to arrive. Once
running, the timer is never moved. A later strobe that disagrees with it is
counted in ``SYNC_ERRORS``.

Each window keeps a fixed schedule, the same in all sectors:

.. list-table::
   :header-rows: 1

   * - cycle from the window's opening
     - event
   * - 0
     - intake opens, hits are voted as they arrive
   * - 576
     - vote deadline and intake close, the eight peak scans start
   * - 704
     - scans end, the bank is zero again, candidates go to the selector
   * - about 720 to 1,000
     - up to six accept, flag and rescore iterations, the last starting by 952
   * - 1,000
     - the hit-buffer half is released
   * - 1,024
     - the next window of the same parity opens

Each hit is routed by its own tag. A hit whose window is open goes to that
window's hit-buffer half, so the two streams may be skewed by up to 64 cycles
without a hit being taken as late. A hit of the next window holds its own
stream until that window opens. A hit of a window whose intake has closed is
dropped and counted as late, and any other tag is dropped and counted as an
error.

Distributor and hit bus
~~~~~~~~~~~~~~~~~~~~~~~

The distributor maps each hit to its home sector and, within the boundary
band ``B``, to the nearer neighbor sector (sector 7's neighbor is sector 0).
It drives a shared hit bus north and south along the west column with both
slots, a sector mask for each and the window events. Only the superlayer and
the phi bin travel (12 bits a slot). Every sector sees the bus through the
same number of register stages, so all eight run their windows in lock step.

Hit intake
~~~~~~~~~~

A sector takes the hits whose mask bit is its own, up to two per cycle, and
deals them round-robin to the four lanes' hit buffers. It keeps at most 64
hits per window (16 per lane) and counts the rest. A small write queue per
lane keeps both hits when two of one cycle meet on one lane, which can only
happen while two windows are open.

Vote lanes
~~~~~~~~~~

A lane takes its next hit from its hit buffer as soon as the last one is
done. An axial hit takes 16 vote slots, one for each curvature bin, and adds
its weight to all eight dip cells of one word. A stereo hit takes 32 slots,
one per curvature bin and turn branch, and adds to one dip cell per branch,
since the branch changes its z and so its phi.

The table holds, for each of the 9 superlayers and 16 curvature bins, a
signed 8-bit phi offset and a 3-bit weight. For the four stereo superlayers
it also holds the second branch's offset and weight and a 3-bit dip bin for
each branch, so that both branches' cells follow from the hit, the curvature
bin and the branch alone (the formula is in :doc:`interface`, section
Partition intake and vote). The table is 80 x 11 + 64 x 28 = 2,672 bits in
registers in each partition, against 1,584 bits for offsets and weights
alone.

A lane starts a hit only if its last slot falls before the vote deadline. A
hit is therefore never voted in part, and the rescore never subtracts a vote
that was not added. Hits that could not start are dropped and counted. The
table is trained so that no vote reaches beyond the neighbor that the
boundary band serves: an entry whose offset is larger than the band has
weight 0. This costs low-momentum curlers the votes of their outer hits, and
it is a limit of this design, not a fault.

Vote rate. A lane votes at least 16 hits per window (16 stereo hits take
512 slots, within the 576 cycles to the deadline), and about 22 with the
usual mix of five axial and four stereo superlayers (23.1 slots a hit on
average), which absorbs late arrivals. Four lanes thus meet the required 64
hits per sector per window. With two or three lanes a sector votes only 32 or
48 stereo hits, so ``N_LANES`` stays 4.

Accumulator
~~~~~~~~~~~

The accumulator is 16 curvature by 32 phi by 8 dip cells of 8 bits. A bank is
four 128x64 macros: macro ``m`` holds the curvature bins ``c`` with
``c mod 4 = m`` at word ``(c div 4) * 32 + phi``, and a word holds the eight
dip cells. Banks A and B alternate by window parity. In cycle ``t``, lane
``L`` uses macro ``(L + t) mod 4`` of its window's bank, so the four lanes
never meet on a macro, and each curvature row of a macro comes round once in
every four cycles for hits of 16 or 32 slots.

Each macro has its own read-modify-write datapath at its pins. The read
address is registered into the macro, the data returns 218 ps after the edge,
the saturating 8-bit adds run in the same cycle, and the result is written at
the next edge. When the next access to that macro is to the same word, the
last write is forwarded, which makes the one-cycle loop that the architecture
fixes.

After every core reset, each partition writes zero into all 128 words of both
banks (128 cycles), and the hit readies stay low until every partition has
finished. Without this, the first window in each bank would add its votes to
whatever the macros held at power-up, or to the votes of a window cut short by
the reset.

Peak finder
~~~~~~~~~~~

At the deadline the peak finder reads all four macros of the window's bank in
parallel for 128 cycles, one curvature group of four at one phi per cycle,
and writes zero behind itself. It finds local maxima with a separable 3x3x3
maximum filter, keeping a curvature row in a line buffer across group
boundaries. Ties are broken in scan order, so the plateau that an axial hit
leaves across eight dip cells, or a run of saturated cells, gives one maximum.
The four best maxima at or above the threshold are the candidates.

Track selector, flag and rescore
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The selector at the top keeps all 32 candidates, accepts the best one, merges
a looper's other branch, and broadcasts both to all eight sectors. Each sector
flags the hits on the road of either branch, in global phi, and subtracts
their votes from its candidates, clamped at zero. This repeats until six
tracks are accepted or no candidate is left above the threshold.

A looper's second branch is searched among the candidates of sectors
``s + 3`` to ``s + 5``, at the opposite curvature ``15 - c`` and half a turn
away in phi, each within one bin. Two straight tracks of opposite charge that
leave the centre back to back look the same (sector 1, phi 10, ``c = 7`` and
sector 5, phi 10, ``c = 8``), but they leave the chamber and never return.
The merge is therefore made only when both curvature bins lie beyond the
programmable limit ``MERGE`` at which a track turns back inside the chamber,
and all other pairs stay separate tracks.

Output and AXI4-Lite slave
~~~~~~~~~~~~~~~~~~~~~~~~~~

A FIFO of 16 tracks drives ``trk_*``. The selector starts a window only when
the FIFO has six free entries, so it never stops in the middle of one, and
otherwise discards the window and counts it. The AXI4-Lite slave runs on
``axi_clk`` and reaches the core-domain registers through plain timed paths.
Table and threshold writes are taken only while ``run`` has stopped intake and
the block is idle, because a change between a window's votes and its rescore
would subtract other weights than were added.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - plan
   * - sector vote rate
     - 64 hits per window
     - 4 lanes, at most 32 slots a hit, 16 hits a lane
   * - read-modify-write loop
     - 982.5 ps
     - 240 ps macro clock-to-output with the 10% derate of a typical-only
       view, 55 ps setup, 30 ps uncertainty, leaving about 650 ps for the
       forward mux, the 8-bit saturating add and the wires
   * - iteration
     - at most 48 cycles
     - broadcast 2, port registers 2, hit reads 18, rescore 3, candidate send
       4, top pipeline 2, selection 4, merge 2: about 37 cycles
   * - window schedule
     - 1,024 cycles to reuse a bank or hit-buffer half
     - deadline 576, scan 128, candidate load 16, six iterations of about 40
       (the last starting by 952), released at 1,000
   * - top wires
     - one cycle
     - every partition port is registered inside the partition, and a top
       bus longer than about 400 um gets a pipeline stage

The 32x46 and 128x64 macros have only a typical Liberty view, so every figure
that rests on them is an estimate.

Floorplan
---------

The die is a strip of about 5.5:1, tall north to south, between the link
receiver on the west and the vertex engine on the east. Hits enter mid-west,
and tracks and AXI4-Lite leave mid-east. The short edges carry no signals. The
partitions stack north to south, sector 0 at the north end and sector 7 at
the south end, all in R0. The azimuth ring thus folds onto a line: sector 7's
neighbor is sector 0 at the far end, each looper pair ``(s, s + 4)`` is half a
strip apart, and every broadcast reaches all eight. The selector sits at
mid-height, so no sector is more than half the strip away.

A 14 um west column holds the input stage, the distributor and the hit bus,
and an 18 um east column holds the selector, the output FIFO, the AXI slave,
the candidate and broadcast buses and the clock root. Columns are at least
14 um wide, because narrower rows beside a block get no taps. The channels
between partitions hold no cells but carry the top's east-west nets on M2, M4
and M6 (clock and reset branches to the west column, ``scan_en``, the scan
links and the distributor's status), and are at most 10 um wide.

Inside a partition, bank A's four macros sit along the north edge and bank
B's along the south edge, each as two facing pairs (MY on the left, R0 on the
right, pins inward) with a 15 um channel that holds both read-modify-write
datapaths. The four hit buffers stand at the west end of the middle band,
mirrored so that their pins face east, next to the hit-bus pins. The lanes
and the table sit in the middle band, the peak finder between the two banks,
and the candidate and rescore logic at the east edge. Every macro has a halo,
and its pin edge keeps room for hold buffers.

The partition outline is set from the trial synthesis, from the synthesized
area with scan plus an allowance for the clock tree, repair and hold buffers,
so that the placed partition is 54% utilized:

* standard cells 6,903 um2, plus 886 um2 for the scan flops, times 1.15 for
  the clock tree, repair and hold buffers: 8,957 um2;
* plus 2,656 um2 of macros, over 0.53 (54% less one point for the taps):
  21,911 um2;
* at the plan's shape of 124 : 102, a core of 163.0 x 134.5 um, and a
  partition of 165.1 x 136.6 um.

The strip then grows to keep about 5.5:1: a die of 203.7 x 1,132.7 um
(5.56 : 1) with channels of 5.03 um, a west column of 16.2 um and an east
column of 18.0 um.

The RTL at freeze synthesizes smaller than the trial netlist (41,139 cells
against 47,310), so the same rule gives the outline that is built and signed
off:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - notes
   * - ``htf_sector``
     - 162.2 x 133.9
     - 160.1 x 131.8
     - 54.0% utilized
   * - ``htf_top``
     - 200.8 x 1,111.0 (5.53 : 1)
     - 196.5 x 1,106.7
     - channels of 5.04 um, west column 16.2 um, east column 18.0 um

Partitions route on M1 to M6 with supply pins on M6. The top routes to M7,
which runs north to south over the partitions and carries its supply straps
and long buses, and its horizontal routing stays in the columns and channels.
The static IR-drop limit of 2% is shared out as 1% for each level, using
2.0 mW for each 128x64 and 0.6 mW for each 32x46 macro (18.4 mW of macro power
in each partition).

Test
----

Each partition has four scan chains, with flops swapped and stitched by script
after placement. At the top, chain ``i`` runs through the top flops near
sector ``i`` and then the four chains of sector ``i``. In ``shift``,
``scan_en`` is 1 and both clocks run at 100 MHz. Clock gates sit behind a
wrapper of the kit's ICG cell with its test enable on ``scan_en``.

The reference model is Python and writes the vectors that the SystemVerilog
testbench reads. The workload run offers every sector more than 64 hits in
every window, reads the status counters over AXI4-Lite, and prints
``FIGURE sector_hits_per_window N``, the fewest hits voted per window by any
sector over the steady windows. The requirement is 64.

Stepping B1
-----------

A0 is signed off first. Its netlist, clock tree, macro placement and
partition pins are then frozen, and B1 is made by a timing ECO on each
level's routed A0 database (``flow/eco/b1.tcl``, ``make b1``). The ECO reads
the B1 constraints, which are the A0 SDC of each mode with the hold
uncertainty raised to 10 ps and the transition limit lowered to 90 ps, and
repairs transitions and hold by resizing cells and adding buffers only. The
clock nets and every cell on them are held, unchanged cells are locked, and
new or resized cells may move at most 4 um across and 1 um up or down. Only
the nets whose pins or cells changed are routed again.

The partition is done first, and its B1 views feed the top's ECO, just as
the A0 views feed the A0 top. At the top, no buffer may stand in a channel,
so a channel net whose transition the ECO cannot repair is led through a
nearby channel with room, with new buffers at the channel's ends and a
repeater every 60 um in the columns.

Each stepping has its own sign-off configurations with the same locked
limits. The B1 ones add the 10 ps hold uncertainty to the clock entries, take
the 90 ps limit from the B1 SDC, and compare the layout with its A0 start
in a ``[frozen]`` table (ports, logic, clock tree, pins and outline). Their
equivalence checks prove the B1 netlist against the A0 synthesis and the
frozen RTL. ``scripts/eco_changes.py`` holds each level to the ECO's bounds:
at most 4% of the A0 standard cells added, resized, moved or removed, none
moved more than 5 um.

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

Both resets are active low and asserted asynchronously. Each passes reset
synchronizers at the top. The core reset reaches the partitions from a
two-flop synchronizer through registered stages as a synchronous reset, so
every partition flop is a plain scan flop (ASAP7 has no scan flop with an
asynchronous reset). A partition sees the reset three edges after the top,
and until then it may still send candidates and status words. The top's own
logic therefore has a synchronizer of eight flops, which releases it three
edges after the partitions' release, once their last words have passed the
candidate and status stages. The hit readies and ``trk_valid`` are gated by a
synchronizer next to the pins, whose output falls at once with ``rst_n``, so
no hit is taken in the cycle in which the reset falls. The AXI readies must
change only after an ``axi_clk`` edge, since ``rst_n`` is not the AXI
interface's reset. They are gated by the top's core reset through a
two-flop synchronizer on ``axi_clk`` without a clear, so they fall two or
three ``axi_clk`` edges after ``rst_n``, and a beat taken in those edges waits
in the slave until the core is released. The logic behind the AXI port is
that slave, which ``rst_n`` does not reset, so no port takes a transfer into
logic that is in reset. What each reset does alone is listed in
:doc:`interface`, section Resets.

Clock gating
~~~~~~~~~~~~

Most of the partition's power is clock power that does no work. The register
files' Liberty views charge 1.345 pJ on every edge of ``rclk`` and ``wclk``,
whatever the enables say, so a macro whose clocks run free costs 2.74 mW per
clock pin at 1,017.8 MHz even in a cycle in which it is neither read nor
written. Release 1.0 tied both macro clocks to ``clk``. The same holds, on a
smaller scale, for a register that reloads its own value. In the workload run
of release 1.0 (TT, ``runs/power_release_1_0.rst``) the twelve macros drew
65.8 mW of clock energy and the peak finder's registers 7.5 mW, although an
accumulator macro was read in 12 to 16% of the cycles, a hit buffer read in
16% and written in 2%, and the peak finder scanned in 21%.

Release 1.1 therefore gates these clocks. Every gate is the kit's ICG cell
behind the wrapper ``htf_clock_gate``, with its test enable on ``scan_en``, as
the table's gates in release 1.0. The enable of every gate is a register
output or a short function of register outputs of the same clock, settled in
the cycle that ends with the edge that it lets through, and the gate's latch holds it
through the high phase. No gate sits on a data path, and no register is
gated by anything other than an ICG cell behind the wrapper.

.. list-table::
   :header-rows: 1

   * - level and group
     - gates
     - enable, true in the cycle that ends with each edge that is passed
     - clocked
   * - partition, accumulator macro reads
     - 8
     - ``access_read`` of the macro's datapath (a register)
     - ``rclk`` of one 128x64 macro
   * - partition, accumulator macro writes
     - 8
     - ``write_enable`` of the macro's datapath (a register)
     - ``wclk`` of one 128x64 macro
   * - partition, hit buffer reads
     - 4
     - the lane's read enable (a rescore read, or the lane's fetch)
     - ``rclk`` of one 32x46 macro
   * - partition, hit buffer writes
     - 4
     - the lane's write from the intake (``write_valid``)
     - ``wclk`` of one 32x46 macro
   * - partition, scan word register
     - 1
     - the scan's second delay stage, one cycle ahead of ``scan_valid``
     - 263 flops that carry the scan word and its address
   * - partition, peak finder pipeline
     - 1
     - ``scan_valid`` or any of the stage valids 1 to 6
     - the data registers of stages 1 to 7, the line buffer and the held
       flags (about 5,500 flops)
   * - partition, rescore roads
     - 2
     - the pass step that loads road 0 (step 2) or road 1 (step 3)
     - the road base bins and their enables, 117 flops each
   * - partition, rescore candidates
     - 4
     - the initial step that loads candidate ``i`` (step ``i + 2``)
     - that candidate's target bins and weights, 143 flops each
   * - partition, rescore table column
     - 1
     - the rescore is busy (an initial step, a pass step or a pending pass)
     - the captured table column, 167 flops
   * - top, track FIFO ring
     - 15
     - a push while the ring is not full, with the write pointer at that
       entry
     - the 64 flops of one ring entry

A partition thus gets 33 new gates, the top 15. The gates open in these
cycles:

* An accumulator macro's read gate opens for the edge at which the access
  stage presents a vote slot, a scan read or nothing else that reads, and its
  write gate for the next edge, at which the new word is written. The clear
  after reset and the scan's zero writes open the write gate on every one of
  their 128 edges. A vote that meets a forwarded word still reads, as in
  release 1.0.
* A hit buffer's read gate opens for a rescore read (16 edges per broadcast)
  or a fetch of the lane's next hit, and its write gate for each hit that the
  intake deals to the lane.
* The scan word register is loaded at the 128 edges that take the words of a
  scan, and the peak finder pipeline runs from the edge that takes the first
  word into stage 1 to the edge that moves the last word into stage 7, 134
  edges in a row. The scan is never interrupted (the peak finder asserts
  it), so the line buffer and the held flags shift at every edge of the scan,
  exactly as in release 1.0.
* The rescore's road registers open for the one edge per broadcast that loads
  them, and a candidate's registers for the one edge after ``cand_valid``
  that loads its columns. The table column register runs while the rescore
  is busy.
* A FIFO ring entry opens for the push that writes it. In release 1.0 the
  free slot took the input word in every cycle and the push only moved the
  pointer.

Some registers now keep their value where in release 1.0 they reloaded.
Nothing that reaches a port, and nothing in the reference model, depends on
the value they keep:

* A macro's read data holds the last word read. In release 1.0 it did too,
  since a read with ``ren_in`` low left it unchanged.
* The scan word register and the peak finder's stages hold the last scan's
  words between scans. Each stage is read only while its valid bit, which
  stays on the free clock, is set.
* The line buffer and the held flags hold the last rows of the previous scan
  when the next scan starts. The first curvature group of a scan ignores row
  0 of its window (its maximum test is forced off, and row 1 is judged without
  it), so these values are never used, as the free-running values of release
  1.0 were not.
* A FIFO ring entry holds the last word pushed into it and is read only while
  the ring count covers it.

Registers with a synchronous reset stay on the free clock. The valid bits,
counters and state of every gated unit are among them, so a reset never
waits for an enable.

Groups that stay on the free clock are those that are busy whenever their
lanes vote, or sit in the read-modify-write loop: the vote lanes, the vote
pipes and the accumulator datapaths (2.4 mW together in the workload run).
A gate on the datapath's forward register or write stage would put an ICG's
delay into the one-cycle loop. The track selector at the top (1.8 mW) updates
its candidates in every iteration and is left free too.

In ``shift``, ``scan_en`` opens every gate, so every flop shifts and both
clock pins of each macro run. In capture (``scan_en`` low), each gate follows
its enable as in ``func``.

**Timing of the enables.** The accumulator's gates take their enables
straight from registers, so no enable joins the one-cycle loop, which runs
from ``rclk`` through the macro's 218 ps, the forward select and the adds to
``wdata`` at the next ``wclk`` edge. The peak finder's enable is a seven-input OR of
registers. The hit buffers' read enable is the one that reached ``ren_in`` in
release 1.0, and it is the longest: the lane decides its fetch late in the
cycle, from the start-ok flags of the window's half and the prefetched hit's
kind, about six levels after the registers. The gate checks it at its own
clock pin, which is a gate delay earlier than the macro pin was, so this path
is the one to watch, and its slack is given in each run record. If it runs
short, the gate takes a looser enable made of registers only (a rescore read,
or a fetch that is pending and not held), while ``ren_in`` keeps the exact
one, since an extra edge with ``ren_in`` low leaves the macro unchanged.

**Clock tree.** Each macro gets two gates, one for ``rclk`` and one for
``wclk``, placed at the macro's pin edge where release 1.0 had the macro's own
leaf buffer. The gates are kept off the clock while the tree is built, and
then hung on the free net of the tree, driven from within 40 um, whose
arrival brings the macro's clock pins nearest to the flops' mean latency plus
15 ps at SS. A net takes two macro gates at most, and a gate whose clock
edge is still slower than 80 ps by the layout tool's estimate gets a buffer
of its own, since B1 allows 90 ps and its ECO may not touch a clock cell. The layout sizes them to ``ICGx8DC``: the wrapper's ``ICGx1``
took 200 ps to drive a macro pin, and an ``ICGx3`` took 95 ps and left a
135 ps edge at the pin, over the 120 ps limit. A gate still takes longer
than a free branch's last stage, so one on a leaf net clocked its macro
well after the flops. The macro clock pins end up from 10 ps before to
80 ps after the free registers' mean, 26 ps after it on average, against 7
to 23 ps after it in release 1.0. Because ``rclk`` and ``wclk`` of a macro see the same
gate type and place, the macro-to-macro part of the loop keeps its slack, and
the loop's path into the forward register gives up the difference. The
macros' inputs gain as much setup and need as much more hold, which the hold
buffers at the pin edge take.

The group gates (scan word, peak finder, rescore and FIFO) are placed by the
placer at their groups, and the tree builder builds a subtree under each and
balances the branches behind the gates against the rest of the tree. The
peak finder's critical paths (``pair_left`` to ``s5_score``, ``s1_scan`` and
``line_cell`` to ``s2_dip_max``, at 30 to 40 ps of slack in release 1.0) run
inside its one gated group, so they see one subtree. The targets at SS are
30 ps of skew inside each gated group, every gated register within the free
registers' latency range plus 40 ps, and setup and hold met on every path
between a gated and a free group after repair. The run record of each level
gives the gates' count, the latency and skew of each group at SS from the
layout scripts, and the worst path through a gate's enable.

**Expected saving.** Release 1.0's 104.8 mW in the workload run at TT
(``runs/power_release_1_0.rst``) is 84.2 mW of register files (65.8 mW of
clock-pin energy and the fixed 18.4 mW), 12.2 mW of registers, 5.7 mW of clock
tree, 1.1 mW of logic and 1.6 mW of leakage. With the run's duty cycles and
2.74 mW per macro clock pin at full rate, the accumulator macros' clock
energy falls from 43.8 to about 6.3 mW (5.4 to 7.2 mW over the spread of the
eight macros) and the hit buffers' from 21.9 to 1.9 mW. The peak finder's
registers fall from 7.5 mW to about 1.9 mW (21% of the cycles, plus the gate
and the flops' data-pin energy), and its share of the clock tree stops with
them (about 1.5 of the tree's 5.7 mW). The rescore's gated registers save about
1 mW, and the 33 gates' own clock pins cost under 0.5 mW. A partition should
thus draw about 39 mW, against 104.8 mW, and the top about 320 mW (eight
partitions and 6.9 mW of its own, of which the FIFO ring's 1.2 mW mostly
goes), against 845.3 mW. The macro figures rest on the typical-only views and
stay estimates. The sign-off runs measured 37.6 mW and 306.7 mW
(``runs/release_1_1.rst``).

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

Each macro's ``rclk`` and ``wclk`` pass a clock gate of their own, enabled by
the datapath's registered read and write enables, so a macro sees a clock
edge only for a read or a write (see Clock gating).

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

The scan word register and the peak finder's pipeline, line buffer included,
are clocked only from the first word of a scan to the last word's stage 7, so
between scans they hold the last scan's words.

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

The rescore loads its road and candidate registers through clock gates that
open only for the step that loads them (see Clock gating).

Output and AXI4-Lite slave
~~~~~~~~~~~~~~~~~~~~~~~~~~

A FIFO of 16 tracks drives ``trk_*``. The selector starts a window only when
the FIFO has six free entries, so it never stops in the middle of one, and
otherwise discards the window and counts it. Each entry of the FIFO's ring is
clocked only by the push that writes it. The AXI4-Lite slave runs on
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

Release 1.1 keeps this outline, the macro places and every pin of both
levels exactly as release 1.0 built them, since the chip is built around
them. The gating took about 1% of the synthesized area out, so the same rule
would now give a core 0.8 um narrower and 0.5 um lower, and the pin rules,
which place pins by the netlist's connections, moved top pins by up to 248
um. The floorplan scripts therefore set the frozen core size and place each
pin from a list written from release 1.0's routed layout. The partition is
then a little less full than 54% (see the README for the figure).

Partitions route on M1 to M6 with supply pins on M6. The top routes to M7,
which runs north to south over the partitions and carries its supply straps
and long buses, and its horizontal routing stays in the columns and channels.
The 43 nets that cross from one column to the other keep to M6 in the
channels, with two free tracks on each side, and a channel takes seven of
them at most. With twelve a channel, the global route left a quarter of them
on M4, whose higher resistance put their far-end transitions near B1's 90 ps
limit.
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
repeater every 60 um in the columns. It is led round only where its setup
slack pays for the way (about 110 ps and 50 ps for each repeater, with 30 ps
to spare), and is otherwise routed again in its own channel.

Each stepping has its own sign-off configurations with the same locked
limits. The B1 ones add the 10 ps hold uncertainty to the clock entries, take
the 90 ps limit from the B1 SDC, and compare the layout with its A0 start
in a ``[frozen]`` table (ports, logic, clock tree, pins and outline). Their
equivalence checks prove the B1 netlist against the A0 synthesis and the
frozen RTL. ``scripts/eco_changes.py`` holds each level to the ECO's bounds:
at most 4% of the A0 standard cells added, resized, moved or removed, none
moved more than 5 um.

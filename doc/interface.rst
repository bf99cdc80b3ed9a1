Interface
=========

This page gives everything that is seen at the ports of ``htf_top`` and of
the partition ``htf_sector``, and every register. It is written so that a
testbench and a reference model can be built from it alone. Times are in
cycles of ``clk`` unless another clock is named.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1,017.8 MHz (982.5 ps)
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by two outside the block, rising
       edges aligned with every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released
       synchronously inside
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset, active low, asserted asynchronously
   * - ``hit0_valid``, ``hit0_ready``, ``hit0_data[31:0]``
     - in, out, in
     -
     - ``clk``
     - hit stream 0
   * - ``hit1_valid``, ``hit1_ready``, ``hit1_data[31:0]``
     - in, out, in
     -
     - ``clk``
     - hit stream 1
   * - ``win_start``, ``win_tag[2:0]``
     - in
     - 1, 3
     - ``clk``
     - window strobe from the link receiver, locked to the bunch
       crossings: high for one cycle at the start of window ``win_tag``
   * - ``trk_valid``, ``trk_ready``, ``trk_data[63:0]``
     - out, in, out
     -
     - ``clk``
     - track stream
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     -
     - ``axi_clk``
     - AXI4-Lite write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``axi_clk``
     - AXI4-Lite write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - ``axi_clk``
     - AXI4-Lite write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     -
     - ``axi_clk``
     - AXI4-Lite read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``axi_clk``
     - AXI4-Lite read data
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     -
     - both
     - scan; in the RTL ``scan_out`` is tied low and the chains are
       stitched in the layout

Every streaming port is a valid/ready pair: a transfer happens on a rising
edge of its clock where both are high. A valid, once high, holds its data
until the transfer. No ready depends combinationally on a valid.

Hit word
--------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:29
     - ``tag``
     - window tag, the window number modulo 8
   * - 28:25
     - ``superlayer``
     - 0 to 8, counted from the inside; even numbers are axial, odd
       numbers stereo. 9 to 15 are invalid.
   * - 24:17
     - ``phi``
     - global azimuth bin of the track segment, 0 to 255; the home sector
       is ``phi[7:5]`` and the local bin ``phi[4:0]``
   * - 16:15
     - ``priority``
     - priority position within the segment
   * - 14
     - ``left_right``
     - left/right passage
   * - 13:0
     - ``drift_time``
     - drift time

The finder uses ``tag``, ``superlayer`` and ``phi``. Priority position,
left/right and drift time are not used by the vote and are not passed on to
the partitions.

Track word
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:56
     - ``window``
     - window number modulo 256; bits 58:56 equal the window's tag
   * - 55:53
     - ``index``
     - order of acceptance within the window, 0 to 5
   * - 52:50
     - ``sector``
     - sector of the accepted candidate
   * - 49:42
     - ``phi``
     - global phi bin (``sector * 32 + local bin``)
   * - 41:38
     - ``curvature``
     - curvature bin, 0 to 15
   * - 37:35
     - ``dip``
     - dip bin, 0 to 7
   * - 34:27
     - ``score``
     - score at acceptance
   * - 26
     - ``merged``
     - a second branch was merged
   * - 25:23, 22:15, 14:11, 10:8, 7:0
     - ``m_sector``, ``m_phi``, ``m_curvature``, ``m_dip``, ``m_score``
     - the merged branch, with its score when it was merged; all zero when
       ``merged`` is 0

Tracks of one window leave in order of acceptance, and windows leave in
order.

Windows
-------

Windows are 512 cycles apart. The timer starts at the first ``win_start``
seen while ``CTRL.run`` is 1 and no partition is clearing its banks
(``STATUS.clearing`` 0): window ``win_tag`` opens in that cycle, the window
number is set to ``win_tag``, and every 512 cycles later the next window
opens with the tag and number one higher. When the timer starts, the hit
readies rise in the third cycle after the pulse. Later ``win_start`` pulses
only check the timer: a pulse in a cycle in which no window opens, or with
another tag than the one opening, adds one to ``SYNC_ERRORS``. The timer is
never moved by a pulse or a hit once it runs. A pulse that finds the timer
stopped and does not start it is ignored and not counted. This is the case
with ``run`` 0, while windows of an earlier run are still active, and during
the clearing after a core reset, even with ``run`` set.

A window's schedule, in cycles from its opening at the top:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - intake opens; hits of the window are routed to its sectors
   * - 576
     - intake closes (vote deadline); a hit of this window that arrives
       later is late
   * - 576 to 704
     - peak scan in all eight sectors
   * - about 720
     - candidates reach the track selector; selection starts if the output
       FIFO has six free entries (the test counts the tracks taken from the
       output up to window cycle 729)
   * - up to 952
     - last start of an accept, flag and rescore iteration
   * - 1,000
     - hit-buffer half released
   * - 1,024
     - the next window of the same parity opens

Window ``w`` uses accumulator bank ``w mod 2`` and hit-buffer half
``w mod 2``.

Hit intake at the top
---------------------

A hit at the head of stream ``k`` is handled by its tag, compared with the
window that opened last (``w``). Cycles are counted at the port: a hit is
compared in the cycle in which it is taken, and window ``w`` opens in the
cycle of its ``win_start`` (or 512 cycles after the last opening), so a hit
of ``w - 1`` taken 0 to 63 cycles after that is routed and one taken later
is late. A superlayer above 8 is checked first and
makes the hit an error whatever its tag. In the first window after the timer
starts there is no window ``w - 1``, so a hit with that tag is late.

.. list-table::
   :header-rows: 1

   * - hit
     - outcome
   * - ``tag == w``
     - taken and routed
   * - ``tag == w - 1`` and fewer than 64 cycles since ``w`` opened
     - taken and routed (window ``w - 1`` is still open)
   * - ``tag == w - 1`` later
     - taken, dropped, ``LATE`` + 1
   * - ``tag == w + 1``
     - taken and held in the stream's input buffer until window ``w + 1``
       opens (see below)
   * - ``tag == w + 1`` while the timer is stopped
     - taken, dropped, ``LATE`` + 1
   * - any other tag, or superlayer above 8
     - taken, dropped, ``ERRORS`` + 1

Each stream enters through a two-entry input buffer whose ready is a
register, so the tag of a hit cannot stop its own transfer. A hit of the next
window is therefore taken, waits at the head of its stream's buffer, and is
routed in the cycle in which its window opens. The stream takes at most one
more hit behind it, and ``hitk_ready`` is then low until the held hit moves
on. Hits of one stream are routed in the order they were taken. When
``CTRL.run`` is cleared, window ``w + 1`` never opens: a held hit is dropped
and counted in ``LATE`` in the cycle after the timer stops, and a hit behind
it is then handled by the table above, so a hit of ``w`` is still routed into
window ``w``. A hit is never routed into a window of a later run.

Before the timer has started, and while ``CTRL.run`` is 0, both readies are
low. They are also low while the core reset is asserted, from the cycle in
which ``rst_n`` falls, and after the core reset until every partition has
cleared both accumulator banks (128 cycles). ``HITS`` counts hits taken and
routed. The two streams are independent: a held stream does not hold the
other, and in a cycle in which both heads are taken, stream 0 counts as
first.

Each routed hit goes to its home sector ``phi[7:5]``. With the boundary band
``B`` (register ``BAND``), a hit whose local bin is below ``B`` also goes to
sector ``phi[7:5] - 1`` (modulo 8), and one whose local bin is above
``31 - B`` also goes to sector ``phi[7:5] + 1`` (modulo 8). ``B`` is at most
15, so a hit goes to at most two sectors.

Partition intake and vote
-------------------------

Each sector keeps the first 64 hits of a window that reach it (stream 0
before stream 1 within a cycle) and counts the rest in ``DROPPED_FULL``.
Kept hits are dealt round-robin to the four vote lanes, 16 per lane, through
a small write queue per lane, so two hits of one cycle that meet on one lane
(one of each open window) are both kept, in slot order.

A lane votes its hits in the order they were kept. A hit is axial if its
superlayer is even and takes 16 vote slots, one per curvature bin; a stereo
hit takes 32, one per curvature bin and branch. A lane starts a hit only if
its last slot falls before the vote deadline (the hit's window cycle 576 as
seen by the partition). A hit that no longer fits is dropped when the lane
comes to it, and the lane goes on with its next hit. A hit not started by then is dropped and counted in
``DROPPED_DEADLINE``; a started hit always finishes and counts in ``VOTED``.
A hit is never voted in part.

For a hit with superlayer ``l`` and global bin ``p``, curvature bin ``c``
and branch ``b``, the table entry ``T[l][c]`` gives a signed offset
``o_b``, a weight ``w_b`` and a dip bin ``d_b``. The vote lands on global bin
``v = (p + o_b) mod 256``:

* axial hit (branch 0 only): weight ``w_0`` is added to all eight dip cells
  of ``(c, v)``;
* stereo hit, each branch ``b`` of 0 and 1: weight ``w_b`` is added to the
  single cell ``(c, v, d_b)``.

The vote is made only if ``w_b`` is not zero and ``v`` lies in the voting
sector (``v[7:5] == sector_id``); otherwise the slot passes without a vote.
Cells hold 8 bits and the add saturates at 255. Since every weight is
positive, the order of votes does not change the result.

The table is trained so that no vote with non-zero weight reaches beyond the
neighbor sector that the boundary band serves. A curler whose outer hits lie
two sectors from its peak loses their votes: this is a limit of the design
(see the specification, Vote lanes).

Peak finder
-----------

From cycle 576, each sector reads its bank of the window (16 curvature by 32
phi by 8 dip cells), writes zero behind the read, and finds local maxima.
Cells are ordered by ``(c, phi, d)``, curvature first. A cell ``x`` of value
``s`` is a maximum if

* ``s`` is at least ``THRESHOLD``,
* ``s`` is greater than every neighbor that comes before ``x``, and
* ``s`` is not less than any neighbor that comes after it,

where the neighbors are the up to 26 cells that differ by at most one in
each of ``c``, local ``phi`` and ``d``, inside the sector (bins do not wrap,
and cells outside the sector are not neighbors). Of several maxima with the
same ``(c, phi)``, only the one of highest score is kept (lowest ``d`` on a
tie). The sector keeps the four best maxima as candidates, ranked by score
and, on a tie, by the cell order.

Selection, flag and rescore
---------------------------

When all sectors have sent their candidates, the track selector repeats the
iteration below while fewer than six tracks are accepted, some candidate is
eligible, and the window's cycle is at most 952. A candidate is eligible if
it is valid and its score is at least ``THRESHOLD``.

1. Accept the eligible candidate of highest score; on a tie the lowest
   sector, then the lowest index, wins. Call it ``T = (s, c, p, d)`` with
   ``p`` the global bin.
2. If ``min(c, 15 - c) < MERGE`` (the track curls inside the chamber),
   search for its other branch among the valid candidates of non-zero
   score in sectors ``s + 3``, ``s + 4`` and ``s + 5`` (modulo 8): a
   candidate ``(c', p')`` matches if ``|c' - (15 - c)| <= 1``,
   ``min(c', 15 - c') < MERGE`` and ``p'`` is within one bin of
   ``p + 128`` (modulo 256). The best match (highest score, then lowest
   sector number, then lowest index) is merged as ``M``. Otherwise there is no merge.
3. Send the track ``T`` (with ``M``) to the output FIFO.
4. Remove ``T``, ``M`` and every valid candidate within one bin of ``T`` or
   of ``M`` in curvature, global phi (modulo 256) and dip.
5. Broadcast ``T`` and ``M`` to all sectors. Each sector flags every voted,
   unflagged hit of the window that lies on the road of ``T`` or ``M``: for
   some branch ``b`` at the road's curvature, ``w_b`` is not zero, ``v`` is
   within one bin of the road's phi (modulo 256), and the hit is axial or
   ``d_b`` is within one of the road's dip. The sector subtracts from each
   of its candidates' scores, as stored, the weights of the newly flagged
   hits' votes into that candidate's cell, clamps the result at zero, and
   sends all four updated scores back. A sector thus also flags its copies of a
   neighbor's boundary hits.

The selector starts a window only if the output FIFO (16 tracks) has six
free entries when the candidates arrive, so it never stops inside a window.
Otherwise it discards the window's candidates and adds one to
``WINDOWS_DROPPED``.

Registers
---------

The AXI4-Lite slave has 12-bit byte addresses and 32-bit registers. Only
whole-word accesses are defined: ``wstrb`` must be ``4'hf``, and any other
strobe ends with SLVERR and no change. Unused bits read as zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``run``: 1 lets the timer start and hits enter. A write takes
       effect before its response; a ``win_start`` after the response sees
       the new ``run``, and one between the write's transfer and its
       response may or may not.
   * - 0x004
     - ``STATUS``
     - RO
     - 4, then 1
     - bit 0 ``idle``; bit 1 ``timer_running``; bit 2 ``clearing``
   * - 0x008
     - ``THRESHOLD``
     - RW, idle only
     - 16
     - bits 7:0, least score of a candidate and of an accepted track
   * - 0x00C
     - ``BAND``
     - RW, idle only
     - 4
     - bits 3:0, boundary band ``B``
   * - 0x010
     - ``MERGE``
     - RW, idle only
     - 4
     - bits 3:0, looper merge limit; 0 turns merging off
   * - 0x020
     - ``HITS``
     - RO
     - 0
     - hits taken and routed
   * - 0x024
     - ``LATE``
     - RO
     - 0
     - hits dropped as late
   * - 0x028
     - ``ERRORS``
     - RO
     - 0
     - hits dropped for a stray tag or an invalid superlayer
   * - 0x02C
     - ``WINDOWS_DROPPED``
     - RO
     - 0
     - windows discarded at the output
   * - 0x030
     - ``SYNC_ERRORS``
     - RO
     - 0
     - ``win_start`` pulses that disagree with the timer
   * - 0x034
     - ``TRACKS``
     - RO
     - 0
     - tracks sent to the output FIFO
   * - 0x100 + 0x20 s + 0x0
     - ``KEPT[s]``
     - RO
     - 0
     - hits kept by sector ``s``
   * - 0x100 + 0x20 s + 0x4
     - ``DROPPED_FULL[s]``
     - RO
     - 0
     - hits dropped because the sector already kept 64 in that window
   * - 0x100 + 0x20 s + 0x8
     - ``VOTED[s]``
     - RO
     - 0
     - hits voted
   * - 0x100 + 0x20 s + 0xC
     - ``DROPPED_DEADLINE[s]``
     - RO
     - 0
     - hits not started by the vote deadline
   * - 0x400 + 4 (16 l + c)
     - ``TABLE[l][c]``
     - WO, idle only
     - 0
     - bits 7:0 ``o_0`` (two's complement), 10:8 ``w_0``, 13:11 ``d_0``,
       21:14 ``o_1``, 24:22 ``w_1``, 27:25 ``d_1``; an axial superlayer
       keeps only ``o_0`` and ``w_0``

Counters are 32 bits, wrap, and are cleared by the core reset only.
``STATUS`` reads 4 (``clearing``) for about 130 cycles after the core reset
while the partitions clear their banks, and 1 from the cycle in which
``clearing`` falls (with ``run`` 0).

The block is idle when ``CTRL.run`` is 0, no window is open or in its scan or
selection, and no partition is clearing its banks. After ``run`` is cleared,
intake stops at once, the timer stops, the windows already open run their
whole schedule, and the block is idle about 1,024 cycles later. When ``run``
is set again, ``win_start`` pulses are ignored until no window is active, and
the next one starts the timer.

Access outcomes:

.. list-table::
   :header-rows: 1

   * - access
     - outcome
   * - read or write of an unmapped or unaligned address
     - DECERR, no change, read data 0 (DECERR wins over a bad strobe)
   * - write to a read-only register, or read of ``TABLE``
     - SLVERR, no change, read data 0
   * - write to ``THRESHOLD``, ``BAND``, ``MERGE`` or ``TABLE`` while not
       idle
     - SLVERR, no change
   * - the same while idle
     - OKAY, taken
   * - write to ``CTRL``
     - OKAY at any time
   * - read and write requests valid in the same ``axi_clk`` cycle
     - the write is served first, so a read of the same register returns
       the new value
   * - write address and write data in different cycles
     - the slave waits for both; one access is served at a time, and a write
       whose address has arrived goes before any read

Writes to ``TABLE`` and ``THRESHOLD`` reach every sector's copy.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` low
     - ``hit0_ready``, ``hit1_ready`` and ``trk_valid`` fall asynchronously,
       in the cycle in which ``rst_n`` falls. All core state is cleared:
       registers, counters, table, the timer and the output FIFO. Hits and
       tracks in flight are lost. ``s_axi_awready``, ``s_axi_wready`` and
       ``s_axi_arready`` change only after an ``axi_clk`` edge: they are low
       after the second ``axi_clk`` edge that follows the fall of ``rst_n``,
       or after the third when the fall is within a setup time of the first.
       An address or data beat taken at one of those edges waits in the
       slave and is served after the release. A write in flight may end with
       any response.
   * - ``rst_n`` released
     - the partitions leave reset five ``clk`` edges later and the top's
       own logic eight edges later, so that nothing that a partition sent
       before it was reset reaches the top after the top's release. Every
       partition then writes zero into both banks (128 cycles); the hit
       readies stay low until all have finished and until ``run`` is set and
       a ``win_start`` arrives. The AXI readies rise after the second
       ``axi_clk`` edge that follows the top's release. An AXI access waiting
       since the reset is then served from the start, also one that the reset
       interrupted in the core.
   * - ``axi_rst_n`` low alone
     - every AXI output is low. An access in flight is abandoned and gets
       no response, but a write that had reached the core may still take
       effect. The core keeps its registers and table and goes on finding
       tracks.
   * - ``axi_rst_n`` released
     - the readies rise after the second ``axi_clk`` edge, so the first
       transfer is at the third edge at the earliest. That
       access gets its own response and read data, never those of the
       abandoned access, even when it is issued in the first ``axi_clk``
       cycle after the reset and the core is still serving the abandoned
       one.

Partition ports
---------------

Every partition port is registered inside the partition, on both sides.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; synchronous reset from the top, active low
   * - ``sector_id``
     - in
     - 3
     - tied at the top
   * - ``hb_valid``
     - in
     - 2
     - slot k carries a hit for this sector
   * - ``hb_parity``
     - in
     - 2
     - window parity of slot k's hit
   * - ``hb_superlayer0``, ``hb_phi0``, ``hb_superlayer1``, ``hb_phi1``
     - in
     - 4, 8
     - the hits
   * - ``hb_open``, ``hb_open_parity``
     - in
     - 1
     - a window of that parity opens this cycle
   * - ``bc_valid``, ``bc_curvature``, ``bc_phi``, ``bc_dip``
     - in
     - 1, 4, 8, 3
     - accepted track (global phi)
   * - ``bc_merged``, ``bc_m_curvature``, ``bc_m_phi``, ``bc_m_dip``
     - in
     - 1, 4, 8, 3
     - merged branch
   * - ``cd_valid``, ``cd_index``, ``cd_found``, ``cd_score``,
       ``cd_curvature``, ``cd_phi``, ``cd_dip``
     - out
     - 1, 2, 1, 8, 4, 5, 3
     - a candidate, one per cycle, indices 0 to 3 in order, after the scan
       and after every broadcast
   * - ``cfg_valid``, ``cfg_write``, ``cfg_all``, ``cfg_sector``,
       ``cfg_addr``, ``cfg_data``
     - in
     - 1, 1, 1, 3, 8, 28
     - a table or threshold write (``cfg_write``, ``cfg_all``; address 0 to
       143 is the table entry ``16 l + c``, 255 the threshold), or a counter
       read of sector ``cfg_sector`` (``cfg_addr[1:0]`` selects ``KEPT``,
       ``DROPPED_FULL``, ``VOTED``, ``DROPPED_DEADLINE``)
   * - ``sts_valid``, ``sts_data``
     - out
     - 1, 32
     - counter read data
   * - ``sts_idle``
     - out
     - 1
     - no window active and the banks are cleared
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan; ``scan_out`` tied low in the RTL

The hit bus reaches all eight sectors with the same number of register
stages, so the sectors run their windows in lock step.

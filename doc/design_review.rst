Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. A second review of the
plan added the cases S1 to S5. The clock gating of release 1.1 changed the
block's clock structure, so its plan was reviewed the same way by a reviewer
who had no part in it, with the requirements, the specification and the
plan. That review added G1 to G4. The mends to the top's reset and run
control changed its reset structure, so they were reviewed the same way, with
the requirements, the specification, the interface and the RTL, and that
review added C1 to C3. Each row gives the failing case, the fix that
went into :doc:`specification` and :doc:`interface`, and the bench run or
layout run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A sector gets its 64 hits late in window N. Voting ends near cycle
       990, scan and iterations run past 1,024, and window N+2 writes into
       the bank and hit-buffer half that window N still uses.
     - Fixed window schedule in all sectors: vote deadline 576, scan 576 to
       704, release at 1,000. Unvoted hits are dropped and counted. RTL
       assertions that no bank or half is written before its release.
     - bench runs with late bursts in one sector and with all-stereo
       traffic; the assertion fault in ``signoff/htf_top.toml``
   * - R2
     - high
     - A window closed on the first later tag from either stream. With
       stream 1 lagging by 8 to 100 cycles its in-time hits were dropped,
       and one early tag shortened a window.
     - Windows set by the timer. Hits routed by their own tag while their
       window is open; a next-window hit holds its stream; late and stray
       hits are dropped and counted.
     - bench run with skewed streams (0, 8 and 60 cycles) and early, late
       and stray tags
   * - R3
     - high
     - ``trk_ready`` low for 3,000 cycles filled the output FIFO in the
       middle of a window; the selector stopped and a later window
       overwrote the hits still in use.
     - The selector starts a window only with six free FIFO entries, never
       stops inside one, and counts a window it drops.
     - bench run with long and repeated output backpressure
   * - R4
     - high
     - The top had no legal route between its west and east columns, so
       clock, reset, ``scan_en`` and status could not reach the west column.
     - The 5 um channels carry the top's east-west nets on M2, M4 and M6,
       with no cells.
     - top placement and global route with no overflow in the channels;
       the floorplan check holds the channel width
   * - R5
     - medium
     - An axial hit adds the same weight to all eight dip cells, so each was
       its own maximum and one track filled all four candidates.
     - Ties broken in scan order, so a plateau gives one maximum; the
       rescore clamps at zero.
     - bench case with two tracks of different score in one sector, and one
       with saturated cells
   * - R6
     - medium
     - A table write between a window's votes and its rescore subtracted
       other weights than were added.
     - Table and threshold writes are taken only while idle; other writes
       end with SLVERR.
     - bench case writing the table while running and while idle
   * - R7
     - high
     - A track on a sector edge gave a candidate in both sectors, and the
       copy kept a score of 20, so the track could leave twice.
     - Flagging by a road of one phi and one dip bin in global phi; the
       selector also removes candidates within one bin of an accepted track.
     - bench case with tracks on every sector edge, 7 to 0 included
   * - R8
     - medium
     - The looper merge needed an exact bin match in sector s+4, so a
       branch one bin off became a second track.
     - Match among sectors s+3 to s+5 within one bin of ``15 - c`` and of
       the phi half a turn away, taking the best.
     - bench case with loopers offset by one bin, one across a sector edge
   * - R9
     - medium
     - A curler's outer hits lie two sectors from its peak, which copying to
       one neighbor cannot serve.
     - The table gives weight 0 to every offset beyond the boundary band;
       the specification states the limit.
     - model test that every entry of non-zero weight is reachable; bench
       case with a curler
   * - R10
     - medium
     - At 54% utilization a 124 x 102 um partition left 4,174 um2 for the
       cells, which 26,000 cells fill before scan and repair.
     - The outline is set after trial synthesis from the area with scan
       plus an allowance; the strip scales at 5.5:1.
     - trial synthesis and placement; the project's floorplan check reports
       utilization
   * - R11
     - medium
     - With ``N_LANES`` of 2 or 3 a sector votes 32 or 48 stereo hits per
       window, below 64.
     - ``N_LANES`` stays 4 and the outline is sized for it.
     - workload run prints the throughput figure at ``N_LANES`` = 4
   * - R12
     - medium
     - A ready from a synchronously reset register is still high at the
       first edge after ``rst_n`` falls, so a hit is taken in reset.
     - The hit readies and ``trk_valid`` are gated by the asynchronously
       asserted reset. The AXI readies since C1.
     - bench runs asserting each reset alone in mid-traffic, with an access
       in the first cycle after each reset ends
   * - S1
     - high
     - Two straight tracks of opposite charge leave back to back (sector 1,
       phi 10, c 7 and sector 5, phi 10, c 8). The merge rule took the
       second for the first one's returning branch, and only one track left.
     - Merge only when both curvature bins lie beyond the ``MERGE`` limit at
       which a track curls inside the chamber.
     - bench case with the back-to-back pair; model test
   * - S2
     - high
     - The timer took its phase from the first hit after reset. A first hit
       400 cycles into a window shifted every later window by 400 cycles,
       so the link receiver had to hold about 400 hits.
     - The timer starts from the link receiver's ``win_start`` strobe, which
       is locked to the bunch crossings, with its tag; strobes that disagree
       later are counted.
     - bench runs start traffic away from a window boundary and send an
       off-phase strobe
   * - S3
     - high
     - The banks were never cleared after reset, so the first window in
       each bank added its votes to power-up contents or to the votes of a
       window cut by the reset.
     - Every partition writes zero into both banks after each core reset;
       the hit readies stay low until all have finished.
     - bench run with the core reset in mid-window; gate-level runs from
       random memory contents
   * - S4
     - medium
     - Intake and voting both ended at 576, so a hit taken at 570 could not
       be voted, and a stereo hit started at 560 was voted in part, leaving
       either votes that the rescore never removed or subtractions of votes
       never added.
     - A lane starts a hit only if its last slot falls before the deadline;
       hits not started are dropped and counted, and only voted hits are
       flagged or subtracted. Streams may still be skewed by 64 cycles
       without a hit being late, but a hit that reaches its sector less than
       one hit's slots before the deadline is dropped there and counted.
     - bench case with hits near the deadline (``VOTED`` plus
       ``DROPPED_DEADLINE`` equals ``KEPT``)
   * - S5
     - medium
     - Nothing defined the phi and dip cell of a stereo vote: the table had
       one offset and weight per entry and the hit word carries no z.
     - Stereo entries hold an offset, a weight and a dip bin for each
       branch, and the interface gives the formula; the table grows to
       2,672 bits per partition.
     - bench runs with stereo tracks against the model
   * - G1
     - medium
     - In ``shift`` the constraints hold ``scan_en`` at 1, and an ICG whose
       test enable is held at 1 passes no clock edge in OpenSTA. A plain
       session with the shift constraints leaves every gated flop untimed
       (about 6,800 per partition and the FIFO ring at the top), among them
       the peak finder's flops on release 1.0's worst shift hold path.
     - None in the constraints. The sign-off command times registers behind
       such gates (its shift hold report of release 1.0 holds paths through
       the table's gates), the layout flow leaves ``scan_en`` free, and the
       flat timing reads copies of the kit's sequential views without the
       condition on the gate's clock arcs and fails on any unconstrained
       endpoint.
       The run records name the shift paths through the new gates.
     - the shift reports of the partition's and the top's sign-off runs, and
       the flat timing in ``shift``
   * - G2
     - low
     - The expected power did not follow from the plan's own savings: they
       add up to 65.6 mW of 104.8 mW, about 39 mW, where the plan gave 43
       mW, and about 320 mW at the top where it gave 350 mW.
     - The derivation names release 1.0's breakdown and gives about 39 mW
       and 320 mW.
     - the workload power of the sign-off runs against
       ``runs/power_release_1_0.rst``
   * - G3
     - low
     - The plan called the hit buffers' read enable two levels of logic. The
       lane decides its fetch late in the cycle, about six levels after the
       registers, and the gate checks it a gate delay earlier than the macro
       pin did.
     - The plan names it as the enable to watch and reports its slack in
       every run record, with a register-only looser enable for the gate as
       the fallback, ``ren_in`` keeping the exact one.
     - the worst paths through the gates' enables in each run record
   * - G4
     - low
     - A rescore candidate's gated group is 143 flops, not 144.
     - Corrected.
     - the specification's gate table
   * - C1
     - medium
     - ``rst_n`` falls 0.6 ns after an ``axi_clk`` edge while a write's
       address and data are valid. The slave takes both at the next
       ``axi_clk`` edge, while the core is in reset, and the write is served
       after the release.
     - Kept. The AXI readies must change only after an ``axi_clk`` edge, so
       they fall two or three edges after ``rst_n``. The beat waits in the
       slave, which ``rst_n`` does not reset, and is served after the
       release. The specification (Clocks and resets) and the interface
       (Resets) say so.
     - the bench's monitor of beats taken during a core reset, and the case
       ``reset_beats``
   * - C2
     - low
     - Two comments of the RTL gave the top's release as six edges after
       the partitions' (it is three) and the AXI readies as low through the
       whole core reset.
     - Corrected.
     - 
   * - C3
     - low
     - R12 still gave the AXI readies as gated by the asynchronously
       asserted reset.
     - R12 narrowed to the hit readies and ``trk_valid``.
     - 

Checked and found sound by the review of the reset and run control: the
release of the partitions after five ``clk`` edges and of the top after eight
at every phase of ``rst_n`` against ``axi_clk``, STATUS 4 then 1 without 0
over back-to-back reads, the AXI readies' fall and rise against the
interface's edges, accesses issued in every cycle from 8 before to 36 after a
core reset (one response each, read data from after the reset), core resets
of 0.1 to 2.2 ns at four phases in mid-traffic and around the candidates'
arrival (a synchronizer of three flops for the top fails there, five and more
pass), ``axi_rst_n`` alone and both resets overlapping in each order,
``win_start`` around the end of the clearing and with ``run`` set and cleared
during it, and held hits when ``run`` falls in window cycles 434 and 499 to
516 of both parities.

Checked and found sound by the review of the clock gating, case by case
against release 1.0's registers: the macro gates and the macro models' read
data, the scan word register and the peak finder's 134-edge run with the line
buffer and held flags at a scan's first group, the flush into the candidate
list, the bank swap and the clear writes, a table write while a partition
votes, the rescore's column, road and candidate loads, both resets in
mid-traffic, scan shift and capture, the FIFO ring's push, bypass, full and
pop cases, and that no enable joins the one-cycle accumulate loop.

Checked and found sound by the first review: the read-modify-write loop
budget (about 615 ps left after derates), the lane rotation and its freedom
from conflicts, the accumulator map and the 128-cycle scan, the iteration sum
of 37 to 40 cycles against 48, the hit-buffer capacity, the port budgets, the
sector 7 and 0 wrap on the shared hit bus, the outline against 5.5:1 and the
10 um channel limit, and the IR-drop split.

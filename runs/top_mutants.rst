Top: mutants without a test
===========================

The top's mutant draw (``signoff run signoff/htf_top.toml --only mutants``,
on the RTL of commit 9153fdd) caught 26 of 30 mutants over all modules and
14 of 20 in control logic, exactly at the bars. We worked each survivor
through the specification and added two runs to the bench, ``shapes`` and
``lanes``, both fed by the reference model, and later a second case in
``lanes`` for survivor 103. The bench grew from 12 to 15 seconds.

.. list-table::
   :header-rows: 1

   * - survivor
     - what the mutant changes
     - now
   * - 6
     - the peak list gives the same rank to a maximum in the held-over row
       (curvature 11) and one in curvature 15 that scores one more
     - caught by ``shapes``: both maxima in sectors 2 and 6, the
       curvature-15 track comes out wrong
   * - 7
     - the table column for curvature 6 selects curvature 7 (sector 2)
     - caught by ``shapes``: a road at curvature 6 takes shared hits off a
       curvature-2 candidate in sectors 2 and 3
   * - 16
     - the dip maximum of a group's last row is 2 too low (sector 4)
     - caught by ``shapes``: a diagonal of cells at 7, 6 and 5 gives a false
       maximum and an extra track
   * - 94
     - a lane fetches during the purge (sector 7)
     - caught by ``lanes``: old-window stereo hits queue behind a
       new-window hit, and VOTED + DROPPED_DEADLINE no longer equals KEPT.
       Only odd arrival offsets show it, so the run uses offsets 20 to 23
   * - 95
     - the wrong hit is marked as voted (sector 3)
     - caught by ``shapes``: the first hit of each lane in a window that
       opens before the last one is purged lies on a road
   * - 22
     - half 1's idle flag stuck at 1
     - no test: all eight sectors share reset depth, window openings and
       broadcasts, so both halves' idle flags are always equal
   * - 90
     - the rescore's candidate store loads in every cycle
     - no test: the peak list does not change between the end of one scan
       and the start of the next (cycle 1,088), and every candidate is sent
       by about cycle 1,000
   * - 91
     - one accumulator write enable has no reset
     - no test: the reset lasts at least two cycles, so at most one stray
       write happens in it, and the bank clear after every reset
       overwrites it
   * - 99
     - the AXI slave's ``abandoned`` flag is never set
     - no test found: the stray acknowledge lasts one core cycle, ten cycles
       after the request, and a new request after an AXI reset is decoded in
       the same cycle either way. Lead times of 1 to 15 cycles did not
       show it
   * - 103
     - lane order bit 10 of sector 0, lane 3: with 12 or more hits waiting,
       a write in the cycle of a fetch marks the 11th old-window hit as of
       the new window
     - caught by ``lanes``: sector 0 gets 60 late hits in every window, so
       each lane still has 12 or more waiting when the next window's hits
       arrive in cycle 4 or 30; the mutant reads entries never written
       (VOTED 78 against 52). The arrival cycles are tuned to lane 3's
       fetches, so they must be tuned again if the lane's timing changes

With the case for 103, the top's draw catches 29 of 30 and 17 of 20.

The partition's own draw, made again with these runs, catches 29 of 30 and
19 of 20. Neither of its two survivors can change anything at the ports:

* 20 lets a vote slot of table weight 0 read and write its accumulator word.
  A saturating add of 0 writes back what it read, the forwarding keeps the
  read-modify-write exact, and these slots keep the timing of all others
  (the last at phase 575, the scan from 580), so they never meet a clear or
  a scan.
* 92 overwrites bit 8 of lane 3's second queue entry whenever slot 0
  pushes. That entry becomes occupied only by a push that writes all of it,
  so the changed bit sits only in an empty entry, and reaches the hit
  buffer's write data only with its write enable low.

The sign-off command did not prove survivors 20, 22, 90, 91, 92 and 99
equal, so they stay counted as survivors.

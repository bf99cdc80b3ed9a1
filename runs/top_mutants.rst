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
     - caught by the second part of ``reset_axi``: a counter read held through a core reset
       is served again, an AXI reset abandons it, and the read issued right
       after the AXI reset returns the abandoned read's 0 instead of
       ``THRESHOLD`` or ``MERGE``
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

The sign-off command did not prove survivors 20, 22, 90, 91 and 92
equal, so they stay counted as survivors.

Survivor 99
-----------

When an AXI reset drops a request that the core is still serving, the core
finishes the access without an acknowledge. The mutant raises the
acknowledge anyway, for one cycle. After a plain AXI reset this never reaches
a port. A request leaves the slave on an ``axi_clk`` edge, and the core
acknowledges it 5 cycles later for a local register and 10 cycles later for a
counter read. A new request comes at least 8 cycles after the old one is
dropped, so at least 10 cycles after it was raised, which is too late. The
even delay of a counter read also puts its stray acknowledge between two
``axi_clk`` edges, where the slave never samples it.

A core reset changes the phase. A request held through it is served again
from the clk edge at which the core leaves reset, and that edge can fall
between two ``axi_clk`` edges. A first run, ``reset_abandon``, held a read of
``VOTED[5]`` through a core reset of 5 cycles and abandons it with an AXI
reset one or two cycles after ``rst_n`` rises. A read of ``THRESHOLD`` (then
``MERGE``) is issued in the first ``axi_clk`` cycle after the AXI reset. In
the mutant the stray acknowledge meets that read's request, and the slave
completes the read with the abandoned read's data (run ``reset_abandon``):

.. code-block:: text

    [332000] mismatch: read 008: 00000000, expected 00000010 (mask ffffffff)
    [529000] mismatch: read 010: 00000000, expected 00000004 (mask ffffffff)

A sweep of AXI reset times 1 to 12 cycles after ``rst_n`` rises, with core
resets of 4 and 5 cycles, showed the difference only for these two times and
a 5-cycle reset, so the times must be tuned again if the sequencer's timing
changes. The Interface, section Resets, now states that the first access
after an AXI reset gets its own response and data.

The earlier search missed this for a second reason. The testbench forked its
loose reads and writes without copying their arguments, so each took the
address and data of the next script operation, and the counter reads of
``reset_axi`` were reads of ``CTRL``. The testbench now copies them when it
forks. ``reset_axi`` now reads ``VOTED[5]`` and ``reset_core`` writes
``THRESHOLD`` as intended, and both pass. The bench takes 16.4 s of
simulation.

The bench (``signoff run signoff/htf_top.toml --only bench``) passed all 13
runs, and the draw, made again with
``signoff run signoff/htf_top.toml --only mutants`` on the same RTL, caught
mutant 99 with ``reset_abandon``. The sign-off's design check then failed,
since a bench has twelve runs at most. The case therefore became the second
part of ``reset_axi``: after the first part's segment, ``run`` is cleared,
the block goes idle, and the same two abandoned reads follow, and again from
odd start cycles, because the second part starts on either ``clk`` phase of
``axi_clk``. Run alone from the draw's bench on the new vectors, the
unchanged RTL passes ``reset_axi`` and mutant 99 fails it::

    [4673000] mismatch: read 010: 00000000, expected 00000004 (mask ffffffff)
    12 tracks, 12 checked, 1 mismatches
    BENCH FAIL

The release run's draw gives the counts at its commit. Before and after
the test, from the draws named above:

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - all modules
     - 29 of 30
     - 29 of 30
   * - control logic
     - 17 of 20
     - 18 of 20

The survivors left are 22, 90 and 91.

Proofs of the survivors
-----------------------

We then tried to prove each remaining survivor equal to the RTL with the
equivalence checker, as a sequential proof from reset. Each mutant is written
as a patch in ``tests/cases/mutants/``, which gives exactly the drawn change
in the drawn instance. The target applies it to a copy of the committed RTL,
synthesizes the copy and compares that netlist with the committed RTL. The
reset is held for the first cycles (two at the partition, six at the top)
and is a free input afterwards. ``scan_en`` was not held. Every proof had
900 s on one thread, and only a proof that ends equivalent passes. The
commands and the checker's settings are in ``tools/`` and described in its
README.

Survivors 90 and 91 were drawn in sector 1 and are proved on ``htf_sector``.
This is sound because a sector reaches the rest of the top only through its
own ports, and the proof leaves all of them free, the sector number
included, so an equivalence of the partition holds in every instance.
Survivor 22 changes a flag that all eight sectors feed, so it needs the whole
top. Where the mutant changes what reaches a register file (20, 91 and 92),
the register files are read as their simulation models. At their pins these
mutants do differ, and only the stored words can show that nothing changes.
Elsewhere the register files are boxes compared at their pins.

.. list-table::
   :header-rows: 1

   * - survivor
     - module proved on
     - result
     - proof wall time
     - command
   * - partition 20
     - ``htf_sector``, register file models
     - not proved: no answer within the budget
     - 901 s
     - ``make -f tools/mutant_proofs.mk mutant-proof-partition20``
   * - partition 92
     - ``htf_sector``, register file models
     - not proved: no answer within the budget, also with the search kept
       to the registers that moved
     - 901 s
     - ``make -f tools/mutant_proofs.mk mutant-proof-partition92
       MUTANT_SEARCH=moved``
   * - top 22
     - ``htf_top``, register files as boxes
     - not proved: no answer within the budget
     - 901 s
     - ``make -f tools/mutant_proofs.mk mutant-proof-top22``
   * - top 90
     - ``htf_sector``, register files as boxes
     - not proved: no relation between the registers was found
     - 888 s
     - ``make -f tools/mutant_proofs.mk mutant-proof-top90``
   * - top 91
     - ``htf_sector``, register file models
     - not proved: no answer within the budget, 77,848 points still open
     - 890 s
     - ``make -f tools/mutant_proofs.mk mutant-proof-top91``

None of the five was proved, so all stay counted as survivors, and the
arguments above remain arguments. The models add 71,424 bits of storage, so
the partition's netlist holds 80,005 registers against 12,373 with boxes.
The top with boxes holds 102,710 registers in 351,628 cells. Synthesis of
the copy took about 80 s for the partition with models and 3 minutes for the
top.

For 90 the checker found the four ``found`` registers of the rescore
different in their data, as expected, and no relation between the registers
that shows the difference never reaching ``cd_found``. It notes that
registers with no reset are left open and that the proof may hold if their
power-up values were chosen after the reset. That is a weaker claim, and we
did not run it.

At the partition's ports the window openings and broadcasts are free, while
the argument for 90 rests on the top's steady window period, so 90 may hold
only within the top and not at the partition at all.

The proof of 20 was run by hand before the target was in place, with the
same mutant netlist and settings. Its reference read only the kit's
sequential-cell Liberty, which holds the clock gate. So was a first proof of
92 with the full search, which also had no answer after 901 s.

The target does reject a real change. ``inverted_output.patch`` inverts the
partition's ``cd_found`` register, and the proof found the difference in
209 s, so the target failed:

.. code-block:: text

    $ make -f tools/mutant_proofs.mk mutant-proof-inverted_output MUTANT_BUDGET_S=600
    inverted_output on htf_sector: exit 1 after 209 s
    inverted_output is not proved equivalent

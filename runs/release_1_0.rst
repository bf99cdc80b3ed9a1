Release 1.0: one clean ``make signoff``
=======================================

``make signoff`` ran from a fresh clone of commit e791bdc with an empty
``build/``, on 15 cores and 48 GB, from 20:03 to 23:51 (3 h 48 min).
It rebuilt both levels of A0 from the RTL to GDS, built B1 by its ECO at
both levels, ran the four whole sign-offs at the release bars
(``--release``, which allows nothing open) and every one of the project's
own checks on both steppings, and wrote the hand-off views of both
steppings on the sign-off runs' parasitics. ``signoff/pending`` was empty.
All four runs gave SIGNOFF PASS, every own check passed, and the target
ended with exit status 0.

This is the second clean run for the release. The first, at commit 96c6107,
also passed everything, but ``make signoff`` did not yet check the
hold-buffer and SLVT share of the B1 layouts (they were run by hand after
it), and its hand-off views were written on the layout tool's own
extraction, which put the top's port delays about 21 ps off
(``runs/handoff_parasitics.rst``). Both are fixed at e791bdc, so the
release moved to that commit. The layouts are the same: every finished DEF
of both steppings has the same checksum in both runs, and so has every
sign-off figure.

The runs went in the order of ``flow/signoff.sh``: the four sign-offs one at
a time, each partition before its top, and the layout work, checks and flat
timing beside them. Flat timing and, for B1, the hand-off views waited for
the top's run to pass its LVS check, so that they ran beside DRC alone.

.. list-table::
   :header-rows: 1

   * - part
     - result
     - wall time
     - beside
   * - ``sector_layout``
     - PASS
     - 2 min 55 s
     - 
   * - ``top_layout``
     - PASS
     - 4 min 14 s
     - partition sign-off
   * - ``sector_signoff``
     - PASS
     - 27 min 29 s
     - top layout
   * - ``b1_layout``
     - PASS
     - 3 min 22 s
     - top sign-off
   * - ``checks``
     - PASS
     - 1 min 57 s
     - top sign-off
   * - ``b1_changes``
     - PASS
     - 1 min 38 s
     - top sign-off
   * - ``flat_timing``
     - PASS
     - 38 min 19 s
     - DRC of the top sign-off
   * - ``top_signoff``
     - PASS
     - 1 h 24 min
     - B1 layout, checks, flat timing
   * - ``flat_selftest``
     - PASS
     - 17 min 8 s
     - DRC of the top sign-off
   * - ``exposure``
     - PASS
     - 55 s
     - partition B1 sign-off
   * - ``handoff_a0``
     - PASS
     - 8 min 19 s
     - partition B1 sign-off
   * - ``sector_b1_signoff``
     - PASS
     - 24 min 7 s
     - A0 hand-off
   * - ``flat_timing_b1``
     - PASS
     - 37 min 43 s
     - DRC of the top B1 sign-off
   * - ``handoff_b1``
     - PASS
     - 8 min 11 s
     - DRC of the top B1 sign-off
   * - ``top_b1_signoff``
     - PASS
     - 1 h 25 min
     - B1 flat timing, B1 hand-off
   * - ``floorplan``
     - PASS
     - 11 s
     - 
   * - ``floorplan_top``
     - PASS
     - 3 s
     - 
   * - ``channels``
     - PASS
     - 3 s
     - 
   * - ``slvt``
     - PASS
     - 15 s
     - 
   * - ``slvt_top``
     - PASS
     - 24 s
     - 
   * - ``hold_share_b1``
     - PASS
     - 39 s
     - 
   * - ``slvt_b1``
     - PASS
     - 15 s
     - 
   * - ``slvt_top_b1``
     - PASS
     - 24 s
     - 
   * - ``total``
     - PASS
     - 3 h 48 min
     - 


The ECO of B1 made the same changes as before: 1 cell resized in the
partition, and 61 added, 86 resized and 3 moved at the top (0.52%, largest
move 0.054 um).

Sign-off reports
----------------

Partition A0 (``build/signoff_runs/sector_full``)::

    PASS  mutants      2 of 2 items passed, 1323 s
            note: survivor 20 (all): rtl/htf_sector_vote_pipe.sv:86: 'table_weight != 3'd0' stuck at 1, in the logic of g_pipe[1].u_pipe.entry_valid
            note: survivor 92 (control): rtl/htf_sector_intake.sv:129: bit 1 of 'queue_next[occupancy_next[0]] = slot_hit[slot]' stuck at 1 ...
    PASS  ir           2 of 2 items passed, 1544 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       1 of 1 items passed, 96 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_sector_hits_per_window=64 synth_cells=41139 die_area_um2=21724 core_area_um2=21089 cell_area_um2=8601.6 wire_length_um=3.4657e+05 power_mw=104.77 period_ns=0.9825 setup_slack_ns=0.034919 hold_slack_ns=0.010045 timed_endpoints=51376 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS htf_sector: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Top A0 (``build/signoff_runs/top_full``)::

    PASS  mutants      2 of 2 items passed, 1296 s
            note: survivor 22 (all): rtl/htf_status_stage.sv:24: g_half[1].u_status_stage.idle stuck at 1
            note: survivor 90 (control): rtl/htf_rescore.sv:97: u_sector1.u_peak_finder.u_list.cand_valid stuck at 1 ...
            note: survivor 91 (control): rtl/htf_accumulator.sv:71: u_sector1.reset_n stuck at 1 in 'if (!reset_n) begin' ...
    PASS  lvs          7 of 7 items passed, 1855 s
    PASS  drc          3 of 3 items passed, 5040 s
            note: the deck ran on 471 of the die's 2352 windows; --seed draws others
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_sector_hits_per_window=64 synth_cells=17966 die_area_um2=2.2307e+05 core_area_um2=2.1742e+05 cell_area_um2=3808 wire_length_um=3.7409e+05 power_mw=845.34 period_ns=0.9825 setup_slack_ns=0.043831 hold_slack_ns=0.014152 timed_endpoints=16924 exceptions=7 excepted_endpoints=32 max_delays_ns=12.947
    SIGNOFF PASS htf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Partition B1 (``build/b1_signoff/htf_sector``)::

    PASS  frozen       6 of 6 items passed, 409 s
    PASS  mutants      2 of 2 items passed, 1180 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_sector_hits_per_window=64 synth_cells=41139 die_area_um2=21724 core_area_um2=21089 cell_area_um2=8601.6 wire_length_um=3.4657e+05 power_mw=104.77 period_ns=0.9825 setup_slack_ns=0.034919 hold_slack_ns=0.00488 timed_endpoints=51376 exceptions=2 excepted_endpoints=0 eco_changed_pct=0.0017797
    SIGNOFF PASS htf_sector_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its worst hold path is ``cfg_data[7]`` to ``cfg_data_q[7]`` (+4.88 ps at FF),
and its worst transition 77.6 ps against 90.

Top B1 (``build/b1_signoff/htf_top``)::

    PASS  frozen       6 of 6 items passed, 429 s
    PASS  mutants      2 of 2 items passed, 1327 s
    PASS  lvs          7 of 7 items passed, 1923 s
    PASS  drc          3 of 3 items passed, 5102 s
            note: the deck ran on 471 of the die's 2352 windows; --seed draws others
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_sector_hits_per_window=64 synth_cells=17966 die_area_um2=2.2307e+05 core_area_um2=2.1742e+05 cell_area_um2=3817.8 wire_length_um=3.767e+05 power_mw=845.34 period_ns=0.9825 setup_slack_ns=0.021483 hold_slack_ns=0.009152 timed_endpoints=16924 exceptions=7 excepted_endpoints=32 max_delays_ns=12.947 eco_changed_pct=0.52815
    SIGNOFF PASS htf_top_b1: 31 passed; not applicable: antenna, rebuilt, faults

Its frozen check finds no change of ports, logic, clock tree or pins against
the A0 DEF, and its worst transition is 81.1 ps against 90.

Figures before and after
------------------------

"Before" is the first release run, at 96c6107, and "after" is this run.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - checks passed (partition A0, top A0, partition B1, top B1)
     - 30, 30, 30, 31
     - 30, 30, 30, 31
   * - setup WNS at SS (same order)
     - +34.9, +43.8, +34.9, +21.5 ps
     - +34.9, +43.8, +34.9, +21.5 ps
   * - hold WNS at FF (same order)
     - +10.0, +14.2, +4.9, +9.2 ps
     - +10.0, +14.2, +4.9, +9.2 ps
   * - flat timing, setup at SS and hold at FF (A0, B1)
     - +34.9 and +10.3, +21.5 and +5.3 ps
     - +34.9 and +10.3, +21.5 and +5.3 ps
   * - parts of ``make signoff``
     - 20, B1 hold-buffer and SLVT share run by hand
     - 23, with the B1 hold-buffer and SLVT share
   * - hand-off SPEF
     - the layout tool's extraction
     - the sign-off run's
   * - mean ``clk`` arrival at the top's registers in the hand-off SDC, A0
       at FF and SS
     - 358.41, 621.70 ps
     - 379.80, 650.16 ps
   * - the same in B1
     - 358.82, 622.46 ps
     - 380.24, 650.72 ps
   * - flat timing's mean ``clk`` arrival at the top's registers, A0 at FF
       and SS
     - 379.8, 650.2 ps
     - 379.8, 650.2 ps
   * - wall time
     - 4 h 16 min
     - 3 h 48 min

The hand-off SDCs of the top now count their port delays from the same
arrivals as the flat timing, with the same reference register at FF
(``u_selector.score[64]``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset (``make checks``)
     - no unknown control output from cycle 4 of the reset to cycle 600
       after the release; its self-test finds a missing reset (597 unknown
       control outputs)
   * - scan shift
     - every chain shifts: partition 3,093, 3,093, 3,093 and 3,094 flops,
       top 12,373 to 13,779; the self-test finds a broken chain
   * - hold-buffer share, A0 and B1
     - 1.91% and 3.24% of cell area (A0), 1.91% and 3.23% (B1), at most 8%
   * - SLVT share, A0 and B1
     - 0.0% in both steppings at both levels, at most 35%
   * - ECO bounds (``make b1-changes``)
     - 0.00% and 0.52% of the cells changed, largest move 0.054 um (at most
       4% and 5 um)
   * - flat timing A0, four sessions
     - setup +34.9 ps, hold +10.3 ps, shift setup +6,446.1 ps, shift hold
       +10.3 ps
   * - flat timing, bad input (30 ps hold uncertainty)
     - fails as it must (-14.7 ps at 42,114 endpoints)
   * - flat timing B1, four sessions
     - setup +21.5 ps, hold +5.3 ps, shift setup +6,446.1 ps, shift hold +5.3 ps
   * - floorplan and channels
     - pass at both levels (channels 5.04 um)
   * - hand-off views, both steppings
     - every view of both levels written for A0 and B1 on the sign-off
       runs' parasitics, and each read back, each SDC in a plain timing
       session (``handoff_a0``, ``handoff_b1``)

What was not run or not checked
-------------------------------

* DRC at the top ran on 471 of the die's 2,352 windows of 10 um, as the
  sign-off command draws them; the partition's on its own sample.
* The register files have no layout and a typical Liberty view only, so
  they are black boxes in DRC and LVS, and their timing at SS and FF, the
  power and the IR drop are estimates.
* The partition views that the top's layout and sign-off read are written
  on the layout tool's own extraction. Paths across the partition edge
  are timed on the sign-off's parasitics by the flat timing only.
* Five mutants stay without a test: top 22, 90 and 91 and partition 20 and
  92. Each was tried as a sequential equivalence proof of 900 s, and none
  was decided (``runs/top_mutants.rst``).
* CI passed from a fresh clone of commit 36e90c2, which records this run,
  with an empty home (``.ci/run``, 25 minutes, after the run).

The layout picture ``runs/htf_layout.png`` was drawn from the first
release run's DEFs, which are the same as this run's::

    python3 scripts/layout_picture.py build/htf_top/6_finish.def runs/htf_layout.png \
      --lef TECH_LEF CELL_LEFS MACRO_LEFS build/views/htf_sector.lef \
      --width 110 --beside build/htf_sector/6_finish.def --beside-width 360

Release 1.0: one clean ``make signoff``
=======================================

``make signoff`` ran from a fresh clone of commit 96c6107 with an empty
``build/``, on 15 cores and 48 GB, from 15:11 to 19:27 (4 h 16 min).
It rebuilt both levels of A0 from the RTL to GDS, built B1 by its ECO at
both levels, ran the four whole sign-offs at the release bars
(``--release``, which allows nothing open) and every one of the project's
own checks, and wrote the hand-off views of both steppings.
``signoff/pending`` was empty. All four runs gave SIGNOFF PASS, every own check passed, and the target ended with exit status 0.

The runs went in the order of ``flow/signoff.sh``: the four sign-offs one at
a time, each partition before its top, and the layout work, checks and flat
timing beside them. Flat timing waited for each top's run to pass its LVS
check, so that it ran beside DRC alone.

.. list-table::
   :header-rows: 1

   * - part
     - result
     - wall time
     - beside
   * - ``sector_layout``
     - PASS
     - 3 min 11 s
     - 
   * - ``top_layout``
     - PASS
     - 5 min 17 s
     - partition sign-off
   * - ``sector_signoff``
     - PASS
     - 34 min 41 s
     - top layout
   * - ``b1_layout``
     - PASS
     - 4 min 36 s
     - top sign-off
   * - ``checks``
     - PASS
     - 2 min 19 s
     - top sign-off
   * - ``b1_changes``
     - PASS
     - 1 min 49 s
     - top sign-off
   * - ``flat_timing``
     - PASS
     - 42 min 20 s
     - DRC of the top sign-off
   * - ``top_signoff``
     - PASS
     - 95 min 9 s
     - B1 layout, checks, flat timing
   * - ``flat_selftest``
     - PASS
     - 17 min 41 s
     - DRC of the top sign-off
   * - ``exposure``
     - PASS
     - 51 s
     - partition B1 sign-off
   * - ``handoff_a0``
     - PASS
     - 7 min 14 s
     - partition B1 sign-off
   * - ``sector_b1_signoff``
     - PASS
     - 26 min 44 s
     - A0 hand-off
   * - ``handoff_b1``
     - PASS
     - 7 min 17 s
     - top B1 sign-off
   * - ``flat_timing_b1``
     - PASS
     - 40 min 33 s
     - DRC of the top B1 sign-off
   * - ``top_b1_signoff``
     - PASS
     - 92 min 40 s
     - B1 hand-off, B1 flat timing
   * - ``floorplan``
     - PASS
     - 12 s
     - 
   * - ``floorplan_top``
     - PASS
     - 5 s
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
     - 23 s
     - 
   * - ``total``
     - PASS
     - 4 h 16 min
     - 

Both A0 layouts and the B1 top came out bit for bit as the builds behind the
earlier sign-offs (the same DEF checksums), and so did the B1 ECO's changes (1 cell resized in the partition; 61 added, 86
resized and 3 moved at the top, 0.52%, largest move 0.054 um).

Sign-off reports
----------------

Partition A0 (``build/signoff_runs/sector_full``)::

    PASS  mutants      2 of 2 items passed, 1682 s
            note: survivor 20 (all): rtl/htf_sector_vote_pipe.sv:86: 'table_weight != 3'd0' stuck at 1, in the logic of g_pipe[1].u_pipe.entry_valid
            note: survivor 92 (control): rtl/htf_sector_intake.sv:129: bit 1 of 'queue_next[occupancy_next[0]] = slot_hit[slot]' stuck at 1 ...
    PASS  ir           2 of 2 items passed, 1974 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       1 of 1 items passed, 97 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_sector_hits_per_window=64 synth_cells=41139 die_area_um2=21724 core_area_um2=21089 cell_area_um2=8601.6 wire_length_um=3.4657e+05 power_mw=104.77 period_ns=0.9825 setup_slack_ns=0.034919 hold_slack_ns=0.010045 timed_endpoints=51376 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS htf_sector: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Top A0 (``build/signoff_runs/top_full``)::

    PASS  mutants      2 of 2 items passed, 1441 s
            note: survivor 22 (all): rtl/htf_status_stage.sv:24: g_half[1].u_status_stage.idle stuck at 1
            note: survivor 90 (control): rtl/htf_rescore.sv:97: u_sector1.u_peak_finder.u_list.cand_valid stuck at 1 ...
            note: survivor 91 (control): rtl/htf_accumulator.sv:71: u_sector1.reset_n stuck at 1 in 'if (!reset_n) begin' ...
    PASS  lvs          7 of 7 items passed, 2240 s
    PASS  drc          3 of 3 items passed, 5696 s
            note: the deck ran on 471 of the die's 2352 windows; --seed draws others
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_sector_hits_per_window=64 synth_cells=17966 die_area_um2=2.2307e+05 core_area_um2=2.1742e+05 cell_area_um2=3808 wire_length_um=3.7409e+05 power_mw=845.34 period_ns=0.9825 setup_slack_ns=0.043831 hold_slack_ns=0.014152 timed_endpoints=16924 exceptions=7 excepted_endpoints=32 max_delays_ns=12.947
    SIGNOFF PASS htf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Partition B1 (``build/b1_signoff/htf_sector``)::

    PASS  frozen       6 of 6 items passed, 399 s
    PASS  mutants      2 of 2 items passed, 1214 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_sector_hits_per_window=64 synth_cells=41139 die_area_um2=21724 core_area_um2=21089 cell_area_um2=8601.6 wire_length_um=3.4657e+05 power_mw=104.77 period_ns=0.9825 setup_slack_ns=0.034919 hold_slack_ns=0.00488 timed_endpoints=51376 exceptions=2 excepted_endpoints=0 eco_changed_pct=0.0017797
    SIGNOFF PASS htf_sector_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its worst hold path is ``cfg_data[7]`` to ``cfg_data_q[7]`` (+4.88 ps at FF),
and its worst transition 77.6 ps against 90.

Top B1 (``build/b1_signoff/htf_top``)::

    PASS  frozen       6 of 6 items passed, 395 s
    PASS  mutants      2 of 2 items passed, 1469 s
    PASS  lvs          7 of 7 items passed, 2067 s
    PASS  drc          3 of 3 items passed, 5546 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_sector_hits_per_window=64 synth_cells=17966 die_area_um2=2.2307e+05 core_area_um2=2.1742e+05 cell_area_um2=3817.8 wire_length_um=3.767e+05 power_mw=845.34 period_ns=0.9825 setup_slack_ns=0.021483 hold_slack_ns=0.009152 timed_endpoints=16924 exceptions=7 excepted_endpoints=32 max_delays_ns=12.947 eco_changed_pct=0.52815
    SIGNOFF PASS htf_top_b1: 31 passed; not applicable: antenna, rebuilt, faults

Its frozen check finds no change of ports, logic, clock tree or pins against
the A0 DEF, and its worst transition is 81.1 ps against 90.

Figures before and after
------------------------

"Before" is the last whole run of each configuration (A0 partition at
daffdd5, A0 top at 4044e52, both B1 at 5309592, flat timing as recorded in
``runs/flat_timing.rst``); "after" is this run.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - checks passed (partition A0, top A0, partition B1, top B1)
     - 29, 29, 29, 30
     - 30, 30, 30, 31
   * - setup WNS at SS (partition A0, top A0, partition B1, top B1)
     - +34.9, +43.8, +34.9, +21.5 ps
     - +34.9, +43.8, +34.9, +21.5 ps
   * - hold WNS at FF (same order)
     - +10.0, +14.2, +4.9, +9.2 ps
     - +10.0, +14.2, +4.9, +9.2 ps
   * - flat timing A0: setup at SS, hold at FF
     - +34.9, +3.4 ps
     - +34.9, +10.3 ps
   * - flat timing B1: setup at SS, hold at FF
     - not run, -2.8 ps
     - +21.5, +5.3 ps
   * - top mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - partition mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - ``signoff/pending``
     - ``flat_timing_b1``
     - empty

Flat timing moved because the top's port budgets now count from the top's
own registers (specification, section Targets). The worst hold path of A0 is
no longer ``trk_ready`` into the output FIFO (+3.4 ps before) but
``s_axi_awaddr[0]`` into the AXI slave (+17.1 ps) among port paths, and a
scan path inside sector 0 (+10.3 ps) overall. At SS, ``trk_ready`` to
``u_track_fifo.ring_write[0]`` now has the least setup slack among input
paths (+51.3 ps), since its budget counts from a later arrival. The
top's mutant draw catches survivor 99 with the second part of
``reset_axi``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset (``make checks``)
     - no unknown control output from cycle 4 of the reset to cycle 600
       after the release; its self-test finds a missing reset
   * - scan shift
     - every chain shifts: partition 3,093, 3,093, 3,093 and 3,094 flops,
       top 12,373 to 13,779; the self-test finds a broken chain
   * - hold-buffer share
     - 1.91% and 3.24% of cell area (at most 8%)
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
   * - floorplan, channels, SLVT share
     - pass at both levels (channels 5.04 um); SLVT 0.0% at both A0 levels. The hold-buffer share (1.91%, 3.23%) and SLVT share (0.0%) of the B1 layouts were run by hand on this run's DEFs after it, with the same scripts, and ``make signoff`` now runs them too
   * - hand-off views, both steppings
     - every view of both levels written for A0 and B1, and each SDC read back in a plain timing session (``handoff_a0``, ``handoff_b1``)

What was not run or not checked
-------------------------------

* DRC at the top ran on 471 of the die's 2,352 windows of 10 um, as the
  sign-off command draws them; the partition's on its own sample.
* The register files have no layout and a typical Liberty view only, so
  they are black boxes in DRC and LVS, and their timing at SS and FF, the
  power and the IR drop are estimates.
* Five mutants stay without a test: top 22, 90 and 91 and partition 20 and
  92. Each was tried as a sequential equivalence proof of 900 s, and none
  was decided (``runs/top_mutants.rst``).
* CI passed from a fresh clone of the same commit with an empty home
  (``.ci/run``, 30 minutes at two threads beside this run).

The layout picture ``runs/htf_layout.png`` was drawn from this run's DEFs::

    python3 scripts/layout_picture.py build/htf_top/6_finish.def runs/htf_layout.png \
      --lef TECH_LEF CELL_LEFS MACRO_LEFS build/views/htf_sector.lef \
      --width 110 --beside build/htf_sector/6_finish.def --beside-width 360

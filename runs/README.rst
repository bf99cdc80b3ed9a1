Runs
====

Each row is a layout or sign-off run that decided something. Slack is at the
slow corner (SS, 0.63 V, 100 C) in ``func`` with 5% OCV and the locked
uncertainty; hold is at the fast corner. Placement figures use ideal clocks.
Area is the standard-cell area without taps and macros. The record of each
run is the ``.rst`` file named in the first column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - :doc:`trial_placement`, first draw
     - partition
     - placement
     - +75.7
     - 0
     - not run
     - not run
     - not run
     - 56,892
     - 8,682
   * - :doc:`trial_placement`, hit buffers moved 0.5 um
     - partition
     - placement
     - +28.9
     - 0
     - not run
     - not run
     - not run
     - 59,699
     - 8,730
   * - :doc:`trial_placement`, top without column fences
     - top
     - placement
     - -278
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
   * - :doc:`trial_placement`, top with column assignment
     - top
     - placement
     - +97.0
     - 0
     - not run
     - not run
     - not run
     - 26,848
     - 3,673
   * - :doc:`sector_first_full`, first routing
     - partition
     - routed, GDS
     - +26.7
     - 0
     - +9.7
     - 0
     - 0
     - 58,982
     - 8,965
   * - :doc:`sector_first_full`, sign-off run ``sector_full``
     - partition
     - sign-off
     - +34.9
     - 0
     - +10.0
     - 0
     - 0
     - 56,189
     - 8,602
   * - :doc:`sector_signoff_pass`, ``sector_full`` at daffdd5
     - partition
     - sign-off, SIGNOFF PASS
     - +34.9
     - 0
     - +10.0
     - 0
     - 0
     - 56,189
     - 8,602
   * - :doc:`top_signoff_pass`, ``top_full`` at 4044e52
     - top
     - sign-off, SIGNOFF PASS
     - +43.8
     - 0
     - +14.2
     - 0
     - 0
     - 28,401
     - 3,808
   * - :doc:`b1_eco`, partition B1 at 5309592
     - partition
     - ECO, sign-off, SIGNOFF PASS
     - +34.9
     - 0
     - +4.9
     - 0
     - 0
     - 56,189
     - 8,602
   * - :doc:`b1_eco`, top B1 at 5309592
     - top
     - ECO, sign-off, SIGNOFF PASS
     - +21.5
     - 0
     - +9.2
     - 0
     - 0
     - 28,462
     - 3,818
   * - :doc:`release_1_0`, ``sector_full`` at 96c6107
     - partition
     - clean ``make signoff``, SIGNOFF PASS at ``--release``
     - +34.9
     - 0
     - +10.0
     - 0
     - 0
     - 56,189
     - 8,602
   * - :doc:`release_1_0`, ``top_full`` at 96c6107
     - top
     - clean ``make signoff``, SIGNOFF PASS at ``--release``
     - +43.8
     - 0
     - +14.2
     - 0
     - 0
     - 28,401
     - 3,808
   * - :doc:`release_1_0`, partition B1 at 96c6107
     - partition
     - clean ``make signoff``, SIGNOFF PASS at ``--release``
     - +34.9
     - 0
     - +4.9
     - 0
     - 0
     - 56,189
     - 8,602
   * - :doc:`release_1_0`, top B1 at 96c6107
     - top
     - clean ``make signoff``, SIGNOFF PASS at ``--release``
     - +21.5
     - 0
     - +9.2
     - 0
     - 0
     - 28,462
     - 3,818
   * - :doc:`release_1_0`, ``sector_full`` at e791bdc
     - partition
     - clean ``make signoff``, SIGNOFF PASS at ``--release``
     - +34.9
     - 0
     - +10.0
     - 0
     - 0
     - 56,189
     - 8,602
   * - :doc:`release_1_0`, ``top_full`` at e791bdc
     - top
     - clean ``make signoff``, SIGNOFF PASS at ``--release``
     - +43.8
     - 0
     - +14.2
     - 0
     - 0
     - 28,401
     - 3,808
   * - :doc:`release_1_0`, partition B1 at e791bdc
     - partition
     - clean ``make signoff``, SIGNOFF PASS at ``--release``
     - +34.9
     - 0
     - +4.9
     - 0
     - 0
     - 56,189
     - 8,602
   * - :doc:`release_1_0`, top B1 at e791bdc
     - top
     - clean ``make signoff``, SIGNOFF PASS at ``--release``
     - +21.5
     - 0
     - +9.2
     - 0
     - 0
     - 28,462
     - 3,818
   * - :doc:`gating_layout`, run 1, macro gates on leaf nets
     - partition
     - CTS
     - +17.4
     - 0
     - +10.0
     - not run
     - not run
     - 
     - 
   * - :doc:`gating_layout`, run 7, macro gates moved up the tree
     - partition
     - routed
     - +52.1
     - 0
     - +8.5
     - 1 edge, with free tracks
     - not run
     - 54,139
     - 8,507
   * - :doc:`release_1_1`, ``sector_full`` at fee8bc6
     - partition
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +55.0
     - 0
     - +7.4
     - 0
     - 0
     - 52,555
     - 8,356
   * - :doc:`release_1_1`, ``top_full`` at fee8bc6
     - top
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +30.0
     - 0
     - +13.7
     - 0
     - 0
     - 27,555
     - 3,753
   * - :doc:`release_1_1`, partition B1 at fee8bc6
     - partition
     - whole sign-off, SIGNOFF FAIL (transition)
     - +55.0
     - 0
     - +3.5
     - 0
     - 0
     - 52,557
     - 
   * - :doc:`release_1_1`, top B1 at fee8bc6
     - top
     - sign-off without DRC, setup failed, stopped
     - -79.3
     - not read
     - +11.2
     - 0
     - not run
     - 27,611
     - 
   * - :doc:`top_channels_1_1`, B1 ECO with twelve channel nets a channel (5659b71)
     - top
     - B1 ECO, routed
     - -299.4
     - not read
     - +7.5
     - 0
     - not run
     - 28,019
     - 
   * - :doc:`top_channels_1_1`, seven channel nets a channel
     - top
     - routed
     - +29.5
     - 0
     - +13.9
     - 0
     - not run
     - 27,990
     - 3,762
   * - :doc:`top_channels_1_1`, ``top_full`` at f9d17f3
     - top
     - whole sign-off, ``electrical`` failed (rst_n without a port buffer), stopped at 1,114 s
     - passed, not read
     - 
     - passed, not read
     - 0
     - not run
     - 27,990
     - 3,762
   * - :doc:`release_1_1`, ``sector_full`` at 15d6c2c
     - partition
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +94.1
     - 0
     - +4.8
     - 0
     - 0
     - 52,805
     - 8,422
   * - :doc:`release_1_1`, ``top_full`` at 15d6c2c
     - top
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +43.1
     - 0
     - +12.9
     - 0
     - 0
     - 28,305
     - 3,796
   * - :doc:`release_1_1`, partition B1 at 15d6c2c
     - partition
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +94.1
     - 0
     - +3.2
     - 0
     - 0
     - 52,805
     - 8,422
   * - :doc:`release_1_1`, top B1 at 15d6c2c
     - top
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +43.0
     - 0
     - +7.9
     - 0
     - 0
     - 28,321
     - 3,798
   * - :doc:`reset_run_control`, ``make signoff`` at cfc90fb, top
     - top
     - routed; ``make checks`` failed (hold buffers 8.04%), run stopped in the top's DRC
     - +29.0 (flow)
     - 0
     - +14.4 (flow)
     - 0
     - not run
     - 28,755
     - 3,848
   * - :doc:`reset_run_control`, partition clock buffers (45ffc31)
     - top
     - routed
     - +33.2 (flow)
     - 0
     - +14.5 (flow)
     - 0
     - not run
     - 28,306
     - 3,808
   * - :doc:`reset_run_control`, ``sector_full`` at e3ef9e6
     - partition
     - ``make signoff`` with ``--record``, SIGNOFF PASS
     - +94.1
     - 0
     - +4.8
     - 0
     - 0
     - 52,805
     - 8,422
   * - :doc:`reset_run_control`, ``top_full`` at e3ef9e6
     - top
     - ``make signoff`` with ``--record``, SIGNOFF PASS
     - +29.6
     - 0
     - +14.8
     - 0
     - 0
     - 28,306
     - 3,808
   * - :doc:`reset_run_control`, partition B1 at e3ef9e6
     - partition
     - ``make signoff`` with ``--record``, SIGNOFF PASS
     - +94.1
     - 0
     - +3.2
     - 0
     - 0
     - 52,805
     - 8,422
   * - :doc:`reset_run_control`, top B1 at e3ef9e6
     - top
     - ``make signoff`` with ``--record``, failed ``electrical`` (clock tree pins 97.4 and 93.1 ps against 90)
     - passed, not read
     - 0
     - passed, not read
     - 0
     - 0
     - 28,326
     - 
   * - :doc:`reset_run_control`, clock tree for 70 ps (b51f0d5)
     - top
     - routed, B1 ECO, ``--only electrical,slack`` on B1 passed (87.0 ps)
     - +26.2 (flow)
     - 0
     - +14.2 (flow)
     - 0
     - not run
     - 27,975
     - 3,774
   * - :doc:`reset_run_control`, ``top_full`` at b51f0d5
     - top
     - top's parts of ``make signoff`` again, ``--record``, SIGNOFF PASS
     - +33.9
     - 0
     - +11.3
     - 0
     - 0
     - 27,975
     - 3,774
   * - :doc:`reset_run_control`, top B1 at b51f0d5
     - top
     - top's parts of ``make signoff`` again, ``--record``, SIGNOFF PASS
     - +33.9
     - 0
     - +6.3
     - 0
     - 0
     - 27,991
     - 3,776

Other records:

* :doc:`release_1_0`: the clean ``make signoff`` of release 1.0, with the
  wall time of each part and excerpts of the four sign-off reports.

* :doc:`bench_first`: the first pass of the testbench over the RTL, and the
  held-hit rule that it settled.
* :doc:`flat_timing`: the whole design timed flat with every partition
  instance and its own parasitics, and the hold miss it found at the top.
* :doc:`top_mutants`: the top's surviving mutants, the two bench runs
  written for them, and those left without a test.
* :doc:`b1_eco`: the B1 timing ECO at both levels and its sign-off.
* :doc:`b1_exposure`: the hold and transition misses of the routed A0
  databases at the B1 figures, and the share of instances a fix would touch.
* :doc:`handoff_parasitics`: why the hand-off views now take the sign-off
  run's parasitics, with the clock arrivals before and after.
* :doc:`power_release_1_0`: the workload power of release 1.0 by unit and
  group, the starting figure of the clock gating.
* :doc:`gating_layout`: how the register files' clock gates were hung on
  the tree.
* :doc:`gating_mutants`: the mutant draw after the clock gating and its new
  survivors.
* :doc:`release_1_1`: the two builds of release 1.1 that renewed the
  record, the first of which found the B1 misses.
* :doc:`top_channels_1_1`: the top's channel nets, which the B1 ECO had led
  through distant channels, and the port buffer of ``rst_n``.
* :doc:`reset_run_control`: the five reset and run-control faults of the top
  and their mends, the bench cases written for them, how the AXI readies'
  mend was checked, the hold buffers that the new top layout needed and the
  partition clock buffers that cut them, the clock tree that B1 needed, and
  the ``make signoff`` run of commit e3ef9e6 with the top's parts again at
  b51f0d5.

The pictures (``*.png``) are drawn by ``scripts/layout_picture.py`` from each
run's DEF (``htf_layout.png``: the A0 top of commit b51f0d5 with the
partition of the ``make signoff`` run of e3ef9e6 beside it at a larger
scale): macros and partitions dark, standard cells coloured by the unit of
their instance name, pins red.

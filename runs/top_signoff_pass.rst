Top: first whole sign-off
=========================

The top was rebuilt from a clean checkout by ``make top-gds`` on the
partition's views of its passing layout (:doc:`sector_signoff_pass`), and
the sign-off command ran every check on it (``signoff run
signoff/htf_top.toml --record``, output ``top_full``, 13 threads, 97
minutes, 94 of them in DRC over about 470 windows). The sources are those of
commit 4044e52.

Two changes since the last top layout decided this run. The drop analysis
feeds each partition's current into its M6 stripes at the partition's
middle, and with the nearest M7 strap 1.8 um from that line an earlier
partial run read 1.9% of drop at the top alone. The M7 straps are now set
off so that a VDD and VSS pair lies right over it. The channel nets that the
global route puts on M4 read 134 ps of transition with one free track on
either side, and 90 ps with two, so M4 now keeps two free tracks too.

A first whole run on the same layout, from commit daffdd5, failed the
gate-level simulation in all 20 items at the first clock edges::

    fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error:
    htf_sector_status.sv:133: Assertion failed in htf_tb.dut.u_u_sector0.u_status...:
    counter 0: flag of segment 3 out of step

Gate-level runs start every flop at random, and the partitions, which the
top simulates as RTL, take the core reset through registered stages. Their
assertions therefore judged random state before the reset reached them. The
bench now holds the design's assertions off until the first reset has been
applied (commit cefa051), and the top's gate-level simulation passed 24 of
24 items. That run was stopped in DRC and started again at 4044e52, which
gave::

    PASS  gatesim      24 of 24 items passed, 274 s
    PASS  slack        42 of 42 items passed, 1168 s
    PASS  electrical   13 of 13 items passed, 1164 s
    PASS  ir           2 of 2 items passed, 1630 s
    PASS  mutants      2 of 2 items passed, 1517 s
    PASS  drc          3 of 3 items passed, 5613 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS htf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - sign-off
   * - setup WNS, SS, ``func``
     - >= 0
     - +43.8 ps (``u_selector.merge_phi[0]`` to ``near_merge_q[31]``)
   * - hold WNS, FF
     - >= 0
     - +14.2 ps
   * - worst data transition
     - 120 ps
     - 109.9 ps at SS (``_21054_/A2``), 100.5 ps on the channel net
       ``remap11151`` at TT
   * - clock skew, latency at SS
     -
     - 25 ps, 650 ps
   * - port register skew, ``clk`` at SS
     - 49 ps
     - 6.8 ps
   * - static IR drop, top alone
     - 1%
     - 0.71% (5.0 mV, estimate)
   * - power, typical, workload
     -
     - 845 mW, 838 mW of it in the eight partitions (estimate)
   * - line and branch coverage
     - 90%
     - 99.8%, 99.6%
   * - mutants caught
     - 26 of 30, 14 of 20
     - 29 of 30, 16 of 20
   * - DRC, router violations
     - 0
     - 0, 0

The partitions are timed by their Liberty views, so the slack leaves out
paths inside them; flat timing covers those (:doc:`flat_timing`). The
partitions' power and the IR drop rest on the register files' typical views
and are estimates.

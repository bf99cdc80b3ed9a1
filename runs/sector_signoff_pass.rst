Partition: sign-off pass
========================

The partition was rebuilt from a clean checkout by ``make gds`` (RTL of
commit 9153fdd, flow of commit daffdd5) and the sign-off command ran every
check on it (``signoff run signoff/htf_sector.toml``, output ``sector_full``,
10 threads, 29 minutes). The layout is the same as in
:doc:`sector_first_full`: the flow repeats exactly, and gave the same 56,189
placed cells.

The first whole run on this layout was made with ``--record`` and failed only
``record``: it wrote the figures to ``runs/signoff.csv``, and the pending row
that had stood for the missing figures then covered nothing. With the row
removed, the second run gave::

    PASS  slack        36 of 36 items passed, 573 s
    PASS  drc          3 of 3 items passed, 1365 s
    PASS  mutants      2 of 2 items passed, 1443 s
    PASS  ir           2 of 2 items passed, 1743 s
    PASS  faults       1 of 1 items passed, 167 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS htf_sector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals

``faults`` is new in this run: the bench must fail when the peak scan of a
bank starts at cycle 560 of the window, while the lanes still vote into it,
and it does (the bank-release assertion fires).

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - sign-off
   * - setup WNS, SS, ``func``
     - >= 0
     - +34.9 ps
   * - hold WNS, FF
     - >= 0
     - +10.0 ps
   * - clock skew, latency at SS
     -
     - 35 ps, 293 ps
   * - utilization
     - 54%
     - 54.0%
   * - static IR drop
     - 1%
     - 0.93% (6.5 mV, estimate)
   * - power, typical, workload
     -
     - 104.8 mW, 85.7 mW of it in the register files (estimate)
   * - line and branch coverage
     - 90%
     - 100%, 99.6%
   * - mutants caught
     - 26 of 30, 14 of 20
     - 29 of 30, 19 of 20
   * - DRC, router violations
     - 0
     - 0, 0

The register files have a typical view only, so their timing, power and the
IR drop are estimates. The mutant draw has one survivor in each part:
survivor 20 holds a vote pipe's entry valid even for a table weight of 0
(``htf_sector_vote_pipe``), and survivor 92 sticks one select bit of lane
3's intake queue (``htf_sector_intake``). Both remain without a test.

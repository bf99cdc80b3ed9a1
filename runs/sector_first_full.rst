Partition: first full pass to GDS and sign-off
==============================================

The partition was taken from its trial placement through the clock tree,
routing, fill and GDS, and the sign-off command ran every check on it
(``signoff run signoff/htf_sector.toml``, output ``sector_full``). The layout
was built from the RTL of commit 9153fdd with the flow of commit ced3c28.

Three runs decided the flow. Figures are the flow's own (SS setup, FF hold)
until the last row, which is the sign-off's.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS
     - hold WNS
     - overflow
     - DRC
     - what it showed
   * - first routing, old RTL
     - +26.7 ps
     - +9.7 ps
     - 0
     - 0 (router)
     - static IR drop 2.26% against 1%; the decks and timing passed
   * - grid and pin access mended, new RTL
     - +35.6 ps
     - +9.8 ps
     - 0
     - 0
     - 55,183 cells, 53.9% utilized
   * - sign-off of that layout
     - +34.9 ps
     - +10.0 ps
     - 0
     - 0
     - every check passes but the stale pending rows and ``record``

IR drop. The first sign-off read 2.26% of static drop, fed over the 25 M6
supply pins. Most of it lay under the hit buffers, whose supply is a 96 nm M4
stripe every 0.77 um inside the macro, reached only by the core's M5 straps
5.4 um apart. A macro grid now lays M5 straps at 1.08 um across every register
file, joined to its M4 stripes and to the M6 straps. The drop fell to 0.93%
(6.5 mV), inside the 1% share of the partition::

    ir           pass     ir_drop_pct 0.927  ir_drop_mv 6.49

Pin access. The router found no access to macro pins off the M4 tracks, and a
via dropped onto a pin under an M5 track broke the spacing to the macro's own
M4 supply stripes, which start 48 nm behind the pins. Each macro now moves by
less than a track after placement, so that its pins lie on M4 tracks and
between two M5 tracks, and M5 is blocked for 150 nm behind each pin edge.

The new RTL (split counters, registered schedule fan-outs, one clock gate per
table entry) took the partition from 47,310 to 41,151 synthesized cells and
the core from 163.3 x 134.7 um to 160.1 x 131.8 um.

Sign-off figures (``sector_full``)::

    setup_slack_func_SS_ns 0.0349   hold_slack_func_FF_ns 0.0100
    clock_latency_ns 0.293          clock_skew_ns 0.035     port_skew_ns 0.011
    utilisation_pct 54.0            placed_cells 56189      logic_cells 41133
    power_mw 104.8 (macros 85.7)    drc_violations 0        router_violations 0
    lines_percent 100.0  branches_percent 99.6  mutants 96.7% / control 95.0%

What failed. ``gatesim`` failed in the run before this one: from random start
values, ``trk_valid`` was high at the first clock edge of the core reset,
before any reset had acted, and the bench judged it. The bench now judges
nothing before the resets have acted at a first clock edge, and this run's
``gatesim`` passed, so its pending row was removed. ``record`` stays open until
a whole run with ``--record`` writes ``runs/signoff.csv``.

Not checked here: antennas (the kit has no antenna rules), the register files'
insides (they are black boxes in DRC and LVS, and their power is their typical
Liberty's plus the specification's 2.0 and 0.6 mW, so power and IR drop are
estimates), and flat timing across the top, which the project's own script
covers.

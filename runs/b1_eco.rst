Stepping B1: timing ECO and sign-off
====================================

Stepping B1 adds the aging guard band to the A0 constraints: the hold
uncertainty goes from 5 to 10 ps and the maximum data transition from 120 to
90 ps. ``make b1`` runs ``flow/eco/b1.tcl`` on the routed A0 database of each
level (those of the passing A0 sign-off runs), first the partition, then its
B1 views, then the top on those views. The ECO sizes cells and adds buffers
only. It holds the clock nets with every cell on them, locks every unchanged
cell, legalizes new and resized cells within 4 um across and 1 um up or down,
and routes again only the nets whose pins or cells changed.

Figures of the layout tool, before (the A0 layout under the B1 SDC) and
after the ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - cells added, resized, moved, removed
     - 0, 1, 0, 0
     - 61, 86, 3, 0
   * - share of the A0 standard cells
     - 0.00% of 56,189
     - 0.52% of 28,401
   * - largest move
     - 0 um
     - 0.05 um
   * - nets routed again
     - 2
     - 237
   * - worst transition, before and after
     - 82.6, 78.4 ps
     - 108.5 (15 pins over 90), 78.9 ps
   * - worst hold at FF, before and after
     - +5.1, +5.1 ps
     - +9.4, +9.4 ps
   * - setup WNS at SS, before and after
     - +29.6, +29.6 ps
     - +42.9, +39.3 ps
   * - router violations
     - 0
     - 0

The partition needed only one change: the port buffer ``input13733`` went
from BUFx2 RVT to LVT, which took the transition at ``hold22369/A`` under the
limit. Its hold keeps the +5 ps that A0's +10 ps leaves at the wider
uncertainty, since the repair pads only endpoints that miss.

At the top, 15 pins read over 90 ps. Most sit on the channel nets between the
columns, where no buffer may stand and no A0 cell may move. Sizing and
buffering alone left two of them over the limit at the sign-off
(``remap11151/D`` at 103.6 ps, ``load_slew10498/A`` at 94.4 ps), which the
layout timer read at 74 and 70 ps, because the global route had left them on
M4 and their neighbours load them more than it estimates. So the ECO now
leads each channel net that the layout timer reads above 62 ps through the
nearest channel holding fewer than six channel nets: a new BUFx24 at one end
of the channel drives it across to a new BUFx8 at the other, and the column
wires to both get a repeater every 60 um. Six nets were moved so, which took
56 of the 61 added cells. ``scripts/eco_changes.py`` (``make b1-changes``)
reads the same counts from the DEFs and passes both levels against 4% and
5 um.

Sign-off of the partition
-------------------------

``signoff run signoff/htf_sector_b1.toml --record`` (output
``build/b1_signoff/htf_sector``, sources of commit 5309592). The B1
configuration includes the same locked limits as A0, tightens the clock
entries to 10 ps of hold uncertainty, takes the 90 ps limit from the B1 SDC,
and compares the layout with the A0 DEF in its ``[frozen]`` table.

The first run ended FAIL with one check in error::

    ERROR routing      5 of 6 items passed, 554 s
            error rules: openroad exited with -9: SCRIPT FINISHED

The routing check's session was killed for memory, because the four flat
timing sessions (7 GB each) ran beside it. Run again with nothing beside it,
every check passed::

    PASS  frozen       6 of 6 items passed, 486 s
    PASS  electrical   13 of 13 items passed, 341 s
    PASS  slack        36 of 36 items passed, 364 s
    PASS  routing      6 of 6 items passed, 819 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS htf_sector_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - A0 (``sector_full``)
     - B1
   * - setup WNS, SS
     - >= 0
     - +34.9 ps
     - +34.9 ps
   * - hold WNS, FF
     - >= 0
     - +10.0 ps at 5 ps
     - +4.9 ps at 10 ps
   * - worst data transition
     - 120 / 90 ps
     - met
     - 77.6 ps (``_46397_/A``)
   * - cells added, removed, resized, moved
     -
     -
     - 0, 0, 1, 0
   * - ECO share (goal ``eco_changed_pct``)
     - 4%
     -
     - 0.0018%
   * - static IR drop
     - 1%
     - 0.93%
     - 0.93%

The hold margin at B1 is thin: 4.9 ps at FF, from ``cfg_data[7]`` to
``cfg_data_q[7]``, a configuration input whose ``-min 0`` budget counts from
the mean clock arrival, as in A0.

Sign-off of the top
-------------------

``signoff run signoff/htf_top_b1.toml --record`` (output
``build/b1_signoff/htf_top``, sources of commit 5309592, 13 threads, 97
minutes) read the partition's B1 views and the passing report above::

    PASS  frozen       6 of 6 items passed, 400 s
    PASS  electrical   13 of 13 items passed, 502 s
    PASS  slack        42 of 42 items passed, 503 s
    PASS  drc          3 of 3 items passed, 5794 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS htf_top_b1: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - A0 (``top_full``)
     - B1
   * - setup WNS, SS
     - >= 0
     - +43.8 ps
     - +21.5 ps (``u_distributor.late_count[0]`` to ``u_config.late_event[0]``)
   * - hold WNS, FF
     - >= 0
     - +14.2 ps at 5 ps
     - +9.2 ps at 10 ps
   * - worst data transition
     - 120 / 90 ps
     - 109.9 ps
     - 81.1 ps (``rebuffer82/A``)
   * - cells added, removed, resized, moved
     -
     -
     - 61, 0, 86, 3
   * - ECO share (goal ``eco_changed_pct``)
     - 4%
     -
     - 0.53%
   * - static IR drop
     - 1%
     - 0.71%
     - 0.71%

The setup WNS fell by 22 ps, because the worst path now runs through one of
the channel crossings that the ECO added. Flat timing of B1 misses hold by
2.8 ps on two paths from ``trk_ready`` (:doc:`flat_timing`), which the top's
own timing meets; that miss stands in ``signoff/pending``.

Trial placement of both levels
==============================

The first synthesis of the full RTL gave 47,310 cells for ``htf_sector``
(12,154 flops, 9 clock gates, 6,903 um2 of standard cells and 2,656 um2 of
macros) and about 17,900 for the top's own logic. The partition is 1.8 times
the planned 26,000 cells, mostly in the table (2,672 bits with its write
enables), the peak finder's line buffers and pipeline (about 5,700 flops) and
the rescore's table columns. The planned size was corrected in the
specification and the outline was set from the synthesized area:

* cells 6,903 um2 plus 886 um2 for the scan swap, times 1.15 for the clock
  tree, repair and hold buffers: 8,957 um2;
* plus the macros (2,656 um2), at 53% (54% less one point for taps):
  21,911 um2;
* shaped at the plan's 124 : 102: a core of 163.0 x 134.5 um.

Partition
---------

The partition met the clock at placement with slack to spare. Two draws of the
same netlist differed by 47 ps, only because the hit buffers had moved by
0.5 um, so slack below about 50 ps at placement is not a margin.

.. list-table::
   :header-rows: 1

   * - draw
     - cells
     - utilization
     - setup WNS
   * - first
     - 56,892
     - 52.3%
     - +75.7 ps
   * - hit buffers moved 0.5 um
     - 59,699
     - 52.6%
     - +28.9 ps

The worst paths of the second draw (slack in ps, logic levels)::

    29  21-25  u_rescore.hit_superlayer -> u_rescore.mark_road
    35  23     u_intake.kept_increment -> u_status.kept_count
    37  16     u_peak_finder.s5_score -> s6_score
    46  22     u_status.deadline_sum -> deadline_count
    50  24     u_schedule.scan_bank -> u_rescore.sum_weight

The read-modify-write loop (macro output to write data, with 240 ps of
derated clock-to-output) kept 122 to 197 ps, so the loop that the architecture
fixes is not the limit. The 32-bit status counters and the schedule's wide
fan-outs were taken back into the RTL. The layout picture is
``htf_sector_place.png``.

Top
---

The first top placement missed by 278 ps. The window timer had split across
the strip (-134 ps), and selector logic crossed between the columns four times
(-278 ps), because the placer pulled cells towards the partitions' pins. Each
register now takes its unit's column, the logic between registers takes the
column of what it drives, and the west column is fenced during global
placement. The next run met the clock:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS
     - worst path
   * - no column assignment
     - -278 ps
     - selector search, four column crossings
   * - column assignment and west fence
     - +97.0 ps
     - ``u_config.windows_dropped`` 32-bit counter, 19 levels

A first synthesis also showed the AXI readies driven from the core reset
(-279 ps against the 1,080 ps port budget). The AXI domain now takes the core
reset status through its own synchronizer. The die is 203.7 x 1,132.7 um
(5.56 : 1), with 5.03 um channels and columns of 16.2 um (west) and 18.0 um
(east). The layout picture is ``htf_top_place.png``.

Open after this run: 45 nets that cross a channel (about 190 um with no room
for buffers) show 200 ps of slew against 120 ps by the platform's average wire
RC; they need M6 or wider wires at routing. The clock trees were not built.

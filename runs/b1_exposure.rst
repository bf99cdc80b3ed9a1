Exposure of both levels to the B1 guard band
=============================================

Stepping B1 of the track finder adds an aging guard band to the A0
constraints: the hold uncertainty goes from 5 to 10 ps on every clock, and
the design's maximum transition from 120 to 90 ps. Setup keeps its 30 ps.
Once A0 is signed off, the netlist, the clock tree, the macros and the
partition pins are frozen, so B1 can only be closed by a timing ECO that
adds, resizes or moves at most 4% of a level's instances, none of them by
more than 5 um. This record measures how much of that budget B1 would take
on the routed databases of ``htf_sector`` and ``htf_top``.

``make b1-exposure`` runs ``flow/eco/b1_exposure.tcl`` on the ``6_finish``
database of each level, once per mode (``func`` and ``shift``) and corner.
Each session reads the committed SDC of its mode unchanged, with its case
analysis on ``scan_en``, and then sets the B1 hold uncertainty and
transition limit over it. Hold is timed at FF and transitions at SS. As in
the sign-off, parasitics are read once before the SDC (its port delays
count from the register nearest the mean clock arrival) and once after it.
The partition takes the SPEF files of its sign-off run. No SPEF of the top
exists, so the top is extracted with the platform's ``rcx_patterns.rules``
as the flow does. The top reads the partition's views in ``build/views``.
The figures below are for ``func``. ``shift`` gave the same figures at both
levels because the worst hold paths are the scan chains' own SI paths,
which are timed in both modes.

We estimate the ECO as follows. Each failing hold endpoint needs one hold
buffer, and endpoints that share a driver may share one. Each data net over
the transition limit needs one resize or one buffer. A0 meets hold at 5 ps,
so no B1 hold deficit can be larger than 5 ps, and one buffer covers it,
because the smallest delay of the hold buffers already placed is 10.7 ps at
FF in the partition and 8.6 ps in the top. Clock nets that fail would count
separately, because the tree is frozen. None fail. The share is taken of the
level's standard cells without fillers, taps and macros, since an ECO takes
fillers out and puts them back.

Partition
---------

The partition takes none of its budget. Hold keeps 5.0 ps at B1, and the
worst transition is 87.5 ps. Its margins are thin, however: 119 endpoints
are within 10 ps of failing hold, 107 of them scan-in pins of the chains
(Q to SI, with a single wire between them). The worst is a configuration
input, whose ``-min 0`` port budget counts from the mean clock arrival::

    5.0  hold  cfg_data_q[7]$_DFF_P_/D    from cfg_data[7]
    5.3  hold  u_peak_finder.s2_cell[135]$_DFF_P_/SI
    7.7  hold  g_lane[0].u_buffer.u_macro/wdata_in[7]

    hold22369/A      90.0   87.5    2.5 (MET)
    input13733/Y     90.0   86.2    3.8 (MET)

.. list-table:: ``htf_sector``, 56,189 cells, ECO budget 2,247
   :header-rows: 1

   * - figure
     - A0
     - B1
   * - hold endpoints failing (FF)
     - 0
     - 0
   * - hold WNS
     - +10.0 ps
     - +5.0 ps
   * - hold TNS
     - 0
     - 0
   * - hold endpoints within 10 ps of failing
     - not counted
     - 119 (119 drivers)
   * - transition pins and nets failing (SS)
     - 0, 0
     - 0, 0
   * - worst transition
     - 87.5 ps of 120
     - 87.5 ps of 90
   * - instances an ECO would touch
     - 0
     - 0 (0% of cells)

If the ECO is also asked for 10 ps of hold margin and for the two pins near
90 ps, it takes about 121 instances, 0.2% of the cells.

Top
---

The top meets hold at B1 with 10.4 ps, again on scan chains (inside
``g_half[0].u_cfg_stage``). The worst slack at the partitions' pins is
27.9 ps, and at the ports 39.5 ps. One net fails the 90 ps limit. The
``s_axi_bready`` input buffer (``input10083``, BUFx2) drives 62 um of wire
to a single inverter::

    _32966_/A        90.0  100.9  -10.9 (VIOLATED)
    input10083/Y     90.0   95.7   -5.7 (VIOLATED)

One resize of ``input10083`` or one buffer on the wire fixes it. The path
has 575 ps of setup slack, and 29 um2 of filler lie within 5 um of the
driver. The top's near misses are the track stream. All of the 38
``trk_data`` bits within 10 ps of the limit are driven by a BUFx2 hold
buffer into the 10 fF port load (81 to 84 ps), and ``trk_valid`` is at
81.4 ps.

.. list-table:: ``htf_top``, 28,834 cells, ECO budget 1,153
   :header-rows: 1

   * - figure
     - A0
     - B1
   * - hold endpoints failing (FF)
     - 0
     - 0
   * - hold WNS
     - +15.4 ps
     - +10.4 ps
   * - hold TNS
     - 0
     - 0
   * - hold endpoints within 10 ps of failing
     - not counted
     - 0
   * - transition pins and nets failing (SS)
     - 0, 0
     - 2, 1 (data)
   * - worst transition
     - 100.9 ps of 120
     - 100.9 ps of 90
   * - instances an ECO would touch
     - 0
     - 1 (0.003% of cells)

If the ECO also resizes the 42 nets within 10 ps of the limit, mostly the
hold buffers on ``trk_data``, it takes 43 instances, 0.15% of the cells.

Not measured
------------

* No ECO was run. The counts are estimates and not a legalized placement,
  and setup after the ECO was not timed (B1 leaves the setup uncertainty
  unchanged).
* The top's parasitics come from the flow's own extraction, and not from
  the sign-off's, which also gives the vias a resistance. On the partition
  the two agree on hold WNS within 0.1 ps, but the sign-off's SPEF reads
  the worst transitions about 5 ps higher (87.5 against 82.6 ps). The same
  shift at the top would add one net (``_32606_/CON`` to ``_32607_/A``, at
  4.3 ps of slack), for two instances in all.
* The top's routed database was made with earlier Liberty views of the
  partition than those in ``build/views``, which come from the finished
  partition and were used here. The LEF is unchanged.
* Views rebuilt from the partition's database with the B1 values
  (``build/b1/views``) have the same hold tables, because the timing model
  carries no clock uncertainty. Only the pins' maximum transition falls
  to 89.8 ps, and the top's figures did not change.
* The register files have only a typical Liberty view, so the six
  register-file pins within 10 ps of failing hold are timed against that
  view at FF.
* TT, capacitance and fanout limits, pulse widths and the sign-off's own
  checks were not run for B1.

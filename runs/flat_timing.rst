Flat timing of the top and its partitions
=========================================

The sign-off of ``htf_top`` times the top against the Liberty view of
``htf_sector``, so a path inside a partition, or one that crosses its edge, is
only seen through the view. ``make flat-timing`` (``flow/flat.mk`` and
``flow/flat_timing.tcl``) times the whole design flat in OpenSTA instead. It
reads the partition's and the top's final netlists and parasitics as their
sign-off runs wrote them, links ``htf_top`` with all eight ``u_sectorN``, reads
each instance's parasitics under its instance path and sources the top's SDC
of each mode. The register files take their typical view at every corner with
the 10% derate of the partition's SDC. Each mode and corner is a session of
its own (setup at SS, hold at FF), and the four run side by side on one thread
each. A session fails on negative slack, on a loaded driver without
parasitics, on an unconstrained endpoint or on a missing file.

This run read the top from its timing sign-off (``build/htf_top/signoff/timing``)
and the partition from its whole sign-off (``build/signoff_runs/sector_full``).
The design has 478,152 leaf cells. The four sessions took 23 min 44 s side by
side, with 7.2 GB each at most: 3.5 min to read the parasitics, 7.5 min in the
SDC, whose mean clock arrival is measured over all 102,827 registers,
4.5 min for the first full timing and 6 min for the path classes below.

Results
-------

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
     - result
   * - func
     - setup, SS
     - +34.9
     - 0
     - ``u_sectorN/u_peak_finder.s5_score[70]`` (all eight)
     - pass
   * - func
     - hold, FF
     - -3.8
     - -3.8
     - ``g_half[0].u_candidate_stage.data_out[2]/SI`` from ``scan_in[2]``
     - fail
   * - shift
     - setup, SS
     - +6,419.3
     - 0
     - ``u_axi_slave.u_write_data.out_data[23]`` from ``s_axi_wvalid``
     - pass
   * - shift
     - hold, FF
     - -3.8
     - -3.8
     - as in func
     - fail

Every session found 0 loaded drivers without parasitics and 0 unconstrained
endpoints. OpenSTA lists 1,411 drivers without parasitics, but none of them
has a load (unused bits of ``hit0_data``, ``hit1_data`` and ``s_axi_wdata``,
unused adder outputs, and 136 unread register-file output bits in each
partition), so they are not counted.

The worst path of each class, in func (shift gives the same hold figures):

.. list-table::
   :header-rows: 1

   * - class
     - setup, SS (ps)
     - hold, FF (ps)
   * - partition to partition
     - +34.9
     - +10.3
   * - partition to top
     - +83.2
     - +39.9
   * - top to partition
     - +96.0
     - +65.2
   * - top to top
     - +61.3
     - +12.2
   * - from input ports
     - +71.3
     - -3.8
   * - to output ports
     - +184.4
     - +73.1

The one failing path, from ``func.FF.paths.rpt``::

                        0.0  339.5 v input external delay
     1    0.7    6.7    0.7  340.2 v scan_in[2] (in)
     1    0.6    5.3   20.5  425.9 v hold13628/Y (BUFx2_ASAP7_75t_R)
                 5.3    0.0  426.0 v g_half[0].u_candidate_stage.data_out[2]$_DFF_P_/SI (SDFHx2_ASAP7_75t_R)
                       10.0  429.7   library hold time
                              -3.8   slack (VIOLATED)

Comparison with the sign-off runs
---------------------------------

Paths that stay inside a partition give the same slack flat as in the
partition's own sign-off, to 0.1 ps: +34.9 ps setup at ``s5_score[70]`` and
+10.3 ps hold at ``u_peak_finder.s2_cell[135]/SI``. Paths that stay in the top
and use no port also match (``u_config.windows_dropped[31]``, +61.3 ps in
both). The paths that leave a partition are worse flat than by the view:

.. list-table::
   :header-rows: 1

   * - path
     - top sign-off, view (ps)
     - flat (ps)
   * - ``u_sector3/cd_curvature[3]`` to ``g_half[0].u_candidate_stage.data_out[47]``, hold FF
     - +58.5
     - +39.9
   * - ``u_sector0/sts_data[27]`` to ``g_half[0].u_status_stage.data[27]``, setup SS
     - +91.4
     - +83.2

The hold failure is a port path and comes from the port budgets. The SDC
counts the ``clk`` ports' delays from the register nearest the mean clock
arrival. The top's sign-off measures that mean over the top's own registers
(383 ps at FF), but flat the partitions' registers, which are most of the
design's, take part and the reference becomes
``u_sector7/u_peak_finder.line_cell[2037]``, whose clock comes earlier. Every
``clk`` input then arrives 18.1 ps earlier at FF: the failing path has
+14.3 ps in the top's sign-off, and ``trk_ready`` to
``u_track_fifo.head_data[58]`` falls from +20.2 to +2.1 ps. At SS the reference
moves the other way (``trk_ready`` to ``u_track_fifo.ring_count[3]``, +42.5 ps
in the sign-off, +71.3 ps flat). The ``axi_clk`` reference is the same
register in both, and the worst AXI hold path is +6.1 ps in both. Whether the
port budgets should count from the top's registers only, as the sign-off does,
or from all registers is a decision about the constraints, and the check is
left strict until then. One hold buffer on ``scan_in[2]`` would clear it.

The check fails as it should on a bad input. With the ``clk`` period cut from
982.5 to 900 ps in a copy of the functional SDC, the func SS session ended
with::

    setup func SS: WNS -47.6 ps, TNS -20797.4 ps
    FAIL: setup slack is negative at 2072 endpoints (WNS -47.6 ps)
    FAIL: setup func SS

A missing top run (``FLAT_TOP_OUT=build/signoff_runs/top_full`` before it
exists) fails every session before anything is read.

Not checked
-----------

* The TT corner, hold at SS and setup at FF, which the sign-off also times.
* Slew, capacitance, fanout, pulse width and clock gating checks.
* Crosstalk. Coupling capacitance is taken as grounded, and each partition
  instance takes the same extraction, so the top's wires over a partition do
  not load it.
* The register files' timing beyond their typical view and the 10% derate.

In shift mode OpenSTA passes no rising edge through the kit's clock gate
(``ICGx1``) when ``SE`` is held at 1, and a trial on the partition alone left
2,672 of its endpoints unconstrained. The check therefore reads run-time
copies of the sequential libraries without the condition on the gate's clock
arcs, made in ``build/flat/liberty``.

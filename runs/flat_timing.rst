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

The run below read the top from its whole sign-off
(``build/signoff_runs/top_full``) and the partition from its own
(``build/signoff_runs/sector_full``): 477,995 leaf cells. The four sessions
took 19 min 52 s side by side, with 7.2 GB each at most. Reading the
parasitics took 2.6 min, the SDC 7.2 min (its mean clock arrival is measured
over all 102,827 registers), the first full timing 4.1 min and the path
classes below 4.6 min.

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
     - +2.9
     - 0
     - ``u_track_fifo.ring_count[3]`` from ``trk_ready``
     - pass
   * - shift
     - setup, SS
     - +6,403.8
     - 0
     - ``u_axi_slave.u_write_address.out_data[3]`` from ``s_axi_awvalid``
     - pass
   * - shift
     - hold, FF
     - +2.9
     - 0
     - as in func
     - pass

Every session found 0 loaded drivers without parasitics and 0 unconstrained
endpoints. OpenSTA lists 1,405 drivers without parasitics, but none of them
has a load (unused bits of ``hit0_data``, ``hit1_data`` and ``s_axi_wdata``,
unused adder outputs, and 136 unread register-file output bits in each
partition), so they are not counted.

The worst path of each class in func, beside the same path in the sign-off
runs (the top's sign-off sees a partition's paths at its pins, through the
view). Shift gives the same hold figures.

.. list-table::
   :header-rows: 1

   * - class
     - setup, SS (ps)
     - sign-off
     - hold, FF (ps)
     - sign-off
   * - partition to partition
     - +34.9
     - +34.9
     - +10.3
     - +10.3
   * - partition to top
     - +75.1
     - +73.1
     - +53.2
     - +52.5
   * - top to partition
     - +113.5
     - +113.4
     - +59.1
     - +59.9
   * - top to top
     - +66.8
     - +66.8
     - +14.4
     - +14.4
   * - from input ports
     - +65.4
     - +44.2
     - +2.9
     - +19.4
   * - to output ports
     - +126.9
     - not compared
     - +78.5
     - not compared

Inside a partition and within the top, flat timing equals sign-off to 0.1 ps,
and across the partition's edge the views are within 2 ps of it. The port
paths differ because of the port budgets. The SDC counts each ``clk`` port's
delay from the register nearest the mean clock arrival. The top's sign-off
measures that mean over the top's own registers, but flat the partitions'
registers, which are most of the design's, take part and the reference
becomes a partition register (``u_sector3/u_peak_finder.pair_left[63]`` at
FF, ``u_sector5/cfg_write_q`` at SS). The ``clk`` inputs then arrive 16.5 ps
earlier at FF and 21.2 ps later at SS than in the sign-off. The worst hold
path, from ``func.FF.paths.rpt``::

                        0.0  316.9 v input external delay
     1    1.4    7.4    1.2  318.1 v trk_ready (in)
     1    0.6    4.8   11.5  398.6 v hold13467/Y (BUFx2_ASAP7_75t_R)
                 4.8    0.0  398.6 v u_track_fifo.ring_count[3]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_R)
                        6.8  395.7   library hold time
                               2.9   slack (MET)

The ``axi_clk`` registers are all in the top, so its reference and its paths
are the same in both. Whether the port budgets should count from the top's
registers only, as the sign-off does, or from all registers is a question for
the constraints, and the check keeps them as the SDC reads flat.

An earlier run read the top from its timing sign-off
(``build/htf_top/signoff/timing``, 478,152 cells), whose layout came before
the present one. There the port shift at FF was 18.1 ps and
``scan_in[2]`` to ``g_half[0].u_candidate_stage.data_out[2]/SI`` failed hold
by 3.8 ps (+14.3 ps in that top's sign-off), so the check failed in both
modes. The views of that layout were 8 to 19 ps optimistic across the edge
(``u_sector3/cd_curvature[3]`` to ``u_candidate_stage.data_out[47]``: +58.5 ps
by the view, +39.9 ps flat).

The check fails as it should on a bad input. With the ``clk`` period cut from
982.5 to 900 ps in a copy of the functional SDC, the func SS session ended
with::

    setup func SS: WNS -785.6 ps, TNS -157426.8 ps
    FAIL: setup slack is negative at 2017 endpoints (WNS -785.6 ps)
    partition to partition        -47.6  u_sector1/u_peak_finder.pair_left[129]$_DFF_P_/QN to u_sector1/u_peak_finder.s5_score[70]$_DFF_P_/D
    FAIL: setup func SS

The partition paths lose the 82.5 ps exactly, and the worst paths are between
``clk`` and ``axi_clk``, which are no longer in a 1 : 2 ratio. A top folder
without a run (``FLAT_TOP_OUT=build/signoff_runs/top_full`` before it existed)
failed every session before anything was read.

Rebuilt top
-----------

The top was rebuilt at commit daffdd5 (M7 straps over the partitions'
middles, two free tracks on M4 for channel nets) and signed off at 4044e52
(:doc:`top_signoff_pass`). ``make flat-timing`` on that run and the
partition's passing run read 478,009 leaf cells and passed all four
sessions::

    setup func SS: WNS 34.9 ps, TNS 0.0 ps
    hold func FF: WNS 3.4 ps, TNS 0.0 ps
    setup shift SS: WNS 6446.1 ps, TNS 0.0 ps
    hold shift FF: WNS 3.4 ps, TNS 0.0 ps

    partition to partition         10.3  u_sector0/u_peak_finder.s3_cell[140] to u_sector0/u_peak_finder.s2_cell[135]/SI
    partition to top               51.4  u_sector2/cd_phi[3] to g_half[0].u_candidate_stage.data_out[25]
    top to partition               65.3  g_half[1].u_hit_stage.data_out[32] to u_sector4/hb_parity_q[0]
    top to top                     14.2  g_half[1].u_hit_stage.data_out[23] to u_distributor.routed_count[0]/SI
    from input ports                3.4  trk_ready to u_track_fifo.ring_write[0]
    to output ports                93.4  u_track_fifo.head_data[53] to trk_data[53]

The worst hold path is again ``trk_ready`` into the output FIFO, for the
reason above: flat, the ``clk`` port budgets count from a partition register
(``u_sector3/u_peak_finder.line_cell[467]`` at FF), and the top's own
sign-off reads the same class at +14.2 ps. At the B1 hold uncertainty of
10 ps this path would keep about -1.6 ps flat; ``make flat-timing-b1`` times
the B1 layouts with the B1 constraints.

Stepping B1
-----------

``make flat-timing-b1`` reads the B1 sign-off runs of both levels
(``build/b1_signoff``, sources of commit 5309592) and the B1 SDCs. Only the
hold session at FF was run (``FLAT_SESSIONS=func.FF``), beside the top's B1
sign-off, and it fails as foreseen::

    hold func FF: WNS -2.8 ps, TNS -3.7 ps
    FAIL: hold slack is negative at 2 endpoints (WNS -2.8 ps)
    port budgets of clk count from u_sector3/u_peak_finder.s2_dip_max[125]$_DFF_P_/CLK
    partition to partition          5.3  u_sector0/u_peak_finder.s3_cell[140] to u_sector0/u_peak_finder.s2_cell[135]/SI
    top to top                      9.2  g_half[1].u_hit_stage.data_out[23] to u_distributor.routed_count[0]/SI
    from input ports               -2.8  trk_ready to u_track_fifo.ring_write[0]

The two failing endpoints are ``u_track_fifo.ring_write[0]`` and
``ring_read[1]``, both from ``trk_ready``. Flat, the input delay counts from
a partition register at 335.7 ps, while the FIFO's registers are clocked at
412.2 ps, so the 10 ps uncertainty leaves the path 2.8 ps short. The top's
own B1 sign-off, which takes the mean over the top's registers, meets hold
on the same paths. The miss stands in ``signoff/pending`` as
``flat_timing_b1``. A fix is one hold buffer on each of the two paths in the
top's ECO, or port budgets that count from the top's registers only; neither
was made. Setup at SS and the shift mode were not run for B1.

Port budgets from the top's registers
-------------------------------------

The specification now settles the reference (section Targets): the top's
port budgets count from the mean clock arrival at the top's own registers,
as in the top's sign-off and its hand-off SDC, because the chip's logic meets
the top's port registers and never a partition's. The flat session reads a
copy of the SDC, with the files that it sources inlined, in which
``at_mean_arrival`` is replaced by ``top_mean_arrival`` from
``flow/flat_timing.tcl``. That proc takes the register nearest the mean over
the registers outside the partition instances, in the same way, and the
summary prints both means.

On the B1 sign-off runs of commit 5309592 (hold sessions at FF, 21 minutes
for the two side by side)::

    clk: mean arrival at 3544 top registers 380.2 ps, at all 102624 registers 361.0 ps (default)
    axi_clk: mean arrival at 195 top registers 322.0 ps, at all 195 registers 322.0 ps (default)
    hold func FF: WNS 5.3 ps, TNS 0.0 ps
    port budgets of clk count from u_selector.score[64]$_SDFFE_PP0P_/CLK
    partition to partition          5.3  u_sector0/u_peak_finder.s3_cell[140]$_DFF_P_/QN to u_sector0/u_peak_finder.s2_cell[135]$_DFF_P_/SI
    partition to top               44.9  u_sector2/cd_phi[3]$_DFF_P_/QN to g_half[0].u_candidate_stage.data_out[25]$_DFF_P_/D
    top to partition               60.7  g_half[1].u_hit_stage.data_out[32]$_DFF_P_/QN to u_sector4/hb_parity_q[0]$_DFF_P_/D
    top to top                      9.2  g_half[1].u_hit_stage.data_out[23]$_DFF_P_/QN to u_distributor.routed_count[0]$_SDFF_PP0_/SI
    from input ports               11.8  s_axi_awaddr[10] to u_axi_slave.u_write_address.out_data[10]$_DFFE_PP_/D
    to output ports                66.4  u_track_fifo.head_data[2]$_DFFE_PP_/QN to trk_data[2]
    hold shift FF: WNS 5.3 ps, TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - B1, hold at FF
     - budgets from all registers
     - budgets from the top's registers
   * - WNS, ``func``
     - -2.8 ps (``trk_ready`` to ``u_track_fifo.ring_write[0]``)
     - +5.3 ps (inside sector 0)
   * - TNS, ``func``
     - -3.7 ps (2 endpoints)
     - 0.0 ps
   * - worst path from an input port
     - -2.8 ps (``trk_ready``)
     - +11.8 ps (``s_axi_awaddr[10]``)
   * - ``clk`` reference register
     - ``u_sector3/u_peak_finder.s2_dip_max[125]``
     - ``u_selector.score[64]``

The partitions' registers are clocked about 19 ps earlier than the top's on
average, so the ``clk`` input paths gained about that much hold slack and
the ``trk_ready`` paths now hold with more than 11.8 ps. Every flat hold
path at FF holds with at least 5 ps, so no ECO change was needed, and the
pending row ``flat_timing_b1`` was dropped. The worst path is a scan path
inside a partition, which the partition's own B1 sign-off times as well.

The check still fails on a bad input. ``make flat-timing-selftest`` times
A0 at FF with 30 ps of hold uncertainty (``tests/cases/flat_timing``) and
passes only if the session fails on negative hold slack. On the A0 sign-off
runs of commits daffdd5 and 4044e52::

    hold func FF: WNS -14.7 ps, TNS -140177.9 ps
    FAIL: hold slack is negative at 42114 endpoints (WNS -14.7 ps)
    PASS: flat timing fails on 30 ps of hold uncertainty

Both release runs (commits 96c6107 and e791bdc, :doc:`release_1_0`) timed
all four sessions of both steppings with this reference, each from that
run's own sign-off outputs, and all passed with the same figures:

.. list-table::
   :header-rows: 1

   * - session
     - A0
     - B1
   * - setup ``func`` SS
     - +34.9 ps
     - +21.5 ps
   * - hold ``func`` FF
     - +10.3 ps
     - +5.3 ps
   * - setup ``shift`` SS
     - +6,446.1 ps
     - +6,446.1 ps
   * - hold ``shift`` FF
     - +10.3 ps
     - +5.3 ps

The worst hold path of both steppings is the scan path inside sector 0
(``u_peak_finder.s3_cell[140]`` to ``s2_cell[135]/SI``). Among port paths the
least hold is on ``s_axi_awaddr`` into the AXI slave (A0 +17.1 ps, B1
+11.8 ps), and the least setup on ``trk_ready`` into the output FIFO (A0
+51.3 ps) and ``hit1_valid`` into its input stage (B1 +53.1 ps). The bad
input failed as before (hold -14.7 ps at 42,114 endpoints).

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

Hand-off parasitics from the sign-off's extraction
==================================================

The hand-off SDC of the B1 top put the mean ``clk`` arrival at the top's
registers at 358.8 ps at FF, while the flat timing of the same layouts put
it at 380.2 ps. Both count the same registers with the same helper, and
``axi_clk`` agreed within 1 ps, so the difference lay in what the sessions
read. The flat timing reads the SPEF of the sign-off run. The hand-off
views were written on the layout tool's own extraction of the database.

We timed the B1 top of the run at commit 96c6107 alone in a plain OpenSTA
session at FF, with the partitions as their FF views, once with each SPEF
and with nothing but the clock, the 5% derates and the clock port's driver
as constraints. With the flat timing's partitions in place of the views,
the arrivals were the same to 0.01 ps, so the partition views do not cause
it.

.. list-table::
   :header-rows: 1

   * - ``clk`` at FF, early / late (ps)
     - layout tool's SPEF
     - sign-off SPEF
   * - ``u_selector.phi[142]``
     - 334.34 / 383.36
     - 344.37 / 394.54
   * - ``u_selector.score[64]``
     - 328.68 / 377.68
     - 355.34 / 406.90

The layout tool's file has 4% more capacitance in all (63.7 against
61.0 pF), and on the median net 13% more, yet its clock arrives earlier.
The views written from it would have told the chip that the top's ports are
about 21 ps earlier than the sign-off timed them at FF, and 28 ps at SS.

Fix
---

``make handoff`` now copies the SPEF of the level's whole sign-off run
(after checking that its SS, TT and FF files are equal, as one RC corner
gives), and writes the timing models and the SDCs on it. In ``make
signoff`` the B1 views therefore wait until the B1 top's run has passed its
layout-versus-schematic check, like the flat timing. The views were written
again on the layouts of the run at commit 96c6107, in a scratch copy, and
every read-back check passed. The release run at commit e791bdc then wrote
them within ``make signoff`` with the same arrivals as the "after" column
below.

.. list-table::
   :header-rows: 1

   * - mean ``clk`` arrival at the level's own registers (ps)
     - before
     - after
     - flat timing
   * - A0 top, FF
     - 358.41
     - 379.80
     - 379.8
   * - A0 top, SS
     - 621.70
     - 650.16
     - 650.2
   * - B1 top, FF
     - 358.82
     - 380.24
     - 380.2
   * - B1 top, SS
     - 622.46
     - 650.72
     - 650.7
   * - A0 partition, SS
     - 290.23
     - 293.25
     - 

The reference register of the top at FF is now ``u_selector.score[64]``,
the one that the flat timing picks. The partition views that the top's own
layout and sign-off read are still written on the layout tool's
extraction, since they are needed before the partition's sign-off has
extracted it. That is listed in the integration notes, section Not
checked.

Static drop at the alignments of a row
======================================

The eight instances of a decode engine row abut at a pitch of 176.742 um, the die's width, which is
not a whole number of the assumed 50 um bump pitch. Instance k therefore sits (176.742 k) mod 50 um
east of where instance 0 sits against the chip's bumps, while every instance of the row has the same y
alignment. Sign-off analysed only instance 0's alignment, the one of the committed feed points (VDD
bumps 25 um from the die's origin, VSS bumps half a pitch away). This record gives the static drop of
r09's final layout at the other seven.

Method
------

``scripts/power_sources.tcl`` moves the bump grid against the die by ``POWER_SHIFT_X`` and
``POWER_SHIFT_Y`` (um, default 0). With no shift it writes exactly the committed
``signoff/ostuni_lr.power.toml`` from r09's grid database (the diff is empty, as in
``make check-power-sources``), and a shift of a whole pitch (50 or -50 um) gives the same feed points
again. An instance that sits d um east of instance 0 sees the bumps d um further west, so instance k
was fed with ``POWER_SHIFT_X`` = -(176.742 k mod 50) and ``POWER_SHIFT_Y`` = 0::

   POWER_SHIFT_X=-30.226 POWER_DB=/var/cache/ostuni_r09/flow/2_5_pdn.odb \
     POWER_OUT=build/power_30.226.toml openroad -exit -no_init -threads 1 scripts/power_sources.tcl

Each shifted file went into a trial configuration outside the repository, a copy of
``signoff/ostuni_lr.toml`` whose include names ``signoff/ostuni_lr.limits.toml`` and the shifted file
(with ``name = "ostuni_lr"``), and sign-off's own drop check ran on r09's final layout::

   signoff run build/trial_30.226.toml --only ir -D back_end=/var/cache/ostuni_r09/cts \
     -D synth_dir=/var/cache/ostuni_r09/flow -j 2 --out /var/cache/ostuni_ir/run_30.226

``--only ir`` runs the layout export, parasitics, workload and power checks it needs before the drop
itself, so each run simulated r09's final netlist afresh. The instance powers handed to the solver
equal those of the r09 sign-off run exactly, and the run at instance 0's alignment gives r09's figures
again (1.645% and 1.5794%). Each run took 16 to 18 minutes with two at a time, 3.1 GB at most in one
process, and each rail's solve is single-threaded OpenROAD.

Results
-------

.. list-table::
   :header-rows: 1

   * - Instance
     - Offset (um)
     - Bump shift (um)
     - VDD (%)
     - VSS (%)
     - Worst rail
   * - 0
     - 0
     - 0
     - 1.645
     - 1.579
     - VDD, pass
   * - 1
     - 26.742
     - -26.742
     - 1.741
     - 1.288
     - VDD, pass
   * - 2
     - 3.484
     - -3.484
     - 1.353
     - 1.730
     - VSS, pass
   * - 3
     - 30.226
     - -30.226
     - 2.610
     - 1.102
     - VDD, fails
   * - 4
     - 6.968
     - -6.968
     - 1.205
     - 2.481
     - VSS, fails
   * - 5
     - 33.710
     - -33.710
     - 2.479
     - 1.065
     - VDD, fails
   * - 6
     - 10.452
     - -10.452
     - 1.151
     - 2.349
     - VSS, fails
   * - 7
     - 37.194
     - -37.194
     - 2.305
     - 1.076
     - VDD, fails

Five of the eight instances exceed the specification's 2% on one rail. The worst is instance 3, at
2.610% on VDD (18.3 mV at the ``u_window1`` macro on the west edge), 0.61 points over the limit::

   PASS  ir  2 of 2 items passed, 956 s                                          (instance 0)
   FAIL  ir  1 of 2 items passed, 976 s                                          (instance 3)
         fail drop/VDD: 2.6099 % (at most 2), 18.3 mV at u_window.u_window1.u_macro (5.26, 138.192)

The worst point is always a window macro, and the window macros stand against the west and east edges
(x = 5.26 and 171.48 um). Every alignment that passes leaves each rail a bump column, counting a
shared one on the edge, within 30.2 um of both edges. Every one that fails leaves one rail with three
columns over the die, the nearest of them 37.8 to 44.8 um from one edge. The VDD failures (instances
3, 5 and 7) and the VSS failures (instances 4 and 6) are the same effect, half a pitch apart.

Other positions of the row
--------------------------

The chip can place the row anywhere against its bumps, which adds one shift to all eight instances.
Shifts of the same grid that no instance of the row above takes were run the same way (``POWER_SHIFT_X``
set to the shift, runs ``run_m3.484`` and so on), to see whether
some position of the row keeps every instance within the limit:

.. list-table::
   :header-rows: 1

   * - Bump shift (um)
     - VDD (%)
     - VSS (%)
   * - +3.484
     - 1.778
     - 1.428
   * - +6.968
     - 2.591
     - 1.069
   * - +30.226
     - 1.329
     - 1.766
   * - +33.710
     - 1.181
     - 2.439

Within one pitch the eight instances of a row take bump shifts 3.484 um apart, except for two gaps,
12.806 and 16.290 um wide, and a failing range of shifts must fit in a gap for the row to pass. Taking
the instance table as shifts mod 50 (instance 3 at +19.774 um), VDD fails from +6.968 to +19.774 um
and passes at +3.484 and +23.258 um, so its failing range is wider than the smaller gap. VSS fails
from +33.710 to +43.032 um and passes at +30.226 and +46.516 um. Both fit only if the whole row takes
a further shift between +30.226 and +33.710 um, and then four instances land between a passing and a
failing run. Interpolated linearly, VDD fails from about +4.4 to +22.2 um (17.8 um, wider than the
larger gap) and VSS from about +31.4 to +45.3 um (13.8 um, wider than the smaller gap), so no
position of the row is expected to keep all eight instances within 2%. That last step is an estimate,
not a run. A y shift is not expected to help, because the failures follow the distance in x from the
edge macros to the nearest bump column.

To hold 2% at every instance, either the chip places a bump column of each rail within 30 um of both
edges of every instance (no single 50 um grid does this for a row of this pitch), or the grid must
carry a window macro's current to a column up to 45 um away with about 0.6 points less drop.

Not run
-------

Only y = 0 was run, and no y shift was tried, so no y requirement on the chip is shown. No real chip
bump map was analysed, since the requirements give none. The activity and power are r09's (its final
netlist on the signed-off workload), and the macros carry the specification's 3 and 2 mW. No change to
the grid was tried.

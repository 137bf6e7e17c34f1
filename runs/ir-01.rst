=======================================
ir-01: static drop on the trial grid
=======================================

Design review finding R8 asked for an IR estimate before the outline is frozen. The flow's
own analysis fed each rail at its ten bumps (16 um pads, twelve feed points each on the
bump's own M9 straps), with M8 and M9 at sign-off's 0.4 ohm a square, on the placed design
of place-01. The load is the SRAMs at the specification's 4 mW and 2.5 mW (37 mW) plus the
cells' own estimate at the slow corner with default activity (35 mW), at 0.70 V.

.. list-table::
   :header-rows: 1

   * - Load
     - VDD worst
     - VSS worst
   * - 72.0 mW
     - 10.0 mV, 1.43%
     - 7.1 mV, 1.01%
   * - 1.25 times 72 mW (limit 3%)
     - 1.79%
     - 1.26%

The worst VDD node is one clock gate that drives its whole gated net before the clock tree
exists; only 7 of 75,656 VDD pins lie above 1%. A hand estimate for the M8 and M9 mesh alone
gives 0.3%. The grid of the plan, full M8 and M9 meshes with three straps of each net under
every pad, therefore meets the 3% limit on this estimate, which R8 had put at 2.7 to 3% for
straps under the bump columns only.

This is an estimate: default activity, not the workload's, and the platform's resistances
below M8. Sign-off's own ir check on the routed design, fed at the same bumps, is the
figure that counts.

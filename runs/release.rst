Clean-clone make signoff with the ECO (run 105)
===============================================

``make -j 3 NUM_CORES=8 signoff`` was started from a clean clone of commit
``3ff00f0`` into an empty build folder on 2026-12-23 at 18:46, and ran
without a stop. From that commit on, ``make signoff`` also builds the ECO
on the closed quadrant and judges both ECO levels, with the ECO's own
checks. Two earlier starts of the same day were stopped within 15 minutes
and thrown away: the first at ``1452f9d``, where the ECO's netlist stage
hashed the frozen quadrant's database before it existed, and the second at
``8191445``, where the parallel make started the flow's placement goals of
one stage together (``ORD-0007``, a result not yet written). Both are mended
in the make files only.

Each ECO stage runs at run 97's thread count (4 to global route, 6 for the
whole detailed route, 12 after it), whatever ``NUM_CORES`` is, and the
closed levels at 8, as in runs 55, 56, 101 and 102.

Closed levels
-------------

.. list-table::
   :header-rows: 1

   * - level
     - clean clone (run 105)
     - runs 55, 56 and 101
   * - ``tmem_quadrant``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS
   * - ``tmem_issue``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS
   * - ``tmem``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS

The lock check is not applicable in the clone, which has no locked limits
beside it. Every figure of the three reports equals the main checkout's
last runs of the same levels except ``rtl_simulation_s``, the bench's
run time; the main figures equal ``runs/signoff.csv`` line for line
(``scripts/signoff_figures.py`` on the clone's reports, compared with
``diff``), as sign-off's own ``record`` check also found. The quadrant's
and the issue partition's final databases are byte-identical to those of
runs 55 and 56. Run 102's issue partition database differed in its bytes
from run 56's; its detailed route had been stopped with the session and
started again, and run 105, which did not stop, gives run 56's bytes, so
the difference came with that restart (its exact cause is not traced).

The project's own checks on the closed levels pass in the same make: flat
timing (func SS setup +13.5 ps, hold +4.8 ps; FF hold +2.0 ps, boundary
hold +3.4 ps; 204,881 clock leaves), the clock report (quadrant port
registers within 32.9 ps of their mean at SS, 21.5 ps at FF), the IR split
(2.102% VDD, 2.150% VSS against 3%), four-state on RTL and netlist, the
scan shift of the top's 24 chains, the floorplan and SLVT checks (SLVT
quadrant 507 of 37,707, issue partition 672 of 16,826, top 61 of 37,192,
0.2%), and ``make eco-late`` (the twelve runs take the frozen RTL's cycles;
late_load_cycles 13 against at most 13).

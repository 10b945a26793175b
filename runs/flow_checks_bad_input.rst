Flow checks on a bad input
==========================

``flow/lib/checks.tcl`` runs on the globally placed quadrant in CI
(``make ci-flow``). It was run once on a spoiled copy: the SDC with the
output delays of ``tc_rd`` and ``rf_ld`` removed and a delay on a port that
does not exist, and the database with one cell's VDD pin cut off its net and
bank 1 unfixed and moved 2 um up onto bank 0. Both were made by scratch
scripts in ``build/``. The check failed::

  FAIL constraint matches nothing: get_ports no_such_port
  FAIL Warning: There are 522 unconstrained endpoints.: rf_ld_data[0]
  FAIL macro u_bank0/u_ram overlaps u_bank1/u_ram
  FAIL macro u_bank1/u_ram is PLACED, not fixed
  FAIL supply pin u_slice0/place3970/VDD is unconnected
  [ERROR FLW-0940] 526 flow check failures

The first version of the check read the messages of ``read_sdc`` for "not
found". Those warnings do not pass through the report stream that a
redirection captures, so the check now wraps the object queries (``get_ports``,
``get_pins``, ``get_cells``, ``get_nets``, ``get_clocks``, ``get_lib_cells``)
while the SDC is read and fails on every one that finds nothing.

The same run found a real fault on the good database: 2,438 buffers that
global placement keeps from its timing repair had no supply connection
(4,876 pins), because the flow connects supplies only in its final report.
``flow/lib/post_global_place.tcl`` and ``flow/lib/repair.tcl`` now run
``global_connect`` after global placement and after repair. The supply grid
itself is checked with ``check_power_grid -floorplanning``, since cells are
not on rows until detailed placement.

.. list-table::
   :header-rows: 1

   * - database
     - unmatched queries
     - unconstrained endpoints
     - illegal macros
     - unconnected supply pins
   * - quadrant, before the fix
     - 0
     - 0
     - 0
     - 4,876
   * - quadrant, after the fix
     - 0
     - 0
     - 0
     - 0
   * - spoiled copy
     - 1
     - 522
     - 1
     - 1

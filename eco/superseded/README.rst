Superseded ECO files
====================

Files of earlier ECO layouts that the present one no longer needs. They
are kept as they ran, outside the build and CI: no make target reads this
folder (``mk/eco.mk`` applies ``eco/*.patch`` only). Each runs with the
make of the commit named here, from a checkout of that commit.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - file
     - commit
     - what it was
   * - ``first_design/quadrant.patch``, ``first_design/testbench.patch``,
       ``first_design/specification.patch``
     - ``e030b3e``
     - The late change as first designed: the copy served only a load
       that the quadrant's register-load sequencer already presented,
       from a write-back entry that the read walk had passed, so it never
       acted at the block's pins. Its ECO on the closed quadrant is run 97
       (``runs/eco_quadrant.rst``), with the top runs 103 and 104 and the
       clean-clone run 105. At that commit the files stand in ``eco/`` and
       ``make eco-src`` applies them.
   * - ``spef.tcl``
     - ``f2e144d``
     - The SPEF post-edit of run 106 (``flow/tmem_quadrant_eco/spef.tcl``
       there), which escaped the slash in the new cells' names in the
       written SPEF. The reader then looked for a name with a backslash
       that the database did not hold, so the wire on those pins stayed
       out of the flow's timing; the names are now escaped in the database
       instead (``flow/tmem_quadrant_eco/rename.py``).

TMEM accumulator store and MMA issue unit
=========================================

The TMEM block holds the FP32 tensor-core accumulators of one streaming
multiprocessor of a datacenter GPU, and issues its MMA work. It is built in
ASAP7 at 1.0 GHz as a top level with four accumulator quadrants and one issue
partition, about 148,000 cells and 35 SRAM macros as placed.

Documents
---------

- `TMEM specification <specification.rst>`_, the design, floorplan, clocking
  and budgets
- `TMEM interface <interface.rst>`_, the ports, encodings, registers and
  ordering seen from outside
- `Partition interfaces <partitions.rst>`_, the ports between the top and its
  partitions
- `Budgets <budgets.rst>`_, the constraints and port budgets of each level
- `Floorplan <floorplan.rst>`_, the floorplan, power grid and clock tree as
  built
- `Ordering models <ordering_models.rst>`_, the Murphi models of the ordering
  rules and their results
- `Verification <verification.rst>`_, the testbench and its runs
- `Own checks <checks.rst>`_, the four-state and scan shift simulations
- `Flat timing, clock report and IR split <own_checks.rst>`_, the checks
  across levels that sign-off does not make
- `Design review <design_review.rst>`_, the failing cases found in the plan
  and their fixes
- `Integration notes <integration.rst>`_, the views and rules for chip
  integration

HDC engine documents
====================

The HDC engine is the hybrid dilated-convolution stage of the sensor-fusion
NPU. Its documents are these:

* HDC engine specification: what the engine does, its units, schedule, rings,
  clocks, resets, test, timing budgets, power and floorplan.
* HDC engine interface: what you can observe at the ports, the registers and
  the TAP, and the outcome wherever requests meet.
* HDC engine units: the interfaces between the units inside the engine.
* HDC engine floorplan: the outline, macro and pin placement, blockages,
  power grid and clock trees in numbers, and the placement of each unit.
* HDC engine design review: the faults found in the plan, their fixes and the
  runs that cover them.
* HDC engine integration notes: how the chip places and connects the eight
  engines, and the hand-off views.
* HDC engine scan chains: how the chains are built and balanced, the chain
  file, and how to check and simulate them.
* HDC engine test access: the TAP instructions and registers, the BIST
  sequence with its cycle counts, and the macro behind each FAIL bit.
* HDC engine verification: the testbench runs, the model, the netlist
  simulations and the project's own checks, with their results.
* HDC engine release notes: the release, its hand-off views and how to build
  them, and what is closed, open and not checked.

You build them as HTML pages in ``build/doc`` with ``make docs``, which fails on
any warning.

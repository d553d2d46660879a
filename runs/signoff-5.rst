signoff-5: release 1.0, whole sign-off run
==========================================

``make signoff SIGNOFF_THREADS=6`` ran on a fresh checkout of commit d1b6f23
with an empty home folder: synthesis, the layout flow and the hand-off views
rebuilt from the sources, the whole sign-off command with the BIST workload
(``signoff run signoff/hdc_engine.toml -j 6``), the functional workload's power
and IR, and the project's own checks. It took 54 minutes and ended with every
step passed:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  crossings    11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        5 of 5 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        84 of 84 items passed
   PASS  corners      17 of 17 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  33 of 33 items passed
   PASS  clocks       44 of 44 items passed
   PASS  sdc          44 of 44 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed
   SIGNOFF PASS hdc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: power and IR at the functional workload
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   signoff: the project's own checks
   own checks: 21 passed, 0 open, 0 failed
   signoff: every step passed or is listed in signoff/pending

The functional workload's power window now comes from the figures that the
workload run prints (14,198 to 86,989 ns), and its run passed. The own checks
include the read-back of every hand-off view and its bad case.

Figures
-------

Every figure equals that of signoff-4, and the final DEF is byte for byte the
one of signoff-4 and signoff-3. The record check held 18 figures to
``runs/signoff.csv`` and passed.

=============================== ===================== =====================
Figure                          signoff-4             signoff-5
=============================== ===================== =====================
Setup slack, SS, every mode     +31.1 ps              +31.1 ps
Hold slack, FF, every mode      +7.6 ps               +7.6 ps
Synthesized and placed cells    90,640 and 105,090    90,640 and 105,090
Utilization                     62.94%                62.94%
Die area                        58,129 um2            58,129 um2
Power and IR, BIST              161.7 mW, 1.36%       161.7 mW, 1.36%
Power and IR, functional        did not run           65.0 mW, 0.70%
Clock-pin slew, TT              35.1 ps               35.1 ps
Coverage, lines and branches    99.7% and 97.0%       99.7% and 97.0%
Mutants, all and control        28 of 30, 19 of 20    28 of 30, 19 of 20
Cycles a pixel, P = 2           71.93                 71.93
Router violations, DRC markers  0 and 0               0 and 0
=============================== ===================== =====================

The IR drop of 1.36% at 161.7 mW is 1.71% at 1.25 times that power, against the
specification's 3% per rail. The release bars of ``signoff run --release`` were
run on the build of signoff-4, whose layout and figures are the same (see
signoff-4), and opened no item.

The views as built in this run:

=============================== =============
View                            Bytes
=============================== =============
``hdc_engine.gds``              157,236,592
``hdc_engine.lef``              1,005,891
``hdc_engine_SS.lib``           1,066,367
``hdc_engine_TT.lib``           1,058,582
``hdc_engine_FF.lib``           1,051,331
``hdc_engine.v``                13,088,439
``hdc_engine.spef``             118,637,233
``hdc_engine_func.sdc``         173,328
``hdc_engine_bist.sdc``         173,328
``hdc_engine_scan_shift.sdc``   173,728
``hdc_engine_scan_capture.sdc`` 174,112
``hdc_engine.scan_chains``      1,332,471
``hdc_engine_interface.rst``    19,731
``hdc_engine_test.rst``         12,289
=============================== =============

Not checked: DRC ran on a fifth of the die's windows, as the command does at
this size. The macros have no layout in the kit, so DRC and LVS take them as
their LEF pins, and their timing views are typical only, so paths through them
are estimates. Their power is what their Liberty views state.

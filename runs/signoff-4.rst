signoff-4: whole sign-off run after the testbench clock fix
===========================================================

``make signoff`` ran on a fresh checkout of commit 6358578 with an empty home
folder: synthesis, the layout flow and the views rebuilt from the sources, then
the whole sign-off command with the BIST workload
(``signoff run signoff/hdc_engine.toml -j 2``), the functional workload's power
and IR, and the project's own checks. It took 122 minutes, 85 of them in the
sign-off command at 2 jobs. The pending list was empty.

The sign-off command gave SIGNOFF PASS, with the die area goal of the frozen
outline among its goals:

::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    11 of 11 items passed
   PASS  rtl          6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  macros       11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        84 of 84 items passed
   PASS  corners      17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  constrained  33 of 33 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       44 of 44 items passed
   PASS  sdc          44 of 44 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS hdc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   goals: bench_cycles_per_pixel 71.93 (at most 72.1)
   goals: die_area_um2/min 58129 (at least 58100)
   goals: die_area_um2/max 58129 (at most 58160)

The project's own checks passed, 21 of 21, the hand-off views' read-back and its
bad case among them. The run of the functional workload's power and IR did not
run, so ``make signoff`` ended in FAIL:

::

   ERROR power        0 of 1 items passed, 283 s
           error run: power.to_ns must be a time within the run's 87053 ns, or the name of a FIGURE that the run prints

Its window was typed in as 14,198 to 87,092 ns, taken from the testbench with
the clock at 710 ps. At 709 ps the workload's last output beat leaves at
86,989 ns and the run ends at 87,053 ns. The workload run now prints the first
input beat and the last output beat as figures (``workload_from_ns`` and
``workload_to_ns``), and the functional power configuration names them, so the
window follows the testbench. The BIST workload's window lies in a part of the
run that the TAP paces on ``tck``, and it still covers the first BIST run.

Figures against ``runs/signoff.csv``
------------------------------------

======================== =============== =============== ======================
Figure                   signoff-3       signoff-4       Note
======================== =============== =============== ======================
Setup slack, SS          +31.1 ps        +31.1 ps        func and bist
Hold slack, FF           +7.6 ps         +7.6 ps         every mode
Synthesized cells        90,640          90,640
Cell area                15,771 um2      15,771 um2      without fill and taps
Die area                 58,129 um2      58,129 um2      goal 58,100 to 58,160
Wire length              758,306 um      758,306 um
Power, BIST workload     161.6 mW        161.7 mW
Static IR drop           1.36%           1.36%           9.55 mV
Clock-pin slew, TT       35.1 ps         35.1 ps
Cycles a pixel, P = 2    72.04           71.93           clock fix, bench-1
Coverage, lines/branches 99.7% / 97.0%   99.7% / 97.0%
Mutants, all/control     90% / 95%       93.3% / 95%     reset edge checks
======================== =============== =============== ======================

The RTL and the flow did not change, and the final DEF is byte for byte the one
of signoff-3, so the layout figures and the integration figures measured on
signoff-3 hold for this layout. The figures lie within the record's 2%. The
bench figure of ``runs/signoff.csv`` was then renewed, on the testbench that
prints the power window, with ``signoff run signoff/hdc_engine.toml --only bench
--record``, which also records the window's two figures.

The hand-off views were built and read back in the same run:

=============================== ============= ===================================
View                            Bytes         Contents
=============================== ============= ===================================
``hdc_engine.gds``              157,236,592   Layout, macros as their LEF pins
``hdc_engine.lef``              1,005,891     Abstract
``hdc_engine_SS.lib``           1,066,367     Timing model at SS
``hdc_engine_TT.lib``           1,058,582     Timing model at TT
``hdc_engine_FF.lib``           1,051,331     Timing model at FF
``hdc_engine.v``                13,088,439    Routed netlist
``hdc_engine.spef``             118,637,233   Parasitics
``hdc_engine_func.sdc``         173,328       Constraints, functional mode
``hdc_engine_bist.sdc``         173,328       Constraints, BIST mode
``hdc_engine_scan_shift.sdc``   173,728       Constraints, scan shift
``hdc_engine_scan_capture.sdc`` 174,112       Constraints, scan capture
``hdc_engine.scan_chains``      1,332,471     Scan-chain definition
``hdc_engine_interface.rst``    19,731        Interface description
=============================== ============= ===================================

Not checked: DRC ran on a fifth of the die's windows, as the command does at
this size. The macros have no layout in the kit, so DRC and LVS take them as
their LEF pins, and their timing views are typical only, so paths through them
are estimates.

Release bars
------------

``signoff run signoff/hdc_engine.toml --release -j 6`` then ran on the same
build (``--out build/signoff/release``, 36 minutes). It allows nothing open, and
it gave SIGNOFF PASS with every check passed or not applicable, the same 29 as
the whole run, and the same figures:

::

   PASS  mutants      2 of 2 items passed, 2168 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_pixel=71.93 synth_cells=90640 die_area_um2=58129 ... power_mw=161.7 period_ns=0.709 setup_slack_ns=0.031055 hold_slack_ns=0.007612
   SIGNOFF PASS hdc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars opened no item. Its notes repeat the limits named above: DRC on
120 of the die's 600 windows, the macros as black boxes in LVS, typical-only
macro timing and macro power taken from their Liberty views. The three mutant
survivors of the default draw that it lists are those of the survivor table in
the verification document.

signoff-7: releases 1.0, 1.1 and 1.2, whole sign-off run
==========================================================

``make signoff SIGNOFF_THREADS=8`` ran on a fresh checkout of commit cbb4af0
with an empty home folder. It rebuilt release 1.0 from the sources (synthesis,
the layout flow and the views) and signed it off, then built release 1.1 (its
patched copy, synthesis, the ECO to its GDS and its views) and signed it off,
then built release 1.2 the same way on the release 1.1 database and signed it
off. Each release ran the whole sign-off command with the BIST workload, the
functional workload's power and IR, and its own checks. The whole took 140
minutes, and every step passed::

   signoff: whole run of signoff/hdc_engine.toml
   SIGNOFF PASS hdc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: 21 passed, 0 open, 0 failed
   signoff: whole run of signoff/hdc_engine_eco1.toml
   SIGNOFF PASS hdc_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks: 21 passed, 0 open, 0 failed
   signoff: whole run of signoff/hdc_engine_eco2.toml
   SIGNOFF PASS hdc_engine_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks: 25 passed, 0 open, 0 failed
   signoff: every release passed or is listed in signoff/pending

Each final DEF is byte for byte that of the run that first signed it off:

======= ================================ ====================
Release MD5 of the final DEF             Same as
======= ================================ ====================
1.0     e6323e0836a96d64316210dc607bd920 signoff-5, signoff-6
1.1     9e6c058e689d0578c9703a2004b98cff eco1-1, signoff-6
1.2     8d7b41c48804626b8661a46681609d29 eco2-1
======= ================================ ====================

The record check held each release to its rows of ``runs/signoff.csv``.

============================== ============== ============== ==============
Figure                         Release 1.0    Release 1.1    Release 1.2
============================== ============== ============== ==============
Setup, func and bist (SS)      +31.1 ps       +20.75 ps      +19.41 ps
Hold, every mode (FF)          +7.6 ps        +7.6 ps        +7.6 ps
Clock-pin slew at TT           35.1 ps        35.1 ps        35.1 ps
BIST power, IR drop            161.7 mW,      161.7 mW,      161.8 mW,
                               1.36%          1.36%          1.36%
Functional power, IR drop      65.0 mW,       65.0 mW,       65.1 mW,
                               0.70%          0.70%          0.70%
Coverage, lines and branches   99.7%, 97.0%   99.7%, 97.1%   99.7%, 97.1%
Mutants caught                 28/30, 19/20   28/30, 19/20   28/30, 19/20
Cells added                    \-             364            1,578
Nets rerouted                  \-             976            277
Throughput at P = 2            71.93          71.93          71.93
============================== ============== ============== ==============

Release 1.2's own checks added the spare check with its bad copies and the
chain file held to release 1.1's, and the release 1.0 and 1.1 runs include the
new interface bound checks of the testbench. The views of release 1.2 were
built from its ECO database into ``build/views-1.2`` and read back
(``views-check`` and its bad case passed).

The release bars, ``signoff run signoff/hdc_engine_eco2.toml --release -j 8``
on the same build, gave SIGNOFF PASS with release set and nothing open: 30
checks passed, the same figures, in 27 minutes.

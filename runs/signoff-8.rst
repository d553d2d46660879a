signoff-8: releases 1.0 to 1.3, whole sign-off run
==================================================

``make signoff SIGNOFF_THREADS=8`` ran on a fresh checkout of commit bc40f98
with an empty home folder. It rebuilt release 1.0 from the sources (synthesis,
the layout flow and the views) and signed it off, then built each ECO in turn
on the database of the release before (its patched copy, synthesis, the ECO to
its GDS and its views) and signed it off. Each release ran the whole sign-off
command with the BIST workload, the functional workload's power and IR, and
its own checks. The whole took 209 minutes, and every step passed::

   signoff: whole run of signoff/hdc_engine.toml
   SIGNOFF PASS hdc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: 21 passed, 0 open, 0 failed
   signoff: whole run of signoff/hdc_engine_eco1.toml
   SIGNOFF PASS hdc_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks: 21 passed, 0 open, 0 failed
   signoff: whole run of signoff/hdc_engine_eco2.toml
   SIGNOFF PASS hdc_engine_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks: 25 passed, 0 open, 0 failed
   signoff: whole run of signoff/hdc_engine_eco3.toml
   SIGNOFF PASS hdc_engine_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks: 27 passed, 0 open, 0 failed
   signoff: every release passed or is listed in signoff/pending

Each final DEF is byte for byte that of the run that first signed it off, and
those of releases 1.0, 1.1 and 1.2 are those of signoff-7:

======= ================================ ==============================
Release MD5 of the final DEF             Same as
======= ================================ ==============================
1.0     e6323e0836a96d64316210dc607bd920 signoff-5, signoff-6, signoff-7
1.1     9e6c058e689d0578c9703a2004b98cff eco1-1, signoff-6, signoff-7
1.2     8d7b41c48804626b8661a46681609d29 eco2-1, signoff-7
1.3     37b98738e37c8f1884d0add47bdd9ff9 eco3-1
======= ================================ ==============================

The record check held each release to its rows of ``runs/signoff.csv``.
Release 1.2's configuration now also holds its new per-mode slack goals against
release 1.1 (12 goals passed), and release 1.3's its frozen table and 15 goals.

============================== ============== ============== ============== ==============
Figure                         Release 1.0    Release 1.1    Release 1.2    Release 1.3
============================== ============== ============== ============== ==============
Setup, func and bist (SS)      +31.06 ps      +20.75 ps      +19.41 ps      +19.41 ps
Setup, scan shift (SS)         +519.87 ps     +519.71 ps     +520.14 ps     +520.14 ps
Setup, scan capture (SS)       +318.88 ps     +318.25 ps     +317.57 ps     +317.57 ps
Hold, every mode (FF)          +7.6 ps        +7.6 ps        +7.6 ps        +7.6 ps
Clock-pin slew at TT           35.1 ps        35.1 ps        35.1 ps        35.1 ps
BIST power, IR drop            161.7 mW,      161.7 mW,      161.8 mW,      161.8 mW,
                               1.36%          1.36%          1.36%          1.36%
Functional power, IR drop      65.0 mW,       65.0 mW,       65.0 mW,       65.0 mW,
                               0.70%          0.70%          0.70%          0.70%
Mutants caught                 28/30, 19/20   28/30, 19/20   28/30, 19/20   28/30, 19/20
Cells added and removed        \-             364 and 24     1,578 and 0    3 and 3
Nets rerouted                  \-             976            277            14
Throughput at P = 2            71.93          71.93          71.93          71.93
============================== ============== ============== ============== ==============

Release 1.2's functional power is 65.05 mW, which signoff-7 gave as 65.1 mW.
Release 1.3's own checks added the spare check with the used spares and their
ties from the plan (five bad copies), the chain file held to release 1.2's,
and the mask comparison of the release 1.2 and 1.3 GDS with its bad case. The
views of release 1.3 were built from its ECO database into ``build/views-1.3``
and read back (``views-check`` and its bad case passed).

The release bars, ``signoff run signoff/hdc_engine_eco3.toml --release -j 6
--out build/signoff/release-1.3`` on the same build, gave SIGNOFF PASS with
release set and nothing open: 30 checks passed, the record check among them
with 18 figures held to ``runs/signoff.csv``, in 37 minutes. It ran beside the
whole run's last functional power run and own checks.

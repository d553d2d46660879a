signoff-6: releases 1.0 and 1.1, whole sign-off run
====================================================

``make signoff SIGNOFF_THREADS=6`` ran on a fresh checkout of commit c106a4e
with an empty home folder. It rebuilt release 1.0 from the sources (synthesis,
the layout flow and the views) and signed it off, then built release 1.1 (the
patched copy, its synthesis, the ECO to its GDS and the views of release 1.1)
and signed that off with its own configuration. Each release ran the whole
sign-off command with the BIST workload, the functional workload's power and IR,
and its 21 own checks. The whole took 108 minutes, and every step passed::

   signoff: whole run of signoff/hdc_engine.toml
   SIGNOFF PASS hdc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: 21 passed, 0 open, 0 failed
   signoff: whole run of signoff/hdc_engine_eco1.toml
   SIGNOFF PASS hdc_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks: 21 passed, 0 open, 0 failed
   signoff: every step passed or is listed in signoff/pending

The release 1.0 database that the flow rebuilt has a final DEF byte for byte
that of signoff-5 (MD5 e6323e0836a96d64316210dc607bd920), and its figures are
those of signoff-5. The ECO's final DEF is byte for byte the one of eco1-1 (MD5
9e6c058e689d0578c9703a2004b98cff), so the committed frozen list matched it, and
the ECO's figures are those of eco1-1. The record check held both to
``runs/signoff.csv``.

============================== ================= =================
Figure                         Release 1.0       Release 1.1
============================== ================= =================
Setup, every mode (SS)         +31.1 ps          +20.75 ps
Hold, every mode (FF)          +7.6 ps           +7.6 ps
Clock-pin slew at TT           35.1 ps           35.1 ps
BIST power, IR drop            161.7 mW, 1.36%   161.7 mW, 1.36%
Functional power, IR drop      65.0 mW, 0.70%    65.0 mW, 0.70%
Coverage, lines and branches   99.7%, 97.0%      99.7%, 97.1%
Mutants caught                 28/30, 19/20      28/30, 19/20
Cells added, removed           \-                364, 24
Cells resized, moved           \-                69, 23
Throughput at P = 2            71.93             71.93
============================== ================= =================

The release bars, ``signoff run signoff/hdc_engine_eco1.toml --release -j 6``
on the same build, gave SIGNOFF PASS with release set and nothing open: 30 checks passed, the same
figures, in 36 minutes.

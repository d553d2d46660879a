grade-5: the grade's sign-off on a fresh checkout
=================================================

``make signoff-2.0 SIGNOFF_THREADS=8`` ran on a fresh checkout of commit
89d4767 with an empty home folder, after ``make flow``, ``make eco3-gds
eco3-src`` and ``make RELEASE=1.3 views`` had built the releases before it and
release 1.3's LEF, which the pin comparison reads. It rebuilt the grade from its
sources and gave SIGNOFF PASS, and every step passed or is listed in
``signoff/pending``. This is the part of the whole run that covers the grade;
the whole ``make signoff`` of all five releases has not been run.

.. code-block:: text

   SIGNOFF PASS hdc_engine_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   PASS  power        5 of 5 items passed, 377 s
   PASS  ir           2 of 2 items passed, 615 s
   own checks: 25 passed, 1 open, 0 failed
   signoff: every step passed or is listed in signoff/pending

The grade's final DEF is byte for byte that of grade-4, and the final DEFs of
releases 1.0 and 1.3 that the run built on the way are byte for byte those of
signoff-8:

======== ==================================
Release  Final DEF MD5
======== ==================================
1.0      e6323e0836a96d64316210dc607bd920
1.3      37b98738e37c8f1884d0add47bdd9ff9
2.0      60225f58bfb0fd333c915c07b230141c
======== ==================================

The figures are grade-4's, and the record check held the run to them: setup
+10.9 ps at SS, hold +7.1 ps at FF, 183.9 mW and 1.56% at the BIST workload,
73.7 mW and 0.78% at the functional one. The open own check is the views check
of the ring inputs (grade-4). The 65 minutes include 10 minutes for the builds
of releases 1.0 to 1.3 and release 1.3's views.

Not run: the sign-off of releases 1.0 to 1.3 in the same run, and the release
bars on the grade's configuration.

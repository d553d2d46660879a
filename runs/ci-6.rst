ci-6: the time of the CI run with release 1.4
=============================================

CI now also takes release 1.4 from its sources and synthesis through the flow
to detailed routing, and runs its testbench with the release's patch on the
patched RTL, the clock gate checks with their bad copies, the early check on its
placed layout and the equivalence of its routed netlist to its RTL. Its
synthesis waits for release 1.0's flow, so that the two flows of release 1.0
and the grade have the machine first. The 1.4 steps take two jobs each for the
sign-off command, and its flow keeps its pinned thread counts. The job slots of
the two sets of layout checks are those of ci-5 (7 and 6), with at most five
steps at a time.

``.ci/run`` with ``CI=true`` and an empty home folder passed every step on a
fresh checkout of commit 4799e63 in 2,292 s (38.2 minutes), against 31.0
minutes for ci-5's third run on an idle machine. Its first 8 minutes ran beside
the last checks of lp-3's release bars at four jobs, so the figure is not one of
an idle machine. The steps' times (minutes):

============================== =============== ===============
Step                           ci-5c (e51eeaa) ci-6 (4799e63)
============================== =============== ===============
Model self-checks and cases    0.0             0.0
Function checks (signoff)      4.7             5.6
Synthesis and flow to GDS      2.5             3.7
Own checks                     7.8             6.6
Early check                    9.1             10.7
Layout checks (signoff)        22.2            26.3
Routing check (signoff)        12.6            14.1
1.1: patched sources           0.3             0.4
1.1: bench on the patched RTL  0.6             0.9
1.1: layout to detailed route  5.8             4.0
1.1: equivalence               0.3             0.4
1.2: patched sources           0.3             0.4
1.2: bench on the patched RTL  0.6             0.8
1.2: layout and spare check    2.5             2.9
1.2: equivalence               0.3             0.4
1.3: patched sources           0.3             0.4
1.3: bench on the patched RTL  0.6             0.8
1.3: layout, spare and masks   2.6             3.0
1.3: equivalence               0.3             0.4
2.0: sources and synthesis     0.3             0.4
2.0: flow to GDS               6.8             9.8
2.0: bench and reset bounds    0.9             1.3
2.0: early check               8.6             10.9
2.0: layout checks (signoff)   23.4            28.0
2.0: routing check (signoff)   12.6            14.2
2.0: equivalence               0.3             0.4
1.4: sources and synthesis     \-              0.4
1.4: flow to detailed route    \-              2.6
1.4: bench and gate checks     \-              1.6
1.4: early check               \-              9.7
1.4: equivalence               \-              0.4
Whole, in minutes              31.0            38.2
============================== =============== ===============

The grade's layout checks set the length, at 28.0 minutes as in ci-5's fourth
run beside another run, and its flow took 9.8 minutes, 3.0 more than alone,
because release 1.4's flow and early check now run beside it. The aim of 30
minutes is missed by 8.2 minutes. A run on an idle machine was not made, so the
share of the overlap with lp-3 in the figure is not measured.

Every step passed, with nothing listed in ``signoff/pending``.

ci-3: the time of the CI run with release 1.2
=============================================

``make test`` passed in 17.7 minutes (1,064 s) on a fresh checkout of commit
75325dc with an empty home folder, against an aim of 30. CI now also runs the
release 1.2 ECO to its final layout with the spare check and its bad copies,
the testbench on release 1.2's patched RTL, and the equivalence of the ECO's
netlist to it. The release 1.2 ECO starts from the release 1.1 ECO's final
database, so its step waits for the release 1.1 ECO and builds that database
on the way. Its steps take the job slots that the function checks leave, as
release 1.1's do, so the whole still ends with the layout checks.

============================== ============== ============== ==============
Step                           ci-1 (48684bc) ci-2 (9c0a365) ci-3 (75325dc)
============================== ============== ============== ==============
Model self-checks and cases    0.0            0.0            0.0
Function checks (signoff)      4.6            3.8            4.0
Synthesis and flow to GDS      2.6            2.4            2.4
Own checks                     6.7            5.8            5.8
Early check                    2.8            4.5            4.5
Layout checks (signoff)        16.6           15.3           15.3
Routing check (signoff)        8.9            8.1            8.0
1.1: patched sources           \-             0.3            0.3
1.1: bench on the patched RTL  \-             0.7            0.7
1.1: layout to detailed route  \-             3.0            3.9
1.1: equivalence               \-             0.3            0.3
1.2: patched sources           \-             \-             0.3
1.2: bench on the patched RTL  \-             \-             0.6
1.2: layout and spare check    \-             \-             2.5
1.2: equivalence               \-             \-             0.3
Whole, in minutes              19.2           17.7           17.7
============================== ============== ============== ==============

The release 1.1 layout step includes the planner's bad case, as in the second
run of ci-2. The release 1.2 step builds the release 1.1 ECO's final stage,
plans the spares, places and routes them, fills, and runs the spare check with
its five bad copies, in 149 s. Its equivalence check proves the final database
in 16 s.

``make test`` then passed again on a fresh checkout of commit e7c64d4, the
release records, in 17.7 minutes (1,063 s), with the release 1.2 layout step at
152 s and the layout checks at 15.3 minutes.

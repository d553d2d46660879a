ci-4: the time of the CI run with release 1.3
=============================================

``make test`` passed in 19.1 minutes (1,143 s) on a fresh checkout of commit
52f7ac5 with an empty home folder, against an aim of 30. CI now also runs the
release 1.3 ECO to its GDS, with the spare check and its five bad copies and
the mask comparison against release 1.2 with its bad case, the testbench on
release 1.3's patched RTL, and the equivalence of the ECO's netlist to it. The
release 1.3 ECO starts from the release 1.2 ECO's final database, so its step
waits for the release 1.2 ECO and also streams release 1.2's GDS for the mask
comparison. The whole still ends with the layout checks.

============================== ============== ============== ==============
Step                           ci-2 (9c0a365) ci-3 (75325dc) ci-4 (52f7ac5)
============================== ============== ============== ==============
Model self-checks and cases    0.0            0.0            0.0
Function checks (signoff)      3.8            4.0            4.7
Synthesis and flow to GDS      2.4            2.4            2.5
Own checks                     5.8            5.8            6.8
Early check                    4.5            4.5            5.3
Layout checks (signoff)        15.3           15.3           16.5
Routing check (signoff)        8.1            8.0            8.9
1.1: patched sources           0.3            0.3            0.3
1.1: bench on the patched RTL  0.7            0.7            0.7
1.1: layout to detailed route  3.0            3.9            4.6
1.1: equivalence               0.3            0.3            0.3
1.2: patched sources           \-             0.3            0.3
1.2: bench on the patched RTL  \-             0.6            0.6
1.2: layout and spare check    \-             2.5            2.5
1.2: equivalence               \-             0.3            0.3
1.3: patched sources           \-             \-             0.3
1.3: bench on the patched RTL  \-             \-             0.6
1.3: layout, spare and masks   \-             \-             2.6
1.3: equivalence               \-             \-             0.3
Whole, in minutes              17.7           17.7           19.1
============================== ============== ============== ==============

The release 1.3 step plans the change, rewires the spares, cuts back, routes
and checks the kept wiring, writes the final layout and both GDS files, and
runs the spare check with its bad copies and the mask comparison with its bad
case, in 158 s. Its equivalence check proves the final database in 17 s. The
other steps took up to 1.2 minutes longer than in ci-3. The release 1.3 steps
ran beside them, which is the likely cause; it was not measured.

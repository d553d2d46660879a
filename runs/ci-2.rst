ci-2: the time of the CI run with release 1.1
=============================================

``make test`` passed in 17.7 minutes (1,063 s) on a fresh checkout of commit
9c0a365 with an empty home folder, against an aim of 30. CI now also runs the
ECO of release 1.1 through its detailed route, the testbench on the patched RTL
and the equivalence of the ECO's routed netlist to the patched RTL. A first try
on commit 7cc8c43 stopped when the disk filled up during the ECO's extraction
(``RCX-0171 ... No space left on device``). Old build folders were removed, and
the run was repeated from the start.

The ECO's steps wait for the function checks and then take the job slots that
those leave, so the machine holds no more jobs than before. Each step printed
its time:

============================== ============== ==============
Step                           48684bc (ci-1) 9c0a365
============================== ============== ==============
Model self-checks and cases    0.0            0.0
Function checks (signoff)      4.6            3.8
Synthesis and flow to GDS      2.6            2.4
Own checks                     6.7            5.8
Early check                    2.8            4.5
Layout checks (signoff)        16.6           15.3
Routing check (signoff)        8.9            8.1
ECO: patched sources           \-             0.3
ECO: bench on the patched RTL  \-             0.7
ECO: layout to detailed route  \-             3.0
ECO: equivalence               \-             0.3
Whole, in minutes              19.2           17.7
============================== ============== ==============

The early check now runs at 4 jobs in place of every core, which made it
longer, and it still ends well before the layout checks, which set the length of
the whole. The ECO's layout step rebuilds the patched copy's plan, patch,
route and three repair rounds in three minutes, and its equivalence check
proves the last of them (``5_repair_capture``) in 17 s.

``make test`` then passed again on a fresh checkout of commit f7df204, the
release records, in 17.9 minutes (1,076 s). Its ECO step also runs the
planner's bad case (``make eco1-plan-bad``) and took 3.5 minutes, still beside
the layout checks, which took 15.5.

ci-1: the time of the CI run
============================

``make test`` took 35.5 minutes on a fresh checkout of commit e78bf4d with an
empty home folder, against an aim of 30. Its six steps ran one after another,
and the sign-off command's layout checks alone took 23 minutes.

Where the time went
-------------------

The times of the steps before the change come from the file dates of that run,
and those after it from the times that each step now prints.

============================ ============ ============== ===============
Step                         e78bf4d      e6bbc0e        48684bc
============================ ============ ============== ===============
Model self-checks and cases  under 0.5    0.0            0.0
Function checks (signoff)    4.1          5.0            4.6
Synthesis and flow to GDS    3.3          3.0            2.6
Own checks                   3.2          6.8            6.7
Early check                  2.5          2.7            2.8
Layout checks (signoff)      23.0         23.9           16.6
Routing check (signoff)      in layout    in layout      8.9
Whole, in minutes            35.5         26.9           19.2
============================ ============ ============== ===============

In the layout checks of e78bf4d, run at 8 jobs, the twelve timing sessions (one
for each mode and corner, about three minutes each) waited for job slots, and
the four audits of the slow corner (seven to eight minutes each) followed them.
The routing check's eight tiles, about a minute each, ran one after another and
waited behind both.

Changes
-------

* The steps run side by side (``make -j 5 --output-sync=target``, four at a time in the run of e6bbc0e). The function
  checks run beside synthesis and the flow, and the own, early and layout checks
  side by side once the flow has ended. Each step's output is printed whole when
  it ends, with its time.
* The layout checks take 12 jobs, so that the twelve timing sessions start
  together.
* The routing check runs in a sign-off run of its own with 4 jobs. In the run of
  e6bbc0e its tiles still waited seven minutes behind the four audits, which
  each hold several job slots.

Every check stays in CI, with its thread count pinned: the lock, design, bench,
coverage and mutant checks, the flow at full size through detailed routing,
equivalence of the routed netlist to the RTL, the early check, the floorplan and
scan checks, and the other own checks.

Result
------

``make test`` passed on a fresh checkout of commit 48684bc with an empty home
folder in 19.2 minutes (1,152 s, ``real 19m13s``), against 35.5 before. The
end of a whole sign-off run (its DRC and mutant checks, at 2 jobs) ran on the
machine at the same time. The steps ended as follows:

::

   test: model passed in 2 s
   test: flow passed in 158 s
   test: function passed in 277 s
   test: early passed in 169 s
   test: checks passed in 404 s
   test: routing passed in 532 s
   test: layout passed in 994 s
   test: every step passed or is listed in signoff/pending
   test: 1152 s in all

The layout checks now set the length: 2.6 minutes of flow and 16.6 of layout
checks, whose four slow-corner audits follow the twelve timing sessions. The
own checks take longer side by side than alone (6.7 minutes against 3.2), but
end well within the layout checks. The commit of the first measurement,
e6bbc0e, had the same steps with the routing check inside the layout checks.

The same command passed again on a fresh checkout of commit a6e5ffe, which
holds release 1.0 and its records, in 18.3 minutes (1,097 s, with the machine
otherwise idle). Its layout checks took 948 s and its routing check 498 s.

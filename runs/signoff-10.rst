signoff-10: the whole run of six releases, stopped on memory and then on time
=============================================================================

``make signoff`` ran on a fresh checkout of commit fcebe23 with an empty home
folder, with 86 GB free on the disk. It ran the three branches side by side as
the Makefile then set them: the 1.x chain at 4 sign-off jobs, the grade at 3 and
release 1.4 at 3, every layout stage at its pinned thread count. The machine's
memory in use was read every 10 s.

Release 1.4's flow and views were done first, then the grade's and release
1.0's, and from about 15 minutes the three whole sign-off runs ran at once.
At 23.7 minutes the memory in use reached 45.5 GB of the 47, and the kernel
stopped the largest process, a 9.3 GB process of release 1.0's sign-off run:

.. code-block:: text

   Out of memory: Killed process 31206 (python3) total-vm:13482736kB, anon-rss:9329412kB
   /bin/bash: line 14: 31206 Killed                  signoff run signoff/hdc_engine.toml -j 4
   SIGNOFF FAIL hdc_engine (not signed off): 0 passed; failed: power, ir; not run: lock, design, ...

The run was stopped at 25 minutes, since its chain could no longer pass. The
grade's run, stopped with it, shows its grid and power checks ended by that
stop (``openroad exited with -15``), not by a fault of the layout.

The split had been set from one whole run alone: lp-2 peaked at 25.1 GB at six
jobs with the own checks beside it. Taking each run as a fixed part and a part
for each job, the two readings give about 6 GB a run and 2.7 GB a job, so two
runs at four jobs each come to about 33 GB, which leaves room for the builds
and own checks beside them. ``make signoff`` now lets two whole sign-off runs
go at once, at four jobs each, and a third waits for a slot
(``signoff/slots.sh``). The serial times that set the branches are the 1.x
chain's 3.8 hours at eight jobs (signoff-9), the grade's 80 minutes (grade-6)
and release 1.4's 73 minutes with its views (lp-2). With two slots, the chain's
four runs and the other two releases' runs overlap two at a time, so the whole
should end near the chain's length.

A second ``make signoff``, with the slots, then ran on a fresh checkout of
commit baaa626 for 28.7 minutes and was stopped, because it could not end
within the session. Release 1.0's and release 1.4's sign-off runs took the two
slots and the grade's waited for one. The memory in use peaked at 35.1 GB, at
13.5 minutes, against the estimate of about 33 GB for the two runs alone. By the
stop, the two runs had passed every check that they had reached (lock, size,
placement, structure, design, bench, coverage, equivalence, rtl, grid, lvs,
crossings and macros in both, and parasitics, electrical, slack, corners, power
and IR in one), and none had failed.

Neither run was taken to its end, so the whole run's length and its peak over
its later checks are not measured, and no release was signed off in this
record.

lp-2: first sign-off run of release 1.4
=======================================

``make signoff-1.4 SIGNOFF_THREADS=6`` ran in the development build on lp-1's
layout (commit 4fa683b). It took 4,385 s with the views, and the machine's
memory in use peaked at 25.1 GB, read every 10 s, with the whole run at six
jobs and the own checks of the build beside it.

Sign-off run
------------

Every check passed but two:

.. code-block:: text

   FAIL  electrical   24 of 25 items passed, 873 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hdc_engine_lp: run once with --record, and commit it
   SIGNOFF FAIL hdc_engine_lp (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check fails on any configuration's first run, and lp-3 writes its
rows. The port buffer item found the TAP's reset pin wired straight to the set
pins of three state flops of the TAP. Repair before the clock tree had moved
them off the port's buffer (``rebuffer7291``) onto the port's net in
6_repair, and every later stage kept them there. Repair only keeps the port
buffers from the tree on. The release's flow now has a port buffer stage after
the spare groups (``flow/lib/port_buffers.tcl``), which gives each input port
that reaches logic other than a buffer or delay cell a buffer of its own,
legalizes it among locked cells and routes the changed nets. On this layout it
buffered ``trst_n`` alone, and the router left no violation:

.. code-block:: text

   flow: 10_4_port_buffers: 1 input ports drive logic without a buffer between
   flow: 10_4_port_buffers: trst_n drives port_buffer_trst_n, which drives 4 pins
   flow: 10_4_port_buffers: WNS 18.9 ps, TNS 0.0 ps
   flow: 10_4_port_buffers: worst hold slow 27.7 ps, fast 8.1 ps

Its first version took a delay cell (``HB2xp67``) for logic and would have
buffered 88 ports, among them the stream inputs, which has no cause. Delay
cells count as buffers now.

The other figures of the run, all checks in every mode at SS, TT and FF:

============================== ==========================================
Figure                         lp-2
============================== ==========================================
Setup, SS                      +22.0 ps, layer 3's accumulate loop
Hold, FF                       +7.8 ps, a scan path between drain registers
Clock-pin slew at TT           35.4 ps (bar 60 ps)
Power, BIST workload           133.99 mW, 1.33% drop (VDD)
Power, functional workload     43.83 mW, 0.50% drop
Coverage                       99.7% of lines, 96.5% of branches
Mutants                        28 of 30, 16 of 20
Router violations, DRC, LVS    none
============================== ==========================================

Own checks
----------

The own checks ran after the two runs. 27 passed and two failed on their own
bad cases, not on the layout:

* ``check-spares-bad`` expected the pair copy's moved tie at 30.x um, as in the
  grade. Release 1.4's stands 29.84 um away, so the copy now matches any
  distance over the bound.
* ``gate-checks-bad`` opened the MAC gate in every cycle and expected failures
  both between strips and in BIST. The run stops after eight errors, all
  between strips, before BIST starts. It now makes two copies, one open in
  every cycle and one open while BIST runs, and expects one failure each.

Both bad cases fail as they must after the change, and the grade's spare check
bad cases still pass. The port buffer stage was committed while the own checks
ran, so the checks that read the final layout (hold area, SLVT share, spares,
chains) took the rebuilt layout with the port buffer, whose DEF
(cdf5475b...) is that of lp-3. The figures on that layout: hold buffers 4.55% of
cell area, SLVT 4.46% of cells, 16 chains of 1,260 to 1,261 flops with two
lockup latches, the farthest cell 19.97 um from a spare group, the 376 pins
equal to release 1.3's LEF, and at most 0.69 ps of model optimism (views
check).

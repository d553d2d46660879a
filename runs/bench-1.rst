bench-1: the P = 1 workload figure
==================================

The workload run at P = 1 (``make bench-p1``) misses the testbench's limit of
144.2 cycles a pixel, and it is the only one of the project's own checks left
open after signoff-3. Because the RTL is frozen, this failing run is the reason
for looking into the RTL again. P = 2 and P = 3 pass.

.. code-block:: text

   bench: workload       FAIL    6.0 s, see build/bench/p1/logs/workload.log
       [159240.433 ns] ERROR workload: 110604 cycles over 767 beats, 144.2031 cycles a pixel, exceeds 144.2000
   bench: full           PASS    5.0 s

Cause
-----

A cycle trace of the P = 1 workload (128 x 6 pixels) was taken with a monitor
beside the testbench. The monitor recorded each layer's block handshake
(``blk_start``, ``blk_ready``), ``fetch_busy`` and the output beats. No unit
stalls at a row turnaround. Every layer takes a block exactly 144 cycles after
the one before, at every row end as well, and ``fetch_busy`` stays high from a
layer's first block to its last. For example, layer 3 takes the last block of
row 0 in cycle 131,930 and the first block of row 1 in cycle 132,074. The last
beat of row 0 leaves in cycle 132,122 and the first beat of row 1 in cycle
132,266. All 767 gaps between output beats are 144 cycles, so the span from the
first to the last beat is 110,448 cycles, which is exactly 144 a pixel. At
P = 2 the trace is the same, with 144 cycles between blocks and the two beats of
a block 22 cycles apart.

The excess comes from the testbench's clock. The clock is generated with two
delays of ``clk_period / 2``, which is 0.3545 ns, and the 1 ps time precision
rounds each delay to 0.355 ns. The simulated clock therefore runs at 710 ps, and
Verilator gives the same period. The figure divides the time between beats by
the nominal 0.709 ns, so every count is scaled by 710/709 (1.00141), and
110,448 cycles are reported as 110,604. The limit of 144.2 allows 1.00139 over
the ideal 144, which is less than this error. No design that reaches 144 cycles
a pixel can pass at P = 1. The 156 extra cycles are spread over the whole
strip, so they are not a cost of about 26 cycles a row. At P = 2 the span ends
on the second beat of a block (383 x 144 + 22 = 55,174 cycles, 71.93 a beat),
and the same scaling raises that to 72.04, inside the 72.1 limit.

Fix
---

The RTL is not changed. At every P the engine runs at the rate that the
specification gives in its Throughput section, with one tap and one input
channel a cycle, and a faster block would need another architecture. The fix is
in the testbench. Its clock now splits the period into whole picoseconds that
add up to it (354 ps high and 355 ps low for 709 ps), so the measured time
between beats is a whole number of cycles again. The ``bench-p1`` row was taken
out of the pending list.

=== ======== ===================== ================= ================= ===============
P   Limit    Before (710 ps        After (709 ps     Cycles, first to  Cost at a row
             clock)                clock)            last beat         turnaround
=== ======== ===================== ================= ================= ===============
1   144.2    144.2031, fails       144.00, passes    110,448           0 cycles
2   72.1     72.04, passes         71.93, passes     55,174            0 cycles
3   48.44    48.35, passes         48.28, passes     37,033            0 cycles
=== ======== ===================== ================= ================= ===============

At P = 3 the span is 257 x 144 + 22 cycles plus 3. The extra cycles come once a
strip, at the start. Layer 2's first three blocks each wait one cycle for layer
1 to commit the columns that they need in row 2, and layer 3 inherits the delay.

After the change, ``make bench`` passed its ten runs at P = 2 in the simulator
and in Verilator, and ``make bench-p1`` and ``make bench-p3`` passed:

.. code-block:: text

   bench: workload       PASS    6.4 s FIGURE cycles_per_pixel 144.00
   bench: full           PASS    4.8 s

Since the RTL did not change, the netlist and the layout stay as they are. The
sign-off command's bench figure at P = 2 moves from 72.04 to 71.93 with the
clock.

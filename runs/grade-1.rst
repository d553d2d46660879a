grade-1: trial synthesis and placement of the 1.6 GHz grade
============================================================

The grade's sources (release 1.3 with the grade's ID patch, commit 40e8afa) were
synthesized at 625 ps and placed at SS with scan flops, clock gates, 5% OCV and
21 ps of setup uncertainty, using release 1.x's floorplan and flow settings.
Placement missed by 93.4 ps, and one class of paths, the stream-in port, held
the whole placement back.

Synthesis
---------

Synthesis at 625 ps gave 90,902 cells, of which 20,249 are registers, with
8.9% SLVT and 13,046 um2 of cell area. Release 1.3 gave 91,127 cells in the same
report at 709 ps (the sign-off command counts 91,102 for it). Synthesis saw the
clock as out of reach, as it did at 709 ps, and spread the miss over every
path.

.. code-block:: text

   synth: 90902 cells, 90436 logic, 8.9% SLVT, 13046 um2 of cells
   worst_slack_ps          -166.4

Placement
---------

The placed design had 95,311 cells at 61.43% utilization and 6.6% SLVT, with a
WNS of -93.4 ps and a TNS of -14.57 ns. The class report
(``flow/lib/class_report.tcl``) gives the worst setup path of each class. The
first two columns are the placed release 1.0 and the signed-off release 1.3,
both at 709 ps.

============================== =========== ============ =========== ===========
Class                          1.0 placed  1.3 sign-off Trial,      grade-2,
                               (709 ps)    (709 ps)     placed      placed
============================== =========== ============ =========== ===========
Output clamp and registers     +51.1 ps    +19.3 ps     -41.7 ps    +14.6 ps
Accumulate loop                +40.5 ps    +31.1 ps     -57.4 ps    +17.5 ps
Requantizer rounding           +47.5 ps    +41.5 ps     -46.8 ps    +21.6 ps
Scheduler slot release         +48.2 ps    +37.5 ps     -42.1 ps    +15.5 ps
Multiplier first stage         +76.7 ps    +57.9 ps     +41.2 ps    +36.9 ps
Multiplier final add           +59.1 ps    +77.3 ps     +23.8 ps    +34.3 ps
Stream-in port                 +44.2 ps    +28.7 ps     -93.4 ps    +35.7 ps
Macro gather through crossbar  +162.6 ps   +144.2 ps    +90.8 ps    +102.2 ps
BIST selects into the macros   +295.2 ps   +236.4 ps    +214.6 ps   +186.7 ps
Crossings, clk out (625 ps)    +532.9 ps   +531.5 ps    +434.0 ps   +459.2 ps
Crossings, into clk (625 ps)   +466.6 ps   +317.2 ps    +380.2 ps   +369.6 ps
============================== =========== ============ =========== ===========

The crossing bounds are 709 ps in the release 1.x columns. Paths through the
macros rest on their typical-only view and are estimates.

Cause
-----

Every class but the multipliers, the gather and the BIST selects lost more than
the 84 ps by which the period shrinks: the accumulate loop lost 98 ps against
release 1.0's placement, and the output registers 93 ps. The repair had given up
early. It spends least on a clock missed by over 10% of its period, and the
stream-in port missed by 15%:

.. code-block:: text

   s_axis_tvalid (in)                      350.7 ^  after the 320 ps input delay
   ...AND2x4, INVx6, INVx6, AND5x2, AND4x1, INVx1, OR5x1, OR4x1, OR4x1, AO32x1, AND4x1 (all SLVT)
   u_stream_in.s_axis_tready$_SDFF_PP0_/D  674.7 v
   data required time                      581.2
   slack (VIOLATED)                        -93.4

The next ``s_axis_tready`` and ``active`` are formed after ``tvalid``, through
the strip-end compare of column and row and the skid buffer's occupancy. The
remedies were taken in order. Every cell of the path was already SLVT, with the
block at 6.6% SLVT against the limit of 35%, and repair had sized it. Useful
skew cannot give 93 ps at a port register, because sign-off holds registers on
port paths within 30 ps of the mean clock arrival. The port buffer and the
register already sit at the west edge, so placement had nothing to give.

Fix
---

The grade's RTL patch forms both outcomes of the next ``s_axis_tready`` and
``active`` from registers, one for each value of ``tvalid``, and lets ``tvalid``
select (commit 7559cc5). The function, every latency and the port's reset
behaviour are unchanged, and equivalence to the patched RTL holds it. With the
port out of the way the repair reached every class. grade-2 gives the placed
result in the last column: WNS +14.6 ps, TNS 0, 97,135 cells at 61.82%
utilization and 9.1% SLVT, which meets the gate of +10 ps placed slack for
clock trees and routing. Threshold voltage, sizing and buffering did the rest
inside the repair, and no useful skew, placement change or further RTL change
was needed.

Not checked here: hold, routing and the scan modes, which grade-2 covers.

lp-1: trial and first full pass of release 1.4
==============================================

Release 1.4's sources (release 1.3 with the release 1.4 RTL patch of ced722c and
the testbench patch of 35bead8) were synthesized at 709 ps and placed at SS with
scan flops, the 49 bank clock gates, 5% OCV and 21 ps of setup uncertainty, with
release 1.0's flow settings, release 1.3's pins and the build of commit 4fa683b.
Placement met timing with +40.4 ps, so the pass went on through the clock tree,
routing, the ECO stages and the spare stage to the GDS, and the sign-off
command's power check ran on the final layout at both workloads.

Synthesis and placement
-----------------------

Synthesis kept all 77 clock gates (25 macro gates, the three drain gates and the
49 bank gates) and gave 88,779 cells, of which 20,298 are registers, with 7.5%
SLVT and 13,005 um2 of cell area (release 1.3: 91,127 cells in the same report).

.. code-block:: text

   synth: 77 clock gates kept
   synth: 88779 cells, 88433 logic, 7.5% SLVT, 13005 um2 of cells
   flow: 6_repair: 94411 cells, cell area 15164 um2, macro area 19663 um2, core 56535 um2, utilization 61.60%, SLVT 6.3%

The class report (``flow/lib/class_report.tcl``, placed, SS, functional mode)
gives the worst setup path of each class against release 1.x's placement, which
releases 1.1 to 1.3 keep. The bist mode gives the same figures. The clock
gating class holds the enable pins of every clock gate. Its figure is timed
with ideal clocks at this stage, so it leaves out the insertion delay below
each gate, which the routed gate report below includes.

============================== ============ ============
Class                          1.x placed   lp-1 placed
============================== ============ ============
Output registers               +51.1 ps     +40.8 ps
Accumulate loop                +40.5 ps     +40.4 ps
Requantizer rounding           +47.5 ps     +51.1 ps
Scheduler slot release         +48.2 ps     +54.0 ps
Multiplier first stage         +76.7 ps     +79.3 ps
Multiplier final add           +59.1 ps     +79.4 ps
Stream-in port                 +44.2 ps     +53.9 ps
Macro gather through crossbar  +162.6 ps    +185.3 ps
BIST selects into the macros   +295.2 ps    +312.7 ps
Clock gating checks            +317.5 ps    +165.1 ps
Crossings, clk out             +532.9 ps    +470.4 ps
Crossings, into clk            +466.6 ps    +466.9 ps
All                            +39.3 ps     +40.4 ps
============================== ============ ============

The tightest gating check is the input ring's slot 0 collar, whose enable comes
from the residual unit's read queue. The placed slack is over the +10 ps that
the clock tree needs, so no timing fix was made.

Power of the placed layout
--------------------------

``make place-power`` reads the placed layout at TT with placement estimates and
the activity that the sign-off power runs below took from the workloads. Release
1.x's placed layout was read with release 1.3's activity from power-2. The
clocks are ideal here, so the clock tree's power is left out.

================= ============ ============ ============ ============
Class             1.x, func    lp-1, func   1.x, BIST    lp-1, BIST
================= ============ ============ ============ ============
Sequential        33.1 mW      17.0 mW      34.5 mW      13.1 mW
Combinational     9.1 mW       8.9 mW       11.9 mW      12.0 mW
Clock             0.1 mW       1.7 mW       0.5 mW       1.2 mW
Macro             11.1 mW      11.1 mW      101.0 mW     101.0 mW
Total             53.4 mW      38.8 mW      148.0 mW     127.0 mW
================= ============ ============ ============ ============

Clock tree and routing
----------------------

The tree is built through every gate, and the flow gives each bank gate the
ICGx5 LVT cell, as it gives the drain gates in release 1.x. The register leaves
are balanced with a skew of 26.4 ps (release 1.x: 22.3 ps), and the macro clock
pins keep the early tap, from 5.7 ps behind to 48.9 ps ahead of the registers
with a median of 2.0 ps ahead (release 1.x: 8.6 ps behind to 33.1 ps ahead,
median 0.0 ps). Hold repair after the tree took 3.22% of cell area.

.. code-block:: text

   [INFO CTS-0901]  Latency 281.1 - 307.5 ps, skew 26.4 ps, largest slew at a register 110.2 ps, wire 34191 um

================================ =========== =========== ==========
Stage                            Setup, SS   Hold, FF    Cells
================================ =========== =========== ==========
Placed (6_repair)                +40.4 ps    not timed   94,411
Clock tree (7_clock)             +21.9 ps    +5.2 ps     not read
Detailed route (9_detail_route)  +18.9 ps    not read    105,291
Final, on extraction (11_final)  +18.9 ps    +8.1 ps     106,990
================================ =========== =========== ==========

Detailed routing ended with no violations, and the final layout has 63.65%
utilization and 4.5% SLVT. The spare stage placed 1,540 spare cells and moved
the four unused revision ties beside the ties in use. ``make RELEASE=1.4
gate-report`` on the final layout gives every gate's output slew and the gating
checks at its enable, one corner a session:

.. code-block:: text

   func slow, 77 clock gates: output slew at most 49.0 ps (u_layer1.u_crossbar_gate.u_icg), enable setup slack at least 66.5 ps (u_in_ring.slot[0].u_collar.u_access_gate.u_icg), hold slack at least 167.6 ps (u_layer2.u_weight.u_access_gate.u_icg)
   func fast, 77 clock gates: output slew at most 27.3 ps (u_layer1.u_crossbar_gate.u_icg), enable setup slack at least 348.6 ps (u_in_ring.slot[0].u_collar.u_access_gate.u_icg), hold slack at least 87.0 ps (u_in_ring.slot[7].u_collar.g_sram.u_sram.u_gate.u_icg)

Power on the routed layout
--------------------------

The sign-off command's power check ran on the final layout at TT with the
windows of release 1.x (``signoff run signoff/hdc_engine_lp.toml --only power``,
with ``-D workload=workload`` for the functional case). Release 1.3's figures
are power-2's.

================= ============ ============ ============ ============
Class             1.3, func    lp-1, func   1.3, BIST    lp-1, BIST
================= ============ ============ ============ ============
Clock             11.99 mW     7.11 mW      12.92 mW     6.36 mW
Sequential        32.91 mW     16.73 mW     34.35 mW     12.87 mW
Combinational     9.05 mW      8.88 mW      13.68 mW     13.82 mW
Macro             11.10 mW     11.11 mW     100.81 mW    100.94 mW
Total             65.05 mW     43.83 mW     161.76 mW    133.99 mW
Leakage, within   3.42 mW      3.41 mW      3.45 mW      3.44 mW
================= ============ ============ ============ ============

Both targets are met on the first pass: 133.99 mW against the goal of 140.0 mW
at the BIST workload, and 43.83 mW against 52.0 mW at the functional one. The
sequential class falls by half, because the clock pins of the gated banks stop
toggling, and the clock class falls by 40% with the subtrees behind closed
gates. The combinational class stays, because the datapath's data switched
little while it held in release 1.3 too.

Not run in this pass: the sign-off run's other checks, the own checks and the
views. The placed class table was read in the functional and bist modes only.

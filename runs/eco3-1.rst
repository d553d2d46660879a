eco3-1: release 1.3 as a metal-only ECO on the release 1.2 spares
==================================================================

Release 1.3 refuses a weight word whose WADDR bits 9:8 are 3 (WEIGHT_REF is set
at the fourth WDATA write) and moves the revision to 4 (ID 0x48444304, IDCODE
0x40DC0001). It was made with ``make eco3-gds`` on the final database of
release 1.2, with four spare cells of group g064 and three revision tie cells,
and no cell added, removed, moved or resized. The ECO's own sign-off run,
``signoff run signoff/hdc_engine_eco3.toml -j 8 --record``, gave SIGNOFF PASS
with 29 checks passed, and wrote the ECO's rows of ``runs/signoff.csv``. That
layout is the one that commit 0b35d8c builds; a rebuild after the router's
layer setting moved into a hook gave the same final DEF (MD5
37b98738e37c8f1884d0add47bdd9ff9).

The count of added cells
------------------------

Release 1.2's sign-off counted 1,578 cells added where its plan counted 1,582.
Before the goals were written, bit 0 was moved from its TIEHI to its TIELO in a
scratch copy of the release 1.2 final DEF, and the frozen check was run on it
against the unchanged DEF, with base layers, placement and M5 to M9 kept::

   pass placement: 0 changes
   pass base_layers: 0 changes
   figures: cells_added=1 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=0

The command counts only cells that have a signal pin on a net. The four tie
cells of release 1.2 that drive no revision bit have none, so they were not
counted (1,582 less 4), and a tie cell that gains or loses its only signal pin
counts as added or removed although it does not move. A second scratch run
with the two tie cells of bit 0 in an except list failed::

   fail listed: 2 frozen.except names that match no change: u_revision_0.u_low, u_revision_0.u_high

so the configuration has no except list, and its goals allow exactly three
cells added and three removed, one of each for each bit flipped.

How the ECO was reached
-----------------------

Seven builds decided the script. Each ran the stage in one to two minutes.

1. The router refused the layer range M1 to M4 for the changed nets
   (``-layers has to lie within the layers of set_routing_layers``), because
   the design's signal layers start at M2. The range is now M2 to M4. Wiring
   into pins still uses M1, and the check after routing allows M1 to M4.
2. The first cut-back took out a piece only while it touched at most one other
   piece. A via on a lost pin in the middle of a daisy-chained tie net has two,
   so it stayed, and it would have joined the pin to the net that it left
   (three of the six lost pins of the tie net, and the lost pins of revision
   bits 1 and 2). Every piece that touches a lost pin now goes, and then a wire
   goes once one of its ends meets nothing, a via once one of its pads meets
   nothing.
3. With group g063, 2.7 um from the WEIGHT_REF flop, the route ended with three
   violations between the new nets at the NAND2's B and Y pins, 36 nm apart,
   each with a single free M2 landing::

      violation type: Lef58EolKeepOut  srcs: net:eco3_join net:eco3_term  on Layer M2

   The planner now asks two free M2 landings of each pin to be wired. That
   rules out g063, the ring's own group g080 (its NAND2's B pin has one) and
   g079, and takes g064, 17 um from the flop.
4. With g064 the route had no violation, but the check against the kept wiring
   failed on five nets. Revision bit 0 had gained a V4 via and lost an M5
   wire: the cut-back had taken its whole branch to the tie back to its M5
   trunk, and the router came down from there. Wiring within 1 um of a pin
   that the net gains now stays. The other failures came from kept wires that
   the router had split where a branch joins them. The check now asks each kept
   shape to be covered by the routed shapes together.
5. Three ways of holding the kept wiring fixed while the router reached it were
   tried and dropped: the kept metal as the shapes of a pin of the net (the read
   refuses cut shapes in a pin; without them the router left 308 violations,
   most of them pin pieces apart and shorts to the kept pins, which belong to
   no net there); one kept wire as that pin and the rest held as another net
   (61 violations between the net and its own held wiring); and the kept wiring
   as the net's own special wiring, made regular after the read (the router
   then needed access to every kept pin and stopped with DRT-0073).
6. The kept wiring stays regular wiring of its net in the scratch layout, with
   every other net held as special wiring. The router loads sound wiring as it
   is. After the route the check asks every kept shape to be covered, except a
   shape on M1 to M4 within 1.5 um of a pin that the net lost or gained, which
   the router may take out as the rest of a cut-back piece, and new wiring only
   on M1 to M4 and V1 to V3. This build passed: 13 nets routed, no router
   violation, and no design rule violation in the six 20 um tiles around them.
7. Moving the router's layer setting into a hook of the layout tool rebuilt the
   same final DEF.

The route
---------

The plan (``build/eco3/layout/reports/eco3.plan.rpt``) found each input of the
new term among the nets that release 1.2 already has, by random simulation
with the ring's decode registers biased towards the fourth-write strobe, and
checked the changed netlist against the patched netlist on plain and biased
words in every register and output.

================ ================= ==========================================================================
Spare            Pins              Nets, in the order of the pins
================ ================= ==========================================================================
nor2 (NOR2x1)    A, B, Y           ``_000112_`` and ``_000111_`` (WADDR[9] and [8] inverted), ``eco3_join``
nand2 (NAND2x1)  A, B, Y           ``_082301_`` (fourth-write strobe), ``eco3_join``, ``eco3_term``
inv1 (INVx1)     A, Y              ``_094309_`` (old next state), ``eco3_old_low``
oai22 (OAI22x1)  A1, A2, B1, B2, Y ``eco3_term``, ``net2720`` (ring reset), ``eco3_old_low``, TIELO, ``eco3_next``
================ ================= ==========================================================================

The flop's D pin moved from ``_094309_`` to ``eco3_next``. Six nets lost pins
and were cut back::

   _094309_: 5 of 5 wiring statements cut back, layers M1 M2 M3 V1 V2
   revision_bit_0: 1 of 35 wiring statements cut back, layers M1 M2 V1
   revision_bit_1: 1 of 58 wiring statements cut back, layers M1 M2 V1
   revision_bit_2: 1 of 40 wiring statements cut back, layers M1 M2 V1
   spare_g064_high: 14 of 48 wiring statements cut back, layers M1 M2 M3 V1 V2
   spare_g064_low: 6 of 69 wiring statements cut back, layers M1 M2 M3 V1 V2

Thirteen nets were routed, four of them new. Every kept shape stayed, except
five that the router took out next to a changed pin (two M2 shapes of revision
bit 2 and an M2 piece and a via of ``spare_g064_low``)::

   revision_bit_1: 2 new shapes on M1 V1, 109 kept shapes, 0 of them trimmed by the router next to a changed pin, 0 moved
   net2720: 22 new shapes on M1 M2 M3 M4 V1 V2 V3, 200 kept shapes, 0 of them trimmed by the router next to a changed pin, 0 moved

The sign-off counted 14 nets rerouted: the 13 routed and ``spare_g064_high``,
which only lost pins.

Masks
-----

``make RELEASE=1.3 check-masks`` compares the release 1.2 and 1.3 GDS layer by
layer: the cells below the top, the top's instances, and its own shapes. Only
wiring layers differ::

   1719845 and 1719883 instances in the top, 16 only before and 54 only after
   layers that differ: M1 M2 M3 M4 V1 V2 V3

No standard cell, fill cell or macro instance differs, so no base layer does,
and nothing from V4 up. Chip test and the mask order need M1, M2, M3, M4, V1,
V2 and V3.

Figures against release 1.2
---------------------------

=============================== ================== ==================
Figure (sign-off)               Release 1.2        Release 1.3
=============================== ================== ==================
Setup at SS, func and bist      +19.41 ps          +19.41 ps
Setup at SS, scan shift         +520.14 ps         +520.14 ps
Setup at SS, scan capture       +317.57 ps         +317.57 ps
Hold at FF, every mode          +7.62 ps           +7.62 ps
Cells added, removed            \-                 3 and 3 (tie cells)
Cells resized, moved            \-                 0 and 0
Nets rerouted                   277                14
Power at the BIST workload, IR  161.8 mW, 1.36%    161.8 mW, 1.36%
Utilization                     63.40%             63.40%
=============================== ================== ==================

The new gates sit in the ring_clk domain, whose paths have nanoseconds of
slack at 4 ns, so no slack moved. At the functional workload power was 65.0 mW and
IR 0.70% (``--only power,ir -D workload=workload``). All 27 own checks of
release 1.3 passed on this layout (``make RELEASE=1.3``), the netlist BIST
reading IDCODE 0x40DC0001 through the TAP among them, and ``make RELEASE=1.3
eq`` proved the ECO netlist equal to the patched RTL.

``make RELEASE=1.3 worst-paths`` (``checks/worst_paths.tcl`` on the sign-off's
parasitics) gave reports equal line for line to release 1.2's, apart from their
title: the ten worst setup paths in func and in bist at SS, and the five worst
hold paths of each mode at FF. The setup paths are the residual stage's output
registers::

   rank  slack  start -> end (release 1.2 and 1.3)
      1  19.4  pix_read[0] -> m_axis_tdata[93]
      2  20.4  pix_read[1] -> spare_data[69]
      3  20.6  pix_read[0] -> m_axis_tdata[92]
      4  21.1  pix_read[1] -> spare_data[67]
      5  21.3  pix_read[1] -> spare_data[71]
      6  21.4  pix_read[1] -> spare_data[64]
      7  21.9  pix_read[0] -> m_axis_tdata[91]
      8  22.0  pix_read[1] -> spare_data[70]
      9  22.2  pix_read[1] -> m_axis_tdata[69]
     10  22.4  pix_read[1] -> spare_data[110]

The hold paths are scan links, at +7.6 ps in every mode.

Spares
------

The spare check with the plan (``make RELEASE=1.3 check-spares``) found the
four used spares' 13 pins on their planned nets, OAI22 B2 on the TIELO of g064,
the revision ties reading 4, and these spares left: 222 SDFHx1, 111 each of
ICGx1, XOR2x1, AOI22x1, BUFx4, BUFx2, INVx2, TIEHIx1 and TIELOx1, and 110 each
of NAND2x1, NOR2x1, OAI22x1 and INVx1.

Not checked
-----------

The router's trims next to changed pins are allowed by the check, not
prevented. The tile check covers only the tiles around the routed nets' wiring
boxes, and the whole layout's rules rest on the sign-off's routing and DRC
checks (DRC on a fifth of the windows, as in every release).

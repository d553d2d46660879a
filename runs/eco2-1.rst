eco2-1: release 1.2 as a spare cell ECO on the release 1.1 database
=====================================================================

Release 1.2 adds 111 spare groups and takes the revision (ID 0x48444303, IDCODE
0x30DC0001) from tie cells that a metal change can move. It was made with
``make eco2-gds eco2-frozen`` on the final database of release 1.1. The release
1.0 flow and the release 1.1 ECO were rebuilt from their sources twice during
this work, and each time their final DEFs were byte for byte those of signoff-6
(MD5 e6323e0836a96d64316210dc607bd920 and 9e6c058e689d0578c9703a2004b98cff).
The ECO's own sign-off run, ``signoff run signoff/hdc_engine_eco2.toml -j 8
--record``, gave SIGNOFF PASS with 29 checks passed, and wrote the ECO's rows of
``runs/signoff.csv``. All 25 own checks of release 1.2 (``make RELEASE=1.2``)
passed on the same layout. That layout is the one that commit 75325dc builds.

How the ECO was reached
-----------------------

Six builds decided the script. Each ran the whole ECO in two to four minutes.

1. The first build held the released wires by marking their nets special in the
   session opened from the release 1.1 database, with their regular wires kept.
   The router stopped before routing::

      [ERROR DRT-0073] No access point for spare_g025_aoi22/A1 (AOI22x1_ASAP7_75t_L).
      5 pins have none ... Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

   Spares had been placed under released M2. The planner now maps every released
   M2 wire and via pad on the six M2 tracks of each row, and takes a site only
   where each signal pin of the new cell has two free M2 tracks (or every track
   that crosses it, if fewer) at 90 nm from released metal.
2. The second build routed, but left 237 violations (155 shorts, 38 end-of-line
   keep-outs, 23 end-of-line spacings, 13 corner spacings, 8 spacings), and
   extraction refused the layout (``RCX-0577 73 faults of the layout``). The
   router's own iterations had ended with none, so it had not taken the special
   nets' regular wires as obstacles. The held nets are now written as special
   nets with their wires as special wiring into a scratch layout
   (``flow/lib/held_route.py``), which a fresh session reads and routes, and
   the new wiring is spliced back into the placed layout.
3. The third build, on the scratch layout, left 16 violations (8 corner
   spacings and 8 end-of-line spacings on M2), each between the end of a held
   wire and the M2 inside a spare flop or clock gate, or a tie wire beside it.
   The planner now also keeps the M2 inside SDFHx1, ICGx1 and XOR2x1 90 nm
   clear of released M2 on its own and the neighbouring tracks. The next build
   routed with no violation.
4. The sign-off netlist read then stopped (``Cannot add cell
   `\revision_ring_and_0' because a signal with the same name was already
   created``): the revision decode's nets had their cells' names. They now end
   in ``_out``.
5. The first whole sign-off run of the ECO failed on two checks::

      FAIL  grid     1222 supply pins are on no net of their kind (global_connect ties cells
                     that were added late): FILLER_ECO2_107_4692/VDD, ...
      FAIL  routing  rules/Corner_Spacing/M5: 1 in .../violations.txt: _019352_ and _088626_
                     at 132.276 65.396 um

   The database read back from the spliced layout had no supply connection
   rules, which a DEF does not carry, so refill left its fillers unconnected.
   The rules are now given again after the read. The routing fault lay between
   a rerouted TAP register output and the end of a held patch. The scratch
   layout had held that patch as a wire across its layer's direction, so its
   end was not a line end for the router. Patches are now held along their
   layer's direction. The spliced layout is also checked against the design
   rules in 20 um tiles around every routed net. On the old scratch layout that
   check found the fault (``3 design rule violations in 101 tiles around the
   routed nets``) and stopped the build, and on the new one it finds none.
6. The last build, described below, was signed off. Every other check of the
   first whole run had passed, with the same figures as this one.

The final script
----------------

The planner (``flow/lib/spare_plan.py``) read the release 1.1 final layout and
wrote the plan. 102 groups stand on the 20 um grid, 5 more are the control
units' own groups, and 4 were added where a displaced group left a cell beyond
20 um. The largest distance is 19.89 um. The revision adds 28 cells, so the
plan holds 1,582. The patch, route and import stages then ran::

   flow: 1_spares: 8155 fillers removed under 1582 new cells
   flow: 1_spares: 0 of 1582 new cells moved by the legalizer
   flow: 1_spares: 277 nets to route, 31 of them released nets whose pins changed
   held_route: 113778 nets held as special nets and 277 left to route
   flow: 2_route: 0 router violations
   held_route: spliced the wiring of 277 nets
   flow: 2_route: 1554 spare cells set dont_touch
   flow: 2_route: 0 design rule violations in 101 tiles around the routed nets
   flow: 2_route: WNS 12.0 ps, TNS 0.0 ps

The 31 released nets are the eight old register-input nets, which now feed the
selects, and 23 nets that the decode taps: the outputs of the ring's frame and
address registers, of the TAP's state and instruction registers, the ring
reset and the buffered ``ring_in_valid`` and ``ring_in_header``. Each of these
gains a pin, so it is routed again whole. They are ``ring_clk`` and ``tck``
nets. No other released wire moved, and no released cell was moved, resized or
removed.

Cells added, from ``make eco2-changes``:

======================================== =====
Cell                                     Count
======================================== =====
SDFHx1 (spare flops)                     222
INVx1, INVx2, BUFx2, BUFx4, AOI22x1,     111
OAI22x1, XOR2x1, ICGx1, TIEHIx1, TIELOx1 each
NAND2x1                                  112
NOR2x1                                   113
AO22x1 (revision selects)                8
AND4x1, AND3x1, NAND3x1, OR4x1, OR3x1,   3, 1, 1, 1, 1,
OR2x2 (revision decode)                  2
TIEHIx1_R, TIELOx1_R (revision bits)     4, 4
Whole                                    1,582
======================================== =====

Results against release 1.1
---------------------------

Sign-off figures of signoff-6 (release 1.1, commit c106a4e) and of this run, in
ps. Setup is at SS and hold at FF.

============================== ================= =================
Figure                         Release 1.1       Release 1.2
============================== ================= =================
Setup func, bist (SS)          +20.75            +19.41
Setup scan shift (SS)          +519.70           +520.14
Setup scan capture (SS)        +318.25           +317.57
Hold, every mode (FF)          +7.61             +7.62
Cells added / removed          \-                1,578 / 0 (1)
Cells resized / moved          \-                0 / 0
Nets rerouted                  \-                277 (246 new)
Largest distance to a group    \-                19.89 um
Placed cells                   105,430           107,012
Cell area (sign-off)           15,807 um2        16,031 um2
Utilization (flow)             63.01%            63.40%
Scan chains                    1,259 to 1,265    unchanged
Hold cells (own check)         3.82%             3.76%
SLVT share (own check)         5.81%             5.72%
BIST power, IR drop            161.7 mW, 1.36%   161.8 mW, 1.36%
Throughput P = 1, 2, 3         144.00, 71.93,    144.00, 71.93,
                               48.28             48.28
Line and branch coverage       99.7%, 97.1%      99.7%, 97.1%
Mutants caught                 28/30, 19/20      28/30, 19/20
============================== ================= =================

(1) The sign-off command counts 1,578 added cells where the change report and
the plan count 1,582. The cause of the difference was not traced.

The worst setup slack fell by 1.34 ps, within the bound of 5 ps (at least
+15.7 ps). The ten worst setup paths in func at SS, from
``checks/worst_paths.tcl`` on each run's SS parasitics, are all residual-stage
output registers::

   rank  release 1.1                                   release 1.2
      1  20.7  pix_read[1] -> spare_data[69]           19.4  pix_read[0] -> m_axis_tdata[93]
      2  21.0  pix_read[0] -> m_axis_tdata[92]         20.4  pix_read[1] -> spare_data[69]
      3  21.2  pix_read[0] -> m_axis_tdata[93]         20.6  pix_read[0] -> m_axis_tdata[92]
      4  21.5  pix_read[1] -> spare_data[67]           21.1  pix_read[1] -> spare_data[67]
      5  21.6  pix_read[1] -> spare_data[71]           21.3  pix_read[1] -> spare_data[71]
      6  21.7  pix_read[1] -> spare_data[64]           21.4  pix_read[1] -> spare_data[64]
      7  22.3  pix_read[1] -> spare_data[70]           21.9  pix_read[0] -> m_axis_tdata[91]
      8  22.6  pix_read[1] -> m_axis_tdata[69]         22.0  pix_read[1] -> spare_data[70]
      9  22.7  pix_read[1] -> spare_data[110]          22.2  pix_read[1] -> m_axis_tdata[69]
     10  22.8  pix_read[1] -> spare_data[106]          22.4  pix_read[1] -> spare_data[110]

The path to ``m_axis_tdata[93]`` lost 1.8 ps (1.1 ps of cell delay and 0.4 ps
of wire), and the others 0.3 to 0.4 ps. No wire of these paths moved, so the
loss is the coupling of the new wires beside them: the residual stage's own
spare group stands among these registers, as DR-28 foresaw. No repair was
needed. The hold paths are the scan links of release 1.1, at +7.6 ps in every
mode.

The frozen check passed with 333 clock-tree sinks (the spare flops and clock
gates) allowed by ``spare_*``, and no change to ports, pins, pin order,
outline, placement or the M8 and M9 wiring (DR-32). The chain file traced from
the ECO's database is byte for byte release 1.1's (``make RELEASE=1.2
check-chains-same``), and the chain check lists the 222 spare flops off the
chains. Equivalence of the ECO netlist to the patched RTL was proved by the
sign-off command and by the own check, and the netlist BIST simulation read
IDCODE 0x30DC0001 through the TAP.

The spare check (``make RELEASE=1.2 check-spares``) measured 111 groups and
1,554 spares of the planned types, 19.89 um at most from a cell to its group,
the five control units' groups with 115 (scheduler), 163 (register ring), 184
(residual stage), 23 (TAP) and 46 (BIST) of their own cells within 10 um, 3,219
spare inputs each on its own group's tie with 15 pins at most on a tie, and
every output open. Its five bad copies each failed with their own message.

Two own checks failed on the first run of the 25 and passed once the patched
copy in ``build/eco2/src`` was written again: the copy was older than the chain
and views bad cases, which it carries. The views bad case itself had not
planted its parasitics fault on release 1.2, whose SPEF has no net numbered 1,
and it now renames the first net of the name map.

Not checked
-----------

* No metal-only ECO has been run on this database yet, so the procedure in the
  specification (Metal-only ECO) and the dont_touch step of DR-31 are untried.
* The control-unit rule (ten of the unit's cells within 10 um of a group) is
  also met by two or three grid groups of each unit, so the bad copy that moves
  a unit's group must move those too.
* The largest distance to a group is 0.11 um inside the bound, and a later
  plan of other free sites may need a fifth group added for reach.
* The 23 released nets that the decode taps were routed again whole, beside the
  eight register inputs and the new nets.

grade-2: first full pass of the 1.6 GHz grade
==============================================

The grade's flow ran from synthesis to GDS on the netlist with the stream-in
patch (commit 7559cc5), with release 1.x's settings, and the whole sign-off run
was taken on its final layout before the spare groups were added
(``signoff run signoff/hdc_engine_1600.toml -j 6``). Timing closed at every
stage that counts, and the run failed on one port without a buffer.

Slack by stage
--------------

Setup at SS in the functional mode, and hold at FF, as each stage reports it
(estimated wires up to the tree and global routes, extraction from detailed
routing on):

=================== ============ ============ ====================================
Stage               Setup        Hold (FF)    Note
=================== ============ ============ ====================================
Placed (6_repair)   +14.6 ps     not timed    ideal clocks, 9.1% SLVT
Clock tree          -14.8 ps     +5.9 ps      propagated clocks, hold cells 2.61%
Global route        +2.4 ps      +7.5 ps      -31.7 ps before its repair
Detailed route      +8.7 ps      +6.6 ps      0 router violations
ECO stages          +8.7 ps      +8.2 ps      557 hold cells in the first round
Sign-off            +10.8 ps     +7.9 ps      every mode, SS, TT and FF
=================== ============ ============ ====================================

Placement lost 29.4 ps to the tree, as release 1.0 lost 29.5 ps (place-4 to
clock-1). The repair after global routing and the extraction gave it back, and
sign-off read 2.1 ps more than the flow's own extraction. The gate of +10 ps
placed slack was met with 4.6 ps to spare, and the routed result is 10.8 ps
above the limit.

The class report on the final layout with sign-off's SS extraction:

============================== ============ ============
Class                          grade-2,     1.3 sign-off
                               sign-off     (709 ps)
============================== ============ ============
Accumulate loop                +10.8 ps     +31.1 ps
Output clamp and registers     +11.9 ps     +19.3 ps
Requantizer rounding           +13.1 ps     +41.5 ps
Scheduler slot release         +18.7 ps     +37.5 ps
Stream-in port                 +30.2 ps     +28.7 ps
Multiplier final add           +30.5 ps     +77.3 ps
Multiplier first stage         +46.5 ps     +57.9 ps
Macro gather through crossbar  +106.2 ps    +144.2 ps
BIST selects into the macros   +159.5 ps    +236.4 ps
Crossings, clk out             +424.1 ps    +531.5 ps
Crossings, into clk            +250.3 ps    +317.2 ps
============================== ============ ============

Paths through the macros rest on their typical-only view and are estimates.

Sign-off
--------

27 checks passed. Power at the BIST workload was 183.6 mW over the window that
the testbench printed (18,265.6 to 19,865.6 ns), with a static drop of 1.56%
against 2.4%. Coverage was 99.7% of lines and 97.1% of branches, and the mutant
draw caught 28 of 30 and 19 of 20. Its three survivors are the three of release
1.x that no sequence at the ports can show (the HDC engine verification plan,
Mutants): the DECIDE compare of ``cfg_transfer``, the layer-2 ring's
``hold_slot`` load and the layer-3 sign term. The DRC deck found no marker
outside the rules that stock blocks break. Two checks failed:

.. code-block:: text

   FAIL  electrical   24 of 25 items passed, 851 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hdc_engine_1600: run once with --record, and commit it

The record check fails until the grade's figures are recorded. The port buffer
on ``rst_n`` was in place after placement and gone after the tree: the repair
after the tree took it out, and ``rst_n`` then drove the reset synchronizer's
first flop and the bypass gate directly. Hold repair later put a hold buffer on
one of the two branches.

Fix
---

The grade's flow settings ask repair to keep the buffer on each port (commit
of the grade's settings after 7559cc5). The layout tool's hook applies that only
where a block's settings ask for it, and releases 1.0 to 1.3, rebuilt after the
change, gave their final DEFs byte for byte as before. grade-3 gives the pass
with that change and with the spare groups.

Not run here: the own checks and the hand-off views, which grade-3 covers.

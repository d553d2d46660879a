HDC engine design review
========================

The plan was reviewed against the requirements before any design work began.
The reviewers had no part in the plan. They worked concrete cases through it
step by step (area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans and the design's own hazards)
and reported only faults that they could show with a failing case. The plan was
then fixed, and the fixes are part of the specification and the interface
description.

Findings DR-01 to DR-16 come from that review. DR-17 to DR-20 were found on a
second reading of the plan. Later work that changes the architecture gets the
same review, and its findings are added to the table. DR-21 to DR-27 come from
the review of release 1.1, the output ReLU made as a functional ECO, for which
the reviewer read the requirements and the whole plan with the change. DR-28 to
DR-32 come from the review of release 1.2, the spare cells and the
metal-programmable revision made as a base-layer ECO, which was read in the
same way. DR-33 to DR-39 come from the review of release 1.3, the refusal of a
weight word with layer number 3 made as a metal-only ECO. Its reviewer also had
the released RTL and the metal-only ECO procedure to work cases through, found
the function correct against the RTL, and found faults in the layout and the
sign-off set-up only. DR-40 to DR-45 come from the review of release 2.0, the
1.6 GHz speed grade built anew from synthesis. Its reviewer read the
requirements, the whole plan with the grade's section, the grade's locked limits
and the locked testbench, and worked the budgets through at 625 ps on the run
records of release 1.x. Two serious faults and four minor ones were found. The
plan was fixed for each, and DR-43 was answered without a change to the lock.
DR-46 to DR-52 come from the review of release 1.4, the low-power revision of
the 1.41 GHz engine with clock-gated register banks, rebuilt from synthesis on
release 1.3's sources. Its reviewer read the requirements and the whole plan
with the section on release 1.4. Four faults and three minor ones were found,
and the plan was fixed for each. DR-47 is kept as minor, because the
constraints set no slew limit on clock paths.

The last column names the testbench run (workload, strips, backpressure,
bist_fault, bist_busy, weights, ring, resets, tap, and for release 1.1
relu and relu_resets) or the check that covers
the case. Checks on the placed or routed netlist that are marked for the first
full layout pass are run there. eco1-1 is the run record of the release 1.1
ECO, eco2-1 and signoff-7 are the run records of release 1.2, and eco3-1 is
the run record of release 1.3. For release 2.0, grade-1 is the record of the
grade's first trial and grade-2 and later those of its closure, signoff-9 is
the whole sign-off run of the release and ci-5 its CI record. For release 1.4,
power-2 is the measurement on release 1.3's layout, lp-1 the trial, lp-2 and
later the closure runs, and ci-6 the CI record.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 33 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Nothing marked the last row of a strip. A 16-row strip followed by idle
       input leaves six rows inside, because layer 1 waits for an input row
       that never comes.
     - serious
     - W and H are configuration registers copied at START, so rows at and
       beyond H are outside the strip at once. A ``tuser`` or ``tlast`` that
       disagrees sets STREAM_ERR.
     - strips (W and H from 1 to 4 and full size, each followed by idle input,
       and two strips with a gap)
   * - DR-02
     - If ``ring_rst_n`` ends between a header and its data word, the data word
       is decoded as a header and all later frames stay swapped. A data word
       with the broadcast and write bits set then writes all engines
       downstream.
     - serious
     - Header words are marked by ``ring_in_header`` and ``ring_out_header``.
       After a reset a node drops words until a marked header.
     - ring (reset ended in each cycle of a frame, one word dropped upstream)
   * - DR-03
     - ASAP7 has no scan flop with a reset, so an asynchronously reset flop
       would leave the chains or need a scan multiplexer that no budget held.
     - serious
     - Scanned flops take a synchronous reset from their domain's
       ``reset_sync``. Only the reset synchronizers and the TAP registers are
       off the chains.
     - chain check
   * - DR-04
     - A layer reads its weight macro in each cycle of a strip, so a weight
       word that arrives in mid-strip either never gets the macro or mixes old
       and new weights in one block.
     - serious
     - Weight writes are taken only while the engine is idle. Otherwise they
       are refused and WEIGHT_REF is set.
     - weights (frames in mid-strip, during BIST and back to back)
   * - DR-05
     - A strip started 1.0 us into the 1.82 us BIST run writes a ring slot
       under BIST. A ``test_mode`` write in mid-strip zeroes the crossbar and
       moves the resets to their pins.
     - serious
     - While BIST runs or ``test_mode`` is set, ``s_axis_tready`` stays low and
       starts and weight writes are refused. SCAN_CFG writes are refused while
       the engine is busy.
     - bist_busy
   * - DR-06
     - The kit's macro models OR each write into the stored word. March C-
       then fails on all macros, and a reused ring slot returns ones left by
       the old row.
     - serious
     - An overwrite model written for the project, with the kit's pins and
       read data X without a read, is used in all simulations.
     - strips (more than eight rows), bist_fault, netlist BIST simulation on
       the routed netlist
   * - DR-07
     - The macros' Liberty views charge 1.345 pJ on each clock edge whether or
       not the macro is accessed, 95 mW for all 25 in all modes, far above the
       specification's 2 mW a macro at full access.
     - serious
     - Each SRAM wrapper gates its macro clock with an ICG enabled by the
       access. BIST is then the higher workload, and the M8 and M9 meshes are
       sized for it.
     - power and IR runs
   * - DR-08
     - Eleven macros and six 14 um channels fill 268 of 280 um. The 10 um rows
       left in a channel get no welltaps, so any cell placed there fails the
       tap rule.
     - serious
     - Channels are for routing only (about 10 to 12 um, under a placement
       blockage). Arbiters, collars and macro-input hold buffers are placed in
       the band at each channel mouth.
     - floorplan check, early sign-off check
   * - DR-09
     - Hold repair at FF on 2,042 macro inputs, scan shift and the scan-capture
       crossings between the ``clk`` and ``ring_clk`` trees adds up to 7.3 to
       9.7% of cell area, above the 7% limit.
     - serious
     - The macro clock pins are tapped early, HB delay cells are allowed,
       chains are ordered within clock-leaf clusters, and capture pulses one
       clock at a time.
     - hold at FF in all modes and hold-buffer area script, in the first full
       layout pass
   * - DR-10
     - A one-stage 8x8 multiply needs about 676 ps of the 709 ps at SS with
       derate before any wire. Faster forms need more SLVT than 35%.
     - serious
     - The multiply takes two pipelined stages (carry-save, then the final add)
       in LVT.
     - placed timing at SS, SLVT share script
   * - DR-11
     - At P = 3 a 128-column row ends in a partial block, and the idle lane at
       column 128 would write address 256 + h, which wraps onto column 0.
     - minor
     - Cycles a pixel are 144 x ceil(W/P) / W. A lane at or beyond W reads,
       writes and sends nothing.
     - P = 1 and P = 3 strips
   * - DR-12
     - Timed from the first input beat, a 32-row strip gives about 83 cycles a
       pixel because of the five-row fill.
     - minor
     - The figure counts cycles from the first to the last output beat and
       divides by the beats less one.
     - workload (at most 72.1 at P = 2)
   * - DR-13
     - A ring reset during the ``clk`` side's capture of a weight word
       corrupts the word without any sign.
     - minor
     - The handshake's holding registers have no reset, and a transfer cut by
       either reset sets a sticky bit.
     - resets (``ring_rst_n`` at random times during weight transfers)
   * - DR-14
     - The weight register and the residual path take macro read data
       directly, so X reaches scan flops in capture.
     - minor
     - Both are gated by ``test_mode``, as the crossbar and the comparators
       are.
     - four-state capture simulation on the routed netlist
   * - DR-15
     - Placed R0 and MY, the south row would turn its read pins, in the lowest
       18 um of the macro, towards the die edge.
     - minor
     - The south row is placed MX and R180, so its read pins face the band.
     - placed timing at SS (read paths)
   * - DR-16
     - The plan's own area figures gave 61.4% utilization, not 63%.
     - minor
     - The outline is computed from the measured cell area. Each weight macro
       stands behind a back-to-back pair so that it blocks no channel mouth.
     - floorplan check
   * - DR-17
     - ``trst_n`` could not clear ``test_mode`` without ``tck``, since all TAP
       flops had a synchronous reset. At power-up with ``tck`` stopped the
       engine could stay in test mode.
     - serious
     - The TAP state, instruction register, SCAN_CFG and MBIST_CTRL are reset
       asynchronously by ``trst_n``.
     - resets (power-up with ``tck`` stopped and ``trst_n`` low)
   * - DR-18
     - A START for the next strip changed W and H under the strip still in the
       pipeline.
     - serious
     - Each of four strip slots keeps a copy of W, H and quantizer settings. A
       START with no free slot is refused and sets START_REF.
     - strips (seq_a, then seq_b started during seq_a)
   * - DR-19
     - An asynchronous reset assertion reached the synchronously reset logic at
       different times, so a half-reset ``ring_out`` stage could send a
       corrupt word to a live neighbour.
     - serious
     - ``rst_n`` and ``ring_rst_n`` are synchronized on assertion as well as
       release, and the synchronizer latency is part of the minimum length.
     - resets (minimum length), and the timing of the synchronized resets at
       sign-off
   * - DR-20
     - A ``clk`` reset with ``tck`` stopped and MBIST_CTRL.RUN still high could
       restart BIST and erase the weights.
     - serious
     - RUN is a level, and its ``clk``-side synchronizer and edge detector
       reset to 1, so only a 0 to 1 change after reset starts BIST.
     - resets (``rst_n`` with ``tck`` stopped and RUN high, then a strip
       checked)
   * - DR-21
     - An output clamp built as a NAND of OUT_RELU and the sum's sign, driving
       eight ANDs after the saturation, adds two logic levels (about 70 to
       80 ps at SS) on up to 128 output-register endpoints. Release 1.0 has
       +54.4 ps there, so about -20 ps would be left. Copying the whole output
       cone again would also discard the sized adder on which that slack was
       measured.
     - serious
     - The clamp is folded into the saturating select, with OUT_RELU gating
       the negative branch, so no level follows the sign, and the adder of
       release 1.0 is kept.
     - the ECO's own setup report at SS on the output registers (eco1-1)
   * - DR-22
     - On the filled, routed database every free site holds a filler, so the
       copied cells have nowhere to be legalized, and a repair after the last
       route leaves unrouted nets and the hold of the new scan hops unrepaired.
     - serious
     - Fillers are removed in a bounded region, and the new cells are placed
       near their pins with all other cells fixed, then legalized. Repair, an
       incremental route, repair on the routed parasitics and a second route
       with antenna repair follow, and then the refill and the GDS.
     - the ECO's detailed-route and sign-off routing reports, with no unrouted
       net and no DRC marker (eco1-1)
   * - DR-23
     - A [frozen] table that keeps the placement of every cell not removed
       fails on the first resized cell or removed filler.
     - serious
     - Every released cell outside an explicit ECO list is frozen. The list
       holds the removed and moved cells and the new flops, each group with its
       reason, which is all that the frozen check sees change: it leaves fill
       out, and a cell resized in place keeps its place. The ECO's own targets
       bound the cells added, removed, resized and moved.
     - the frozen check of the ECO's sign-off run
   * - DR-24
     - Flops copied from the synthesized netlist have no scan pins. The new
       QUANT3 bit is a ``ring_clk`` flop while most chains are ``clk`` only,
       so stitching by length alone gives a ``clk`` to ``ring_clk`` to ``clk``
       hop without a lockup latch, a hold race in shift.
     - serious
     - The copied flops are swapped to scan flops, each is stitched into the
       nearest chain segment of its own clock, a lockup latch is added at any
       change of clock, and the chain file is traced again.
     - the chain check (lengths within 2%, lockups where the clock changes)
       and the scan shift simulation on the ECO netlist
   * - DR-25
     - The clamp as first written ignored OUT_RELU, so every strip would have
       been clamped.
     - minor
     - The negative branch of the select is gated by OUT_RELU.
     - every release 1.0 testbench run passing unchanged on the patched RTL and
       the ECO netlist (ID and IDCODE aside), in CI and in the ECO's sign-off;
       relu, relu_resets
   * - DR-26
     - Nothing showed that the output with OUT_RELU clear equals that of
       release 1.0.
     - minor
     - Every release 1.0 testbench run must pass unchanged on the patched RTL
       and the ECO netlist, the ID and IDCODE values aside.
     - every release 1.0 testbench run passing unchanged on the patched RTL and
       the ECO netlist (ID and IDCODE aside), in CI and in the ECO's sign-off;
       relu, relu_resets
   * - DR-27
     - Only the GDS was rebuilt, so the netlist, parasitics, timing models,
       constraints, scan-chain definition and test access description handed
       to chip test would still describe release 1.0.
     - minor
     - All of them are rebuilt from the ECO database and read back.
     - the views read-back check on the views of release 1.1 (``make
       views-check`` for the ECO)
   * - DR-28
     - A spare group inside the residual stage puts new tie wires among the
       nets of the +20.75 ps output-register paths, and an incremental route
       also moves neighbouring and clock wires. One extra 2 um of M2 on an x1
       LVT net costs about 1.9 ps at SS, so a correct build would miss a bound
       of 1 ps, and a repair of violations alone could not mend it.
     - serious
     - Only the new nets and the released nets whose pins change are routed,
       with every released wire held in place. The bound is 5 ps, so setup
       must stay at +15.7 ps or better and hold at +2.6 ps or better in every
       mode.
     - the ECO's sign-off timing in every mode against release 1.1's, and the
       nets-rerouted figure (eco2-1, signoff-7)
   * - DR-29
     - ID[3:0] and IDCODE[31:28] are constants folded into the ring read mux
       and the IDCODE capture logic. Copying the changed register cones from
       the new netlist, as release 1.1 did, would remove tens of signed-off
       ``ring_clk`` and ``tck`` cells and break the bound on removed cells.
     - serious
     - The change is additive. One 2:1 select with its decode stands ahead of
       each of the eight register inputs, and the cones of release 1.1 are
       kept.
     - equivalence of the ECO netlist to the patched RTL, the frozen check,
       and the ID and IDCODE reads of the testbench runs on the ECO netlist
   * - DR-30
     - The spare budget did not follow from the cell list or the grid. The
       list has fourteen cells of about 2.0 um2, not sixteen of 2.5, and a
       20 um grid over the band and the end strips of the macro rows needs
       about 100 groups, not 75. A straight-line bound of 14 um fails at the
       corner of every square once distance is taken as wire runs.
     - minor
     - 111 groups of fourteen cells, each standard cell at most 20 um from the
       centre of its nearest group, measured Manhattan from the cell's centre.
     - the spare check (``make RELEASE=1.2 check-spares``) with its bad copies
       (``make RELEASE=1.2 check-spares-bad``)
   * - DR-31
     - The free-site query finds nothing on a layout filled with fillers and
       decaps, and a spare set dont_touch refuses its tie connections.
     - minor
     - Filler and decap sites count as free, and dont_touch is set after the
       ties are connected. A later metal ECO clears it on a spare before it
       rewires the spare (specification, Metal-only ECO).
     - the ECO run itself (eco2-1), and the metal-only ECO of release 1.3,
       whose rewire stage cleared dont_touch on the four spares it used and on
       no other (eco3-1)
   * - DR-32
     - The frozen check counts every cell with a clock pin as a clock-tree
       sink, whatever drives the pin, so the 222 spare flops and 111 spare
       clock gates fail a clock-tree keep that has no exception.
     - minor
     - ``spare_*`` stands in the frozen list, which covers the clock tree as
       well as the placement.
     - the frozen check of the ECO's sign-off run, which allows 333 sinks
   * - DR-33
     - Release 1.2 routed each net whose pins changed from scratch. The
       revision bit nets run tens of microns from their tie cells to the IDCODE
       registers, and the register ring's nets that the fix taps have M5
       wiring, so a whole reroute would take out wires above M4 and change
       those masks even with every new wire on M1 to M4.
     - serious
     - A changed net keeps its released wiring. Only the piece to a pin that it
       loses is cut back, and only a new pin is routed to the kept wiring, on
       M1 to M4. M5 to M9 and their vias are frozen layers.
     - the frozen check of the release 1.3 sign-off run, and the GDS layer
       comparison in eco3-1
   * - DR-34
     - Release 1.2 ties every AOI22 and OAI22 input high. An OAI22 used as a
       NAND2 with its other two inputs left on TIEHI gives a constant 0, and
       WEIGHT_REF would then no longer be set even for the refusals that
       release 1.2 reports. The
       spare check as planned also expected every input of a used spare to be
       off the ties.
     - serious
     - Each unused input of a used spare is tied to the level that does not
       control its cell, which can move it to the other tie net. The spare
       check reads the expected tie of each such input from the plan.
     - equivalence of the ECO netlist to the patched RTL, and the spare check of
       release 1.3 with its bad copy that puts one such input on the wrong tie
   * - DR-35
     - The sign-off command counted 1,578 cells added in release 1.2 and the
       plan 1,582. The four missing are as many as the revision tie cells
       without a signal pin. If the command takes such a cell for fill, the
       flip to revision 4 gives three tie cells a pin and takes it from three
       others, so it sees three cells added and three removed, and goals of
       zero and the placement keep fail.
     - serious
     - The count was traced on a scratch copy of release 1.2 with bit 0 moved
       to its TIELO: the command counted one cell added and one removed, and
       placement and the base layers saw no change. A cell with no signal pin
       on a net is not counted. The goals allow exactly three cells added and
       three removed. The tie cells are not named in an except list, because
       the check fails an except name that matches no change its keep items
       see (seen on the same copy).
     - the frozen check and the goals of the release 1.3 sign-off run, and the
       account of the count in eco3-1
   * - DR-36
     - The command's setup figure is the worst over all modes and corners. A
       single goal of +14.4 ps would let scan capture fall from +317.6 ps to
       +20 ps unnoticed, and release 1.2's own configuration bounded no slack
       at all.
     - serious
     - Setup goals stand for each mode at SS (+14.4 ps in func and bist,
       +515.1 ps in scan shift, +312.6 ps in scan capture), with a hold goal of
       +2.6 ps. Release 1.2's configuration gets goals of the same kind against
       release 1.1.
     - the per-mode setup goals and the hold goal in both the release 1.2 and
       the release 1.3 sign-off configurations
   * - DR-37
     - The released cone of WEIGHT_REF already holds the synchronous ring reset.
       A set term ORed after it would set WEIGHT_REF when the fourth write of a
       word with layer number 3 meets the first edge of a ring reset.
     - minor
     - The new term includes the released ring reset, on the second input of
       the OAI22's first pair.
     - equivalence of the ECO netlist to the patched RTL. The testbench case
       of release 1.3 with the ring reset asserted in the cycle of the fourth
       write checks that WEIGHT_REF stays clear, but cannot catch this fault:
       with a ring reset of the specified length, the reset edges after the
       first clear the bit again. Only a one-edge pulse, shorter than the
       specification allows, exposes it.
   * - DR-38
     - Release 1.2 kept M2 clear over the spare pins only of release 1.1's
       wires. Its own tie and revision wiring stays in place in release 1.3 and
       can shut in a spare's pins, as the router's access error in the first
       build of eco2-1 showed.
     - minor
     - The planner checks pin access on the release 1.2 layout before it
       chooses the spares.
     - the route of the release 1.3 ECO, with no access error
   * - DR-39
     - The metal-only procedure of release 1.2 ended with a refill, which
       changes the fill and breaks the keep of the base layers.
     - minor
     - The procedure has no refill step.
     - the frozen check of the base layers in the release 1.3 sign-off run
   * - DR-40
     - The locked testbench bounds the first input beat after a reset by
       counts of ``clk`` edges, 13 to 21 after ``rst_n`` and 24 to 32 after
       ``ring_rst_n``. Most of that time is ``ring_clk`` time, because the
       START word lands 12 to 16 ns after the release. At 625 ps the
       ``ring_rst_n`` case takes 33 or 34 edges, so the resets run fails on the
       RTL, on the netlists and in the mutants, and the grade could never pass.
     - serious
     - The grade's own testbench patch restates both bounds in terms of the
       two periods, ``ring_clk`` edges up to the START word and ``clk`` edges
       after it, as the specification derives them (Release 2.0). At 709 ps
       they accept exactly the counts of release 1.x, and ``+bound_shift=2``
       still makes both fail at either period.
     - resets, at 625 ps and at 709 ps, and its bound-shift case at both
       periods (``make RELEASE=2.0 grade-bounds``)
   * - DR-41
     - A gate of 5% of the period before the clock trees would let placed
       slack of -31 ps through at 625 ps. Release 1.0 lost 8.8 ps from
       placement (+39.9 ps) to sign-off (+31.1 ps), and its accumulate paths
       lose about 18 ps of clock derate that CRPR does not give back and that
       ideal clocks do not show, so a trial at that gate would sign off near
       -40 ps.
     - serious
     - Clock trees and routing start only once placed slack at SS, with OCV
       and uncertainty, is at least +10 ps. A routed miss goes back to the list
       of remedies (specification, Closing the grade).
     - the trial and closure records, grade-1 and the later grade records,
       with the placed, clock-tree and routed slack side by side
   * - DR-42
     - The plan gave a deficit of 65 ps, where the period shrinks by 84 ps,
       and so missed three classes that also fail at 625 ps: the scheduler's
       slot release (+46.4 ps at 709 ps), the multiplier's first stage
       (+58.0 ps) and its final add (+77.3 ps). Moving a carry-save level
       between the two multiplier stages cannot meet both. The plan also gave
       the stream-in port 285 ps, where about 226 ps remain for cells and wire
       after the capture register's skew against the mean and its setup.
     - minor
     - The specification derives the deficit of 84 ps and the stream-in
       budget, lists every known class with its shortfall, and counts the SLVT
       share from the first trial, because the multiplier's cells alone are
       about a quarter of the placed cells.
     - the worst-path tables by class of the trial in grade-1
   * - DR-43
     - The locked testbench's pending list holds one row, ``*``, which matches
       every configuration. A regression of release 1.0 to 1.3 could then be
       listed as pending, and ``make signoff`` would end without a failure.
     - minor
     - The row stays, because the lock holds the testbench while the list
       stays open for the grade. The project keeps its one list in
       ``signoff/pending``, since the command refuses a second list beside it,
       and no row there may name a configuration of release 1.x. ``make
       signoff`` must give SIGNOFF PASS for releases 1.0 to 1.3 with their
       final DEFs byte for byte those of signoff-8.
     - the whole sign-off run of release 2.0, signoff-9
   * - DR-44
     - The BIST power window, 18,545 to 20,370 ns, is typed in for the first
       BIST run at 709 ps. At 625 ps that run is shorter and starts at another
       time, so the window would take in idle cycles and understate the BIST
       power on which IR is judged.
     - minor
     - The grade's testbench patch prints the windows as figures, and the
       grade's power files name them.
     - the power and IR runs of signoff-9, whose record gives the windows'
       figures
   * - DR-45
     - CI took 19.1 minutes (ci-4) with the layout checks on 12 job slots of
       the machine's 15 cores. A second set of layout checks for the grade,
       after its own synthesis and flow, would oversubscribe the machine and
       could take CI past its aim of 30 minutes. The testbench is also at its
       limit of twelve runs.
     - minor
     - The job slots are split between the two sets of layout checks, and the
       time is measured and recorded. The grade's testbench patch adds checks
       inside the existing runs only.
     - the CI record of release 2.0, ci-5
   * - DR-46
     - A gate on the whole datapath in BIST would freeze the stream's refusal.
       The skid buffer's ready is a register inside the datapath. If the gate
       closed on the first BIST edge, ready would keep its value of 1 for the
       2,560 cycles of March C-, and every beat sent during BIST would complete
       its handshake and be lost.
     - serious
     - No gate covers the stream handshake, refusal or status flops
       (``s_axis_tready``, ``active``, ``count``, ``in_valid``,
       ``stream_err``). The stream input's beat and skid registers are gated
       on the registered ready, and the arithmetic banks on their own load
       conditions, which are all low while BIST runs.
     - bist_busy and bist_fault, whose refused traffic runs in every BIST
       run, on the RTL and on the routed netlist; the testbench patch's check
       that ``s_axis_tready`` is low in every BIST cycle
   * - DR-47
     - The gate outputs' slew is not seen at SS, where the unsized RVT gates
       are slowest. A gate that drives a small bank without a buffer after it
       could sit well over 60 ps there unseen.
     - minor
     - The tree report of release 1.4 lists the slew at every gate output at
       SS as well.
     - ``make RELEASE=1.4 gate-report`` on the final layout of lp-3: 49.0 ps
       at most at SS
   * - DR-48
     - Balancing every leaf would undo the early macro clock tap of release
       1.x (DR-09). Each of the 2,042 macro inputs would then need about 63 ps
       of hold at FF, about 3.6% of cell area in hold buffers, and the gather
       would lose its early launch.
     - serious
     - The macro clock pins keep release 1.3's early tap, and the balance
       applies to the register leaves only.
     - the hold-area check and the gather class in the release's run records
   * - DR-49
     - Builds side by side under split threads would break the byte-for-byte
       rebuilds, because placement follows the thread count. Three
       91,000-cell builds and sign-offs at once may not fit the memory.
     - serious
     - Only the sign-off threads are split. Every layout stage keeps its
       pinned thread count, and the number of runs at once is set from their
       measured memory and serial times.
     - the whole ``make signoff`` run with release 1.4, with its DEF table
   * - DR-50
     - The gate rule counted the functional workload only. The datapath's
       gate in BIST saves nothing in the functional window, yet the 140 mW
       goal needs BIST logic power to fall from 61.0 to about 39 mW.
     - serious
     - Each gate is judged on its saving at both workloads.
     - the bank table of the specification (Release 1.4) with both
       fractions, from power-2, and the power runs at both workloads
   * - DR-51
     - Throughput at P = 1 and 3 cannot run on the routed netlist, because
       only P = 2 is laid out.
     - minor
     - P = 1 and 3 run on the patched RTL, and P = 2 on the RTL and on the
       routed netlist.
     - the sign-off run's workload on the routed netlist at P = 2 (lp-3), and
       the own checks ``bench-p1`` and ``bench-p3`` on the patched RTL
   * - DR-52
     - Revision 5 could be read by two netlists. Release 1.4 keeps part
       number 0x0DC0 with chains of its own, and a later metal fix on release
       1.3's spares would also become revision 5.
     - minor
     - Release 1.4 supersedes release 1.3 for the 1.41 GHz part, release 1.3
       takes no further revision, and a later metal fix goes onto release
       1.4's spares as revision 6.
     - the IDCODE read in the netlist BIST of release 1.4, and the test access
       description

eco1-1: release 1.1 as a functional ECO on the release 1.0 database
===================================================================

Release 1.1 adds the output ReLU (QUANT3 bit 24, OUT_RELU) and moves the
revision (ID 0x48444302, IDCODE 0x20DC0001). It was made with ``make eco1-gds
eco1-frozen`` on the final database of release 1.0, which ``make flow`` rebuilt
from the release 1.0 sources with a final DEF byte for byte that of signoff-5
(MD5 e6323e0836a96d64316210dc607bd920 in both). The ECO's own sign-off run,
``signoff run signoff/hdc_engine_eco1.toml -j 6 --record`` on commit 769c47e,
gave SIGNOFF PASS with 29 checks passed, and wrote the ECO's rows of
``runs/signoff.csv``. The project's own checks of release 1.1 (``make
RELEASE=1.1``, 21 targets) all passed on the same layout.

How the ECO was reached
-----------------------

Five layouts decided the script. Each ran the whole ECO in about five minutes.

1. The first plan copied every changed cone from the synthesized patched netlist
   and cut it at each released net that random simulation showed to carry the
   same signal. It added 620 cells and took 478 out. The copied select logic of
   the 256 output registers sat four levels deep after the released adder, and
   its select inputs took the released nets with the most loads::

      flow: 2_route: WNS -255.7 ps, TNS -32805.7 ps
      m_axis_tready (input) -> u_residual_out.m_axis_tdata[42]$_DFFE_PP_/D  -255.70
      147   85.3  138.5  152.3  884.7 ^ rebuffer7006/Y (CKINVDCx20_ASAP7_75t_SL)

   Taking each input from the nearest branch of its buffer tree fixed the
   fan-out, but one repair round left -78.6 ps on the residual add, six levels
   after the adder's last carry where release 1.0 had four.

2. The output registers were then clamped at their own input cell, with the
   released adder and saturation kept: the planner finds by simulation which
   input of each register's input cell must be gated, and puts one AND-OR gate
   of OUT_RELU and the channel's sign on it. With a NAND of OUT_RELU and the
   sign feeding AND gates, and the weak released drivers of the sign nets, the
   repair round ended at -41.7 ps. One OA21 gate for each input, the sign taken
   at the polarity the gate needs, and the sign's driver upsized in proportion
   to its new loads, brought the flow's own timing to +15.1 ps.
3. Equivalence of that layout to the patched RTL failed::

      Found difference for PO: u_layer1.u_weight.g_sram.u_sram.u_macro.wd_in[90] (index 0)
      hints: ... 1 compare points are not decided: _21002_[90]@1   (u_cfg_ring.hold_payload[90])

   The START payload bit ``hold_payload[90]`` changes only when a START is
   taken, which the random words never opened, so the planner had matched its
   new input to the released hold path. Every new or changed register other
   than the clamped outputs now gets its whole cone copied, cut only at
   register, port and macro outputs. The planner's own comparison still matched
   every register on 8,192 random words, and the equivalence check proved the
   ECO netlist equal to the patched RTL in 15 s.
4. The views read-back of release 1.1 then failed by 0.21 ps: the model was
   2.21 ps more optimistic than the block at ``ring_in_data[24]`` setup at SS,
   against a bound of 2.0 ps. The port buffer of ``ring_in_data[24]`` had been
   upsized for its five new loads and legalized 27.6 um from its pin. Port
   buffers now keep their size and place, and a resized cell gets a filler
   window of 3 um. The read-back passed on the next layout, at 1.93 ps at
   most.
5. The last layout, described below, was signed off.

The final script
----------------

The planner (``flow/lib/eco_plan.py``) found 13 new registers and 258 changed
ones, and was told of four more that change only under a decode (the ID and
QUANT3 read words and the IDCODE capture bits, besides the START payload bit
and OUT_RELU, which it saw). It wrote 361 cells: 255 output registers are
clamped at their input cell, one output register (``m_axis_tdata[119]``), whose
cell has no such input, gets its select copied, and three channels whose sign
the released netlist does not carry get its last stage copied. The layout stage
(``flow/lib/eco_patch.tcl``) then ran::

   flow: 1_patch: 361 cells added, 13 of them registers, 279 register inputs moved
   flow: 1_patch: 24 cells of the old cones removed
   flow: 1_patch: _160723_ from OR3x1_ASAP7_75t_L to OR3x4_ASAP7_75t_L for 10 new of 11 loads
   flow: 1_patch: u_cfg_ring.out_relu_reg$_SDFFE_PP0P_ moved beside u_cfg_ring.ring_out_data[29]$_SDFFE_PP0P_, 85.8 um away, to stay on a short clock leaf
   flow: 1_patch: 15563 fillers removed in windows of 1.0 um around 361 targets
   flow: 1_patch: new cells legalized at most 19.3 um from their targets
   flow: 1_patch: chains of 1259 to 1265 flops
   flow: 2_route: 0 router violations
   flow: 2_route: WNS -76.8 ps, TNS -2241.1 ps
   flow: 3_repair: WNS 12.3 ps, TNS 0.0 ps
   flow: 4_repair_shift: nothing to repair
   flow: 5_repair_capture: nothing to repair

Each new flop sits on the clock leaf of the nearest flop of its own clock and
is stitched between two flops of that clock, so no chain changes clock and no
lockup latch was added. The legalizer moved 20 new cells over more than a row
because their 1 um windows had no free site (DPL-9537), the farthest 19.3 um.
The functional repair round aims at 20 ps, which reaches only paths that the
ECO slowed, since the released layout's worst slack in the flow's timing is
27.6 ps.

Results against release 1.0
---------------------------

Sign-off figures of signoff-5 (release 1.0, commit d1b6f23) and of this run.
Setup is at SS and hold at FF, in ps; they are the same in func and bist.

============================== ================= =================
Figure                         Release 1.0       Release 1.1
============================== ================= =================
Setup func, bist (SS)          +31.1             +20.75
Setup scan shift (SS)          +519.9            +519.7
Setup scan capture (SS)        +318.9            +318.3
Hold, every mode (FF)          +7.6              +7.6
Output registers, setup (SS)   +54.4             +20.7
Cells added / removed          \-                364 / 24
Cells resized / moved          \-                69 / 23
Nets rerouted                  \-                976
Synthesized cells              90,640            90,681
Placed cells                   105,090           105,430
Cell area                      15,771 um2        15,807 um2
Scan chains                    1,259 to 1,260    1,259 to 1,265
Lockup latches                 3                 3
Hold cells (own check)         3.83%             3.82%
SLVT share (own check)         5.60%             5.81%
BIST power, IR drop            161.7 mW, 1.36%   161.7 mW, 1.36%
Throughput P = 1, 2, 3         144.00, 71.93,    144.00, 71.93,
                               48.28             48.28
Line and branch coverage       99.7%, 97.0%      99.7%, 97.1%
Mutants caught                 28/30, 19/20      28/30, 19/20
============================== ================= =================

The output registers are now the design's worst setup paths. Their table comes
from ``checks/worst_paths.tcl`` on this run's SS parasitics, limited to
``m_axis_tdata`` and ``spare_data`` (DR-21), beside the same table of
signoff-5::

   rank slack  cell   wire depth start / end                       (release 1.0)
      1  54.4  576.3  14.4  17   pix_read[1] -> m_axis_tdata[76]
   rank slack  cell   wire depth start / end                       (release 1.1)
      1  20.7  611.8  13.6  17   pix_read[1] -> spare_data[69]
      2  21.0  595.4  28.7  17   pix_read[0] -> m_axis_tdata[92]

The clamp costs 34 ps on these paths. Its gate sits one AND-OR level after the
sign of the released adder, on the input of each register's input cell, where
the folded select of the RTL would need the adder itself rebuilt. The other
paths kept their release 1.0 slack.

The router and the sign-off routing check found no unrouted net and no
violation, and DRC found none on its 120 windows (DR-22). The frozen check
passed with 47 placement changes and 13 clock-tree sinks allowed by the list
that ``flow/lib/eco_changes.py`` wrote, and nothing else changed: ports, pins,
pin order, outline, and the M8 and M9 wiring (DR-23). The chain check and the
shift simulation passed on the chain file traced from the ECO database (DR-24).

The planner's own comparison was seen to fail on a plan with one clamp gate
left out (``make eco1-plan-bad``, which CI runs). It cannot see a change that
only a rare decode opens, as the third layout showed, so the equivalence proof
is the final check of the patch.

Not checked
-----------

The mutants were drawn by the sign-off command on the patched RTL, and none of
its draw fell in the changed logic, so the survivors (the same three reasons as
in release 1.0) say nothing of the new logic. The clamp's new logic is held by
the testbench runs ``relu`` and ``relu_resets`` and by the equivalence proof.
The ECO's timing at TT was not looked at beyond the sign-off command's checks.

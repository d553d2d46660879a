grade-4: the grade signed off on its own layout
===============================================

The flow ran from synthesis to GDS with every pin fixed from release 1.3's pin
table (commit 6c778d5), the port buffers kept and the spare groups in
stage 10_3_spares. The whole sign-off run on its final layout,
``signoff run signoff/hdc_engine_1600.toml -j 8 --record``, gave SIGNOFF PASS
with 28 checks passed, and wrote the grade's rows of ``runs/signoff.csv``.

Slack by stage
--------------

=================== ============ ============ ====================================
Stage               Setup        Hold (FF)    Note
=================== ============ ============ ====================================
Placed (6_repair)   +21.7 ps     not timed    98,256 cells, 61.99%, 9.8% SLVT
Clock tree          -6.0 ps      +5.7 ps      hold cells 3.14% of cell area
Global route        +1.9 ps      +7.4 ps      -11.1 ps before its repair
Detailed route      +7.6 ps      +7.3 ps      0 router violations
ECO stages          +7.6 ps      +7.3 ps      nothing to repair
Spares (10_3)       +7.5 ps      +7.3 ps      108 groups, 216 nets, 0 violations
Sign-off            +10.9 ps     +7.1 ps      every mode at SS, TT and FF
=================== ============ ============ ====================================

The fixed pins gave placement 7.1 ps more than grade-3, and the tree took
27.7 ps of it. The flow's own extraction read 3.4 ps less than sign-off.

Classes
-------

The class report on the final layout, placed and with sign-off's SS extraction,
against release 1.3 at 709 ps:

============================== ============ ============ ============
Class                          grade-4,     grade-4,     1.3 sign-off
                               placed       sign-off     (709 ps)
============================== ============ ============ ============
Accumulate loop                +21.7 ps     +10.8 ps     +31.1 ps
Output clamp and registers     +22.6 ps     +14.2 ps     +19.3 ps
Requantizer rounding           +22.4 ps     +15.7 ps     +41.5 ps
Scheduler slot release         +29.2 ps     +16.9 ps     +37.5 ps
Multiplier final add           +25.0 ps     +21.5 ps     +77.3 ps
Stream-in port                 +29.1 ps     +28.1 ps     +28.7 ps
Multiplier first stage         +49.6 ps     +36.5 ps     +57.9 ps
Macro gather through crossbar  +102.6 ps    +92.5 ps     +144.2 ps
BIST selects into the macros   +191.3 ps    +132.1 ps    +236.4 ps
Crossings, clk out (625 ps)    +454.4 ps    +368.0 ps    +531.5 ps
Crossings, into clk (625 ps)   +365.6 ps    +269.3 ps    +317.2 ps
============================== ============ ============ ============

Paths through the macros rest on their typical-only view and are estimates.
``make RELEASE=2.0 worst-paths``, on sign-off's parasitics, gives the ten worst
setup paths of func at SS (bist's are the same), all accumulate loops:

.. code-block:: text

   rank  slack   skew   crpr   cell   wire  depth  start -> end
      1   10.9  -36.3   20.3  547.3    5.9     25  u_layer3 ...g_channel[4].u_mac.product[0] -> acc[26]
      2   12.8  -37.3   20.3  544.8    6.2     26  u_layer3 ...g_channel[4].u_mac.product[0] -> acc[29]
      3   14.5  -36.5   20.3  537.7   11.4     27  u_layer3 acc_first[4] -> ...g_channel[4].u_mac.acc[31]
      4   15.6  -36.8   20.3  543.6    6.1     25  u_layer3 ...g_channel[4].u_mac.product[0] -> acc[28]
      5   15.7  -41.9   33.7  554.2    1.4     20  u_layer3 u_requantizer.carry_vector[1] -> rounded[16]
      6   15.7  -41.5   28.3  554.2    5.3     21  u_layer2 ...g_channel[12].u_mac.product[0] -> acc[30]
      7   15.8  -41.3   28.3  555.0    5.3     21  u_layer2 ...g_channel[12].u_mac.product[0] -> acc[28]
      8   16.2  -42.0   20.7  538.8    4.0     25  u_layer1 ...g_channel[11].u_mac.acc[0] -> acc[31]
      9   16.3  -37.6   20.3  535.5   11.8     19  u_layer2 acc_first[4] -> ...g_channel[4].u_mac.acc[22]
     10   16.3  -42.9   34.6  552.3    3.5     23  u_layer3 ...g_channel[12].u_mac.acc[0] -> acc[29]

The worst hold paths are scan links, at +7.1 ps in every mode at FF.

Sign-off
--------

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 899 s
   PASS  slack        84 of 84 items passed, 904 s
   PASS  power        5 of 5 items passed, 761 s
           note: activity is counted from 18265.6 to 19865.6 ns of the run's 47277.4
   PASS  ir           2 of 2 items passed, 1026 s
   PASS  mutants      2 of 2 items passed, 1704 s
   figures: ... power_mw=183.9 period_ns=0.625 setup_slack_ns=0.010945 hold_slack_ns=0.007081 ...
   SIGNOFF PASS hdc_engine_1600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power at the BIST workload was 183.9 mW over the window that the testbench
printed, with 1.56% of static drop against 2.4%. The functional workload's run
(``signoff run signoff/hdc_engine_1600.toml -j 4 --only power,ir -D
workload=workload``) gave 73.7 mW and 0.78% over its strip, from 14,197.7 to
78,364.6 ns. Coverage was 99.7% of lines
and 97.1% of branches. The mutant draw caught 28 of 30 and 19 of 20, and its
three survivors are the three of release 1.x that no sequence at the ports can
show (the HDC engine verification plan, Mutants), so the grade's bench patch
adds no check for them. Clock-pin slew at TT was 33.0 ps, and 0 DRC markers lay
outside the rules that stock blocks break. 91,294 cells were synthesized and
110,878 placed at 63.95% utilization, with 10.33% SLVT.

Own checks
----------

25 of the 26 own checks of the grade passed on this layout (``make
RELEASE=2.0``): the 16 chains of 1,260 and 1,261 flops (0.08%) with 2 lockup
latches and their chain file, scan shift and capture, the netlist BIST through
the TAP reading IDCODE 0x10DC1001 and every macro's status, the reset X check,
equivalence of the final netlist to the grade's patched RTL, hold cells at
4.33% of cell area, 10.33% SLVT, P = 1 and P = 3 (144.00 and 48.28 cycles a
pixel), the spare check (108 groups, 1,512 cells, the farthest cell 19.98 um
from its group, the revision ties reading 1) with its six bad copies, the pin
comparison with release 1.3 (374 pins) with its bad copy, the reset bounds at
both periods, and the views check's bad copies. Each check with a bad case saw
it fail.

The views check failed, and stands in ``signoff/pending``:

.. code-block:: text

   views_check: FAIL SS: the model is 2.67 ps more optimistic than the block at ring_in_data[16] setup (rise): block 3828.12 ps, model 3830.79 ps
   views_check:   SS: largest optimism 2.67 ps at ring_in_data[16], bound 2.0 ps

Twelve ring inputs at SS, two at TT and two at FF read between 2.0 and 2.7 ps of
optimism. The model's hold figures on the same ports are later by about the
same amount (2.6 ps on ``ring_in_data[16]``), so the model's delay from the port
to its registers is short by a fixed amount. That amount follows the wire RC of
the port nets, which run about 46 um through the pin channels to their buffers.
On ``ring_in_data[16]`` the grade's net has 1,204 ohm and 9.7 fF, against
1,088 ohm and 6.6 fF in release 1.3, whose model read 1.66 ps on the same port.
The RC product and the optimism are both 1.6 times release 1.3's, so the model
appears to leave part of the port wire's delay out. This was not traced inside
the model writer. The ring inputs keep about 3.8 ns of slack, so no path of the
top is at risk.

Not run here: ``make signoff`` on a fresh checkout and the release bars.

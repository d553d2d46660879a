paths-1: the worst paths of the signed-off layout
=================================================

The final layout of signoff-4 (commit 6358578) was timed path by path with
``checks/worst_paths.tcl``, on its routed DEF and on the parasitics that the
sign-off command extracted in that run. That DEF is byte for byte the one of
signoff-3 (commit e78bf4d), and the six tables from the two runs' parasitics are
identical. Each session reads one corner and one
mode, as sign-off does, and writes a table of the worst paths with their start
and end points, unit, logic depth, cell and wire delay, clock skew and slack.
Setup was taken at SS in func and bist, and hold at FF in all four modes. The
sessions run in OpenROAD's timer on one thread each, and the six took
4.0 minutes three at a time.

::

   worst_paths: func SS setup: worst slack 31.1 ps, 10 paths in build/paths/func.SS.setup.rpt
   worst_paths: bist SS setup: worst slack 31.1 ps, 10 paths in build/paths/bist.SS.setup.rpt
   worst_paths: func FF hold: worst slack 7.6 ps, 5 paths in build/paths/func.FF.hold.rpt
   worst_paths: bist FF hold: worst slack 7.6 ps, 5 paths in build/paths/bist.FF.hold.rpt
   worst_paths: scan_shift FF hold: worst slack 7.6 ps, 5 paths in build/paths/scan_shift.FF.hold.rpt
   worst_paths: scan_capture FF hold: worst slack 7.6 ps, 5 paths in build/paths/scan_capture.FF.hold.rpt

You can take the same tables from a new layout with ``make -j3 worst-paths``.
``PATHS_LAYOUT`` and ``PATHS_SPEF_DIR`` name the layout and the sign-off
parasitics, and ``PATHS_FROM`` and ``PATHS_TO`` limit a session to some
instances or ports, which is how the structure table below was made. Beside each
table the script keeps the full timing report of its paths.

All times are in ps. Depth counts the cells on the data path after the
launching register or macro. Cell delay includes the launching clock-to-output
arc, and the macro column gives that arc where a path starts at an SRAM macro.
Wire delay is the RC delay of each net after its driver, so the load of a long
net shows up in its driver's cell delay. Skew is the capture clock latency less
the launch latency, each with its own 5% derate, and CRPR is the part of that
derate which the common clock path gives back. Registers are named as in the
RTL, without the suffix that synthesis adds.

Setup at SS
-----------

func and bist give the same ten paths, since the two modes share their
constraints. The worst path that starts at the BIST controller or a BIST stage
register has 165.6 ps.

==== ===== =========== ============================= ====================================== ===== ===== ==== ===== ====
Rank Slack Unit        Start                         End                                    Depth Cell  Wire Skew  CRPR
==== ===== =========== ============================= ====================================== ===== ===== ==== ===== ====
1    +31.1 u_layer3    acc_first[9]                  g_pixel[0].g_channel[9].u_mac.acc[27]  26    609.8 4.0  -47.3 29.0
2    +31.1 u_stream_in port s_axis_tvalid            active                                 9     267.2 11.8 -43.7 0.0
3    +36.1 u_stream_in port s_axis_tvalid            s_axis_tready                          9     262.3 11.8 -43.7 0.0
4    +37.0 u_layer3    acc_first[10]                 g_pixel[0].g_channel[10].u_mac.acc[29] 22    601.3 8.8  -38.3 20.3
5    +37.4 u_layer3    acc_first[9]                  g_pixel[0].g_channel[9].u_mac.acc[31]  27    605.8 4.2  -46.3 29.0
6    +40.1 u_layer2    acc_first[9]                  g_pixel[0].g_channel[9].u_mac.acc[27]  23    602.7 8.4  -42.1 29.1
7    +41.6 u_layer2    u_requantizer.carry_vector[1] u_requantizer.rounded[47]              26    621.2 2.7  -41.4 42.3
8    +41.8 u_layer1    acc_first[4]                  g_pixel[1].g_channel[4].u_mac.acc[31]  24    591.5 7.8  -44.3 20.4
9    +42.4 u_layer3    acc_first[9]                  g_pixel[0].g_channel[9].u_mac.acc[26]  26    606.6 3.9  -46.4 29.0
10   +43.2 u_layer3    acc_first[10]                 g_pixel[0].g_channel[10].u_mac.acc[30] 22    594.9 8.8  -38.3 20.3
==== ===== =========== ============================= ====================================== ===== ===== ==== ===== ====

The port paths carry the 320 ps input delay of the stream, referred to the
register nearest the tree's mean clock arrival.

Hold at FF
----------

The five worst hold paths are the same in all four modes. Each is a scan chain
link from one flop's QN straight to the next flop's SI, with no cell between.
The SI check is made in func, bist and scan capture as well, because holding
``scan_en`` at 0 selects D inside the scan flop but leaves the check on SI in
place.

==== ===== =================== ======================================= =================================================== ===== ==== ==== ==== =====
Rank Slack Unit                Start                                   End                                                 Depth Cell Wire Skew CRPR
==== ===== =================== ======================================= =================================================== ===== ==== ==== ==== =====
1    +7.6  u_l2_ring           slot[5].u_collar.group_miss[7]          slot[5].u_collar.group_miss[6] SI                   0     30.6 0.1  27.9 -20.6
2    +7.9  u_layer3            g_pixel[1].g_channel[9].u_mac.acc[13]   g_pixel[1].g_channel[9].u_mac.acc[12] SI            0     31.1 0.1  29.0 -21.1
3    +8.0  u_layer3            g_pixel[0].g_channel[1].u_mac.drain[29] g_pixel[0].g_channel[6].u_mac.drain[28] SI          0     30.8 0.1  29.7 -21.9
4    +8.0  u_residual_out      pix_input[1][47]                        pix_input[1][15] SI                                 0     30.6 0.1  26.9 -19.8
5    +8.1  u_l2_ring, u_layer2 slot[3].u_collar.access_wdata[53]       g_pixel[1].g_channel[15].u_mac.product_carry[15] SI 0     30.6 0.1  27.4 -20.5
==== ===== =================== ======================================= =================================================== ===== ==== ==== ==== =====

Into the macros the worst hold is +12.4 ps at FF, on the write data of the
layer-1 weight macro, behind two hold buffers against the macro's 55 ps hold
time. A separate session of the same set-up that timed D pins alone found the
worst functional hold at +10.7 ps, from ``product_sum[4]`` to ``product[4]`` of
a layer-1 MAC lane through one inverter.

Agreement with sign-off
-----------------------

The worst setup slack is +31.05 ps in func and bist at SS, and the worst hold
slack +7.61 ps in every mode at FF. Each of the 40 paths in the tables was also
held against the slack that sign-off's timing run of signoff-3 gives its
endpoint, and none differs by more than 0.05 ps.

============================================= ========= ========= ==============
Figure                                        This run  signoff-3 Router's timer
============================================= ========= ========= ==============
Setup, func and bist, SS                      +31.05 ps +31.1 ps  +30.4 ps
Hold, every mode, FF                          +7.61 ps  +7.6 ps   +7.6 ps
Largest difference from sign-off, tabled ends 0.05 ps             7.7 ps
============================================= ========= ========= ==============

Two settings were needed for this agreement. The parasitics are read before the
constraints, because each port budget refers to the register whose clock
arrival lies nearest the tree's mean, and that register is chosen while the SDC
is read. The timer also drops the plain CLK to GCLK arc of an ASAP7 clock gate
whenever the condition of the gate's conditional falling arc holds. That is the
case in scan shift, where SE is high, so no rising edge passed a clock gate, and
the registers and macros behind clock gates went untimed. The shift hold path
into ``u_layer3.g_pixel[0].g_channel[6].u_mac.drain[28]``, +8.0 ps in sign-off,
was missing from the table until the script took that condition off in its own
copy of the library, as sign-off does.

The router's own timer, given the router's final database and the same script,
agrees on hold within 0.02 ps. For setup it picks another reference register for
the port budgets and gives +30.4 ps on the stream-in port, and it differs by up
to 7.7 ps on some accumulate paths
(``u_layer3.g_pixel[0].g_channel[0].u_mac.acc[31]`` has +40.9 ps there and
+48.6 ps in sign-off). The make rule therefore runs OpenROAD's timer on the DEF.

What limits the engine
----------------------

The worst path of each structure, in func at SS:

============================ =================== ==================================================================================== ====== ===== ===== ===== ====
Structure                    Unit                Worst path                                                                           Slack  Depth Cell  Macro Wire
============================ =================== ==================================================================================== ====== ===== ===== ===== ====
MAC accumulate, load flag    u_layer3            acc_first[9] to g_pixel[0].g_channel[9].u_mac.acc[27]                                +31.1  26    609.8       4.0
Stream-in port               u_stream_in         port s_axis_tvalid to active                                                         +31.1  9     267.2       11.8
Requantizer                  u_layer2            u_requantizer.carry_vector[1] to rounded[47]                                         +41.6  26    621.2       2.7
MAC accumulate, loop         u_layer3            g_pixel[0].g_channel[9].u_mac.acc[0] to acc[27]                                      +42.6  25    609.6       3.8
Ring scheduler               u_scheduler         u_l2_track.done_seq[0] to release_l1[7]                                              +46.4  18    610.2       1.5
Residual add                 u_residual_out      pix_read[1] to m_axis_tdata[76]                                                      +54.4  17    576.3       14.4
Multiplier, first stage      u_layer1            u_crossbar.g_lane[1].operand_byte[6] to g_pixel[1].g_channel[6].u_mac.product_sum[6] +58.0  12    579.2       9.4
Multiplier, final add        u_layer2            g_pixel[1].g_channel[4].u_mac.product_carry[5] to product[14]                        +77.3  19    569.1       2.3
Stream-out port              u_residual_out      m_axis_tdata[19] to port m_axis_tdata[19]                                            +107.3 4     273.2       23.0
Tap request into the ring    u_layer2, u_l1_ring tap_rd_en to slot[2].u_collar.access_addr[7]                                         +118.1 5     503.9       30.1
Crossbar byte select         u_layer2            stage2_byte[0] to u_crossbar.g_lane[1].operand_byte[1]                               +132.3 9     449.8       36.0
Macro read into the crossbar u_l2_ring, u_layer3 slot[2] macro rd_out[3] to u_crossbar.g_lane[1].crossbar_word[3]                     +143.9 4     476.4 239.8 16.0
BIST controller              u_mbist, u_cfg_ring bist_active to u_transfer.payload[60]                                                +165.6 12    455.1       26.7
Weight read                  u_layer2            u_weight macro rd_out[80] to weight[80]                                              +188.2 4     459.7 239.8 20.0
Macro inputs                 u_l2_ring           slot[6].u_collar.access_wdata[31] to the macro's wd_in[31]                           +236.4 3     356.7       14.7
============================ =================== ==================================================================================== ====== ===== ===== ===== ====

Two structures set the clock, with 31.1 ps each. The first is the accumulate
loop of the MAC lanes. Its 32-bit add is 22 to 27 cells deep, with 590 to
620 ps of cell delay and under 10 ps of wire, so it is held back by logic depth
and not by placement. The adder that synthesis built is a ripple of AOI and OAI
cells, one level a bit, and most of its cells are already SLVT. The worst of
these paths start at ``acc_first``, the load flag whose copy for each output
channel drives the adders of its two lanes. They are 11.5 ps worse than the
loop from ``acc`` itself, and nearly all of that is clock: the flag's register
sits on another branch of the tree, with 4.6 ps more skew and 6.5 ps less
pessimism given back.

The second is the stream-in port. ``s_axis_tvalid`` arrives 320 ps into the
cycle and passes nine cells (267 ps) to ``active`` and ``s_axis_tready``.
In the netlist the beat enters the head of a chain of four wide OR gates that
also reduces the strip-end test of the column and row counters against W and H,
so tvalid waits on logic that only the counters need.

The requantizer's rounding add has 41.6 ps, and the scheduler's release of a
layer-1 slot, which compares row sequence numbers, 46.4 ps. The residual add
into the output register follows with 54.4 ps and the multiplier's carry-save
stage with 58.0 ps.

The macro read and the crossbar do not limit the engine. The read through the
crossbar has 143.9 ps. The macro's clock-to-output is 239.8 ps with its 10%
derate, and the four crossbar cells take 236.6 ps, much of it in driving the
long net to the consuming layer. The byte select after the crossbar register has
132.3 ps, and the tap request into the ring collars 118.1 ps. The spare fourth
stage of the tap fetch is not needed at this clock, and the port registers of
the stream-out side have 107.3 ps.

A faster speed grade
--------------------

A shorter period takes the same time from every setup slack on ``clk``, and the
port budgets are fixed in ps, so the layout as it stands would meet about
678 ps (1.47 GHz). A grade 10% faster (645 ps, 1.55 GHz) needs 64 ps more on
the accumulate, the stream-in port, the requantizer, the scheduler's release,
the residual add and the multiplier's first stage. These changes would be tried,
in this order:

* A faster adder in the accumulate loop, carry-select or parallel-prefix in the
  RTL if synthesis will not choose one, which takes the loop to roughly half its
  depth without a new register. If that is not enough, the add would be split at
  bit 16, with the low half's carry added into the high half one cycle later and
  the drain copy taken one cycle later. A carry-save accumulate would cut the
  loop furthest, but costs a carry register and a wider drain in each of the 96
  lanes, about 6,000 flops. Placing a load-flag copy with each lane gains only
  the 11.5 ps of clock seen above.
* In ``stream_in``, a registered flag that the next beat ends the strip, kept
  with the counters, so that tvalid meets only the final gates before
  ``active`` and ``s_axis_tready``.
* One more register stage in the requantizer's rounding add. The requantizer
  drains 32 results once every 144 cycles, so the extra cycle of latency costs
  no throughput.
* The scheduler's sequence comparison registered one cycle earlier. This delays
  the reuse of a ring slot by a cycle, which must be checked against the ring
  sizes in the specification (Rings and scheduling).
* The residual add and its saturation split over two stages of the output path.
* One carry-save level moved from the multiplier's first stage into its second,
  which has 19 ps more.

The next limits would then be the multiplier's final add (about 632 ps), the
stream-out port (602 ps, with its 285 ps budget unchanged), the tap request
into the collars (591 ps), the crossbar byte select (577 ps) and the macro read
(565 ps, 1.77 GHz). Only beyond that would the spare fetch stage be needed as a
repeater register on the read wires. Hold does not change with the period.

Not checked
-----------

* The macros have a typical view only, so every path through them is an
  estimate with a 10% derate.
* Sign-off extracts once, and its SS, TT and FF parasitics are the same file,
  so the corners differ in their cell libraries alone.
* TT was not timed, nor setup at FF and hold at SS, which signoff-3 gives as
  +176.9 ps and +25.1 ps.
* The structure table covers func alone. The D-pin hold figure came from a
  session outside the make rule.
* None of the design changes above was tried, and their gains are estimates
  from the path reports.
* The cause of the router's timer differing by up to 7.7 ps was not looked
  into.

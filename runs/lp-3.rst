lp-3: release 1.4 signed off from a fresh checkout
==================================================

A fresh checkout of commit 3f545c0, with an empty home folder, built releases
1.0 to 1.3 (``make flow``, ``make eco3-gds eco3-src``, ``make RELEASE=1.3
views``, 801 s) and release 1.4 from its sources (``make lp-flow`` and ``make
RELEASE=1.4 views``, 529 s). Brought up to commit 3f225f1, the whole sign-off
run of release 1.4 then ran
with ``--record`` at six jobs, because the record had no rows for the
configuration yet, and wrote them to ``runs/signoff.csv``:

.. code-block:: text

   signoff run signoff/hdc_engine_lp.toml --record -j 6
   PASS  electrical   25 of 25 items passed, 1175 s
   PASS  slack        84 of 84 items passed, 1183 s
   PASS  power        5 of 5 items passed, 1238 s
   PASS  ir           2 of 2 items passed, 1738 s
   PASS  clocks       44 of 44 items passed, 2280 s
   PASS  drc          3 of 3 items passed, 2467 s
   PASS  mutants      2 of 2 items passed, 2698 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written
   SIGNOFF PASS hdc_engine_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=88754 ... cell_area_um2=16171 wire_length_um=7.8625e+05 power_mw=133.99 period_ns=0.709 setup_slack_ns=0.022043 hold_slack_ns=0.007791 ...

The run took 2,705 s. The functional workload's power and IR run
(``-D workload=workload``) and the own checks (``make signoff-1.4
SIGNOFF_STEPS=own``) followed on the same build, and the release bars
(``signoff run signoff/hdc_engine_lp.toml --release -j 4``) ran beside them in
a folder of their own.

Final DEFs
----------

Releases 1.0 to 1.4 were built at commit 3f545c0. The checkout then moved to
3f225f1, whose only change for release 1.4 is the clock gate checks of the
testbench patch, and ``make lp-flow`` found every stage up to date. The grade
(``make grade-flow``, 462 s) was built last, at commit 4799e63, after which only
documents, records and own checks had changed.

======= ================================ ==================================
Release MD5 of the final DEF             Same as
======= ================================ ==================================
1.0     e6323e0836a96d64316210dc607bd920 signoff-9
1.1     9e6c058e689d0578c9703a2004b98cff signoff-9
1.2     8d7b41c48804626b8661a46681609d29 signoff-9
1.3     37b98738e37c8f1884d0add47bdd9ff9 signoff-9
1.4     cdf5475ba85ff20d38373a9709491bdc the development build after lp-2
2.0     3f6b19d159123c1d7cab5d8317ce5b73 grade-6
======= ================================ ==================================

Figures
-------

========================================= ======================= =======================
Figure                                    Release 1.3 (power-2)   Release 1.4 (lp-3)
========================================= ======================= =======================
Setup, SS (func and bist)                 +19.4 ps                +22.0 ps
Hold, FF                                  +7.6 ps                 +7.8 ps
Clock gating checks, SS setup / FF hold   \-                      +75.5 ps / +85.9 ps
Power, BIST workload                      161.76 mW               133.99 mW
Power, functional workload                65.05 mW                43.83 mW
Static drop, BIST / functional (VDD)      1.36% / 0.70%           1.33% / 0.50%
Clock-pin slew at TT                      35.1 ps                 35.4 ps
Cells, synthesized and placed             91,102 and 107,012      88,754 and 106,991
Coverage, lines and branches              99.7% and 97.1%         99.7% and 96.5%
Mutants, all and control                  28 of 30, 19 of 20      28 of 30, 16 of 20
========================================= ======================= =======================

Power by class, from the two runs' reports:

================= ============ ============ ============ ============
Class             1.3, func    1.4, func    1.3, BIST    1.4, BIST
================= ============ ============ ============ ============
Clock             11.99 mW     7.11 mW      12.92 mW     6.36 mW
Sequential        32.91 mW     16.73 mW     34.35 mW     12.87 mW
Combinational     9.05 mW      8.88 mW      13.68 mW     13.82 mW
Macro             11.10 mW     11.11 mW     100.81 mW    100.94 mW
Total             65.05 mW     43.83 mW     161.76 mW    133.99 mW
================= ============ ============ ============ ============

Worst paths
-----------

``make RELEASE=1.4 worst-paths`` and ``gate-paths`` time the final DEF on the
run's own parasitics. The worst setup path is layer 3's accumulate loop, the
worst hold path a scan path between drain registers, and the worst gating check
the input ring's slot 1 collar, whose enable comes from the residual unit's read
queue nine levels away. The gate's clock pin takes the clock 127 ps before the
launching register does, since it stands at the root of its collar's subtree. The tables give the worst setup path at SS, the worst hold path
at FF, and the worst gating setup at SS and hold at FF:

.. code-block:: text

   rank    slack     edge    skew   crpr uncert library extern   cell   wire  depth  start / end
      1     22.0    709.0   -45.2   32.0  -21.0  -14.3    0.0  628.1   10.4     22  u_layer3.g_pixel[0].g_channel[8].u_mac.product[0]$_DFF_P_/QN
                                                                                    u_layer3.g_pixel[0].g_channel[8].u_mac.acc[29]$_DFF_P_/D
      1      7.8      0.0    31.2  -23.4    8.0    7.4    0.0   30.9    0.2      0  u_layer1.g_pixel[1].g_channel[12].u_mac.drain[2]$_DFF_P_/QN
                                                                                    u_layer1.g_pixel[0].g_channel[10].u_mac.drain[2]$_DFF_P_/SI
      1     75.5    709.0  -127.1   15.0  -21.0  -53.9    0.0  423.3   23.2      9  u_residual_out.queue_read[0]$_SDFFE_PP0P_/QN
                                                                                    u_in_ring.slot[1].u_collar.u_access_gate.u_icg/ENA
      1     85.9      0.0   -18.7   -8.5    8.0  -11.4    0.0   54.4    0.9      3  u_in_ring.slot[7].u_collar.access_ce$_SDFF_PP0_/QN
                                                                                    u_in_ring.slot[7].u_collar.g_sram.u_sram.u_gate.u_icg/ENA

``make RELEASE=1.4 gate-report`` on the flow's extraction gives the slowest
gate output at SS as 49.0 ps, at layer 1's crossbar gate, and 27.3 ps at FF.

Own checks and release bars
---------------------------

The functional workload's run gave 43.83 mW and 0.50% of drop (PASS power and
PASS ir). The own checks then passed, every one on the final layout and its
netlist:

.. code-block:: text

   PASS  check-chains-1.4             4 s
   PASS  netsim-1.4                   7 s
   PASS  eq-1.4                      18 s
   PASS  check-hold-area-1.4         12 s
   PASS  check-spares-1.4             5 s
   PASS  check-pins-1.4               1 s
   PASS  gate-checks-1.4             39 s
   PASS  gate-checks-bad-1.4          2 s
   PASS  check-power-func-1.4         2 s
   PASS  views-check-1.4             42 s
   own checks: 29 passed, 0 open, 0 failed

   hold_area: PASS 4.55% of cell area in hold repair cells, limit 7.0%
   slvt_share: PASS 4.46% of cells are SLVT, limit 35.0%
   check_spares: reach: 105451 standard cells, the farthest hold24755 at 19.97 um from group g055, limit 20 um
   power_bound: 43.83 mW on test=workload, at most 52.00 mW
   gate-checks: 12 passed, 0 failed
   gate-checks-bad: the open copy failed with 'mac_clk toggled between strips', as it must
   gate-checks-bad: the bist copy failed with 'mac_clk toggled while BIST runs', as it must
   views_check:   SS: largest optimism 0.56 ps at scan_in[12], bound 2.0 ps

The 16 chains hold 1,260 to 1,261 flops with two lockup latches, the netlist
BIST from the TAP reads IDCODE 0x50DC0001 and every macro's status, and P = 1
and P = 3 on the patched RTL give 144.00 and 48.28 cycles a pixel. The own
checks took 1,427 s with the functional run.

The release bars ran on the same build at four jobs beside the own checks and
the start of a CI run, in 3,544 s, and held the run to the rows that the first
run had written:

.. code-block:: text

   signoff run signoff/hdc_engine_lp.toml --release -j 4 --out build/signoff/lp-release
   PASS  mutants      2 of 2 items passed, 3539 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hdc_engine_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report has release set, setup +22.0 ps and 133.99 mW, as the first run.

Not run on this build: the whole ``make signoff`` of all six releases, and the
picture targets, which ran in the development build on the same final DEF.

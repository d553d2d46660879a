power-2: release 1.3 power by class and unit, and the load fractions of its banks
=================================================================================

This run measures the starting point of release 1.4. The sign-off power check
ran on release 1.3's final layout at both workloads, with the windows of
release 1.x, and the workload runs of the gated RTL gave the fraction of cycles
in which each register bank loads.

Build and commands
------------------

The layout is release 1.3's final DEF, rebuilt by ``make`` in a checkout of
commit 44dba08. Its MD5 is 37b98738e37c8f1884d0add47bdd9ff9, the same as in
eco3-1 and signoff-9, and the check's inputs list it with SHA-256
8024507f3454238caf97b3b9f3f03b8203367401c809fb925cc6395436961223. The check
was run once for each workload with signoff 1.6d at TT:

.. code-block:: text

   signoff run signoff/hdc_engine_eco3.toml --only power -j 4 --out build/power2/bist
   signoff run signoff/hdc_engine_eco3.toml --only power -D workload=workload -j 4 --out build/power2/func

The power check needs no other check. The runs took 6.7 and 7.8 minutes and gave
``PASS power 5 of 5 items passed``, with every one of the 401,727 pins
annotated:

.. code-block:: text

   note: activity is counted from 14197.9 to 86988.8 ns of the run's 87053.4
   figures: power_mw=65.049
   note: activity is counted from 18545 to 20370 ns of the run's 50577.4
   figures: power_mw=161.76

Both totals agree with release 1.3's recorded figures of 65.0 mW and 161.8 mW,
and the macros' 11.10 mW and 100.81 mW agree with power-1.

Power by class
--------------

The class figures are taken from ``report.json`` of each run. The four classes
add up to the total, so leakage is contained in them and is listed apart.

======================= ============ ============
Class                   Functional   BIST
======================= ============ ============
Clock                   11.99 mW     12.92 mW
Sequential              32.91 mW     34.35 mW
Combinational           9.05 mW      13.68 mW
Macro                   11.10 mW     100.81 mW
Total                   65.05 mW     161.76 mW
Leakage, within these   3.42 mW      3.45 mW
Logic, without macros   53.95 mW     60.95 mW
Window                  72,790.9 ns  1,825 ns
======================= ============ ============

The sequential class is nearly the same in both windows, although the
datapath is idle in BIST, because most of it is drawn at the flops' clock
pins. The MAC arrays' idle flops still draw 12.9 mW in BIST, while their
drain registers, gated since release 1.0, draw 0.01 mW.

Power by unit
-------------

The table gives the sum of ``power/instances.tsv`` by instance name. The
netlist is flat, so most combinational cells and every hold and repair buffer
carry no unit in their name. The "fanout" columns assign each of these cells
to the unit of the first named cells that its output reaches, following the
final netlist. That column is an estimate, and the "name" column is exact.
The macros are counted in the rings and the weight collars. They draw 1.63,
1.24 and 1.43 mW in the three rings and 2.23 to 2.33 mW in each weight collar
in the functional window, and 32.49, 24.22 and 31.91 mW and 4.01 to 4.16 mW in
BIST.

============================ ========== ========== ========== ==========
Unit                         Func, name Func,      BIST, name BIST,
                                        fanout                fanout
============================ ========== ========== ========== ==========
``u_layer1`` MAC array       5.10       7.81       4.32       4.36
``u_layer1`` requantizer     0.62       0.69       0.60       0.60
``u_layer1`` crossbar        0.51       0.61       0.49       0.50
``u_layer1`` weight collar   2.52       2.56       4.61       5.29
``u_layer1`` rest            1.12       1.30       0.92       1.11
``u_layer2`` MAC array       5.05       7.55       4.32       4.38
``u_layer2`` requantizer     0.62       0.71       0.60       0.60
``u_layer2`` crossbar        0.51       0.61       0.50       0.50
``u_layer2`` weight collar   2.63       2.67       4.73       5.32
``u_layer2`` rest            1.12       1.41       0.92       1.24
``u_layer3`` MAC array       4.93       7.02       4.31       4.35
``u_layer3`` requantizer     0.62       0.70       0.60       0.60
``u_layer3`` crossbar        0.51       0.60       0.50       0.50
``u_layer3`` weight collar   2.52       2.57       4.60       5.37
``u_layer3`` rest            1.15       1.34       0.94       1.09
``u_residual_out``           2.69       2.75       2.84       2.86
``u_stream_in``              1.03       1.17       0.83       0.84
``u_in_ring``                3.31       3.38       35.37      39.25
``u_l1_ring``                2.41       2.45       26.42      29.20
``u_l2_ring``                2.90       2.96       34.66      38.69
``u_cfg_ring``               0.40       0.46       0.40       0.48
``u_scheduler``              1.58       1.60       1.61       1.63
``u_mbist``                  0.16       0.16       0.17       0.19
``u_tap``                    0.00       0.00       0.00       0.01
Clock tree buffers           11.96      11.96      12.80      12.80
Unnamed logic                7.44       0.00       5.89       0.00
Hold buffers                 0.30       0.00       5.60       0.00
Repair buffers               1.31       0.00       2.18       0.00
Spares and the rest          0.02       0.00       0.03       0.00
Total                        65.05      65.05      161.76     161.76
============================ ========== ========== ========== ==========

The hold buffers draw 5.60 mW in BIST against 0.30 mW in the functional
window. The fanout places 87% of them in the rings and the rest in the weight
collars, on the paths into the memories that BIST accesses every cycle.

Bank load fractions
-------------------

The gated RTL (release 1.3's sources with the release 1.4 RTL patch) was run in
the simulator on the bench's ``+test=workload`` and ``+test=bist_busy`` runs,
at 0.709 ns and seed 1 (``+test=workload +period_ns=0.709`` and
``+test=bist_busy +period_ns=0.709``), with a monitor bound to every instance
of the clock_gate wrapper and given the window as two plusargs. At each rising edge of clk inside the window, the monitor
counted the cycles in which the wrapper's enable was high, and it counted the
rising edges of the gated clock apart. The two counts are equal for all 77
gates in both runs. Both runs ended with ``BENCH PASS``, and the workload run
printed the same window as before (``FIGURE workload_from_ns 14197.938``,
``FIGURE workload_to_ns 86988.841``). The functional window holds 102,668
cycles and the BIST window 2,574, of which 2,560 are March C- operations.

The flop counts are the kept registers of release 1.3's synthesized netlist
that the gated RTL writes under each gated clock. The last two columns give
the power of those flops in release 1.3, summed over every instance of the
row, from the check's ``instances.tsv``. Fractions are the same in the three
layers.

.. list-table::
   :header-rows: 1

   * - Bank
     - Flops
     - Enable
     - Load, func
     - Load, BIST
     - Hold, func
     - Hold, BIST
     - Flops in 1.3, func
     - Flops in 1.3, BIST
   * - ``u_layerN.u_mac_gate``
     - 2,400 each
     - ``compute_busy``, ``stage_valid``, ``stage_last`` or ``acc_done``
     - 0.5386
     - 0
     - 0.4614
     - 1
     - 14.91 mW
     - 12.94 mW
   * - ``u_layerN.u_requantizer.u_data_gate``
     - 328 each
     - ``in_valid`` or ``valid[3:0]``
     - 0.1496
     - 0
     - 0.8504
     - 1
     - 1.84 mW
     - 1.77 mW
   * - ``u_layerN.u_crossbar_gate``
     - 256 each
     - ``capture_en``, or ``stage_valid[1]`` with ``stage1_byte == 0``
     - 0.2020
     - 0
     - 0.7980
     - 1
     - 1.36 mW
     - 1.38 mW
   * - ``u_layerN.u_weight_gate``
     - 128 each
     - ``weight_rd_valid`` (44dba08); with ``!bist_active`` from ced722c
     - 0.5386
     - 0.4973 (0 from ced722c)
     - 0.4614
     - 0.5027 (1 from ced722c)
     - 1.22 mW
     - 0.63 mW
   * - ``u_layerN.u_pack_gate``
     - 144, 146 in layer 3
     - ``lane_start`` or ``result_valid``
     - 0.1272
     - 0
     - 0.8728
     - 1
     - 0.80 mW
     - 0.79 mW
   * - ``u_layerN.u_info_gate``
     - 122, 128 in layer 3
     - ``accept``, ``fetch_busy && fetch_last`` or ``drain_copy``
     - 0.0075
     - 0
     - 0.9925
     - 1
     - 0.64 mW
     - 0.67 mW
   * - ``u_layerN.u_drain_gate`` (release 1.0)
     - 1,024 each
     - ``drain_copy``
     - 0.0037
     - 0
     - 0.9963
     - 1
     - 0.18 mW
     - 0.01 mW
   * - ``u_residual_out.u_pix_gate``
     - 524
     - ``take``
     - 0.0075
     - 0
     - 0.9925
     - 1
     - 0.89 mW
     - 0.94 mW
   * - ``u_residual_out.u_request_gate``
     - 66
     - ``take``, ``req1_valid`` or ``req2_valid``
     - 0.0224
     - 0
     - 0.9776
     - 1
     - 0.11 mW
     - 0.12 mW
   * - ``u_residual_out.u_response_gate``
     - 192
     - ``res_rd_valid``, ``rsp1_valid`` or ``rsp2_valid``
     - 0.0299
     - 0
     - 0.9701
     - 1
     - 0.32 mW
     - 0.34 mW
   * - ``u_residual_out.u_input_gate``
     - 512
     - ``rsp3_valid``
     - 0.0150
     - 0
     - 0.9850
     - 1
     - 0.86 mW
     - 0.92 mW
   * - ``u_residual_out.u_out_gate``
     - 258
     - ``pop`` or ``spare_valid``
     - 0.0075
     - 0
     - 0.9925
     - 1
     - 0.45 mW
     - 0.46 mW
   * - ``u_stream_in.u_data_gate``
     - 411
     - registered ``s_axis_tready`` or ``in_valid``
     - 0.0149
     - 0
     - 0.9851
     - 1
     - 0.93 mW
     - 0.74 mW
   * - ``u_in_ring`` collars, ``u_access_gate``
     - 73 each, 8 slots
     - ``request_ce``
     - 0 to 0.0273
     - 0.9946
     - 0.9727 to 1
     - 0.0054
     - 1.06 mW
     - 2.12 mW
   * - ``u_l1_ring`` collars, ``u_access_gate``
     - 73 each, 6 slots
     - ``request_ce``
     - 0.0173 to 0.0247
     - 0.9946
     - 0.9753 to 0.9827
     - 0.0054
     - 0.75 mW
     - 1.67 mW
   * - ``u_l2_ring`` collars, ``u_access_gate``
     - 73 each, 8 slots
     - ``request_ce``
     - 0 to 0.0172
     - 0.9946
     - 0.9828 to 1
     - 0.0054
     - 0.99 mW
     - 2.14 mW
   * - ``u_layerN.u_weight.u_access_gate``
     - 137 each
     - ``request_ce``
     - 0.5386
     - 0.9946
     - 0.4614
     - 0.0054
     - 0.74 mW
     - 1.57 mW

Each macro's own gate (release 1.0) loads in exactly the cycles of its
collar's request gate in both runs. In the functional window, input ring slots
6 and 7 and layer two ring slots 6 and 7 are never accessed, because the
workload's strip is six rows high. The monitor and the scripts that summed
the counts and the power by unit were scratch files of this run and are not
kept.

The release 1.4 banks outside the collars hold 12,105 flops. In release 1.3
they draw 24.3 mW in the functional window and 21.7 mW in BIST, and 21.1 mW of
the BIST figure is in banks whose enable is never high in BIST. Their flop
power times their hold fraction gives 14.9 mW and 21.4 mW. That bound leaves
out the gates, the leaf buffers behind them and the data pins, which keep
switching in load cycles, so it is not a forecast of the saving. The collars'
request words (2,017 flops) draw 3.5 and 7.5 mW. Of the 20,221 kept flops,
3,027 stay on the free clock, most of them in the scheduler (898), the
register ring (557) and the ring buffers (856).

Open points
-----------

* The fractions were taken on the first RTL patch (44dba08), in which the
  weight register's gate was open in 49.7% of the BIST window, because
  ``weight_rd_valid`` is the collar's read valid and rises on every BIST read
  of the weight macro. The patch of ced722c closes that gate while
  ``bist_active`` is high, and the clock gate checks then see no edge of
  ``weight_clk`` in any BIST run. The functional fraction is unchanged, and
  the BIST fraction of the weight bank is 0 from that commit on.
* The flop counts are release 1.3's synthesized netlist. The info and pack
  banks come out below the RTL widths (about 150 and 154) because synthesis
  removed constant bits of the descriptors and of ``out_seq``. The release 1.4
  netlist was not yet built, so its counts were not checked.
* The fractions come from RTL simulation of the gated sources, while the power
  figures come from release 1.3's netlist. Idle strip gaps were not measured,
  because the workload run holds a single strip.
* The unit attribution by fanout is an estimate. Glitch power is not counted,
  and the macro figures rest on the macros' typical-only Liberty, so every
  power figure is an estimate. IR drop was not run.

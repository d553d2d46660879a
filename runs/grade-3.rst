grade-3: port buffers kept, and the pins that moved
===================================================

The flow ran again from synthesis with the grade's setting that has repair keep
the buffer on each port, and this time with the spare groups of stage
10_3_spares ahead of the final stage. The run's own checks then found that the
grade's pins were not those of release 1.3.

Slack by stage
--------------

=================== ============ ============ ====================================
Stage               Setup        Hold (FF)    Note
=================== ============ ============ ====================================
Placed (6_repair)   +14.6 ps     not timed    as grade-2
Clock tree          -14.1 ps     not read     hold cells 2.61%
Global route        -1.0 ps      not read     -2.6 ps TNS after its repair
Detailed route      +5.2 ps      +8.4 ps      0 router violations
Sign-off (slack)    +9.1 ps      not read     the run was stopped, see below
=================== ============ ============ ====================================

With the port buffers kept, the repair after global routing closed 1.0 ps short
and detailed routing ended 3.5 ps below grade-2. The buffer on ``rst_n`` was in
place in every stage, and the electrical check passed (25 of 25 items). The
spare stage placed 110 groups of fourteen cells (1,540 in all) with no cell
moved by the legalizer, and routed their 220 tie nets with no violation.

Own checks
----------

The own checks passed but for two:

.. code-block:: text

   compare_pins: FAIL pin m_axis_tdata[1]: M4 RECT (295.242 49.44 295.326 49.464), the reference's M4 RECT (295.242 48.768 295.326 48.792)
   compare_pins: FAIL 278 differences from build/views-1.3/hdc_engine.lef, 278 of them pins
   views_check:   FF: largest optimism 2.31 ps at ring_in_data[5], bound 2.0 ps

The pin placer places the pins within their edge spans in the order that the
netlist's connections suggest, so the grade's own netlist moved 278 of the 374
signal pins along their edges. Every pin stayed on its side and layer, which the
floorplan check holds, but the chip could not take the grade in a slot of
release 1.x.

Fix
---

The grade's floorplan now places every pin from a pin table generated from
release 1.3's LEF (``make grade-pin-table``, ``flow/lib/pin_table.py``), with
the layer, shape and centre of each. The whole run was stopped after its slack
check, and grade-4 repeats it on the layout with the fixed pins. The views
check's optimism at the ring inputs is taken up in grade-4.

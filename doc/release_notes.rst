HDC engine release notes
========================

Release 1.0
-----------

Release 1.0 is the first hand-off of the HDC engine to chip integration. The
engine is the hybrid dilated-convolution stage of the sensor-fusion NPU, one
flat ASAP7 block with 25 SRAM macros, built at P = 2 for 709 ps at the slow
corner on a die of 295.326 x 196.830 um.

The release is commit d1b6f23. The whole sign-off run signoff-5 (``make
signoff`` on a fresh checkout of that commit) gave SIGNOFF PASS in every mode
at the slow, typical and fast corners, and every step of it passed, the
project's own checks included. The release bars (``signoff run --release``)
passed on the same layout. ``make test`` passed in 18.3 minutes on commit
a6e5ffe, which holds this release and its records.

Views
-----

You build the views from the repository root, and read them back, with::

   make views
   make views-check

The command runs synthesis and the layout flow first if their results are
missing or out of date, and writes these files to ``build/views``:

========================================= =====================================================
File                                      Purpose
========================================= =====================================================
``hdc_engine.gds``                        Layout for the chip's GDS merge, the macros as their LEF pins
``hdc_engine.lef``                        Abstract with pins and routing blockages
``hdc_engine_SS.lib``                     Port timing model at the slow corner
``hdc_engine_TT.lib``                     Port timing model at the typical corner
``hdc_engine_FF.lib``                     Port timing model at the fast corner
``hdc_engine.v``                          Netlist of the routed block with scan inserted
``hdc_engine.spef``                       Parasitics of the routed block
``hdc_engine_func.sdc``                   Constraints of the functional mode
``hdc_engine_bist.sdc``                   Constraints of the memory BIST mode
``hdc_engine_scan_shift.sdc``             Constraints of scan shift
``hdc_engine_scan_capture.sdc``           Constraints of scan capture
``hdc_engine.scan_chains``                Order and length of the 16 scan chains
``hdc_engine_interface.rst``              Interface description of the ports and registers
``hdc_engine_test.rst``                   Test access for chip test: TAP instructions, BIST
                                          registers and sequence, the macro behind each FAIL bit
========================================= =====================================================

``make views-check`` reads every view back with the open tools and holds each
port of the timing models to the routed block at its corner. How the chip
places and connects the engines, and the derate that the top must apply to the
models, is given in the HDC engine integration notes.

Closed
------

Every check of the sign-off command passes, among them setup and hold in the
functional, BIST, scan shift and scan capture modes, static IR drop, DRC and LVS,
equivalence to the RTL and the testbench on the RTL and the netlists. The
project's own checks pass as well, among them the scan chain check and shift
simulation, BIST started from the TAP on the routed netlist, the SLVT share and
the hold cell area. The README lists each target with its measured figure. The
RTL and the outline are frozen.

Open
----

Nothing is listed in ``signoff/pending``. The P = 1 workload, which missed its
limit before, was found to run at exactly 144 cycles a pixel once the
testbench's clock ran at 709 ps (bench-1).

Not checked
-----------

* The kit's macros have typical timing views only. Paths through them are
  timed at every corner from those views with a 10% derate in place of 5%, so
  their slack is an estimate.
* DRC runs on a fifth of the die's windows, as the sign-off command does at
  this size.
* The macros have no layout in the kit, so DRC and LVS take them as their LEF
  pins, and the GDS carries only those pins for them.

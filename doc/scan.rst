HDC engine scan chains
======================

Every flop of ``clk`` and ``ring_clk`` lies on one of 16 scan chains, each
running from ``scan_in[i]`` to ``scan_out[i]``. The flops are swapped for the
kit's scan flops (SDFH) after the floorplan, and the chains are stitched by
location in their own layout stage, ``4_1_scan_stitch``, between global and
detailed placement. The scan-chain definition of the hand-off is traced from
the final layout, so it always describes the chains as routed, and the chain
check and the shift simulation test it against the routed netlist.

Building the chains
-------------------

The stitch stage reads ``4_global_place.odb`` from the layout build folder and
writes ``4_1_scan_stitch.odb`` (with its DEF) into the same folder, with
``hdc_engine.scan_chains`` and ``hdc_engine.scan_chains.def`` as its record of
the chains it stitched. It takes the scan clocks and the name of the tie net
from the block settings of the scan swap.

The chains are built in four steps:

#. Each synchronizer first stage (a ``sample`` register of a ``sync_2ff``) is
   joined to its second stage, so that the two are stitched one after the other.
   The first stage then feeds only its own second stage, and no chain can end on
   it, which the crossing check of sign-off requires.
#. The die is cut into 16 vertical strips of equal flop count, taken from west
   to east for chains 0 to 15.
#. Within a strip, the flops are grouped by the net on their clock pin, which is
   the clock leaf before the tree is built: the ungated ``clk`` net, the gated
   drain clock of each layer, and ``ring_clk``. The ``clk`` groups come first and
   ``ring_clk`` last, so a chain changes clock at most once.
#. Each group is ordered by a serpentine walk, north along the west half of its
   flops and south along the east half, in rows 1.08 um (four cell rows) high
   whose direction alternates. Every group therefore starts and ends at the
   south edge, next to the scan ports, and a step from one flop to the next is
   1.9 um long on average. Short steps within one leaf keep the hold repair of
   shift small.

Each flop's SI is connected to the QN of the flop before it, and the first SI of
a chain to ``scan_in[i]``. Where the clock changes, a lockup latch (DLLx1 in
LVT, open while its clock is low) is placed after the last flop of the old
clock and clocked from that flop's clock net. It holds the shifted bit through
the high phase, so the flop after it still takes that bit at the next rising
edge whatever the skew between the two trees, and a chain keeps one bit per
flop. The RTL ties each ``scan_out`` low. The stage removes that tie and drives
the port from the last flop through an AND gate opened by ``scan_en``, which
holds the port low outside shift, so it is never unknown after reset and no
capture path reaches it. The stage also removes the tie cell that held every SI
until stitching.

Flops behind a clock gate (the drain registers of each layer) are stitched like
the others, because the gates open while ``scan_en`` is high. The stage leaves
``scan_en`` as it is, and the repair stage buffers it for fanout and slew.

Balance
~~~~~~~

The chains may differ by at most 2% in flop count. Lockup latches are not
counted. With 20,148 scan flops in 16 strips cut at equal counts, each chain
holds 1,259 or 1,260 flops, a spread of 0.08%. A strip can only run one flop
over its share, because a synchronizer pair is kept in one strip. The stage
stops with an error if the spread exceeds 2%.

Polarity
~~~~~~~~

SDFH has only the inverted output QN, so every flop inverts the bit it passes
on. The chain file gives each flop's polarity as the number of inversions
between ``scan_in`` and its SI, modulo 2. A flop of polarity 0 holds the bit
that was shifted in, and one of polarity 1 holds its complement. Lockup latches
and buffers do not invert. A bit shifted into a chain of length *L* leaves
``scan_out`` after *L* rising edges, inverted when *L* is odd.

Flops off the chains
~~~~~~~~~~~~~~~~~~~~

The TAP's registers, which hold ``test_mode``, and the two reset synchronizers
stay off the chains, so the TAP works in every mode.

==================== ===== ============ ===============================================
Flops                Count Clock        Registers
==================== ===== ============ ===============================================
``u_tap.*``          56    ``tck``      State, instruction, IR and DR shift, TDO,
                                        TEST_MODE, RUN, REFUSED, status synchronizer
``u_clk_reset.*``    2     ``clk``      ``sample``, ``settled``
``u_ring_reset.*``   2     ``ring_clk`` ``sample``, ``settled``
==================== ===== ============ ===============================================

Chain file
----------

The scan-chain definition ``hdc_engine.scan_chains`` is built with the other
hand-off views by ``make views``. The script ``views/scan_chains.tcl`` opens
the final database and follows every SI and every lockup latch D pin back
through buffers and inverters to the pin or port that drives it. It then walks
each chain from ``scan_in[i]`` to the gate in front of ``scan_out[i]``. It
stops with an error if an element is fed twice, a chain misses its scan output
gate, a clock does not come from ``clk`` or ``ring_clk`` on its rising edge, or
a scan flop or latch lies on no chain. The file therefore shows the chains
exactly as the layout connects them, repair and hold buffers included.

The file is plain text with one item a line and its words separated by spaces.
Lines that begin with ``#`` are comments, and the first line names the script
and the database. Instance names are those of the routed netlist, without
escapes. The file holds a header, the test setup and then the 16 chains.

================================================ ===============================================
Line                                             Meaning
================================================ ===============================================
``design NAME``                                  Top module
``chains N``                                     Number of chains
``setup ITEM NAME VALUE ...``                    One item of the test setup, with its fields as
                                                 name and value pairs
``chain I length L lockups K scan_in PORT``      Start of chain I: L flops, K lockup latches,
``scan_out PORT out_polarity O``                 its ports, and O = 1 where ``scan_out`` shows
                                                 each bit inverted
``flop P INSTANCE CLOCK POLARITY``               The flop at position P (1 next to ``scan_in``),
                                                 its clock domain and its polarity
``lockup INSTANCE CLOCK``                        A lockup latch between the flops above and
                                                 below it, open while CLOCK is low
``end``                                          End of the chain
================================================ ===============================================

The elements are listed in shift order, from ``scan_in`` to ``scan_out``. The
chain header is one line in the file. For example::

   chain 6 length 1259 lockups 1 scan_in scan_in[6] scan_out scan_out[6] out_polarity 1
   flop 1201 u_l1_ring.slot[5].u_collar.access_wdata[35]$_DFF_P_ clk 0
   lockup scan_lockup_6_0 clk
   flop 1202 u_cfg_ring.u_answer_sync.sample[0]$_DFF_P_ ring_clk 1

Test setup
~~~~~~~~~~

The setup lines give the conditions under which the chains shift and capture
as listed. Their values come from the HDC engine interface (TAP and Test mode)
and from the scan constraints. The file holds these seven::

   setup tap_write register SCAN_CFG ir_code 0xA ir_length 4 dr_length 2 dr_in 0x1 dr_out 0x1
   setup scan_enable port scan_en shift 1 capture 0
   setup shift clocks clk,ring_clk pulse together period_ns 10 edge rise
   setup capture clocks clk,ring_clk pulse one_at_a_time period_ns 10 edge rise
   setup reset domain clk port rst_n hold 1 path direct
   setup reset domain ring_clk port ring_rst_n hold 1 path direct
   setup reset domain tck port trst_n hold 1 path async

=============== ===============================================================
Item            Meaning
=============== ===============================================================
``tap_write``   Before scan, from Run-Test/Idle, load ``ir_code`` into the
                instruction register of ``ir_length`` bits, then write
                ``dr_in`` in a DR scan of ``dr_length`` bits. A second DR scan
                must read ``dr_out``, which is TEST_MODE set and REFUSED clear.
                The engine must be idle, or the write is refused. Write 0x0 the
                same way after scan.
``scan_enable`` ``scan_en`` is active high, at ``shift`` throughout shift and at
                ``capture`` in capture. Every ``scan_out`` is held at 0 while
                ``scan_en`` is 0.
``shift``       In shift, ``clk`` and ``ring_clk`` come from one tester source
                and pulse together every ``period_ns``. Every scan flop takes
                its bit on the rising edge.
``capture``     In capture, pulse ``clk`` or ``ring_clk`` alone, never both,
                because their crossings stay asynchronous.
``reset``       The reset pin of each domain is held at ``hold`` in shift and
                capture. In test mode ``rst_n`` and ``ring_rst_n`` bypass their
                synchronizers (``path direct``), so a 0 at a capture edge loads
                the reset state of that domain. ``trst_n`` resets the TAP at
                once (``path async``) and clears TEST_MODE, which ends test mode.
=============== ===============================================================

``tck`` may run or stop during scan. Five TMS-high cycles keep SCAN_CFG, so
TEST_MODE stays set through them. Scan shift also writes shift data into the
memories, whose clock gates open while ``scan_en`` is high, so the weights must
be loaded again after scan.

The stitch stage's own ``hdc_engine.scan_chains`` in the layout build folder has
the same format without the setup lines. ``hdc_engine.scan_chains.def`` holds
the stitched chains as a DEF SCANCHAINS section, one partition a chain, with
each flop as ``( IN SI ) ( OUT QN )`` and each lockup latch as
``( IN D ) ( OUT Q )``.

Chain check
-----------

The chain check reads the chain file and a netlist and fails unless all of the
following hold:

* There are 16 chains, numbered 0 to 15, and chain *i* runs from
  ``scan_in[i]`` to ``scan_out[i]``.
* Each element's SI (or D, for a latch) is fed from the element before it, or
  from ``scan_in``, through nothing but buffers and inverters, and ``scan_out``
  from the last element. Each polarity in the file matches the path.
* Every flop's SE follows ``scan_en`` without inversion.
* Every flop of the netlist is on exactly one chain, except the TAP and reset
  synchronizer flops, which the check lists by name with their clocks.
* The longest chain is at most 2% longer than the shortest.
* There is exactly one lockup latch wherever the clock changes between two
  flops and none elsewhere. Each is a latch open while its clock is low, on
  the clock of the flop before it.
* No chain ends on a synchronizer first stage.
* Where the file has setup lines, each names an input of the netlist, the
  shift and capture clocks are those of the chains, ``scan_en`` is 1 in shift
  and 0 in capture, and every item of the setup is there. A file without setup
  lines, such as the stitch stage's record, is reported as such.

You run it on the stitched layout with::

   make check-chains

This writes the netlist of ``4_1_scan_stitch.odb`` into ``build/scan`` and
checks it. For another stage, give ``CHAINS_DB`` and ``SCAN_NETLIST``. The
check follows paths through the buffers that repair inserts, so it serves the
routed netlist too. For the hand-off, give ``CHAINS_FILE`` as the views' chain
file and ``SCAN_NETLIST`` as the routed netlist.

The bad case in ``tests/cases/scan_bad`` is a small netlist and chain file,
both written by ``make_case.py`` in that folder. It holds one fault of each
kind: a clock change without a latch, a latch between two ``clk`` flops, a
latch on the wrong clock, a chain ending on a first stage, a flop on two
chains, two flops listed out of order, a wrong polarity, an SE tied low, a
``scan_out`` still tied, a flop on no chain, a chain 33% longer than the
others and a setup that makes ``scan_en`` active low. ``make check-chains-bad`` runs the check on it and passes only if the
check fails on every one of these faults. ``make chains-case`` writes the case
again.

Shift simulation
----------------

The shift simulation runs ``tb/scan_shift_tb.sv`` on the netlist in the
simulator, in four states and without timing. The kit ships Verilog models of
its RVT cells only, so the make include copies them into ``build/scan/cells``
with the LVT and SLVT names at run time. The project's overwrite models stand
in for the macros.

The testbench does the following:

#. It reads the test setup and each chain's length and output polarity from
   the chain file. It stops if a setup item is missing or asks for something
   it cannot drive.
#. It resets all three domains and holds each reset pin at its setup value.
   It then makes the setup's TAP write and reads the register back, expecting
   the setup's value (TEST_MODE set and REFUSED clear).
#. It sets ``scan_en`` to its shift value and drives ``clk`` and ``ring_clk``
   from one source at the setup's period. Each chain takes its own pattern, a walking one every *i* + 5 bits for
   chain *i* over a pseudo-random background, as long as the longest chain plus
   64 bits, so that every flop holds a pattern bit at some point.
#. At each falling edge it drives the next bit and compares every
   ``scan_out`` with the bit shifted in *L* rising edges before, inverted when
   the chain's output polarity is 1. It prints SCAN PASS only when every bit of
   every pattern has come out as expected.

You run it with::

   make scan-sim

It reads the views' chain file, ``build/views/hdc_engine.scan_chains``, and
builds it from the final database if it is missing or older. The netlist
defaults to the stitched one. For the routed netlist, give ``SCAN_NETLIST``, as
the sign-off run does. The simulation checks lengths and polarities only, so
run the chain check on the same netlist as well. ``make scan-sim-broken`` runs
two faulty cases, and passes only if the simulation fails on both. The first
swaps the SI connections of the second and third flops of chain 0 in a copy of
the netlist. The second gives the chain file's TAP write the BYPASS code, so
that test mode is never set.

While ``scan_en`` is high the macros' clock gates are open and their inputs
carry shift data, so each macro model reports one read of a word that was never
written. The verdict counts these reports and sets them aside, and any other
error fails the run.

Results
-------

These figures come from a run of the flow through repair in the scan build
folder, with the netlist of 20,148 scan flops.

===== ====== ======= ============ ===== ====== ======= ============
Chain Flops  Lockups Wire (um)    Chain Flops  Lockups Wire (um)
===== ====== ======= ============ ===== ====== ======= ============
0     1,259  0       2,315        8     1,259  1       2,116
1     1,260  0       2,683        9     1,260  0       2,135
2     1,259  0       2,440        10    1,259  0       2,535
3     1,259  0       2,592        11    1,259  0       2,990
4     1,259  0       2,035        12    1,259  0       2,511
5     1,260  0       1,901        13    1,260  0       2,582
6     1,259  1       2,162        14    1,259  0       2,581
7     1,259  1       2,114        15    1,259  0       2,500
===== ====== ======= ============ ===== ====== ======= ============

The 403 ``ring_clk`` flops of the register ring fall into chains 6, 7 and 8
(34, 363 and 6), which gives three lockup latches in all. The wire column is
the sum of the Manhattan distances between neighbouring flops at global
placement, 38,192 um in all.

========================================= ============================================
Run                                       Result
========================================= ============================================
Stitch stage                              16 chains of 1,259 to 1,260 flops (0.08%),
                                          3 lockup latches, 4 s
Chain check, stitched netlist             Pass, 3 s with the netlist written
Chain check, repaired netlist             Pass
Chain check, bad case                     Fails on each of its 12 faults
Shift simulation, stitched netlist        Pass, 21,184 bits over 2,584 cycles, 4 s
Shift simulation, repaired netlist        Pass
Shift simulation, one connection swapped  Fails, 653 of 21,184 bits wrong
Chain file traced from the final database 16 chains, the same flops, order and polarities
                                          as stitched, 3 lockup latches, under 1 s
Chain check, routed netlist               Pass with the views' file, 7 setup lines
                                          checked
Shift simulation, routed netlist          Pass with the views' file, 21,184 bits over
                                          2,584 cycles, 4 s
Shift simulation, BYPASS in the setup     Fails, SCAN_CFG reads 0x2, expected 0x1
Capture X check, routed netlist           Pass with the views' file, no captured value
                                          unknown
========================================= ============================================

``make test`` runs the chain check and the shift simulation on the routed
netlist. Shift hold at the fast corner and the scan
capture mode are timed by sign-off, not here.

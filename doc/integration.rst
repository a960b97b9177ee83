.. ----------------------------------------------------------------------
.. integration.rst  Haast-LSU integration notes for the parent level
.. ----------------------------------------------------------------------

===========================
Haast-LSU integration notes
===========================

1 Design
========

``haast_lsu`` is delivered as one hardened, flat block: a rectangle of
244.080 x 152.550 um on ASAP7 with its signal pins on M4 and M5 at the die
edge and its supply pins on M9. It has two clocks, ``clk`` at 1.176 ns and
``pclk`` at 10 ns, which are asynchronous to each other, and one active-low
reset for each. The parent places the block, feeds its M9 supply straps,
routes to its edge pins and times it from the Liberty models or from its
netlist and parasitics. The ports and protocols are given in the Haast-LSU
interface specification, and the block's floorplan and budgets in the
Haast-LSU specification. This document gives what the parent needs in
addition.

The figures of the final block are those of run R8 unless another run is
named. Figures that rest on the SRAM views are estimates (section 10).


2 Outline and pins
==================

2.1 Outline
-----------

The outline and the layers that the block uses are listed below. The origin
of the abstract is the lower left corner of the die.

==============================  ==========================================
Item                            Value
==============================  ==========================================
Die                             244.080 x 152.550 um (37,234 um2)
Core                            239.760 x 148.230 um at (2.160, 2.160)
Rows                            549 rows of 0.270 um, site ``asap7sc7p5t``
Signal routing inside           M2 to M7 (M1 carries cell pins only)
Signal pins                     M4 on west and east, M5 on north and south
Supply pins                     M9, ``VDD`` and ``VSS``
Obstruction                     The whole outline on M1 to M9
==============================  ==========================================

2.2 Pin map
-----------

Each pin is a 0.024 um wide rectangle that reaches 0.192 um into the die
from its edge and sits on a routing track of its layer, with at least one
free track to the next pin. The edges hold 274 pins on the west, 146 on the
east, 641 on the north and 104 on the south. The port groups of each edge
are listed below from the low to the high coordinate along the edge (y for
west and east, x for north and south), with the span of their pin centres.

=====  =====  ====  ===============================================  ===================
Edge   Layer  Pins  Ports                                            Span (um)
=====  =====  ====  ===============================================  ===================
West   M4     71    ``rp2_req``, ``rp2_reg``, ``rp2_go``,            y 2.460 to 40.332
                    ``rp2_data``
West   M4     71    ``rp1_*``, in the same order                     y 40.860 to 78.732
West   M4     71    ``rp0_*``, in the same order                     y 79.260 to 117.132
West   M4     6     ``cancel``                                       y 117.660 to 120.396
West   M4     55    ``iss_*``                                        y 120.924 to 150.156
East   M4     73    ``wp1_data``, ``wp1_reg``, ``wp1_unit``,         y 2.700 to 75.804
                    ``wp1_valid``
East   M4     73    ``wp0_*``, in the same order                     y 76.812 to 149.916
North  M5     129   ``evict_*``, ``fill_*`` and ``miss_*`` but the   x 19.932 to 54.012
                    data
North  M5     512   ``fill_data`` and ``evict_data``, bit by bit     x 54.348 to 231.132
                    interleaved, bits 64i to 64i + 63 above bank
                    column i
South  M5     85    ``apb_*``, ``pclk``, ``presetn``,                x 2.412 to 37.260
                    ``scan_in[8]``, ``scan_out[8]``
South  M5     3     ``rst_n``, ``clk``, ``scan_en``                  x 121.068 to 123.084
South  M5     16    ``scan_in[k]``, ``scan_out[k]`` (k = 0 to 7),    x 14.652 to 229.452
                    a pair about every 30 um
=====  =====  ====  ===============================================  ===================

The positions of single pins are in the abstract (``haast_lsu.lef``). The
pins are placed from the floorplan database, and the view read-back
(section 8.2) checks every pin of the abstract against that placement.

2.3 Supply pins
---------------

``VDD`` and ``VSS`` are the block's M9 straps, 4 um wide and running the
height of the core. Each net has 24 straps on a 10 um pitch, with ``VDD``
centred at x = 8.66 + 10k um and ``VSS`` at x = 3.66 + 10k um (k = 0 to 23),
from y = 2.151 um to y = 150.399 um. The M9 mesh sits on 2 um M8 pairs
every 6 um, which the M7 straps and the via stacks tie to the cell rails and
to the macros' M4 supply pins (specification, section 15). The block has one
supply domain and no switch, retention or isolation.


3 Power
=======

3.1 What the parent grid must give
----------------------------------

The parent connects to the M9 straps from above (V9 to its own straps or
bumps on the layer above M9). The block's drop was analysed with the supply
fed at points on its M9 straps on a 50 um grid, one point for each rail at
each grid node, which stands for the chip's bumps. The feed points used are
listed below, each moved to the centre line of the nearest strap of its net.

=======  ==============================================  ======================
Rail     x (um)                                          y (um)
=======  ==============================================  ======================
``VDD``  18.66, 68.66, 118.66, 168.66, 218.66            26.41, 76.41, 126.41
``VSS``  23.66, 73.66, 123.66, 173.66, 223.66            26.41, 76.41, 126.41
=======  ==============================================  ======================

The parent must feed every rail at least this densely, and its own drop to
these points adds to the block's drop. A parent that feeds the block only at
the outline, or more sparsely, must analyse the block's grid again with its
own feed points. The block draws 132.6 mW on the sustained workload at SS
(run R8), about 210 mA at 0.63 V, of which the macros draw 114.5 mW
(estimate, section 10). The macro figure counts each macro at its own
Liberty power plus the fixed 3.5 mW for a data bank or 2.5 mW for a tag
macro that the sign-off configuration adds for it.

3.2 IR-drop budget
------------------

The specification's limit is a static drop of 3% of each rail, 18.9 mV at
0.63 V, judged at SS. The drops of the levels add, so in a hierarchy the
limit is shared between them. The block took its measured share, and the
parent has what is left, as listed below.

=======  =================  ==================  =====================
Rail     Limit              Block (run R8)      Left for the parent
=======  =================  ==================  =====================
``VDD``  3 %, 18.9 mV       2.44 %, 15.4 mV     0.56 %, 3.5 mV
``VSS``  3 %, 18.9 mV       2.37 %, 14.9 mV     0.63 %, 4.0 mV
=======  =================  ==================  =====================

A parent level whose own grid drops more than this share needs a new split
of the limit. The block's own drop falls with a denser M7 grid (1.43 % of
VDD at a 5.4 um pitch, specification section 15), at the cost of the
routing room that the via stacks take.


4 Port timing and neighbours
============================

4.1 Port budgets
----------------

Every port is timed against the mean clock arrival at the block's own
registers, which is later than the block's clock pin by the mean insertion
delay. That delay lies between the ``min_clock_tree_path`` and
``max_clock_tree_path`` of the models' clock pins (section 9.2). The budgets of the interface specification, section
2.2, are the parent's part of each cycle. They are repeated below with the
window that they leave inside the block (specification, section 14.2).

=========================  =======  ===========  =========  ==========
Ports                      Clock    Direction    Budget     Window
=========================  =======  ===========  =========  ==========
West ``iss_*``, ``rp*``    clk      out          850 ps     326 ps
West ``iss_*``, ``rp*``,   clk      in           470 ps     671 ps
``cancel``
East ``wp*``               clk      out          530 ps     646 ps
North ``fill_*``,          clk      out          640 ps     536 ps
``evict_*``, ``miss_*``
North, same                clk      in           640 ps     501 ps
South ``apb_*``            pclk     in and out   4 ns       6 ns
South ``scan_*``           both     in and out   4 ns       shift mode
=========================  =======  ===========  =========  ==========

The budgets hold with a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on
each output. Every output comes from a flip-flop, and every input other than
the clocks and resets ends at a flip-flop or clock-gate enable, so no path
crosses the block from pin to pin.

4.2 Register file
-----------------

The three read ports follow request/go (interface specification, section
6). The register file gives ``rpK_go`` and ``rpK_data`` in the same cycle,
which may be the first cycle of the request, and the data must reach the pin
470 ps after the clock edge. The block samples the data at the end of the go
cycle, so a register file that answers a cycle later costs a cycle of
latency and nothing else. ``rpK_req`` may stay high across a go when the
next request follows at once, so every cycle after a go is a possible new
request. The write ports have no ready: the register file must take a write
in every cycle in which ``wpK_valid`` is high, on both ports at once, and
decide which value it keeps when both name one register.

4.3 Miss handler
----------------

The fill, evict and miss ports are valid/ready ports on ``clk`` (interface
specification, section 11). The miss handler must keep the seven duties of
section 11.5 there, none of which the block checks. The ones that concern the
order of commands are these: each miss request is answered by FILL beat 0
and then beat 1 of its line; no other command names that set and way
between the beats; a dirty way is evicted before it is filled; and
``evict_ready`` never waits for ``fill_ready`` or for another command,
because the block keeps ``fill_ready`` low until the second evict beat has
been taken. ``fill_ready`` and ``iss_ready`` are low during reset and the
tag clear after it.


5 Clocks and resets
===================

5.1 Clocks
----------

``clk`` and ``pclk`` enter on the south edge and each drives its own tree
inside the block, with the SRAM clock pins at the leaf level of the ``clk``
tree. The parent must balance its own registers against the block's
insertion delay, which the Liberty models give as the clock pin's
``min_clock_tree_path`` and ``max_clock_tree_path`` (section 9.2). Both
clocks must run while either reset is asserted, because no flip-flop in the
block has an asynchronous reset.

5.2 Resets and synchronizers
----------------------------

Each reset is asynchronous at its pin and synchronized in its own domain.
The signals that cross between the domains pass through the synchronizers
listed below, each a two-stage ``lsu_sync``.

=======================================  ===========  ==========  ==========================================
Synchronizer                             From         To          Signal
=======================================  ===========  ==========  ==========================================
``u_core_reset_sync``                    ``rst_n``    ``clk``     Core reset, used as a synchronous reset
``u_apb.u_apb_reset_sync``               ``presetn``  ``pclk``    APB reset, used as a synchronous reset
``u_apb.u_request_sync``                 ``pclk``     ``clk``     APB request level
``u_apb.u_acknowledge_sync``             ``clk``      ``pclk``    Core acknowledge level
``u_apb.u_core_state_sync``              ``clk``      ``pclk``    Core reset level, for the APB error answer
=======================================  ===========  ==========  ==========================================

The path from each reset pin to the first stage of its synchronizer is
bounded to 1.176 ns, as are the crossings of the held APB transfer and
answer (``set_max_delay -ignore_clock_latency``). The parent needs no
constraint of its own on these paths beyond driving the reset pins
asynchronously. Each reset must be held low for at least 30 ns (three
``pclk`` cycles), takes effect within three cycles of its own clock and ends
two to three cycles after its pin rises (interface specification, section
13.1).

5.3 While a domain is in reset
------------------------------

The ports of a domain in reset accept nothing, as summarized below. The
whole rules, with the answers to APB transfers around a core reset, are in
sections 13.2 and 13.3 of the interface specification.

======================  ===========================================================
Domain in reset         Ports
======================  ===========================================================
Core (``rst_n``)        Every ``clk`` output is 0, including ``iss_ready``,
                        ``fill_ready``, the read requests, the write ports and the
                        evict and miss valids. Inputs are ignored. Requests on the
                        read ports fall without a go, so the register file is
                        reset with the block. ``iss_ready`` and ``fill_ready``
                        rise 130 to 134 ``clk`` cycles after ``rst_n`` rises.
                        APB transfers complete with ``apb_pslverr``.
APB (``presetn``)       ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` are 0
                        and the APB inputs are ignored. The core domain runs on.
                        No transfer starts for seven ``pclk`` cycles after the
                        reset ends.
======================  ===========================================================


6 Scan
======

Every flip-flop is an ASAP7 SDFH scan flip-flop on one of nine chains, eight
in ``clk`` and one in ``pclk``. Each flip-flop's QN drives the next one's SI,
so data inverts at every stage. The chains of run R8 are listed below.

=======  ======  ===============  ================  ======
Chain    Clock   Input            Output            Length
=======  ======  ===============  ================  ======
0        clk     ``scan_in[0]``   ``scan_out[0]``   634
1 to 7   clk     ``scan_in[k]``   ``scan_out[k]``   633
8        pclk    ``scan_in[8]``   ``scan_out[8]``   62
=======  ======  ===============  ================  ======

The order of each chain is written by the flow to ``scan_chains_cts.txt``
in the flow folder, from ``scan_in`` to ``scan_out``. In shift mode
``scan_en`` is high, both clocks run at 10 ns, every clock gate is open and
the SRAM chip enables are held off, so the SRAM contents survive shifting.
The scan ports have a 4 ns budget in shift mode (``sdc/shift.sdc``). In
functional mode ``scan_en`` must be low, and the chain ports stay timed
because they join the first and last flip-flop of each chain: chains 0 to 7
keep the west budgets of ``clk`` and chain 8 the 4 ns budget of ``pclk``.


7 Keep-outs and halos
=====================

The abstract obstructs the whole outline on M1 to M9, so the parent routes
around the block and reaches each pin from outside the edge on the pin's own
layer. Inside the block the 2.16 um margin between the die and the core
holds only the pins, and every macro keeps a 2.16 um halo, so no cell of the
parent and no cell of the block meet at the outline. The parent's rows may
run up to the outline. The 641 north pins stand one every 0.38 um on
average, about one in eight M5 tracks, so the parent's wiring above the
north edge needs that share of M5 tracks over the 177 um of the data pins.

The block was built, and its pins checked, in R0 only. In any other
orientation the parent must check that the pins still fall on its own M4
and M5 tracks.


8 Views
=======

8.1 Files
---------

``make views`` writes the views below from the final database
(``6_final.odb`` and ``6_final.gds`` of the flow folder). Nothing of them is
committed.

==========================  ===================================================
File                        Content
==========================  ===================================================
``haast_lsu.gds``           Layout, streamed from the final DEF with the kit's
                            cell layouts; the SRAM cells are empty
``haast_lsu.lef``           Abstract: outline, pins, supply straps, obstruction
``haast_lsu.v``             Netlist without fill and tap cells
``haast_lsu_ss.lib``        Timing model at SS, 0.63 V, 100 C
``haast_lsu_ff.lib``        Timing model at FF, 0.77 V, 0 C
``haast_lsu_ss.spef``       Parasitics for the SS model and netlist
``haast_lsu_ff.spef``       Parasitics for the FF model and netlist
``haast_lsu_func.sdc``      Functional mode constraints
``haast_lsu_shift.sdc``     Scan shift mode constraints
``readback.txt``            Read-back report (section 8.2)
==========================  ===================================================

ASAP7 has one set of extraction rules, so both SPEF files hold the same
parasitics. The SDC files are those of ``sdc/`` as read on the final
database with both corners loaded, and name the register whose clock
arrival stands for each clock's mean, so they need nothing from the sign-off
setup. They are in ps and fF. Each timing model is written in a session with
only its own corner loaded, and from a copy of the functional constraints
without ``set_driving_cell``. A model written with both corners loaded gave
the fast corner the slow clock-to-output delays, and a driving cell on the
clock port adds its delay to every arc.

8.2 Rebuilding and read-back
----------------------------

The views of the project's own flow are rebuilt with ``make views``, which
rebuilds the block first if it is out of date. The views of another run's
flow folder are written to a folder of one's own with

.. code-block:: text

   make views FLOW_DIR=/path/to/run/flow VIEWS_DIR=build/views_run

A flow folder outside ``build/`` is read as it stands and never rebuilt.
Each step reruns only when the content of its inputs changes.

Each view is then read by the tool that consumes it, and any failure fails
the target. The readings are listed below.

======================  ==========  ===================================================
View                    Tool        Read-back
======================  ==========  ===================================================
GDS                     KLayout     One top cell ``haast_lsu``, outline equal to the
                                    abstract's size, no empty cell but the SRAMs
LEF                     OpenROAD    Size equal to the die, every pin of the floorplan
                                    database present with the same direction, layer
                                    and rectangle and no other, both supplies on M9
Liberty, SS and FF      OpenROAD    Conditions of the corner, pins equal to the
                                    abstract's, a clocked arc on every port that logic
                                    reads or drives, linked into a parent with the
                                    abstract, and a FF clock-to-output below 0.9 times
                                    the SS one
Netlist, SPEF, SDC      sta         In a session for each mode and corner: links with
                                    no black box, every loaded net annotated, and no
                                    warning while the mode's constraints are read
======================  ==========  ===================================================

``make test-views`` damages a copy of the views (a GDS cut short, one pin
moved by a track, the fast model replaced by the slow one under the fast
name, one net taken out of the SS parasitics and an unknown port in the
shift constraints) and fails unless the read-back fails on each of them.
It needs a final database, so it runs with the sign-off steps and not in
CI. On run R8's final database every reading passed, and the damaged copy
failed on each of the seven items that ``tests/cases/views/expected.txt``
lists.


8.3 Release 1.1
---------------

Release 1.1 is an ECO on release 1.0's final database, and it keeps the
ports, pin shapes, pin order, outline, clock tree and the place of every cell
that stays. Its views are made by ``make eco-views`` in ``build/eco/views``
and read back in the same way. What a parent must take again is listed
below.

The views of run R11's two databases, compared by ``make eco-views-compare``
(byte for byte, and line by line for text views), differ as listed below.
Run R12 gave the same result.

.. table:: Release 1.1 views against release 1.0's (run R11)

   ====================  =========  ======================================================
   View                  Result     What the parent takes again
   ====================  =========  ======================================================
   Abstract LEF          identical  nothing: pins, outline and blockages are kept
   SDC, shift mode       identical  nothing
   SDC, functional mode  differs    the new file: the reference register of the port
                                    delays (``-reference_pin``) is another dirty-bit
                                    flip-flop of ``u_fill`` in 2,154 lines, because the
                                    router moved clock wires, while every delay value stays
   Liberty, SS and FF    differs    the new files: 3,570 value lines at SS and 3,571 at FF,
                                    371 of them by more than 1 ps at SS; the largest is
                                    ``iss_fault[0]``, whose clock-to-output at SS is up to
                                    44.6 ps earlier, since its register now drives the new
                                    logic through a buffer; the area is 20,201.8 um2
                                    against 20,143.9
   Netlist, SPEF         differs    the new files: new cells and nets of the error record,
                                    and the wires that the router moved
   GDS                   differs    the new file
   ====================  =========  ======================================================

A parent that reads the block through its Liberty times the west ports
again with the new views. The ports, their sides and their order do not
change, so the floorplan and the routing at the top stay as they are.

9 Timing models
===============

9.1 Conditions
--------------

The models are written for the functional mode (``scan_en`` held low) at the
corners below. The SRAMs inside are timed from their typical-only view with
a 10% derate at both corners.

======  =======  ===========  =======  ==========================
Model   Process  Voltage      Temp.    Cell libraries
======  =======  ===========  =======  ==========================
SS      SS       0.63 V       100 C    ``*_SS_nldm_*``, LVT, RVT, SLVT
FF      FF       0.77 V       0 C      ``*_FF_nldm_*``, LVT, RVT, SLVT
======  =======  ===========  =======  ==========================

9.2 Port timing
---------------

The read-back times the models in a parent with ideal inputs and outputs at
the block's clock pins, propagated clocks and 5 fF on each output. Its
figures for each edge are listed below: the largest setup and hold
requirement of the inputs at the pin and the largest and smallest
clock-to-output delay, all counted from the block's clock pin.

==========  ======  ========  ========  ===============  ===============
Edge        Corner  Setup     Hold      Clock to output  Clock to output
                                        (max)            (min)
==========  ======  ========  ========  ===============  ===============
West        SS      238.4 ps  223.8 ps  587.6 ps         516.1 ps
West        FF      131.7 ps  158.7 ps  375.3 ps         327.6 ps
East        SS                          570.6 ps         433.3 ps
East        FF                          334.5 ps         259.9 ps
North       SS      78.8 ps   198.0 ps  590.0 ps         430.1 ps
North       FF      8.3 ps    144.0 ps  339.5 ps         255.8 ps
South, APB  SS      223.8 ps  -3.5 ps   228.5 ps         182.9 ps
South, APB  FF      112.6 ps  9.6 ps    127.9 ps         104.7 ps
==========  ======  ========  ========  ===============  ===============

The models have no combinational arc, so no path crosses the block from
pin to pin. The clock pins carry the insertion delays below, as rise and
fall figures of the models.

=====  ======  ====================  ====================
Clock  Corner  min_clock_tree_path   max_clock_tree_path
=====  ======  ====================  ====================
clk    SS      258.8, 290.0 ps       384.6, 422.6 ps
clk    FF      171.5, 178.1 ps       262.9, 281.6 ps
pclk   SS      57.7, 65.2 ps         65.8, 73.5 ps
pclk   FF      38.5, 39.8 ps         45.5, 47.6 ps
=====  ======  ====================  ====================

The budgets of section 4.1 count from the register whose clock arrival is
nearest the mean, which the mode constraints name as the reference pin of
every port delay (``u_fill.gen_dirty_set[75].gen_dirty_way[1].dirty_bit_reg/CLK``
for ``clk`` and ``u_apb.apb_prdata[18]_reg/CLK`` for ``pclk`` in run R8).
The models count from the clock pin. An input therefore meets its budget
when its setup requirement at the pin plus the reference register's clock
arrival fits in its window, and an output when its clock-to-output delay
less that arrival does. At SS the ``clk`` reference register is clocked
366.3 ps after the pin as a capture clock, with the 5% derate. Referred to
it, the west inputs need 604.7 ps of their 671 ps window and the north
inputs 445.1 ps of 501 ps, and the west, east and north outputs take 221.3,
204.3 and 223.7 ps of their 326, 646 and 536 ps. These are read from the
models alone, and the port budgets are judged by the sign-off run on the
flat layout.


10 Estimates
============

The SRAM Liberty is typical-only, so the same view stands in at SS and FF
with a 10% derate, and the SRAM power is each macro's typical Liberty power
plus the specification's assumption of 3.5 mW for each data macro and 2.5 mW
for each tag macro at full rate. The figures below therefore are estimates:

- every slack on a path that starts or ends at an SRAM pin, inside the block
  (the cycle-2 and cycle-3 paths of the specification's section 14),
- the block's power and its static IR drop (sections 3.1 and 3.2),
- the hold margin on the SRAM inputs, for which the flow adds 10 ps to the
  hold uncertainty at the SRAM clock pins.

The port figures of section 9.2 are not estimates in this sense, because a
flip-flop stands between every port and the SRAMs.


11 900 MHz grade
================

The 900 MHz grade is implemented again from the RTL for a 1.111 ns core
clock. Release 1.2 is the grade of release 1.1's function, released at
commit 1171f87, release 1.3 adds the bounded wait on the L0 drain
(specification, section 20), and release 1.4 the column hold for waiting
stores (specification, section 21). The views are made by ``make
grade-views`` in ``build/grade900/views`` and read back in the same way as
release 1.0's. The figures below are those of release 1.4, from the views
of run R23, a clean build. Release 1.3's figures, from run R21, are given
in this document at commit 4ed4c68, and release 1.2's, from run H14, at
commit 1171f87.

11.1 What changes for a parent
------------------------------

The outline, pins and layers do not change. Release 1.2's abstract LEF
(run H14) is identical, byte for byte, to release 1.0's (run R17's), and
releases 1.3 and 1.4 keep the same floorplan and pin scripts, so the top's
floorplan and routing stay as they are. R23's LEF is R21's byte for byte,
and was not compared with release 1.0's. Every other view is new.

=====================  ==============================================================
Item                   900 MHz grade
=====================  ==============================================================
``clk`` period         1.111 ns, with ``pclk`` and scan shift unchanged at 10 ns
West output budget     785 ps: a read-port request still reaches its pin 326 ps after
                       the clock, since the register file's access time is fixed
Other port budgets     unchanged in absolute value: west inputs 470 ps, east outputs
                       530 ps, north 640 ps each way, south 4 ns
Views                  GDS, Liberty at SS and FF, netlist, SPEF at SS and FF and both
                       modes' SDC, all new; the LEF as release 1.0's
=====================  ==============================================================

11.2 Clock insertion
--------------------

The grade's clock tree is balanced after it is built, so that its gated
branches and SRAMs sit near the mean arrival and the data banks 45 ps after
it (specification, section 19.3). The spread of the registers' clock
latency, as the read-back of R23's functional-mode views reports it, is
given below with release 1.0's (run R13) beside it.

=====  ======  ====================  ====================
Clock  Corner  Release 1.4 (R23)     Release 1.0 (R13)
=====  ======  ====================  ====================
clk    SS      303.3 to 439.1 ps     322 to 492 ps
clk    FF      177.3 to 272.6 ps     187 to 304 ps
pclk   SS      76.5 to 94.2 ps       81 to 101 ps
pclk   FF      44.6 to 55.6 ps       47 to 61 ps
=====  ======  ====================  ====================

A parent that balances its own tree to the block's clock pin takes the
insertion delay from the grade's Liberty, not from release 1.0's.

11.3 Port timing
----------------

The port timing of R23's models, in the form of section 9.2, is listed
below (ps). At SS the west clock-to-output is 28.8 ps earlier than release
1.0's, the east one 83.3 ps earlier and the north input setup 44.6 ps
shorter. These follow from the grade's balanced tree and its repair at the
shorter period, and were not traced further.

==========  ======  ========  ========  ===============  ===============
Side        Corner  Setup     Hold      Clock-to-output  Clock-to-output
                                        max              min
==========  ======  ========  ========  ===============  ===============
West        SS      217.5     201.4     558.8            481.3
West        FF      148.0     142.2     353.1            295.7
East        SS      \-        \-        487.3            433.4
East        FF      \-        \-        291.6            263.5
North       SS      34.2      202.8     603.5            409.8
North       FF      -0.6      136.5     341.1            243.8
South, APB  SS      198.5     -2.2      218.3            173.8
South, APB  FF      101.3     9.7       120.2            98.7
==========  ======  ========  ========  ===============  ===============

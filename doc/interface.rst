.. ----------------------------------------------------------------------
.. interface.rst  Ports, protocols and registers of haast_lsu
.. ----------------------------------------------------------------------

=================================
Haast-LSU interface specification
=================================

1 Design
========

The block ``haast_lsu`` is the load/store cluster and 32 KB L1 data array of
one application core. It takes decoded memory operations from issue, reads
their operands from the register file over three read ports, and writes load
values and updated base registers back over two write ports. Cache misses
leave on the north edge, where a miss handler outside the block answers them
with fill and evict commands. Configuration and error registers are reached
over APB.

The block contains ``NUM_UNITS`` load/store units (N below, 6 by default,
legal from 4 to 8). A unit holds one operation from its acceptance until it
completes. Unit numbers are 3 bits wide and register numbers 5 bits wide at
every port.

Memory is little-endian and the physical address (PA) is 44 bits wide. The
address fields used at the ports are listed below.

==========  ==========  ======================================
Field       Bits        Used by
==========  ==========  ======================================
tag         PA[43:13]   ``fill_tag``, ``evict_tag``
set         PA[12:6]    ``fill_set``, ``evict_set``
line        PA[43:6]    ``miss_line``
doubleword  PA[5:3]     position in the line, beat and lane
byte        PA[2:0]     position in the doubleword
==========  ==========  ======================================

How the block is built is described in the Haast-LSU specification.


2 Clocks and port timing
========================

2.1 Clocks
----------

The block has two clocks, which are asynchronous to each other. Their
periods in the two modes are given below.

=========  ======  ==========  ==========
Clock      Domain  Functional  Scan shift
=========  ======  ==========  ==========
``clk``    core    1.176 ns    10 ns
``pclk``   APB     10 ns       10 ns
=========  ======  ==========  ==========

Both clocks must run while either reset is asserted. Outside a reset either
clock may stop while its side is idle. The core side is idle when no unit
is busy, no fill-port command is held, no evict beat or miss request is
offered and no APB transfer is in progress, and the APB side when no
transfer is in progress.

2.2 Port budgets
----------------

Every port belongs to one side of the die, and its name prefix gives the
side. An input budget is the time after the rising edge of the port's clock at
which the input arrives, and an output budget is the time that the receiver
needs before the next rising edge. The budgets of each side are given below.

=======  ============================================  =========  ======  ======
Side     Ports                                         Clock      Input   Output
=======  ============================================  =========  ======  ======
West     ``iss_*``, ``rp0_*``, ``rp1_*``, ``rp2_*``,   ``clk``    470 ps  850 ps
         ``cancel``
East     ``wp0_*``, ``wp1_*``                          ``clk``            530 ps
North    ``fill_*``, ``evict_*``, ``miss_*``           ``clk``    640 ps  640 ps
South    ``apb_*``                                     ``pclk``   4 ns    4 ns
South    ``scan_in``, ``scan_en``, ``scan_out``        both       4 ns    4 ns
         (shift mode only)
South    ``clk``, ``pclk``, ``rst_n``, ``presetn``
=======  ============================================  =========  ======  ======

The budgets hold with each input driven by a ``BUFx2_ASAP7_75t_R`` and each
output loaded with 5 fF. Every output is driven from a flip-flop and changes
only after a rising edge of its clock. The resets are asynchronous inputs and
are synchronized inside the block.


3 Ports
=======

3.1 West side
-------------

The issue port, the three read ports (K = 0, 1, 2) and the cancel inputs are
on the west side.

====================  ===  =====  ====================================================
Port                  Dir  Width  Description
====================  ===  =====  ====================================================
``iss_valid``         in   1      An operation is offered.
``iss_ready``         out  1      A free enabled unit can take an operation.
``iss_store``         in   1      Store (1) or load (0).
``iss_size``          in   2      Access size as log2 of bytes (0 is 1 byte, 3 is 8).
``iss_signed``        in   1      Load value sign-extended (1) or zero-extended (0).
                                  Ignored for stores.
``iss_reverse``       in   1      Accessed bytes are reversed.
``iss_update``        in   1      Update form, which also writes the EA to RA.
``iss_indexed``       in   1      EA is RA + RB (1) or RA + ``iss_imm`` (0).
``iss_imm``           in   16     Immediate, sign-extended to 64 bits.
``iss_ra``            in   5      Base register RA, read on read port 0.
``iss_rb``            in   5      Index register RB, read on read port 1 by indexed
                                  forms.
``iss_rt``            in   5      Load target RT, or store source RS read on read
                                  port 2.
``iss_unit``          out  3      Unit that takes an operation accepted in this cycle.
``iss_busy``          out  N      Bit u is high while unit u holds an operation.
``iss_fault``         out  N      Bit u pulses when unit u ends with an address error.
``rpK_req``           out  1      Read request.
``rpK_reg``           out  5      Register to be read.
``rpK_go``            in   1      One-cycle go from the register file.
``rpK_data``          in   64     Register value, valid in the cycle of ``rpK_go``.
``cancel``            in   N      Bit u cancels the operation held by unit u.
====================  ===  =====  ====================================================

3.2 East side
-------------

The two write ports (K = 0, 1) are on the east side and are outputs only.

====================  ===  =====  ====================================================
Port                  Dir  Width  Description
====================  ===  =====  ====================================================
``wpK_valid``         out  1      One-cycle write.
``wpK_reg``           out  5      Target register, RT on port 0 and RA on port 1.
``wpK_unit``          out  3      Unit that made the write.
``wpK_data``          out  64     Load value on port 0, EA on port 1.
====================  ===  =====  ====================================================

3.3 North side
--------------

The fill port takes commands from the miss handler, the evict port returns
evicted lines and the miss port sends miss requests.

====================  ===  =====  ====================================================
Port                  Dir  Width  Description
====================  ===  =====  ====================================================
``fill_valid``        in   1      A command is offered.
``fill_ready``        out  1      The command holding register is empty.
``fill_evict``        in   1      EVICT (1) or FILL (0).
``fill_set``          in   7      Set.
``fill_way``          in   2      Way.
``fill_beat``         in   1      FILL beat, 0 for doublewords 0 to 3 and 1 for
                                  doublewords 4 to 7. Ignored for EVICT.
``fill_tag``          in   31     Tag written by FILL beat 1. Ignored otherwise.
``fill_data``         in   256    FILL beat data. Doubleword i of the beat is in bits
                                  64i+63 to 64i.
``evict_valid``       out  1      An evict beat is offered.
``evict_ready``       in   1      The beat is taken.
``evict_beat``        out  1      Beat number.
``evict_set``         out  7      Set.
``evict_way``         out  2      Way.
``evict_tag``         out  31     Tag held by the way before the eviction.
``evict_line_valid``  out  1      The way held a valid line.
``evict_dirty``       out  1      Dirty bit of the way.
``evict_data``        out  256    Beat data, laid out as ``fill_data``.
``miss_valid``        out  1      A miss request is offered.
``miss_ready``        in   1      The request is taken.
``miss_line``         out  38     Line address PA[43:6] of the missing line.
====================  ===  =====  ====================================================

3.4 South side
--------------

APB, the clocks, the resets and the scan ports are on the south side. The APB
ports belong to the ``pclk`` domain.

====================  ===  =====  ====================================================
Port                  Dir  Width  Description
====================  ===  =====  ====================================================
``apb_psel``          in   1      Select.
``apb_penable``       in   1      Access phase.
``apb_pwrite``        in   1      Write (1) or read (0).
``apb_paddr``         in   12     Byte address. Bits 1:0 are ignored.
``apb_pwdata``        in   32     Write data.
``apb_prdata``        out  32     Read data.
``apb_pready``        out  1      Transfer complete.
``apb_pslverr``       out  1      Error response.
``clk``               in   1      Core clock.
``rst_n``             in   1      Core reset, active low.
``pclk``              in   1      APB clock.
``presetn``           in   1      APB reset, active low.
``scan_en``           in   1      Scan shift enable, low in functional mode.
``scan_in``           in   9      Chain inputs. Bits 0 to 7 feed the ``clk`` chains and
                                  bit 8 the ``pclk`` chain.
``scan_out``          out  9      Chain outputs, numbered as ``scan_in``.
====================  ===  =====  ====================================================


4 Operations
============

4.1 Function
------------

An operation is a load or a store of 1, 2, 4 or 8 bytes. Its effective
address is computed modulo 2\ :sup:`64` as

.. code-block:: text

   EA = RA + RB                   indexed forms
   EA = RA + sign-extended imm    immediate forms

Each form uses the ports listed below. Update forms also write the EA, all
64 bits, to RA on write port 1.

=================  ==================  =======
Operation          Read ports          Writes
=================  ==================  =======
Load, immediate    0                   ``wp0``
Load, indexed      0 and 1             ``wp0``
Store, immediate   0 and 2             none
Store, indexed     0, 1 and 2          none
=================  ==================  =======

Loads skip the store-data read and immediate forms skip the index read, as in
the LD/ST computation unit request/go discussion, comment 7.

The access covers the bytes at addresses EA to EA + size - 1. A load
assembles these bytes into a value with the byte at EA lowest. If
``iss_reverse`` is set the bytes of the value are reversed. The value is then
sign-extended or zero-extended from 8 x size bits to 64 bits. A store takes
the low size bytes of RS, reverses them first if ``iss_reverse`` is set, and
writes them from EA upwards with the lowest byte at EA.

On the fill and evict ports the byte at physical address p travels in beat
p[5], in bits 64 x p[4:3] + 8 x p[2:0] + 7 down to 64 x p[4:3] + 8 x p[2:0].

An access whose bytes lie in two doublewords is split into two halves inside
the block. At the ports it behaves as a single access, with the same latency
as an aligned one when nothing contends. Its halves may lie in different
lines, which can then miss separately.

4.2 Address error
-----------------

An operation is an address error when any byte of its access has an address
with bits 63:44 not all zero. Such an operation changes no memory, sends no
miss request and writes no register, update forms included. Its unit frees at
the end of cycle 2, and its bit of ``iss_fault`` is high for one cycle, the
first in which its ``iss_busy`` bit is low. The check is made in cycle 1 and
acts from a register in cycle 2, in which the operation makes no memory
access. Until it frees, the operation is ordered by its address bits 43:3
alone, so it can hold a younger access to the same physical bytes for that
one cycle (section 9.3). The error registers record it as given in section
12.3.


5 Issue handshake
=================

An operation is accepted at a rising edge of ``clk`` at which ``iss_valid``
and ``iss_ready`` are both high. The fields ``iss_store`` to ``iss_rt`` are
sampled at that edge, and the operation enters the unit that ``iss_unit``
names in that cycle. The block places no condition on ``iss_valid`` while
``iss_ready`` is low, so an offer that is not accepted may change.

``iss_ready`` is high when an enabled unit is free and the core domain is out
of reset and out of the tag clear. ``iss_unit`` then names the lowest-numbered
free enabled unit. Only units whose bit of ``CTRL.unit_enable`` is set are
chosen. A unit that is disabled while busy finishes its operation, and with
no unit enabled ``iss_ready`` stays low.

``iss_busy[u]`` rises in the cycle after acceptance and falls in the cycle
after the unit completes. Acceptance order is program order for the rules of
sections 10 and 12.3. The cycles of an operation are counted from its
acceptance, which is cycle -1, as in section 9.


6 Read ports
============

Each read port follows the request/go protocol described in the LD/ST
computation unit request/go discussion (comments 3 and 25). The block
presents at most one request on each port at a time.

- ``rpK_req`` and ``rpK_reg`` come from flip-flops. Once raised, a request
  stays high with ``rpK_reg`` unchanged up to and including the cycle of its
  go, even when its unit is cancelled.
- The register file answers with ``rpK_go`` high for one cycle and
  ``rpK_data`` valid in that cycle. The go may come in any cycle in which
  ``rpK_req`` is high, the first one included.
- ``rpK_data`` is sampled only at the end of the go cycle.
- In the cycle after a go the port shows either no request or the request of
  another operation. The retired request is not shown again.
- A go while ``rpK_req`` is low is outside the protocol and is ignored.

Note that ``rpK_req`` can stay high across a go when another request follows
at once, so the register file must take each cycle after a go as a possible
new request. Requests on one port are presented in the acceptance order of
their operations. The reads of one operation on different ports are
independent and may be answered in different cycles. An operation leaves
cycle 0 after the go of the last read it needs.


7 Write ports
=============

The block owns both write ports, so they have no ready or go input and the
register file must take every write. A write lasts one cycle with
``wpK_valid`` high. Each port carries at most one write a cycle. Writes
appear in the order in which operations complete, which can differ from
acceptance order.


8 Cancel
========

Bit u of ``cancel`` acts on the operation that unit u holds at the start of
the cycle, that is, in a cycle in which ``iss_busy[u]`` is high. In a cycle
in which ``iss_busy[u]`` is low it does nothing, so an operation accepted in
that cycle is not affected.

A cancelled operation has no architectural effect. It changes no memory, makes
no write, raises no fault and leaves no error record, even when the cancel
comes in its last cycle before the write (cycle 4). Its read requests that are
not yet presented are dropped. Those already on a pin stay until their go and
their data is discarded. A miss request already made for it is still
presented, and its line may still be filled. A cancel in the cycle in which
the operation's memory access is granted (cycle 2 without contention) or in
the next cycle (cycle 3) does not stop that probe, so a miss on it can still
send a miss request.
``iss_busy[u]`` falls in the cycle after the cancel, or, while a request of
the unit is still on a pin, in the cycle after that request's go.

Stores merge and registers are written at the end of cycle 4, before
``iss_busy`` falls. An operation whose busy bit has fallen without a cancel is
therefore complete, and a store is committed at that point.


9 Timing, latency and throughput
================================

9.1 Load hit
------------

The table below gives what the pins show for a load by unit u that hits, in
immediate form, with nothing contending. Cycle -1 is the cycle of acceptance.

======  ======================================================================
Cycle   Pins
======  ======================================================================
-1      ``iss_valid`` and ``iss_ready`` are high and ``iss_unit`` is u.
0       ``iss_busy[u]`` is high. ``rp0_req`` is high with ``rp0_reg`` = RA. The
        register file returns ``rp0_go`` and ``rp0_data`` in this cycle.
1 to 4  ``iss_busy[u]`` stays high and nothing else of u is seen.
5       ``wp0_valid`` is high with ``wp0_reg`` = RT, ``wp0_unit`` = u and the
        load value on ``wp0_data``. ``iss_busy[u]`` is low, and ``iss_unit`` can
        name u again.
======  ======================================================================

An indexed load also reads RB on read port 1 in cycle 0. A load with update
also writes in cycle 5 with ``wp1_valid`` high, ``wp1_reg`` = RA and the EA on
``wp1_data``.

9.2 Store
---------

A store by unit u shows the pins below under the same conditions.

======  ======================================================================
Cycle   Pins
======  ======================================================================
-1      ``iss_valid`` and ``iss_ready`` are high and ``iss_unit`` is u.
0       ``iss_busy[u]`` is high. ``rp0_req`` (RA) and ``rp2_req`` (RS) are high,
        with ``rp1_req`` (RB) as well for an indexed store. The register file
        returns each go with its data in this cycle.
1 to 4  ``iss_busy[u]`` stays high and nothing else of u is seen.
5       ``iss_busy[u]`` is low and the store is committed. A store with update
        writes RA on write port 1 in this cycle.
======  ======================================================================

A committed store is seen by every younger load and is carried by a later
EVICT of its line. An operation with an address error shows cycles -1 and 0
as above, and in cycle 3 its ``iss_busy`` bit is low and its ``iss_fault``
bit is high.

9.3 Latency
-----------

The load latency figure counts from the last operand go to the write-port
request inside the block, which is one cycle before the write is seen.

.. code-block:: text

   load_hit_cycles = c_write - 1 - c_go

Here c_write is the cycle in which ``wp0_valid`` is high for the load and
c_go the cycle of its last operand go. A load hit with nothing contending has
``load_hit_cycles`` = 4. The specification's limit is 8.

An operation meets no contention when each of its reads gets its go in the
first cycle of the request, its access hits on both halves of a split, no
older operation that it is ordered against (section 10) is unfinished, no
older operation with an address error matches its bytes in address bits 43:3
in its cycle 2 (section 4.2), no older operation that is in cycle 2 at the
same time conflicts with it, no store waits for L0 room in its cycle 2 or the
cycle before, for a store that reads a bank column no other store lost the
grant in the cycle before its cycle 2 while L0 held four entries or more
(section 16), and no fill-port command is in progress. Two operations
conflict when both are loads that are not split, both are stores that are
not split, either one is split, both read the same bank column PA[4:3] or
both are update forms. Every access except a store of a whole aligned
doubleword reads its column. Otherwise the operation waits, in cycle 0 for
its reads and in cycle 2 for its memory access. An access that misses
repeats cycles 2 to 4 after its line's FILL beat 1 has been written.

9.4 Throughput
--------------

A unit is busy for five cycles (0 to 4) and can be named again in cycle 5, so
it takes at most one operation every six cycles. Issue takes at most one
operation a cycle. The block therefore sustains N/6 operations a cycle, at
most one, which is one a cycle with six units. The throughput figure is

.. code-block:: text

   ops_per_kcycle = 1000 x operations accepted / cycles

counted over a sustained workload from its first acceptance to its last, both
cycles included. The rate holds while issue offers an operation every cycle
and no operation meets contention as defined in section 9.3. The
specification's limit is at least 1000.


10 Memory order
===============

Acceptance order is program order. Two operations are ordered when the
doublewords they touch overlap and at least one of them is a store. A split
access touches two doublewords. Ordered operations take effect in program
order:

- A load returns the bytes of every older store to those bytes that was not
  cancelled, and none of any younger store.
- Where two stores write the same byte, the younger store's value remains.
- Loads are not ordered among themselves, and a load can complete before an
  older load.

Overlap is judged on whole doublewords, so a load also waits behind an older
store to another byte of its doubleword. An operation whose EA is not yet
known is taken to overlap all younger ones. A store therefore waits while any
older operation, and a load while any older store, has not yet computed its
EA. The block sees no writes other than its own stores and fills, and keeps
no coherence with other agents.


11 Fill, evict and miss ports
=============================

All three north ports use valid/ready. A transfer takes place at a rising
edge of ``clk`` at which valid and ready are both high. Once the block raises
``evict_valid`` or ``miss_valid``, the signal stays high with its payload
unchanged until the transfer.

11.1 Miss requests
------------------

When an access misses on a line that is not outstanding, the block sends one
miss request with ``miss_line`` = PA[43:6]. The line is then outstanding until
FILL beat 1 writes its tag. No second request is made for an outstanding
line, and every operation that misses on it waits for the same fill. At most
eight lines are outstanding. A miss on a further line waits until a line is
filled and then tries again. Requests for different lines are sent in an
order that the block chooses. An operation waiting for a line waits without
a time limit.

11.2 FILL
---------

A FILL (``fill_evict`` = 0) writes one beat of line data into way
``fill_way`` of set ``fill_set``. Beat 0 carries doublewords 0 to 3 of the
line and beat 1 doublewords 4 to 7. Beat 0 also marks the way invalid and
clean, so a valid way can be refilled without stale hits. Beat 1 writes
``fill_tag`` with the valid bit set. This completes the line, ends its
outstanding state and releases the operations waiting for it. ``fill_tag``
is ignored in beat 0.

11.3 EVICT
----------

An EVICT (``fill_evict`` = 1) marks way ``fill_way`` of set ``fill_set``
invalid and clean, and then sends the line that the way held out on the
evict port in two beats, beat 0 first. Both beats carry the same
``evict_set``, ``evict_way``, ``evict_tag``, ``evict_line_valid`` and
``evict_dirty``, which are the values of the way before the EVICT. The
evicted data contains every committed store to the line. Because the way is
invalid before the beats leave, a load of the line can miss and its miss
request can be sent before the evict beats have been taken.

An EVICT of an invalid way still sends two beats, with ``evict_line_valid``
and ``evict_dirty`` low. ``evict_tag`` then holds the last tag written to the
way, or 0 if none has been written since the tag clear, and ``evict_data``
is undefined.

11.4 Command acceptance
-----------------------

``fill_ready`` is high when the command holding register is empty and the
core domain is out of reset and out of the tag clear. A command is accepted
at an edge with ``fill_valid`` and ``fill_ready`` high and is held until it
is done. A FILL beat is done when its tag has been written, and an EVICT when
its second beat has been taken. Commands are carried out one at a time in the
order of acceptance, and each takes several cycles. A command first waits
for the stores to its set whose probes began before its acceptance, and for
the stores held in L0 for its set and way, which a stream of loads cannot
hold back (section 16).

11.5 Duties of the miss handler
-------------------------------

The block checks none of the rules below, and the miss handler must keep
them.

1. Each miss request is answered with FILL beat 0 and then FILL beat 1 of
   that line, in set PA[12:6] with ``fill_tag`` = PA[43:13] and in a way of
   the handler's choice.
2. No other command names that set and way between the two beats of a line.
3. A way that holds a valid line is evicted before it is filled, because
   FILL beat 0 discards the old data and the dirty bit is seen only as
   ``evict_dirty``. A valid way may be filled without an EVICT only when no
   store can have reached its line.
4. A line is not filled into a set in which it is already valid in another
   way. This also applies to a line that no miss request asked for.
5. ``evict_ready`` never depends on ``fill_ready`` or on the acceptance of
   another command. The block keeps ``fill_ready`` low until the second evict
   beat has been taken, so a handler that waits for the fill port before it
   takes evict beats deadlocks.
6. A miss request for a line that the handler is already filling without a
   request (a prefetch) is answered by that fill. The block can still raise a
   request for the line up to the edge at which FILL beat 1 of the line writes
   its tag, at least three cycles after the beat is accepted. After that edge
   it raises none for the line until the line is invalidated again.
7. The evict beats of a line are written back before a miss request for
   that line is answered. The way is invalidated before its beats are sent,
   so a load of the line can miss, and its request can arrive, before the
   beats have been taken.


12 APB registers
================

12.1 Transfers
--------------

The registers are 32 bits wide and are addressed by ``apb_paddr[11:2]``. The
APB port has wait states and an error response. A transfer starts in the first
``pclk`` cycle in which ``apb_psel`` is high and the APB side is idle (step 4
below), which can be the setup phase. It ends in the cycle in which
``apb_pready`` is high, and ``apb_pready`` is high for one cycle only.
``apb_pslverr`` is valid in that cycle. ``apb_prdata`` carries the register
value in the ``apb_pready`` cycle of a read and is 0 in every other cycle, the
response of a write included.

The registers are kept in the core domain. The APB side reaches them through
a four-phase handshake:

1. At the start of a transfer the APB side holds the address, write data and
   direction in ``pclk`` registers and raises a request level.
2. The core side passes the request through a two-stage synchronizer and
   performs the access in the ``clk`` cycle in which its copy rises. Its
   acknowledge is that copy one ``clk`` cycle later, and the response is held
   with it.
3. The APB side passes the acknowledge through a second synchronizer. When
   it sees the acknowledge high, it drops the request and raises
   ``apb_pready`` with the response for one cycle.
4. The acknowledge falls after the request. The APB side starts the next
   transfer only after it has seen the acknowledge fall.

The number of wait states depends on the phase of the two clocks and on the
previous transfer, and a bus master must accept any number. With both clocks
at their functional periods a transfer has at most eight wait states, except
in the seven cycles after an APB reset (section 13.3). A read returns the
register value at the moment the core side performs it. The responses while
the core domain is in reset are given in section 13.2.

12.2 Register map
-----------------

The registers are listed below. Bits not named read 0 and ignore writes.

=======  ==============  ======  ======================  ===================================================
Offset   Name            Access  Reset                   Content
=======  ==============  ======  ======================  ===================================================
0x000    ``ID``          RO      0x4C53_5500 + N         Identification, 0x4C53_5506 with six units.
0x004    ``CTRL``        RW      bits N-1:0 set          Bits N-1:0 ``unit_enable``, one bit for each unit.
0x008    ``STATUS``      RO      0x0000_0003             Bit 0 tag clear in progress, bit 1 L0 empty,
                                                         bits 7:4 valid L0 entries (0 to 8), bit 8 fill
                                                         command held. A valid entry holds merged stores
                                                         not yet drained. Space reserved by stores in
                                                         cycles 2 to 4 is not counted.
0x00C    ``ERR_STATUS``  RW1C    0                       Bit 0 error recorded, bit 1 overflow (a further
                                                         error while bit 0 was set).
0x010    ``ERR_EA_LO``   RO      0                       EA[31:0] of the recorded error.
0x014    ``ERR_EA_HI``   RO      0                       EA[63:32] of the recorded error.
0x018    ``ERR_INFO``    RO      0                       Bits 2:0 unit, bit 4 store, bit 5 update form.
0x01C    ``ERR_COUNT``   RW      0                       Address errors, saturating at 0xFFFF_FFFF. A write
                                                         of any value clears it.
=======  ==============  ======  ======================  ===================================================

The reset value of ``STATUS`` is the value seen during the tag clear, which
becomes 0x0000_0002 when the clear ends. A write to a read-only register has
no effect and gets a normal response. An access to an offset above 0x01C gets
``apb_pslverr`` high, has no effect and reads 0.

12.3 Error record
-----------------

In a cycle in which one or more units end with an address error, the error
registers change as follows:

- If ``ERR_STATUS[0]`` is clear, it is set, and ``ERR_EA_LO``, ``ERR_EA_HI``
  and ``ERR_INFO`` record the error of the oldest of those units, the one
  whose operation was accepted first. ``ERR_STATUS[1]`` is set as well when
  more than one error ended in that cycle.
- If ``ERR_STATUS[0]`` is already set, ``ERR_STATUS[1]`` is set and the
  record is kept.
- ``ERR_COUNT`` adds the number of errors of that cycle.

The recorded EA is the effective address of the operation, not of the byte
that caused the error. An APB read that starts after the ``iss_fault`` pulse
sees the record.

Acceptance order is program order, so of the errors that end in one cycle
the record holds the one that the core reports. Unit numbers say nothing about
age, because a unit that frees or is cancelled is chosen again for a younger
operation. Errors that end in different cycles are taken in the order in which
they end: an older error that ends after a younger one only sets
``ERR_STATUS[1]``. Release 1.0 recorded the lowest-numbered unit instead
(section 17).


13 Resets
=========

13.1 Reset timing
-----------------

Each reset input is asynchronous and active low, and is synchronized in its
own domain. A reset takes effect within three cycles of its own clock after
the input falls, and ends two to three cycles after the input rises. Each
reset input must be held low for at least 30 ns (three ``pclk`` cycles) to be
seen reliably in both domains.

13.2 Core reset alone
---------------------

While the core domain is in reset, its outputs hold the values below and its
inputs are ignored.

==========================================================  =====
Outputs                                                     Value
==========================================================  =====
``iss_ready``, ``iss_busy``, ``iss_fault``, ``iss_unit``    0
``rpK_req``, ``rpK_reg``                                    0
``wpK_valid``, ``wpK_reg``, ``wpK_unit``, ``wpK_data``      0
``fill_ready``                                              0
``evict_valid`` and the evict payload                       0
``miss_valid``, ``miss_line``                               0
==========================================================  =====

The reset discards all core-domain state. Operations in the units are lost,
and the tag clear that follows invalidates every line without writing back
dirty data, so committed stores that have not been evicted are lost as well.
Outstanding lines and the registers of section 12.2 return to their reset
values. An evict beat or miss request not yet taken is withdrawn. A command
held when the reset takes effect is lost, and an EVICT that was not done
sends no further beats. The miss handler sends a line whose FILL beat 1 was
not accepted before the reset again from beat 0, because a beat 1 alone
makes the way valid over whatever doublewords 0 to 3 hold. Requests on
the read ports fall without a go, so the register file is expected to be
reset with the core.

When the reset ends, the block marks all lines invalid, one set a cycle for
128 cycles. ``iss_ready`` and ``fill_ready`` stay low until this tag clear
ends and rise between 130 and 134 ``clk`` cycles after ``rst_n`` rises. An
operation or a command offered in the first cycle of ``iss_ready`` or
``fill_ready`` is accepted as usual. Commands for lines requested before the
reset are taken as ordinary commands.

The APB domain keeps running, and the APB side follows the core reset
through a ``pclk`` copy of it, which lags the core domain by two to three
``pclk`` cycles at each edge. Its transfers around a core reset complete as
follows:

- A transfer that starts while the ``pclk`` copy shows reset completes in
  the next ``pclk`` cycle with ``apb_pslverr`` high and ``apb_prdata`` 0, and
  has no effect.
- A transfer that the core side performs while the core domain is in reset
  completes with ``apb_pslverr`` high and has no effect. The acknowledge does
  not depend on the core reset, so such a transfer is answered once and is
  not carried out after the reset ends.
- Any other transfer completes normally. Because of the lag, a transfer that
  starts within about four ``pclk`` cycles after ``rst_n`` rises can still
  complete with ``apb_pslverr`` high.

13.3 APB reset alone
--------------------

While the APB domain is in reset, ``apb_pready``, ``apb_prdata`` and
``apb_pslverr`` are low and the APB inputs are ignored. A transfer in
progress is abandoned without ``apb_pready``, unless it completes before the
reset takes effect (section 13.1). The core side may still perform an
abandoned transfer, so an abandoned write may or may not take effect. The
core domain is otherwise not affected, its registers keep their values and
operations go on.

For seven ``pclk`` cycles after the APB reset ends no transfer starts, which
lets the core side finish the abandoned handshake. A transfer offered in
that time waits with ``apb_pready`` low and then completes as usual.


14 Scan
=======

In functional mode ``scan_en`` must be low. ``scan_in`` is then ignored and
``scan_out`` may toggle. In shift mode both clocks run at 10 ns with
``scan_en`` high, and every flip-flop, including those behind clock gates,
shifts on one of the nine chains. Chains 0 to 7 are clocked by ``clk`` and
chain 8 by ``pclk``. Their order and lengths are set when the netlist is
built. The RTL ties ``scan_out`` low. While ``scan_en`` is high the SRAM
macros are neither read nor written, so their contents survive shifting.


15 Outputs while not valid
==========================

Data outputs hold their value while their valid signal is low, as listed
below. Their values after reset are given in section 13.2.

============================================  =================================================
Outputs                                       Value while not valid
============================================  =================================================
``wpK_reg``, ``wpK_unit``, ``wpK_data``        Values of the last write on that port.
``evict_beat`` to ``evict_data``               Values of the last beat.
``miss_line``                                  Line of the last request.
``rpK_reg``                                    Register of the last request on that port.
``iss_unit``                                   Held while ``iss_ready`` is low.
``iss_fault``                                  Low outside its one-cycle pulse.
``apb_prdata``                                 0 outside the ``apb_pready`` cycle of a read.
``apb_pslverr``                                0 outside the ``apb_pready`` cycle.
============================================  =================================================


16 Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is given
below. Where it says that the order is free, either outcome is correct and a
testbench must accept both.

+------------------------------------+----------------------------------------------------------------+
| Case                               | Outcome                                                        |
+====================================+================================================================+
| Two operations need one read port. | Their requests are presented one at a time in acceptance       |
|                                    | order. The younger operation stays in cycle 0 until its own    |
|                                    | request has had its go.                                        |
+------------------------------------+----------------------------------------------------------------+
| Operations that conflict (section  | Of those not held back for another reason (memory order, L0    |
| 9.3) are in cycle 2 in the same    | room, a fill-port command or a held bank column), the oldest   |
| cycle.                             | is granted. Each one that conflicts with an older one of them  |
|                                    | waits, even when that older one loses to a third operation.    |
+------------------------------------+----------------------------------------------------------------+
| A go and a cancel for one unit in  | The go retires the request and its data is discarded. The unit |
| one cycle.                         | frees at the next edge unless another of its requests is still |
|                                    | on a pin.                                                      |
+------------------------------------+----------------------------------------------------------------+
| A cancel in the cycle in which its | No effect, because the unit's busy bit is low in that cycle.   |
| unit accepts an operation.         |                                                                |
+------------------------------------+----------------------------------------------------------------+
| A cancel in cycle 4 of a load or   | The cancel wins. No store merges and no write is made.         |
| store.                             |                                                                |
+------------------------------------+----------------------------------------------------------------+
| A cancel in cycle 1 or 2 of an     | The cancel wins. No fault pulse is given and no error is       |
| operation with an address error.   | recorded.                                                      |
+------------------------------------+----------------------------------------------------------------+
| An older operation's address error | The younger error, which ended first, is recorded if           |
| that ends after a younger one's.   | ``ERR_STATUS[0]`` was clear. The older one sets                |
|                                    | ``ERR_STATUS[1]`` and is counted.                              |
+------------------------------------+----------------------------------------------------------------+
| A store and a load to one          | Program order. A younger load waits until the store has merged |
| doubleword.                        | and returns its bytes. An older load reads before the store    |
|                                    | merges and does not see it.                                    |
+------------------------------------+----------------------------------------------------------------+
| Two stores to one doubleword.      | Program order. Where their bytes overlap, the younger store's  |
|                                    | value remains.                                                 |
+------------------------------------+----------------------------------------------------------------+
| Two loads to one doubleword.       | The order is free. Both return the same bytes unless a store   |
|                                    | between them in program order writes them.                     |
+------------------------------------+----------------------------------------------------------------+
| Writes on both write ports to one  | Both writes are presented in that cycle. The block does not    |
| register in one cycle (a load with | order the two ports, and the register file decides which value |
| update whose RT equals RA, or two  | it keeps.                                                      |
| units).                            |                                                                |
+------------------------------------+----------------------------------------------------------------+
| A load and a FILL or EVICT of the  | The order is free. The load returns the old line if it is read |
| way that holds its line.           | before the way is invalidated, and otherwise misses and waits  |
|                                    | for a fill. Each doubleword it returns comes from one line.    |
+------------------------------------+----------------------------------------------------------------+
| A store and a FILL or EVICT of its | A store whose probe began before the command was accepted      |
| set.                               | completes first, and an EVICT of its way then carries its      |
|                                    | bytes. Later stores to the set wait until the command has      |
|                                    | written its tag and then probe again, so a stream of stores    |
|                                    | cannot hold a command back.                                    |
+------------------------------------+----------------------------------------------------------------+
| The L0 drain and a FILL or EVICT   | Stores held in L0 for that set and way are written into the    |
| of the same set and way.           | banks before the command runs, so an EVICT carries them. While |
|                                    | the command waits for them, probes that read a bank column are |
|                                    | held, so loads cannot keep an entry from draining. The drain   |
|                                    | and a beat do not use one bank in the same cycle.              |
+------------------------------------+----------------------------------------------------------------+
| A store that waits for L0 room,    | Probes that read a bank column are held in each cycle that     |
| and loads that read bank columns.  | follows a cycle in which the store waited for room, L0 held    |
|                                    | entries and none drained. A stream of loads therefore cannot   |
|                                    | keep the store waiting.                                        |
+------------------------------------+----------------------------------------------------------------+
| Stores that wait in cycle 2, and   | In each cycle that follows a cycle in which an eligible store  |
| the L0 drain.                      | lost the grant while L0 held four entries or more, stores that |
|                                    | read the bank column of the oldest L0 entry are held, so that  |
|                                    | entry can drain. Loads are not held. A stream of narrow stores |
|                                    | therefore keeps the rate given in the specification, section   |
|                                    | 2.2.                                                           |
+------------------------------------+----------------------------------------------------------------+
| Two accesses miss on one line, or  | One miss request is made. The other access waits for the same  |
| an access misses while FILL beat 1 | tag write, or repeats its probe and hits.                      |
| of that line is being written.     |                                                                |
+------------------------------------+----------------------------------------------------------------+
| A miss while eight lines are       | No request is made until a line is filled. The access then     |
| outstanding.                       | probes again.                                                  |
+------------------------------------+----------------------------------------------------------------+
| An APB transfer that starts while  | The transfer completes with ``apb_pslverr`` high and has no    |
| the APB side sees the core domain  | effect.                                                        |
| in reset.                          |                                                                |
+------------------------------------+----------------------------------------------------------------+
| An APB transfer in progress when   | The order is free. The transfer completes normally if the core |
| the core reset begins, or started  | side performs it outside the reset, and otherwise with         |
| before the APB side sees the       | ``apb_pslverr`` high and no effect. It is answered once. A     |
| reset.                             | transfer performed during the reset is not carried out after   |
|                                    | the reset ends.                                                |
+------------------------------------+----------------------------------------------------------------+
| An APB transfer that starts within | The order is free. It completes normally, or with              |
| four ``pclk`` cycles after         | ``apb_pslverr`` high and no effect.                            |
| ``rst_n`` rises.                   |                                                                |
+------------------------------------+----------------------------------------------------------------+
| An APB transfer in progress when   | The order is free. The transfer completes normally if its      |
| the APB reset begins.              | ``apb_pready`` comes before the reset takes effect, and is     |
|                                    | otherwise abandoned without ``apb_pready``. An abandoned write |
|                                    | may or may not take effect.                                    |
+------------------------------------+----------------------------------------------------------------+
| An APB write to ``ERR_STATUS`` or  | The write acts first and the error then updates the registers. |
| ``ERR_COUNT`` in the cycle of a    | A clear of ``ERR_STATUS[0]`` leaves the new error recorded,    |
| new address error.                 | and a write to ``ERR_COUNT`` leaves the number of new errors   |
|                                    | in it.                                                         |
+------------------------------------+----------------------------------------------------------------+
| Two or more address errors in one  | Each unit concerned pulses its ``iss_fault`` bit in that       |
| cycle.                             | cycle. The error of the oldest of those units is recorded if   |
|                                    | ``ERR_STATUS[0]`` was clear, ``ERR_STATUS[1]`` is set, and     |
|                                    | ``ERR_COUNT`` adds the number of errors.                       |
+------------------------------------+----------------------------------------------------------------+


17 Revisions
============

The releases of the block are listed below with what each changes at the
ports and registers.

=======  ======================================================================
Release  Change
=======  ======================================================================
1.0      First release. When several units end with an address error in one
         cycle, the error record takes the lowest-numbered of them.
1.1      The error record takes the oldest of those units in acceptance order
         (section 12.3). ``ERR_STATUS``, ``ERR_COUNT`` and every other port
         and register behave as in release 1.0. ``ID`` reads the same in both
         releases, so the release cannot be read at the registers.
1.2      The 900 MHz grade of release 1.1, with the same ports and registers.
1.3      A fill-port command that waits for L0 entries of its set and way, and
         a store short of L0 room, hold the probes that read a bank column
         (sections 11.4 and 16). In releases 1.0 to 1.2 a stream of loads of
         one bank column, one accepted a cycle, keeps such a command or store
         waiting for as long as the loads come.
1.4      While a store waits in cycle 2 for another's grant and L0 holds four
         or more entries, stores of the oldest entry's bank column are held
         for a cycle (section 16). A stream of narrow stores runs at 931 to
         959 operations per 1000 cycles with seven and eight units, where
         release 1.3 gives 621 to 718. Releases 1.0 to 1.2 share release
         1.3's drain exclusion.
=======  ======================================================================

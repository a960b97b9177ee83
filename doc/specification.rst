.. ----------------------------------------------------------------------
.. specification.rst  Haast-LSU block specification and floorplan
.. ----------------------------------------------------------------------

=======================
Haast-LSU specification
=======================

1 Design
========

Haast-LSU is the load/store cluster and 32 KB L1 data array of one
application core. It is one flat block, ``haast_lsu``, built on ASAP7 with the
approved cell list and clocked at 850 MHz (1.176 ns) at the SS corner. Miss
handling, replacement and coherence are outside the block. The ports,
protocols, registers and every rule seen at the pins are given in the
Haast-LSU interface specification, and this document describes how the block
meets them.

Decoded operations from issue enter ``NUM_UNITS`` load/store units. Each unit
reads its operands over the shared read ports, computes its EA in its own
64-bit adder and then competes for one of two load pipes. Each pipe looks up
its own copy of the tags while the four ways of the doubleword are read from
the banks. Stores merge into an eight-entry L0 buffer, which forwards to
loads and drains into the banks. Loads return through an align stage to
write port 0.

The main figures of the block are listed below.

=========================  ================================================
Item                       Figure
=========================  ================================================
Load/store units           ``NUM_UNITS`` = 6, legal from 4 to 8
Cache                      32 KB, 4 ways, 128 sets, 64-byte lines
Data banks                 16 ``fakeram_256x64``
Tag macros                 4 ``fakeram7_128x64``, two for each pipe
L0 store buffer            8 doubleword entries
Outstanding lines          8
Clocks                     ``clk`` 1.176 ns, ``pclk`` 10 ns
Placed cells               about 50,000 plus 20 macros
=========================  ================================================


2 Pipeline
==========

2.1 Cycles
----------

A load hit without contention passes through the cycles below. The cycle
numbers are those of the interface specification, section 9.

======  =======================================================================
Cycle   Work
======  =======================================================================
-1      Issue handshake. The operation enters the unit named by ``iss_unit``
        and the read-port presenters load its requests if they are free.
0       Read requests on the pins, go and data at 470 ps. Operands are
        captured at the edge.
1       EA adder, split detection, address error check and overlap compares
        against the other units. Each unit's bank column and the column
        conflicts between units are registered for cycle 2.
2       Memory request, ordering matrix, arbiter and grant in one cycle. The
        one-hot grants cross the die to a multiplexer at each bank column,
        which selects among bank addresses that every unit's EA register
        drives along the spine. Each pipe compares its granted doubleword
        with the L0 entries. The SRAM inputs and the L0 match vectors are
        captured at the edge.
3       SRAM and tag read, tag compare, way select and L0 data select. The
        read data is registered at the edge.
4       Align, reverse and extend for a load, or merge into L0 for a store.
        The write-port registers load at the edge and the unit frees.
======  =======================================================================

A unit leaves cycle 0 when it has all the operands it needs. A unit granted in
cycle 2 goes on through cycles 3 and 4 without waiting, so a load hit is
always done in cycle 4. An access that misses leaves cycles 2 to 4 and asks
for cycle 2 again once its line is filled. The cycle-2 loop from request
through the ordering matrix and arbiter to the grant cannot be pipelined
without a seventh stage.

The address error check of cycle 1 is registered, and the unit acts on it in
cycle 2. Its memory request is masked there, and it frees at the end of that
cycle with its ``iss_fault`` pulse in cycle 3. Acting in cycle 1 put the EA
adder, the 20-bit error reduction and the issue choice in series, which was
the worst setup path of run R6 (-33.4 ps at SS).

2.2 Throughput
--------------

A unit is named in cycle -1 and frees at the end of cycle 4, so it serves one
operation every six cycles and N units sustain N/6 operations a cycle. Issue
takes one operation a cycle, which caps the rate at one. The figures in
operations per 1000 cycles are given below, with the rate that a seventh
pipeline stage would leave.

=========  ===========  =====================
Units      Six stages   With a seventh stage
=========  ===========  =====================
4          667          571
5          833          714
6          1000         857
7          1000         1000
8          1000         1000
=========  ===========  =====================

The specification's throughput goal of 1000 therefore needs six units or
more. The unit count sets most of the block's size, and trial synthesis
chooses it within that range. If trial synthesis points below six units, the
figures go to the closing note and the goal stands until the limits change.

Stores reach full rate only while the L0 drain retires one entry a cycle. A
store of a whole aligned doubleword reads only the tags and leaves every bank
column to the drain, so a stream of such stores sustains one operation a
cycle. A narrower store reads the four banks of its column in cycle 2, and
the drain skips entries in a column that is being read (section 7). One
narrow store a cycle therefore holds full rate only when the drain always
finds one of its three oldest entries in a column that no probe reads. The
store-only phase of the sustained workload keeps every narrow store off the
bank columns of the three stores before it to meet this condition. A random
stream of narrow stores falls below one operation a cycle. Stores that wait
in cycle 2 also keep their columns from the drain, and from release 1.4 on
they are held from the oldest entry's column while L0 is half full (section
6), so that the drain keeps pace with seven and eight units.

The bench's narrow-store stream (``store_rate``) offers 3000 immediate
stores of 1, 2 or 4 bytes, one a cycle, to random bank columns of 48 valid
lines, each off the doublewords of the twelve stores before it. Its rates
in operations per 1000 cycles, for seeds 1 and 2, are listed below. The
bench requires at least 900, or 97.5 % of the N/6 rate with fewer than six
units.

=========  ===========  ===========
Units      Release 1.4  Release 1.3
=========  ===========  ===========
5          832, 833     832, 833
6          968, 966     952, 934
7          943, 931     718, 716
8          956, 959     624, 621
=========  ===========  ===========

The bench also runs the stream over three of the four columns, once for
each column left out, because only such a stream shows the hold of a
single column. With release 1.4 these run at 898 to 936 with six units,
835 to 877 with seven and 811 to 863 with eight (seeds 1 to 4), and
release 1.3 gives 763 to 821 with six. The bench requires 888 with six
units or fewer (97.5 % of the N/6 rate at most) and 790 with seven or
eight.


3 Units
=======

The RTL is split into the modules below, one module to a file in ``rtl/``.
Shared types and constants are in ``lsu_pkg``.

====================  ============================================================
Module                Content
====================  ============================================================
``haast_lsu``         Top level, reset synchronizer of the core domain.
``lsu_issue``         Issue handshake, free-unit choice, age order, read-port
                      presenters.
``lsu_unit``          Operation register, operand captures, EA adder, split
                      detection, request/go state, cancel. One for each unit.
``lsu_order``         Ordering matrix and overlap comparators.
``lsu_port_arb``      Pipe, store and write-port arbiters with single-cycle grant.
``lsu_l0``            Eight doubleword entries, merge, forwarding lookup, drain.
``lsu_pipe``          Tag lookup on its pair of tag macros, hit and way, miss request.
                      One for each pipe.
``lsu_xbar``          Bank crossbar for the two pipes, the drain, fill and evict.
``lsu_align``         Return path, split merge, alignment, byte reversal,
                      extension.
``lsu_fill``          Fill and evict commands, tag read-modify-write, dirty bits,
                      tag clear after reset, outstanding-line table.
``lsu_apb``           APB slave, clock-domain handshake, configuration and error
                      registers.
``lsu_sram_data``     Wrapper of ``fakeram_256x64``.
``lsu_sram_tag``      Wrapper of ``fakeram7_128x64``.
``lsu_clock_gate``    Wrapper of ``ICGx1_ASAP7_75t_L``.
``lsu_sync``          Two-stage synchronizer, each bit on its own.
====================  ============================================================


4 Memories
==========

4.1 Data banks
--------------

The 16 data banks are ``fakeram_256x64`` macros behind ``lsu_sram_data``.
A doubleword at physical address PA in way w is kept in

.. code-block:: text

   column = PA[4:3]
   bank   = {w[1:0], column[1:0]}          instance u_bank_w<w>_c<column>
   row    = {set[6:0], PA[5]}              set = PA[12:6]

A probe reads the four ways of its doubleword from the four banks of one
column in one cycle. A fill beat writes, and an evict beat reads, the four
banks of one way at row {set, beat}. The drain writes one bank. The banks
have no write mask, so every write is a whole doubleword.

4.2 Tags and dirty bits
-----------------------

Each pipe p has its own copy of the tags in two ``fakeram7_128x64`` macros
behind ``lsu_sram_tag``, named ``u_tag_p<p>_h0`` and ``u_tag_p<p>_h1``. The
word address is the set. Half 0 holds way 0 in bits 31:0 and way 1 in bits
63:32, and half 1 holds ways 2 and 3 in the same way. Each 32-bit field is
{valid, tag[30:0]}. Both copies are always written together, by a
read-modify-write of the two-way word that holds both pipes off for two
cycles.

The read-modify-write reads pipe 0's copy. Its field controls and a one-hot
way select are registered from the held command, so the write data of each
field is one AND-OR level after the SRAM output. During the tag clear the
controls are all low and the write data is 0. The same way select picks the
evict beat from the banks.

The dirty bits (128 sets by 4 ways) are flip-flops. A merge sets its bit one
cycle late, from registers, and a FILL beat 0 or an EVICT reads and clears
the bit of its way in its tag write cycle. A command cannot read the bit of
a merge before it is set, because the fill guard (section 9.2) holds the
command while the store is in cycle 4 and while its L0 entry is valid, which
puts the tag write no earlier than the fourth cycle after the merge. The
dirty bits have no reset and are cleared by the tag clear (section 10.1).

Within the 128-cycle sweep the cycle in which a given dirty bit is cleared
makes no difference. No operation is accepted and ``fill_ready`` is low
until the sweep ends, and the merge marks are reset, so during the sweep no
bit is set and none is read. Every bit is therefore 0 when the sweep ends,
whichever sweep step clears it, and the sweep compare is idle afterwards. A
change of the step that clears one bit, such as the surviving mutant of
``lsu_fill`` that clears set 90, way 1 at step 94, gives the same state as
the design at the end of the sweep and in every later cycle, so no test at
the ports can tell them apart.

4.3 Wrappers
------------

Each macro and special cell is reached through a wrapper, listed below with
the instance name inside it.

====================  ==========================  ==============================
Wrapper               Contains                    Instance or register
====================  ==========================  ==============================
``lsu_sram_data``     ``fakeram_256x64``          ``u_macro``
``lsu_sram_tag``      ``fakeram7_128x64``         ``u_macro``
``lsu_clock_gate``    ``ICGx1_ASAP7_75t_L``       ``u_icg``
``lsu_sync``          two flip-flops a bit        ``stage1``, ``stage2``
====================  ==========================  ==============================

The SRAM wrappers force the chip enable low while ``scan_en`` is high. Read
data appears in the cycle after an enabled read and holds while the chip
enable is low, and a write reads out the old word. The simulation models in
``rtl/models`` behave in this way and are not synthesized.


5 Ordering
==========

The ordering matrix keeps two overlapping accesses in program order unless
both are loads. It holds the state below for each unit or pair of units.

==================  ==========================================================
State               Meaning
==================  ==========================================================
``age[u][v]``       v holds an older operation than u.
``has_ea[v]``       v has passed cycle 1.
``pending[v]``      v is busy and its access is not done. A load is done when
                    its read returns data in cycle 3, a store when its L0
                    merge in cycle 4 is done. A unit with an address error
                    is pending in its cycle 2, where it makes no memory
                    request, and a free unit is never pending. A cancelled
                    unit stops being pending at the edge that frees it,
                    which keeps the cancel input out of the cycle-2 loop.
``overlap[u][v]``   The doubleword ranges of u and v intersect, counting both
                    halves of a split and comparing EA bits 43:3 alone. The
                    bit is symmetric and registered.
==================  ==========================================================

The memory request of unit u is blocked in a cycle when

.. code-block:: text

   some v:  age[u][v] & pending[v] & !(load[u] & load[v])
            & (!has_ea[v] | overlap[u][v])

The overlap bits are written whenever u or v is in cycle 1. A unit in cycle 1
compares its new range with the EA register of each other unit, or with the
other unit's adder output when both are in cycle 1 in the same cycle. A
unit's row and column are rewritten when it accepts an operation, and a freed
unit is never pending, so nothing carries over from one operation to the
next.


6 Memory request arbiter
========================

In cycle 2 the eligible units compete oldest first, and every grant is given
in the cycle of its request. In one cycle the arbiter grants at most:

- one load, which then owns write port 0 in its cycle 4,
- one store, which has reserved its L0 space,
- one update form, which then owns write port 1 in its cycle 4,
- one half-access on each pipe. A load that is not split uses pipe 0, a
  store that is not split uses pipe 1, and a split uses both, with its low
  half on pipe 0.

With at most one load and one store a cycle, the fixed choice of pipe never
refuses a grant that a free choice would give. A probe reads the four banks
of its column unless it is a store of a whole aligned doubleword (size 8 with
EA[2:0] = 0), which reads only the tags. Two probes granted in one cycle may
not read the same column.

Two units conflict when they need the same pipe, read the same column or are
both update forms. The conflict bits are registered in cycle 1 beside the
overlap bits. A unit is granted when it is eligible and no older eligible
unit conflicts with it, whether or not that older unit is granted itself.
Waiting for the older unit's grant would put the age order into the grant
loop. The cost is a lost cycle in rare three-way contention, when a unit
yields to an older unit that has lost to a third. A unit cancelled in cycle 2
can still be granted in that cycle, because the cancel input stays out of the
grant loop. The unit frees at the edge, but its probe is still made in the
next cycle and a miss on it still enters the outstanding-line table. The
same holds for a probe whose unit is cancelled in its cycle 3 (section 9.1).

A unit is not eligible, or is held, in the cases below. Every hold comes
from a register, so the grant loop sees only the ordering matrix and the
conflict bits.

- Both pipes are held in the tag read cycle and the tag write cycle of every
  tag read-modify-write, and during the tag clear. A probe granted in cycle t
  reads the tags and banks at the edge that ends t, so a probe granted just
  before an update reads the old tags.
- No bank-reading probe is granted in a cycle in which a fill beat writes or
  an evict beat reads the banks.
- No bank-reading probe is granted in a cycle that follows a cycle in which
  a fill-port command waited for an L0 entry of its set and way (section
  9.2).
- No bank-reading probe is granted in a cycle that follows a cycle in which
  a store that the ordering matrix did not block found too little L0 space
  while L0 held entries and none drained.
- No store that reads the bank column of the oldest L0 entry is granted in
  a cycle that follows a cycle in which an eligible store lost the grant
  while L0 held four entries or more. The column is that of the entry that
  is oldest in the held cycle.
- No store probe is granted for a set from the acceptance of a fill-port
  command for that set until the command's last tag write. Holding stores
  only while the command waits is not enough, because a store that reads
  only the tags could then be granted during an EVICT and merge after the
  line has left (section 16.4, case 4).
- A store is eligible only when enough L0 entries will be free for its
  halves. The count is registered at every edge. It is the number of entries
  free after that edge, with the entry drained in that cycle, less the halves
  of the store granted in that cycle and of the store in cycle 3, whatever
  they match. A store in cycle 3 keeps its count even when it misses, and a
  cancelled merge is counted as made. Both cases delay a store by a cycle at
  most.

With one load a cycle, write port 0 has at most one result a cycle, and with
the L0 space reserved at the grant, a store never waits in cycle 4.


7 L0 store buffer
=================

The L0 buffer has eight entries. Each entry holds a valid bit, the
doubleword address PA[43:3], the way, 64 bits of data, its age order
against the other entries and its rank, which is the number of older valid
entries.

Each pipe compares the doubleword it grants in cycle 2 with the valid
entries and registers the match vector at the end of the cycle. A store
probe in cycle 3 returns the old doubleword, from the matched L0 entry or
else from the hit way's bank. In cycle 4 the store's bytes are merged into
it, and the result is written to the matched entry or to a new one. A store
of a whole aligned doubleword skips the old data. Both halves of a split
store merge in the same cycle. The merge sets the dirty bit of the line's
set and way (section 4.2). Stores to one doubleword are serialized by the
ordering matrix, so a doubleword never has two entries.

The drain writes at most one entry a cycle, whole, into bank {way, PA[4:3]}
at row {set, PA[5]}. It takes the oldest of the three oldest valid entries
that is not excluded in that cycle. An entry is excluded when:

- a unit that is eligible in cycle 2 reads its column, granted or not,
- a fill beat writes or an evict beat reads the banks of its way,
- a store in cycle 3 or 4 has matched it.

The entries of rank 0, 1 and 2, with their banks, rows, data and columns,
are decoded from registers early in the cycle. The columns of the eligible
units arrive late and only choose among these three candidates, so the drain
choice runs beside the arbiter rather than after the grants. The ranks are
kept in registers because counting them from the age order would take most
of a cycle. The exclusion of stores in cycles 3 and 4 uses only the
registered match vectors. The entry frees at the edge of its bank write.

Because an eligible unit excludes its column whether or not it is granted,
loads of one column can keep an entry in L0 for as long as they come. A
fill-port command waiting for an L0 entry of its set and way, and a store
short of L0 space, therefore hold the bank-reading probes as given in
section 6. In a held cycle no eligible unit reads a column, so the drain
takes the oldest of its three oldest entries that no store in cycle 3 or 4
has matched and no beat uses.

Stores that wait in cycle 2 exclude their columns in the same way, though
only one of them is granted, and with seven or eight units they kept the
drain below one entry a cycle. While an eligible store loses the grant and
L0 holds four entries or more, the column of the entry that will be oldest
in the next cycle is registered, and stores of that column are held in
that cycle, so the entry drains unless a beat or a matched store excludes
it. Loads are not held, so a stream of loads meets the bounds of release
1.3.

An entry that drains at the edge that registers a match is dropped from the
match vector. Only a store of a whole aligned doubleword can meet this,
because every other probe reads the column of its entry and keeps it from
the drain. Such a store then takes a new entry, which is correct because it
needs no old data.

A load forwards from L0 when an entry holds its doubleword, and the entry's
data then replaces the bank data in cycle 3. The lookup in cycle 2 is
correct for the reasons below.

- A store stays pending through its cycle 4 (section 5), so no younger load
  or store to its doubleword is granted before its entry has been written
  (section 16.4, case 11).
- An entry matched by a load cannot drain at the edge of the match, because
  the load reads its column. An entry that drains later keeps its data in
  the entry until the load has used it in cycle 3.
- The drain never writes a bank in the cycle in which a probe reads it, so
  an entry that the lookup does not find was written to the bank before the
  probe read it.


8 Split accesses
================

An access whose bytes cross a doubleword boundary is split into doublewords D
and D + 1, which may lie in different lines or sets. Both halves are granted
in the same cycle, the low half on pipe 0 and the high half on pipe 1, and
the align stage joins them. Their columns differ, so they never conflict
with each other. A split store reserves two L0 entries and merges both halves
in the same cycle.

If either half misses, the whole access leaves cycles 2 to 4 and later
probes both halves again. A split that misses on both halves sends a miss
request for its low line only and waits for that line. When it then misses
on the high half alone, it requests the high line and waits again. A split
with a missing half is treated as not probed, so it targets no set and way
for the fill-port guard.


9 Miss, fill and evict
======================

9.1 Probe outcome
-----------------

In cycle 3 the valid bit and tag of each way are compared with PA[43:13],
and the hit way selects its data. An access that misses on any half does not
merge or write, stays pending, and then does one of the following:

- If the FILL beat 1 tag update of the line is under way, the access is
  replayed. It asks for cycle 2 again and sends no miss request.
- Otherwise, if the line is outstanding, it waits for the line's tag write.
- Otherwise, if the outstanding-line table is full, it waits until an entry
  frees and then asks for cycle 2 again.
- Otherwise it sends a miss request for the line and waits.

The replay keeps a probe that read the tags before the tag write from
requesting the line a second time or waiting for a write that has passed.
Both pipes are held in the tag read and tag write cycles, so the only probe
that can meet the update has its cycle 3 in the tag read cycle. The RTL finds
the line still in the outstanding-line table, and the tag write in the next
cycle releases the probe. It returns to cycle 2 in the cycle in which a
replay would have returned it.

The outstanding-line table has eight entries of line address. An entry is
set when its miss request is queued for the port, and cleared by the FILL
beat 1 tag write of that line. One line enters the table a cycle. When both
pipes need a new entry in the same cycle, the probe on pipe 1 is replayed. A
wait ends when the line's tag has been written in both copies, and the
access then asks for cycle 2 again with all its halves.

Inside a unit the next state is computed without the cancel input, which is
applied last and so reaches only the state and flag registers. The miss
outcome of a probe does not see the cancel either. A probe whose unit is
cancelled in its cycle 2 or 3 therefore still enters the outstanding-line
table on a miss and can send a miss request, although the unit frees at the
edge.

9.2 Fill-port commands
----------------------

A command accepted on the fill port is kept in a one-entry holding register.
It waits until no L0 entry targets its set and way and no store in cycle 3 or
4 targets its set. A store in cycle 3 counts on every set it touches, hit or
not, because its hit is known only at the end of that cycle. A store that
waits for a line counts for nothing, because its line may be the one the
command brings. No store probe of the set is granted after the command has
been accepted, so no entry of its set and way is added after the stores
granted up to its acceptance have merged. While such entries hold the
command, bank-reading probes are held (section 6), so loads cannot keep the
entries from draining and the command always proceeds. The guard is
evaluated on the registers of a cycle, and the tag read follows in the next
cycle.

The guard also rules out a store whose probed way is invalidated between its
probe and its merge, so the block has no path that probes such a store
again. Both protocol models check at every merge that the probed way still
holds the line.

A tag update takes a read cycle and a write cycle with both pipes held. A
FILL beat writes its four banks in the tag write cycle, so no probe sees new
data under an old valid tag. Beat 0 clears the way's valid bit and dirty bit.
Beat 1 writes the tag with valid set, releases the waiting units and clears
the table entry.

An EVICT first invalidates the way and clears its dirty bit in its tag
update, keeping the old tag, valid bit and dirty bit for the beats. It then
reads row {set, 0} of the way's four banks and presents beat 0, and once
beat 0 has been taken it reads row {set, 1} and presents beat 1.
Bank-reading probes are held in each bank read cycle. After the invalidation
no store can hit the way, and the guard has already drained its L0 entries,
so the data read afterwards is final. The EVICT keeps the holding register
until its second beat has been taken, so the way cannot be refilled before
its data has left.


10 Reset
========

10.1 Core domain
----------------

``rst_n`` passes through ``lsu_sync`` (``u_core_reset_sync``), and its
inverted output ``core_reset`` is the synchronous reset of the core domain.
ASAP7 scan flip-flops have no asynchronous reset, so no flip-flop in the block
has one, and the clock must run during reset. When ``core_reset`` falls,
``lsu_fill`` writes invalid into all four tag macros, one set a cycle for 128
cycles, with both pipes held and ``iss_ready`` and ``fill_ready`` low. The
same sweep clears the four dirty bits of each set. The dirty bits have no
reset of their own, which keeps the reset off 512 flip-flops, and no command
can be accepted before the sweep ends.

10.2 APB domain
---------------

``lsu_apb`` synchronizes ``presetn`` itself (``u_apb_reset_sync``) and passes
``core_reset`` into the ``pclk`` domain through ``u_core_state_sync``. The
APB side starts a transfer when ``apb_psel`` is high and it is idle. If its
copy of the core reset shows reset, it answers in the next cycle with
``apb_pslverr`` and the request never reaches the core side. Otherwise it
raises its request level.

The core side performs the access in the ``clk`` cycle in which its
synchronized copy of the request rises. Its acknowledge is that copy one cycle
later and does not depend on the core reset. A request caught by a core reset
is therefore answered once, with ``apb_pslverr`` and no effect, and is not
performed again after the reset ends.

An APB reset clears only the APB side. Its request level falls, and the
acknowledge follows it down without help. For seven ``pclk`` cycles after its
reset the APB side starts no transfer, so that the acknowledge of an
abandoned request has left its synchronizer even when ``clk`` runs as slowly
as ``pclk``.


11 Scan and clock gating
========================

Every flip-flop is a scan flip-flop on a chain of its own clock domain. The
flow replaces each flip-flop with an ASAP7 SDFH cell, which has a QN output
only, and stitches eight chains in ``clk`` and one in ``pclk`` by location.
Once the clock tree is built the chains are ordered again, so that the
flip-flops of one clock leaf follow each other and a chain changes leaf as
few times as it can. On the first tree this cut the scan inputs that fail
hold at FF from 952 to 74. A chain never ends on the first stage of a
synchronizer. The RTL declares the
scan ports only, ties ``scan_out`` low and uses ``scan_en`` only on the clock
gates' test enable and to force the SRAM chip enables low.

Clock gates are ``lsu_clock_gate`` instances with ``scan_en`` on the SE pin.
They gate the wide registers that load only on an enable, which are listed
below. The flip-flops behind a gate are plain D flip-flops with no enable
multiplexer. The tree clocks a gate 90 to 160 ps ahead of the registers
behind it, so an enable must settle that much earlier than a register's
data. For this reason the immediate and the fill beat load in every cycle
in which their registers are free, rather than on ``iss_valid`` and
``fill_valid``, which arrive late from the pins.

=============================  ======================  ==================================
Registers                      Gate                    Enable
=============================  ======================  ==================================
Base register of each unit     ``u_operand_a_gate``    ``rp0_go`` for the unit, or unit
                                                       in cycle 1 (it then takes the EA)
Index or immediate             ``u_operand_b_gate``    Unit idle (it then takes the
                                                       immediate), ``rp1_go``, or unit in
                                                       cycle 1 (it then takes zero)
Store data                     ``u_store_data_gate``   ``rp2_go`` for the unit
Second doubleword, split,      ``u_address_gate``      Unit in cycle 1
columns and pipes
L0 entry address, way, data    ``u_entry_gate``        Merge into the entry, not cancelled
Outstanding-line address       ``u_line_gate``         Entry allocated
Fill beat data                 ``u_fill_data_gate``    ``fill_ready`` high
Evict beat data                ``u_evict_data_gate``   Evict beat captured, or reset
Write port 0 payload           ``u_wp0_gate``          Load write, not cancelled, or reset
Write port 1 payload           ``u_wp1_gate``          Update write, not cancelled, or
                                                       reset
=============================  ======================  ==================================

The write-port and evict payloads must read 0 during reset, so the reset
enters their gate enables and their data inputs. The cancel of a unit in cycle
4 reaches only the L0 entry gates, the write-port gates and the valid
flip-flops.


12 Approved cells
=================

A script in the repository derives the approved cell list from the installed
Liberty at build time. It removes every logic cell below unit drive (names
with ``xp``), every AOI, OAI, AO and OA gate with a series stack of three or
more (AOI211, AOI31, AOI221 and the like), and the standalone latches (DHL,
DLL). Clock gates, fill, decap, tap and tie cells stay. Synthesis, placement,
timing repair, clock tree synthesis and hold fixing all draw only from this
list, so adders, comparators and multiplexers grow and hold fixing has fewer
cells to choose from.

LVT is the main flavour and RVT may be used. SLVT is limited to 35% of the
cells. A compliance report gives the count of instances outside the list,
which must be zero, and the mix of threshold flavours.


13 Floorplan
============

13.1 Core size
--------------

The flow sizes the core from the synthesized standard-cell area. Utilization
counts macros and cells over the core area, and the core is 1.6 times as wide
as it is tall:

.. code-block:: text

   A_macro = 16 x 702.2 + 4 x 361.2             = 12,680 um2
   A_core  = (A_macro + A_cells) / 0.53
   height  = sqrt(A_core / 1.6)
   width   = 1.6 x height

The first estimate of 50,000 cells gives the figures below.

===================================  ======  ================  ==========
Item                                 Count   Size              Area
===================================  ======  ================  ==========
Data bank ``fakeram_256x64``         16      16.72 x 42.00 um  11,235 um2
Tag macro ``fakeram7_128x64``        4       16.72 x 21.60 um   1,445 um2
Standard cells (estimate)            50,000                     6,500 um2
Core at 53% utilization                      241 x 150 um      36,200 um2
===================================  ======  ================  ==========

The macros take 35% of the core. Taps, clock tree and repair buffers added
after synthesis raise the utilization above its starting 53%.

The outline was fixed at RTL freeze from the frozen netlist's 6,124.5 um2 of
standard cells, and the flow now sets it as numbers, so that an RTL change
made for timing closure moves no pin or macro. The core height solves the
equation above with a 2.16 um margin on every side for the pins on M4 and M5,
rounded up to whole 0.27 um rows, and the width follows from the 1.6:1
outline in whole 0.054 um sites. The outline below must stay within the
specification's limit of 37,300 um2.

=============================  ==================  ==========
Item                           Size                Area
=============================  ==================  ==========
Core                           239.760 x 148.230   35,540 um2
Die (core and 2.16 um margin)  244.080 x 152.550   37,234 um2
=============================  ==================  ==========

13.2 Arrangement
----------------

Data flows from west to east. The units, issue and read-port registers stand
in a column at the west edge, with the ordering matrix, arbiters, L0 and the
four tag macros east of them. The 16 banks fill the centre and east in two
rows of eight. Each row holds four facing pairs, the west macro of a pair in
MY and the east macro in R0, so that each pin edge faces a shared channel.
The four ways of one doubleword column share one pair in each row, which
keeps a load's way select local. The crossbar spine runs east to west between
the rows. The align stage and the write-port registers stand at the east
edge. Fill, evict and miss registers stand above the north row and feed each
column from the north. Macros keep R0 or MY, so their M4 pins stay on a
vertical edge. The two tag macros of a pipe stand 2.16 um apart, because
the lowest pin of a ``fakeram7_128x64`` lies 48 nm above its lower edge,
which is within M4 spacing of an abutted macro below it. The outer half of
each pipe stands out of its bank row by that gap.

A row of eight banks is 133.8 um wide, which leaves about 107 um of the
width for the west column, the tag macros and the pin channels. The two rows
are 84 um tall, which leaves 66 um of the height for the spine and the
registers above and below them.

13.3 Pins
---------

The pins of each side are counted below for six units. The north edge is the
densest, at one pin each 0.38 um, which is about one in eight M5 tracks.

======  ======================================  ====  =======  ===========
Side    Ports                                   Pins  Edge     Pitch
======  ======================================  ====  =======  ===========
West    issue, read ports, cancel               274   150 um   0.55 um
East    write ports                             146   150 um   1.03 um
North   fill, evict, miss                       641   241 um   0.38 um
South   APB, clocks, resets, scan               104   241 um   2.32 um
======  ======================================  ====  =======  ===========

13.4 Layers
-----------

Signals route on M1 to M7. The power grid uses M8 and M9 (section 15).


13.5 Release figures
--------------------

The floorplan figures of the release run, R8 (``make signoff`` from a clean
checkout of commit 3672360), are given below.

=================================  ==========================================
Item                               R8
=================================  ==========================================
Die                                244.080 x 152.550 um, 37,234 um2
Utilization, start and routed      52.8 % and 58 % (20,611 um2 with macros)
Logic cells placed                 60,328 (50,101 synthesized)
Vt mix of logic cells              LVT 84.5 %, RVT 11.2 %, SLVT 4.3 %
Router markers, last pass          0, reached in pass 6
=================================  ==========================================


14 Clocking and timing budgets
==============================

14.1 Clocks and corners
-----------------------

The block is timed in two modes, ``func`` and ``shift``, with the clocks and
corners below.

=====================  ==========================================================
Item                   Value
=====================  ==========================================================
``clk``                1.176 ns in ``func``, 10 ns in ``shift``
``pclk``               10 ns, asynchronous to ``clk``
Uncertainty            35 ps for setup, 8 ps for hold
Setup corner           SS, 0.63 V, 100 C
Hold corners           SS and FF
On-chip variation      5%, early and late
SRAM timing            typical-only Liberty with a 10% derate
=====================  ==========================================================

The SRAM clock pins hang on the same tree as the registers: each SRAM has
a clock buffer of its own beside its clock pin, at the leaf level of the
register tree and fed from the net that drives the nearest leaf buffer.
Every figure
that rests on the SRAM Liberty is an estimate, because that Liberty has only
a typical view.

14.2 Port windows
-----------------

The port budgets of the interface specification, section 2.2, leave the
windows below inside the block. An output window is the period less the
output budget and holds the clock insertion delay, the register's
clock-to-output delay and the wire to the pin. An input window is the period
less the input budget and the setup uncertainty.

=========================  ==========  ==========  ==================================
Ports                      Budget      Window      Register
=========================  ==========  ==========  ==================================
West outputs               850 ps      326 ps      issue and presenter registers at
                                                   the west edge
West inputs                470 ps      671 ps      operand captures in every unit
East outputs               530 ps      646 ps      write-port registers at the east
                                                   edge
North outputs              640 ps      536 ps      evict and miss registers above the
                                                   north row
North inputs               640 ps      501 ps      fill command holding register
APB                        4 ns        6 ns        APB registers near the south edge
=========================  ==========  ==========  ==================================

The 326 ps read-port request window allows no logic after the presenter
registers, which therefore stand next to their pins. The read data fans out
from the west edge to the operand captures of all units within 671 ps. The
cancel input gates the L0 merge and the write-port valid of its own cycle,
so it must cross the die from the west pins to the east write-port registers
within the same 671 ps. It reaches only clock gate enables and valid
flip-flops there (section 11).

14.3 Cycle 2
------------

Cycle 2 is the tightest path of the block. It runs from the memory request
through the ordering matrix and arbiter to the grant, and then about 190 um
east to the address multiplexer of the far bank column and into the SRAM
inputs. Its budget at SS is set out below.

==================================================================  ==========
Item                                                                Time
==================================================================  ==========
Clock period                                                        1,176 ps
Setup uncertainty                                                   -35 ps
SRAM input setup, 50 ps with the 10% derate                         -55 ps
Left for the path                                                   1,086 ps
Request to grant, grant wire and column multiplexer (estimate)      925 ps
Spare for SRAM clock skew and hold buffers on the bank inputs       161 ps
==================================================================  ==========

The path estimate comes from the Haast-LSU design review, section 1, and was
made before placement. Placed timing at SS replaces it.

14.4 Cycle 3 and reserves
-------------------------

In cycle 3 the SRAM clock-to-output delay of 218 ps becomes 240 ps with the
derate. With the setup uncertainty, that leaves 901 ps for the tag compare,
way select, L0 data select and the setup of the read-data register. If cycle
2 still fails after placement, the bank clocks may be delayed within this
spare time of cycle 3. The last fallback is a seventh stage with
``NUM_UNITS`` = 7, which keeps the rate at one operation a cycle
(section 2.2).


14.5 Release figures
--------------------

The timing figures of run R8 are given below. They are sign-off's, with
extracted parasitics, except the latency, which the views' read-back
reports.

=================================  ==========================================
Item                               R8
=================================  ==========================================
Setup at SS, worst                 +6.4 ps, into bank ``w2_c1``'s write data
Hold at FF, worst                  +10.1 ps, into bank ``w1_c3``'s write data
Hold at SS, worst                  +26.7 ps
Port-register skew, ``clk``        48.5 ps at SS (58.8 ps allowed)
Clock-pin slew at TT               47.2 ps (60 ps allowed)
``clk`` latency at SS and FF       322 to 492 ps, 187 to 304 ps
``pclk`` latency at SS and FF      81 to 101 ps, 47 to 61 ps
=================================  ==========================================

The global-route stage repairs setup to a 40 ps margin with layer values
fitted to extraction, which run G7 derived from run R7. In R8 the routed
setup slack before the ECO stage was -5.2 ps, so the margin covered all but
5.2 ps of the loss to extraction, and one Vt swap took the rest.


15 Power grid and IR drop
=========================

The power grid is a mesh on M8 and M9, with stacked vias down to the M1 and
M2 rails and to the macros' M4 power pins. M8 straps are 2 um pairs every
6 um and M9 straps 4 um every 10 um. The M9 straps are the block's supply
pins.

The cell rails on M1 and M2 run horizontally, as do the M8 straps, so an M8
strap never crosses a rail and cannot drop a via onto it. Vertical straps on
a layer below M8 are needed to cross both. Pairs of 0.288 um M7 straps every
10.8 um do this, and each crossing of an M7 strap with a rail carries a via
stack from M2 to M7. M7 is the highest vertical layer under the mesh, so a
strap there blocks no signal track of M3 to M6 between the stacks. The
straps are thin and sparse because each stack blocks M3 to M6 over its rail.
At 5.4 um the stacks took about 40 % of the detailed router's time, and at
10.8 um the drop read 2.65 % against 1.43 %. Most of the static drop sits in
the single-cut via stacks from the rails. For the drop check the supply is fed at points on the M9
straps on a 50 um grid, which stand for the chip's bumps. Feeding the whole
length of the straps would hide the drop of the mesh itself.

The static drop limit is 3% of each rail. The drop is judged at SS, 0.63 V
and 100 C, where the fixed macro power draws the most current and leakage
is several times that at TT, so the limit is 18.9 mV on VDD and on VSS. The
block is flat, so the whole limit belongs to its own grid. The macro power
at full rate is listed below.

=======================  =====  ============  =========
Macro                    Count  Power each    Total
=======================  =====  ============  =========
``fakeram_256x64``       16     3.5 mW        56 mW
``fakeram7_128x64``      4      2.5 mW        10 mW
All macros               20                   66 mW
=======================  =====  ============  =========

The 56 mW of the banks falls on their 11,235 um2, about 5 W/mm2. A 50 um
square over the bank rows then draws about 12.5 mW, or 20 mA at 0.63 V, from
its feed point. The M8 and M9 straps over the bank rows are sized for this
current within the 3% limit. The standard-cell power comes from the
sustained workload and adds to the macro power. The sign-off power figure
counts each macro at its own Liberty power plus the fixed power of the
table above, so its macro share is larger than the 66 mW listed here.

In run R8 the static drop at SS was 2.44 % (15.4 mV) on VDD and 2.37 %
(14.9 mV) on VSS, both at the tag macros, and the power on the sustained
workload at SS was 132.6 mW. Both rest on the typical-only SRAM views and
are estimates.


16 Protocol model results
=========================

16.1 Runs
---------

The fill, evict and miss messages are checked with the Murphi model
``model/lsu_messages.m``, and the pipeline of cycles 1 to 4 with
``model/lsu_pipeline.m``. ``make model`` translates each with rumur (Debian
package), compiles the C with ``-O2 -mcx16`` and runs it on four threads
unless ``MODEL_THREADS`` is set. It fails on an error, on a log without
rumur's summary and on a run longer than 300 s. It runs outside CI. Both
models pass with the rules of this specification. Their results with rumur
2025.02.02 from ``make model MODEL_THREADS=2`` are given below. The
pipeline model was run three times and the message model once. The run
times vary with the load of the machine, whose load average was between 6
and 10 during these runs.

+----------------------+------------------------------------+-----------+-------------+--------------+--------------+
| Model                | Size                               | States    | Rules fired | Time         | Result       |
+======================+====================================+===========+=============+==============+==============+
| ``lsu_messages.m``   | 2 units, 1 set, 2 ways, 2 lines of | 574,408   | 3,153,740   | 19 s         | No error,    |
|                      | 2 doublewords, 2 L0 entries        |           |             |              | liveness     |
|                      |                                    |           |             |              | holds        |
+----------------------+------------------------------------+-----------+-------------+--------------+--------------+
| ``lsu_pipeline.m``   | 2 units, 3 doublewords of 2 bytes  | 1,188,699 | 9,623,990   | 168 to 170 s | No error     |
|                      | in 2 lines of 2 sets, 2 L0 entries |           |             |              |              |
+----------------------+------------------------------------+-----------+-------------+--------------+--------------+

The pipeline model gained 4.6% in states when the faulting unit was taken
into cycle 2, which made no measurable difference to its time. The version
before that change took 173 s in the same session against 242 to 266 s in
earlier runs at a similar load, so the margin to the 300 s limit of ``make
model`` depends on the machine more than on the model. A model that passes
the limit is cut down as described below rather than given more time.

Both models were cut to two units to stay within five minutes. With three
units the message model reached about 5.7 million states in 114 s, and its
liveness phase had not finished 160 s later. The pipeline model with three
units passed 6.1 million states at 282 s without finishing.

Both models abstract the data in the same way. Every copy of a byte (memory,
bank, L0 entry, fill or evict beat, a unit's read data) holds only whether it
is the latest committed version, and a commit marks every other copy of that
byte stale. This is exact for the data property, because the block moves and
selects data but never computes on it.

16.2 Message model
------------------

The message model takes one atomic step for each event. The events are
issue, cancel of any busy unit, store grant, tag read and miss outcome (also
for the probe of a cancelled unit), merge, dirty bit set, drain of any entry
that no store targets, miss request, the steps of the holding register (FILL
beat 0 and beat 1 tag writes, EVICT guard, evict beats with valid/ready,
invalidation) and the miss handler. The handler takes requests, evicts a way
of its choice and sends FILL beats 0 and 1 into it, and may also evict any
way while idle. A message that a state does not expect fails an assertion.
The properties are listed below.

+------------+------------------------------------------------------------------------+
| Property   | Check                                                                  |
+============+========================================================================+
| Ownership  | Invariant "no line valid in two ways". The handler asserts that no     |
|            | second request comes for an outstanding line, none for a line being    |
|            | filled and none for a valid line ("miss request for a line that is     |
|            | valid").                                                               |
+------------+------------------------------------------------------------------------+
| Data       | Invariant "committed stores visible" on the visible copy of every      |
|            | doubleword (L0 entry, else valid way, else memory). A load's data and  |
|            | an evict beat of a valid line must be fresh ("load misses a committed  |
|            | store", "evicted data misses a committed store"), and a clean evicted  |
|            | line must equal memory. A merge must find its probed way still valid   |
|            | and its matched entry still present ("matched L0 entry drained before  |
|            | the merge"), and a drain must find its way still holding its line.     |
|            | Invariants "one L0 entry per doubleword" and "L0 entry lies in a valid |
|            | dirty way of its line".                                                |
+------------+------------------------------------------------------------------------+
| Order      | A load or merge completes with no older busy access to its doubleword  |
|            | when either is a store ("access completes ahead of an older access to  |
|            | its doubleword"). Evict beats arrive beat 0 first. FILL beat 1 follows |
|            | beat 0 of that way, and no EVICT comes between the beats of a FILL.    |
+------------+------------------------------------------------------------------------+
| Deadlock   | Liveness "quiescent". From every reachable state, a state with all     |
|            | units free, L0 empty, no line outstanding, the holding register empty  |
|            | and the handler idle can be reached. Stuttering deadlock detection is  |
|            | on.                                                                    |
+------------+------------------------------------------------------------------------+

The message model leaves out or simplifies the points below.

- It has one set, so the per-set guards act on every store.
- It has two ways and two lines, and only whole-doubleword stores, so it has
  no byte merge and no split access.
- Tag updates, probes and handshakes are atomic steps, so it has no timing.
  The fill and miss port handshakes are folded into the handler's steps.
  The late dirty bit is a step of its own, which must come before any entry
  of its way drains, because in the RTL an entry drains one cycle after its
  merge at the earliest.
- A unit cancelled after its grant is free at once, but its probe still
  reads the tags and requests its line on a miss. The unit takes no new
  operation until the probe ends, which in the RTL the time from issue to
  cycle 2 also ensures.
- The outstanding-line table never fills.
- The handler evicts a way before it fills it, and fills only lines that
  were requested.
- It has no address errors, update forms, resets or tag clear.

16.3 Pipeline model
-------------------

The pipeline model takes one rule for each clock cycle, with the inputs of
that cycle as parameters: an operation offered to issue (ten kinds, a
faulting store among them), a fill-port command (FILL beat 0 of a requested
line, FILL beat 1, EVICT of either line, or none), and either a one-cycle
operand stall of one unit in cycle 0 or a cancel of one busy unit. Every
decision reads the registers at the start of the cycle, and an SRAM read at
the closing edge returns the old word. The model contains the ordering
matrix with its same-cycle compare, the arbiter with its holds and the L0
reservation, tag-only probes of whole-doubleword stores, the fill guard and
store hold, the probe outcome with the outstanding-line table and replay, L0
forwarding, merge and drain, dirty bits, FILL and EVICT timing, cancel and
address errors. A unit with an address error passes cycle 1 like any other
and writes its overlap bits there. In cycle 2 it is pending but makes no
request, and it frees at the end of that cycle. The L0 lookup is made in
cycle 2, and an entry that drains at the edge of the match is dropped from
it. A merge sets its dirty bit one cycle later. The probe of a unit
cancelled in cycle 2 or 3 is still made, and its misses still enter the
outstanding-line table. The properties are listed below.

+------------+------------------------------------------------------------------------+
| Property   | Check                                                                  |
+============+========================================================================+
| Data       | Invariant "committed stores visible" on every byte. A load asserts     |
|            | that every byte it reads is fresh ("load misses an older committed     |
|            | store"). Merge and drain are checked as in the message model. Each     |
|            | macro port serves one access a cycle, checked as "tag macro read by a  |
|            | probe during a tag update", "bank read and written in one cycle" and   |
|            | "bank column read by two probes".                                      |
+------------+------------------------------------------------------------------------+
| Order      | At every load return and store merge, no older pending access overlaps |
|            | it ("access completes ahead of an older overlapping access"). The      |
|            | check uses the true addresses, so a wrong overlap bit shows.           |
+------------+------------------------------------------------------------------------+
| Deadlock   | Rule "drains without new work". From every reachable state, with no    |
|            | new operation, no stall, no eviction and every miss answered at once,  |
|            | the block reaches all units free, L0 empty, no line outstanding and    |
|            | the holding register empty within 64 cycles ("block does not drain     |
|            | without new work"). The rule runs on a copy of the state and restores  |
|            | it. Stuttering deadlock detection is on.                               |
+------------+------------------------------------------------------------------------+

The bounded drain check stands in for rumur's liveness phase, which took
80 s at 324,000 states and grew with the size. It is a stronger statement
for one cooperative environment. A failure inside it shows as a trace whose
last step is the rule "drains without new work".

The pipeline model leaves out the points below.

- It has two units, three doublewords of two bytes and an L0 of two entries,
  so the drain's three oldest entries are all of them.
- Each line lives in way 0 of its own set, so replacement between ways and a
  line valid in two ways are left to the message model.
- The only operation with an address error is a byte store whose EA bits
  43:3 match doubleword 0. The order check leaves it out because it changes
  no memory, so the model can hold a younger access behind it in cycle 2
  but does not require that hold.
- It has no update forms and no write port 1. Write port 0 appears only
  through the rule of one load a cycle.
- It has no read-port presenters. An operand delay is a one-cycle stall of
  one unit, and a stall and a cancel never fall in one cycle.
- Evict beats are taken at once, the miss port is always ready and the
  outstanding-line table never fills.
- Of a probe whose unit is cancelled in its grant cycle, only the lines that
  it missed are kept for its outcome in the next cycle.
- It has no reset, tag clear or APB.

16.4 Counterexamples
--------------------

Neither model found a fault in the rules of this specification. Each case
below removes or weakens one rule, makes a model fail and gives a testbench
case that catches an RTL without the rule. The cases use line X at PA 0x140
(set 5) with its last doubleword D = 0x178 (column 3, beat 1), and line Y at
PA 0x180 (set 6) with doublewords E = 0x180 (column 0, beat 0) and F = 0x1A0
(column 0, beat 1). A 2-byte access at 0x17F splits across D and E. The
cases are listed below with the testbench run that covers each.

+------+--------------------------+----------------------------+------------------------------------------------+----------------+
| Case | Rule removed             | Failing check              | Testbench case                                 | Run            |
+======+==========================+============================+================================================+================+
| 1    | Replay of a probe that   | "miss request for a line   | Two loads to missing line X. The second has    | ``fill_evict`` |
|      | meets the beat 1 tag     | that is valid" (message    | its cycle 3 in the tag read cycle of X's FILL  |                |
|      | update of its line (R3)  | model)                     | beat 1. One miss request is made for X, and    |                |
|      |                          |                            | the tag write releases the second load.        |                |
+------+--------------------------+----------------------------+------------------------------------------------+----------------+
| 2    | Fill guard on stores     | "evicted data misses a     | A store to D hits, and an EVICT of X's way is  | ``fill_evict`` |
|      | between probe and merge  | committed store" (both     | accepted while the store is in cycle 3. Evict  |                |
|      | (R1)                     | models)                    | beat 1 carries the store, with ``evict_dirty`` |                |
|      |                          |                            | high.                                          |                |
+------+--------------------------+----------------------------+------------------------------------------------+----------------+
| 3    | Fill guard on L0 entries | "evicted data misses a     | A store to D merges into L0, and an EVICT of   | ``fill_evict`` |
|      | (R1)                     | committed store"           | its set and way follows in the next cycle. The |                |
|      |                          |                            | entry drains first and the beat carries the    |                |
|      |                          |                            | store.                                         |                |
+------+--------------------------+----------------------------+------------------------------------------------+----------------+
| 4    | Store hold until the     | "L0 entry lies in a valid  | An EVICT of X's way is accepted in cycle t,    | ``fill_evict`` |
|      | last tag write, rather   | dirty line" (pipeline      | and a whole-doubleword store to D issued in    |                |
|      | than only while the      | model), "evicted data      | cycle t reaches cycle 2 while the EVICT runs.  |                |
|      | command waits            | misses a committed store"  | The store is not granted before the way is     |                |
|      |                          | (message model)            | invalid, and its data is not lost.             |                |
+------+--------------------------+----------------------------+------------------------------------------------+----------------+
| 5    | Drain exclusion of an    | "matched L0 entry drained  | A byte store to D, then a byte store to        | ``order``      |
|      | entry that a store in    | before the merge"          | another byte of D three cycles later, with L0  |                |
|      | cycle 3 or 4 has matched |                            | otherwise empty and no loads. The second store |                |
|      | (R4)                     |                            | matches the entry while the drain is free.     |                |
|      |                          |                            | Both bytes reach memory.                       |                |
+------+--------------------------+----------------------------+------------------------------------------------+----------------+
| 6    | Drop from the match of   | "matched L0 entry drained  | Two whole-doubleword stores to F three cycles  | ``order``      |
|      | an entry that drains at  | before its read" (pipeline | apart. The second reads no column, so the      |                |
|      | the edge of the lookup   | model)                     | drain could take the entry in its grant cycle. |                |
|      |                          |                            | The RTL then drops the match, and the store    |                |
|      |                          |                            | takes a new entry.                             |                |
+------+--------------------------+----------------------------+------------------------------------------------+----------------+
| 7    | Drain skips the columns  | "load misses an older      | A byte store to D, then a load of D three      | ``order``      |
|      | that probes read         | committed store" (pipeline | cycles later, with L0 otherwise empty. The     |                |
|      |                          | model)                     | load's cycle 2 is the first drain cycle of the |                |
|      |                          |                            | entry. The load returns the stored byte.       |                |
+------+--------------------------+----------------------------+------------------------------------------------+----------------+
| 8    | L0 reservation (S2)      | "merge finds the L0 full"  | Six entries are held in L0 by stores to one    | ``order``      |
|      |                          | (pipeline model)           | column, with loads to that column every cycle  |                |
|      |                          |                            | to keep the drain off. Then a split store at   |                |
|      |                          |                            | 0x17F and a whole-doubleword store to F in the |                |
|      |                          |                            | next cycle. The second store waits in cycle 2. |                |
+------+--------------------------+----------------------------+------------------------------------------------+----------------+
| 9    | Same-cycle overlap       | "access completes ahead of | A whole-doubleword store to F with its         | ``order``      |
|      | compare (S3)             | an older overlapping       | ``rp0_go`` one cycle late, then a load of F    |                |
|      |                          | access" (pipeline model)   | with its go at once, so that both are in cycle |                |
|      |                          |                            | 1 together. The load returns the store's data. |                |
+------+--------------------------+----------------------------+------------------------------------------------+----------------+
| 10   | A load stays pending     | "access completes ahead of | An EVICT of line X, then a split load at 0x17F | ``fill_evict`` |
|      | until the end of its     | an older overlapping       | and a store to 0x180 in the next cycle. The    |                |
|      | cycle 3                  | access" (pipeline model)   | load misses on X and waits, and the store does |                |
|      |                          |                            | not merge before the load returns. The load    |                |
|      |                          |                            | sees the old byte at 0x180.                    |                |
+------+--------------------------+----------------------------+------------------------------------------------+----------------+
| 11   | A store stays pending    | "load misses an older      | A store to 0x180 and a load of 0x180 one cycle | ``order``      |
|      | through its cycle 4,     | committed store" (pipeline | later, so that the load's cycle 2 falls in the |                |
|      | with the lookup in cycle | model)                     | store's cycle 4. The load returns the stored   |                |
|      | 2                        |                            | byte.                                          |                |
+------+--------------------------+----------------------------+------------------------------------------------+----------------+
| 12   | Waiting stores left out  | "block does not drain      | An EVICT of line X, then a byte store to D,    | ``fill_evict`` |
|      | of the fill guard (S4)   | without new work"          | which misses and waits for X. FILL beat 0 of X |                |
|      |                          | (pipeline model)           | proceeds, and the store completes after beat   |                |
|      |                          |                            | 1.                                             |                |
+------+--------------------------+----------------------------+------------------------------------------------+----------------+
| 13   | Dirty bit set at the     | "L0 entry lies in a valid  | A store to D drains, and an EVICT of its way   | ``fill_evict`` |
|      | merge                    | dirty way of its line"     | follows. ``evict_dirty`` is high.              |                |
|      |                          | (message model)            |                                                |                |
+------+--------------------------+----------------------------+------------------------------------------------+----------------+
| 14   | Loads wait for older     | "access completes ahead of | A store to D that misses, then a load of D.    | ``order``      |
|      | stores to their          | an older access to its     | The load waits for the store and returns its   |                |
|      | doubleword               | doubleword" (message       | bytes.                                         |                |
|      |                          | model)                     |                                                |                |
+------+--------------------------+----------------------------+------------------------------------------------+----------------+
| 15   | Pipe hold during a tag   | "block does not drain      | A probe granted in the beat 1 tag write cycle  | ``fill_evict`` |
|      | update, on a tag macro   | without new work"          | reads the old tag, misses and waits for a      |                |
|      | with a second port and   | (pipeline model)           | write that has passed. With single-port tag    |                |
|      | without the replay       |                            | macros the hold is also a port rule ("tag      |                |
|      |                          |                            | macro read by a probe during a tag update"),   |                |
|      |                          |                            | covered with case 1.                           |                |
+------+--------------------------+----------------------------+------------------------------------------------+----------------+
| 16   | The miss handler takes   | liveness "quiescent"       | A handler that offers FILL beat 0 after an     | ``fill_evict`` |
|      | evict beats without      | (message model)            | EVICT and holds ``evict_ready`` low until that |                |
|      | waiting for the fill     |                            | FILL is accepted waits forever, because        |                |
|      | port                     |                            | ``fill_ready`` stays low until the second beat |                |
|      |                          |                            | is taken. This is a duty of the miss handler,  |                |
|      |                          |                            | which the testbench's handler keeps.           |                |
+------+--------------------------+----------------------------+------------------------------------------------+----------------+
| 17   | Dirty bit set before the | "clean line differs from   | A whole-doubleword store to D hits, and an     | ``fill_evict`` |
|      | merged entry can drain   | memory" (message model)    | EVICT of X's way is accepted in the store's    |                |
|      |                          |                            | cycle 3 or, in a second pass, in its cycle 4.  |                |
|      |                          |                            | The store reads no column, so its entry can    |                |
|      |                          |                            | drain in the cycle after the merge. Evict beat |                |
|      |                          |                            | 1 carries the store, with ``evict_dirty``      |                |
|      |                          |                            | high.                                          |                |
+------+--------------------------+----------------------------+------------------------------------------------+----------------+
| 18   | Replay of a probe whose  | "miss request for a line   | Case 1 with the second load cancelled in its   | ``cancel``     |
|      | unit is cancelled        | that is valid" (message    | cycle 3. Exactly one miss request is made for  |                |
|      |                          | model)                     | X.                                             |                |
+------+--------------------------+----------------------------+------------------------------------------------+----------------+

The changes below made neither model fail:

- releasing waiting units at FILL beat 0 instead of the tag write, which
  costs only cycles, because they probe, miss on the line that is still
  outstanding and wait again,
- leaving "whatever they match" out of the L0 reservation, so second review
  case S2 was not reproduced at this size,
- waiting on a tag update in progress instead of replaying (section 16.5),
- a tag macro with a second port when the replay is kept,
- sending no miss request from a probe whose unit is cancelled in cycle 2
  or 3, which both models also passed before they carried the cancelled
  probe.

``make model-cases`` keeps eleven of the removals under ``tests/cases/`` as
patches to a model, each with its expected failure on its first line. It
fails unless every patched model fails with that message. The kept cases are
listed below.

===============================================  ====  ====================================================
Patch                                            Case  Expected failure
===============================================  ====  ====================================================
``lsu_messages-no_replay``                       1     miss request for a line that is valid
``lsu_messages-store_hold_while_waiting``        4     evicted data misses a committed store
``lsu_pipeline-lookup_keeps_drained_match``      6     matched L0 entry drained before its read
``lsu_pipeline-drain_ignores_columns``           7     load misses an older committed store
``lsu_pipeline-no_l0_reservation``               8     merge finds the L0 full
``lsu_pipeline-no_same_cycle_compare``           9     access completes ahead of an older overlapping
                                                       access
``lsu_pipeline-guard_counts_waiting_stores``     12    block does not drain without new work
``lsu_messages-loads_pass_stores``               14    access completes ahead of an older access
``lsu_messages-handler_waits_on_fill_port``      16    liveness property "quiescent" violated
``lsu_messages-dirty_set_after_drain``           17    clean line differs from memory
``lsu_messages-cancelled_probe_skips_replay``    18    miss request for a line that is valid
===============================================  ====  ====================================================

16.5 Rules settled by the models
--------------------------------

The plan left the rules below open or gave two answers for them. The models
settled each one, and it now stands in the section named.

+--------------------------+------------------------------------------------------------+----------------+
| Rule                     | Settled as                                                 | Section        |
+==========================+============================================================+================+
| Miss on a line whose     | The probe is replayed rather than left waiting. Waiting    | 9.1            |
| FILL beat 1 tag update   | also passed an earlier version of the pipeline model       |                |
| is under way             | (1,083,600 states), because the pipe hold keeps every      |                |
|                          | probe from comparing tags in the write cycle.              |                |
+--------------------------+------------------------------------------------------------+----------------+
| Split that misses on     | It waits for its low line and then probes both halves      | 8              |
| both halves              | again.                                                     |                |
+--------------------------+------------------------------------------------------------+----------------+
| Span of the store hold   | From the acceptance of a fill-port command until its last  | 6              |
|                          | tag write, not only while the command waits (case 4).      |                |
+--------------------------+------------------------------------------------------------+----------------+
| Pipe hold                | No grant in the tag read and tag write cycles. A probe     | 6              |
|                          | granted in cycle t reads the tags and banks at the edge    |                |
|                          | that ends t.                                               |                |
+--------------------------+------------------------------------------------------------+----------------+
| Fill guard               | Evaluated on the registers of a cycle, with the tag read   | 9.2            |
|                          | in the next cycle. A store in cycle 3 counts on every set  |                |
|                          | it touches, and a waiting store counts for nothing.        |                |
+--------------------------+------------------------------------------------------------+----------------+
| Store whose probed way   | Cannot occur under the guard. Both models check it at      | 9.2            |
| is invalidated before    | every merge.                                               |                |
| its merge                |                                                            |                |
+--------------------------+------------------------------------------------------------+----------------+
| Cancel                   | A cancelled unit stays pending until the edge that frees   | 5              |
|                          | it.                                                        |                |
+--------------------------+------------------------------------------------------------+----------------+
| ``evict_ready``          | It never depends on ``fill_ready`` (case 16).              | Interface 11.5 |
+--------------------------+------------------------------------------------------------+----------------+
| L0 lookup cycle          | Cycle 2, as in the RTL, and both models carry only this    | 7              |
|                          | cycle. It needs a store to stay pending through its cycle  |                |
|                          | 4, and a store granted in cycle 2 must not keep the match  |                |
|                          | of an entry that drains at the end of that cycle (cases 6  |                |
|                          | and 11).                                                   |                |
+--------------------------+------------------------------------------------------------+----------------+

The interface section named above is that of the Haast-LSU interface
specification.

16.6 Where the RTL differs from the models
------------------------------------------

Both models make the L0 lookup in cycle 2 and drop an entry that drains at
the edge of its match. They set the dirty bit of a merge one cycle late, and
they let a probe whose unit is cancelled in cycle 2 or 3 send its miss
request, as the RTL does. The RTL differs from them in the points below, and
the models have not been run with these differences.

- The arbiter grants a unit only when no older eligible unit conflicts with
  it, granted or not (section 6). It never grants an access that the
  modelled arbiter refuses.
- The drain skips the columns of every eligible unit (section 7), where the
  pipeline model skips those of the granted units. This only withholds
  drains.
- The L0 reservation also counts a store in cycle 3 that misses, a cancelled
  merge and a store granted in its cancel cycle (section 6). It never admits
  a store that the modelled count refuses.
- The L0 match of a store whose unit is cancelled in cycle 2 or 3 keeps its
  entry from the drain in cycles 3 and 4. Both models drop the match with
  the unit, which only allows more drains.
- Loads that are not split use pipe 0 and stores pipe 1 (section 6). With one
  load and one store a cycle this refuses no grant.
- A split that misses on both halves requests only its low line, and
  requests the high line after its next probe (section 8). The pipeline
  model requests both lines at once.
- An EVICT invalidates its way and reads its dirty bit in its tag update,
  before it reads the banks (section 9.2). Both models read the banks and
  the dirty bit first, which in the pipeline model puts the dirty read one
  cycle earlier than in the RTL. In the RTL a load of the line can therefore
  miss, and its miss request can be sent, before the evict beats have been
  taken.
- The replay of section 9.1 works through the outstanding-line table. A
  probe that misses on the line of a held FILL beat 1, requested or not,
  takes an entry already marked as sent, so no miss request goes out, and
  the beat's tag write releases it. A FILL of a line that the block never
  requested can still cross a miss request for that line queued before, or
  at the edge of, the acceptance of its beat 1. Such a request can be
  raised up to the edge of the beat's tag write, and the miss handler must
  answer it with the fill under way (section 11.5 of the interface
  specification). The message model's handler fills only requested lines,
  so neither model covers this case.
- Neither model has the holds of bank-reading probes for a fill-port
  command that waits for an L0 entry and for a store short of L0 space
  (section 6). They only withhold grants.


17 RTL freeze
=============

The RTL is frozen at commit 72d020c. The last changes before the freeze
took the late ``iss_valid`` and ``fill_valid`` inputs off the enables of
the immediate and fill beat registers (section 11), after the first clock
tree had clocked the gates 90 to 160 ps ahead of their registers. Each
later RTL change needs a reason from a report, a review or a failing test,
and is listed with that reason in the README.

18 Release 1.1
==============

18.1 Change
-----------

Release 1.1 changes one rule at the registers. When several units end with
an address error in one cycle, the error record takes the oldest of them in
acceptance order, where release 1.0 took the lowest-numbered (interface
specification, section 12.3). The select in ``haast_lsu`` masks each fault
bit with the fault bits of the units that the age matrix of section 5 marks
as older, in place of the lower-numbered ones. A faulting unit's age row and
column change only when it accepts again, which is at the earliest on the
edge that records the error, so the matrix orders every pair of faulting
units. The change adds loads to the age matrix and no register.

Release 1.0 stays buildable as it was signed off. Its ``rtl/`` and ``tb/``
are locked, and the change is a patch (``eco/rtl.patch``) that the Makefile
applies to a copy, with the bench's change in ``eco/tb.patch``. The
reference model takes the release as an option.

18.2 ECO
--------

Release 1.1 is made from release 1.0's routed database by the script
``eco/apply.tcl``, not by a new implementation. The patched RTL is
synthesized by the same script and cells as release 1.0. The fan-in cones of
the 69 error record registers (``eco/registers.txt``) are copied from that
netlist into the database, with register, port and macro names as the links,
and the gates of the old cones that are left without loads are removed. The
new cells are placed at the mean of their pins and legalized with every other
cell locked. A leaf register whose new gates lie more than 10 um away drives
them through a buffer beside it, so that the new wire does not load its old
paths. Only the changed nets are routed. The router's passes end at pass 40,
and each marker that is left is mended by routing its nets again, in at most
three rounds; a marker after them stops the ECO. Setup and hold are then
repaired on the new logic alone, on extracted parasitics, to setup above 0
and hold above 5 ps. The fill goes back in under its old names wherever it
still fits.

18.3 Sign-off
-------------

Release 1.1 has its own sign-off configuration with the locked limits of
release 1.0. Its equivalence check compares the ECO database with the patched
netlist, and its frozen table compares it with release 1.0's final database,
keeping the ports, pin shapes, pin order, outline, clock tree and the place of
every cell that stays. The removed cells are its exceptions. Two builds of
release 1.0 differ in the hold buffers on the old cones' nets, so the list of
exceptions is the one that the ECO wrote for the database it started from.
Its goals bound the cells added and removed and the nets routed again, from
the size of the cones.

19 900 MHz grade
================

19.1 Targets
------------

Release 1.2 is release 1.1's function implemented again from its RTL for a
core clock of 900 MHz, as a speed grade of the block. The limits below are
the only ones that differ from release 1.1's.

===================================  ===============  ===============
Item                                 Release 1.1      900 MHz grade
===================================  ===============  ===============
``clk`` period at SS                 1.176 ns         1.111 ns
West output budget                   850 ps           785 ps
West input window                    671 ps           606 ps
Port-register window                 58.8 ps          55.6 ps
Full-rate power of a data bank       3.5 mW           3.71 mW
Full-rate power of a tag macro       2.5 mW           2.65 mW
===================================  ===============  ===============

Port delays keep their absolute values. A read-port request must still
reach its west pin 326 ps after the clock, because the register file's
access time does not follow the block's clock, so the west output budget is
the period less 326 ps. The constraints take the period from
``CLK_PERIOD_PS``, which the grade's flow and sign-off set to 1111, and
synthesis maps for the same period. The grade has its own settings
(``grade/settings.tcl``), build folder and sign-off configuration
(``signoff/haast_lsu_900.toml``). Its RTL and testbench are release 1.1's,
the locked ``rtl/`` and ``tb/`` with the patches of section 18, and from
release 1.3 on with those of section 20, and from release 1.4 on with
those of section 21.

19.2 Release 1.1 at 1.111 ns
----------------------------

Release 1.1's final database from run R13 (MD5 sum
2e659608263f10e6e9fb38b2bdf13ec8, the same as run R12's) was extracted and
timed for setup at SS with ``clk`` at 1.111 ns by
``scripts/time_at_period.tcl`` (``make grade-plan``). Its paths fall into
the groups below. A path is counted in the first group that it matches, and
the go loop is the part of the west inputs that starts at a read port's go.

============================  =========  =======  ==========  ==========
Group                         Endpoints  Failing  Worst, ps   TNS, ns
============================  =========  =======  ==========  ==========
Go loop (``rp*_go``)          142        6        -20.0       -0.060
Other west inputs             1,580      12       -20.0       -0.102
West outputs                  34         0        +20.9       0
North inputs                  360        10       -28.5       -0.183
North outputs                 340        0        +163.7      0
East outputs                  146        0        +296.1      0
Into the data banks           1,184      349      -60.8       -5.956
Into the tag macros           292        0        +107.3      0
From the SRAMs                1,090      33       -36.0       -0.501
Register to register          9,540      229      -58.2       -3.992
``pclk``                      156        0        +5,646.1    0
============================  =========  =======  ==========  ==========

The failing paths owe most of their loss to the spread of the clock tree,
whose latency at SS runs from 322.0 to 491.8 ps. The mean arrival at the
flip-flops, which the port budgets count from, is 419.0 ps at the
reference register as a launch clock. The worst path of each failing group
is listed below with its launch and capture clock arrivals.

=====================  ============================================  ========  ========  ========  ==========
Group                  Worst path                                    Launch    Capture   Skew      Slack
=====================  ============================================  ========  ========  ========  ==========
Into the data banks    ``gen_unit[4]`` ``high_columns[0]`` to        445.0 ps  373.5 ps  -71.5 ps  -60.8 ps
                       bank ``w2_c1``
Register to register   ``gen_unit[1]`` ``operation[21]`` to L0       409.0 ps  337.1 ps  -71.9 ps  -58.2 ps
                       entry 6 ``data_field[54]``
From the SRAMs         tag macro ``p0_h1`` to pipe 0                 456.1 ps  409.5 ps  -46.6 ps  -36.0 ps
                       ``finish_data[27]``
North inputs           ``fill_valid`` to ``command_tag[23]``         419.0 ps  389.2 ps  -29.8 ps  -28.5 ps
Go loop                ``rp2_go`` to ``u_issue.named[3]``            419.0 ps  395.2 ps  -23.8 ps  -20.0 ps
=====================  ============================================  ========  ========  ========  ==========

The bank path launches behind the unit's address clock gate, whose branch
arrives 26 ps after the mean, and is captured by an SRAM whose clock buffer
hangs on an early leaf. The L0 entries' gated branches arrive about 70 ps
before the mean, and the tag macros' clock about 37 ps after it. With every
one of these clocks at the mean, each worst path above would meet 1.111 ns
with 1.3 to 13.7 ps to spare.

The go loop's window becomes 1111 - 470 - 35 = 606 ps. Measured from the
reference register, its worst path takes 626.0 ps of it on release 1.1's
layout, 602.2 ps once its capture register is clocked at the mean (the
timing model of run R8, which counts from the clock pin, gave 604.7 ps).
The loop's 561 combinational cells lie within 30 um of the west pins in
release 1.0's placement (run R13), so the loop is bound by its 15 logic
levels and by its capture clock, not by its wires. Release 1.1's
port registers lie within 48.5 ps of the mean (run R12's sign-off), which
leaves 7 ps of the grade's 55.6 ps window, by outcome rather than by design.

19.3 Implementation
-------------------

The grade keeps release 1.0's floorplan, power grid, scan and stage
scripts, and adds the steps below (``grade/settings.tcl``).

=============================  ==============================================================
Step                           Grade
=============================  ==============================================================
Synthesis                      ABC maps for 1,111 ps
Placement and repair           timed at 1.111 ns, Vt swaps to RVT and SLVT within the cap
Mirroring                      left out, because ``optimize_mirroring`` in the repair's
                               session does not repeat (run Q1); release 1.0 has mirrored
                               in a session of its own since run Q2
Clock tree                     built as in release 1.0, then balanced by
                               ``grade/clock_balance.tcl``
Clock routing                  a routing rule with a free track on each side on M5 to M7
                               for the trunk nets, which drive no flip-flop after the
                               balance
Repair after global route      one unplaced, unconnected instance of each master that the
                               design does not use, held through each repair and removed
                               in name order before legalisation
Clock leaves after routing     each flip-flop whose clock pin is over 55 ps at TT moves
                               to another leaf of its branch, and the changed nets are
                               routed again (``grade/clock_leaves.tcl``, from release
                               1.3, section 20.2)
Timing ECO                     Vt swaps as in release 1.0, then planned skew: the clock
                               leaf of each register still missing setup one flavour
                               slower (``grade/eco_skew.tcl``)
=============================  ==============================================================

The tree builder roots the tree of the clock gates and the tree of the
flip-flops side by side on the clock port's net. Paths between the two
trees then share no clock pin but the port, where sign-off gives no clock
reconvergence credit, and each side takes the 5 % derate on its whole
insertion delay of some 370 ps: in run H7 the failing path's launch and
capture clock pins arrived within 4 ps of each other on their late
arrivals (389.3 and 392.7 ps), and 48.8 ps apart with the capture taken
early. A balance that let the buffer nearest the port drive the gate
tree's root as well gave that path 11.7 ps of credit on the tree-stage
estimate (run H10), but after routing the register tree arrived 48.7 ps
earlier at the capture and the gated launch only 25 ps earlier, and the
path missed by 43.6 ps (runs H11 and H12). The grade keeps the two roots.

What is left of that path class is mended on the routed database. The
capture registers of those paths sit on ungated leaves that arrive early,
and their data paths are SLVT throughout, so the ECO stage takes the
capture register's leaf buffer one flavour slower (SLVT to LVT, LVT to
RVT), which moves the capture edge of every flip-flop on that leaf by a
few picoseconds and changes no wire. The swap stays only if the block's
worst setup slack improves and its worst hold slack stays at or above the
lower of its value before and 10 ps. On run H7's routed database the leaf
of unit 4's ``address_fault_reg`` went from LVT to RVT, 8.3 ps later, and
the grade met setup at sign-off by 2.5 ps with hold at +10.4 ps (run H13).
A clean build with the step took the same swap and signed off with setup
at +2.0 ps (run H14).

The balance adds no cell. It first moves each buffer of the tree whose
loads lie more than 40 um from it towards their centre, to the point that
brings its farthest load and its own driver nearest. On nets of 80 to
115 um, the placement estimate missed the routed slew by 30 to 45 ps, and
routing then moved run H2's branches by -23 to +31 ps against each other.
It then moves clock pins between the nets of the built tree, in two rounds
for the gates and SRAMs and four for the flip-flops.

=====================  ============  =====================================================
Pin                    Window        Moves to
=====================  ============  =====================================================
Clock gate             10 ps         a net of the ungated tree within 80 um that arrives
                                     earlier or later by the branch's offset
SRAM clock buffer      10 ps         a feed within 40 um, for a target of the mean (tag
                                     macros) or 45 ps after it (data banks)
Port register          25 ps         a leaf of its own branch within 35 um that arrives
                                     closer
Other flip-flop        30 ps         as a port register
=====================  ============  =====================================================

The banks' inputs close cycle 2, the group with the most failing
endpoints, and their outputs have the spare time of cycle 3 (section 14.4).
A leaf takes no more flip-flops once it holds 22 or its slowest clock pin
reaches 45 ps at SS on the placement estimate, and no more than 3 in one
round. A flip-flop that the tree builder left on a trunk net moves to a
leaf within 70 um, whatever its offset. The 25 ps leave about 30 ps of the
sign-off window for routing and extraction. Runs H1 to H3 chose the bank
offset and the rule's nets, and run H6 the balance, at the tree stage and
at global route.

The go loop stays where the timing-driven placer puts it, against the west
pins, and its capture registers are balanced with the rest. An RTL change
is made only for a group that implementation cannot close, as a further
patch to the grade's copy with the report that calls for it.

The grade's flow runs on eight threads (``GRADE_THREADS``), and two clean
builds must give the same final database. The repairs after global route
try cells of masters that the design does not otherwise use and take them
out again. When the last instance of a master goes, its entry in the
block's table of instance headers is freed, and the order of that table's
free list differed from run to run (runs H7 and H8); the fillers of the
final stage then took the freed entries in that order. With one instance
of every unused master held through each repair, no entry is freed there,
and the keepers' entries are freed in name order (run H9).


20 Release 1.3
==============

20.1 Change
-----------

Release 1.3 is the 900 MHz grade with a bounded wait on the L0 drain. The
drain passes over an entry whose bank column an eligible probe reads
(section 7). With one bank-reading load of that column accepted every
cycle, some eligible unit reads it in every cycle, so in releases 1.0 to
1.2 the entry stays in L0 for as long as such loads come. A fill-port
command for the entry's set and way then waits in its guard, and with
eight units a store short of L0 room waits as well.

Release 1.3 holds the bank-reading probes in both cases (section 6). The
fill sequencer's bank hold register, which already holds them for an
evict read, is also set in each cycle in which the command waits with an
L0 entry of its set and way. The arbiter has a room hold register of its
own, set after a cycle in which a store request was short of room, L0 held
entries and none drained. Both are registers, so the request-to-grant loop
of cycle 2 gains only an OR of two flip-flop outputs ahead of the gate that
applies the hold. The holds count as contention (interface specification,
section 9.3), so no stated figure changes. The bench's sustained workload
keeps 1000 operations per 1000 cycles, and its mixed workload gives 862
against 860 in release 1.2.

The change is the patch ``eco/drain_rtl.patch``, applied after release
1.1's patches, and the bench's ``drain_wait`` case is in
``eco/drain_tb.patch``. Releases 1.0 and 1.1 keep their RTL, flow and
databases.

20.2 Implementation
-------------------

Release 1.3 is built by the grade's flow of section 19.3 from the
synthesis of the patched RTL. The flow's clock-leaf stage
(``grade/clock_leaves.tcl``) was added for release 1.3; release 1.2 was
built without it. The clock balance judges a leaf by its number of flip-flops and by its
slew on the placement estimate, and one leaf of release 1.3, which it gave
six flip-flops 50 to 59 um from its buffer, read 59.0 to 63.4 ps at TT
once routed, against sign-off's 60 ps. The flow's extraction gives the
same clock-pin slew as sign-off's there.

The stage times every register clock pin at TT on the extracted routed
database. Each flip-flop over 55 ps moves to another leaf of its branch
whose buffer stands within 35 um, whose slowest pin is under 45 ps, which
holds fewer than 24 flip-flops and has taken fewer than 3, and whose mean
arrival at SS lies within 25 ps of the mean of ``clk``; of those, the leaf
that keeps the flip-flop's arrival nearest, counting each micron from the
buffer as a picosecond. The nets that lost or gained a pin are routed
again, in the global router's incremental mode and then by the detailed
router, the result is extracted and timed, and the stage stops if a clock
pin is still over 60 ps. The ECO stage then repairs hold on the whole
block as before.

In release 1.3's build the stage moved three dirty-bit flip-flops of
that leaf to two leaves 19 to 33 um away, which clock them about 21 ps
earlier. The leaf's three load-pipe registers had no leaf in reach within
the window and stayed. After the reroute the leaf read 28.7 ps and the
block's slowest clock pin 52.5 ps, and sign-off gave setup +6.4 ps at SS,
hold +8.2 ps at FF and port-register skew 44.6 ps (run R21).


21 Release 1.4
==============

21.1 Change
-----------

Release 1.4 is release 1.3 with the drain kept at pace by stores that wait
in cycle 2. A store that is eligible and loses the grant to another still
keeps its bank column from the drain (section 7). Only one store is granted
a cycle, so with seven or eight units several stores wait at once, and
their columns often cover the three oldest L0 entries. L0 then fills, and
release 1.3's room hold does not engage, because the drain still retires an
entry in most cycles. A stream of narrow stores ran at 621 to 644
operations per 1000 cycles with eight units and 713 to 730 with seven,
against one a cycle (interface specification, section 9.4).

Release 1.4 registers, at each edge at which an eligible store lost the
grant while L0 held four entries or more, the column of the entry that will
be oldest in the next cycle: the column of rank 1 if rank 0 drained at that
edge, and of rank 0 otherwise. In that next cycle stores of the column are
not eligible, so no eligible unit but a load excludes the entry. Holding
stores alone keeps the load stream of release 1.3's ``drain_wait`` case
within its bounds. The half-full condition keeps the hold out of the
sustained workload, whose rate stays at 1000, and the mixed workload gives
865 against 862 in release 1.3. The stream's figures are in section 2.2.

The grant and the drain choice feed only the new register's input, beside
the valid and rank registers that they already reach. In cycle 2 the
eligibility of a store gains the AND of the registered column with its own
columns, beside its L0 room check. Taking the drain exclusion from the
granted units instead would put the grant ahead of the drain choice, which
crosses the die to the banks (section 14.3).

The change is the patch ``eco/rate_rtl.patch``, applied after release
1.3's patches, and the bench's ``store_rate`` case is in
``eco/rate_tb.patch``. The case runs alone with eight units in ``make
grade-bench-units8``, and at the end of the ``fill_evict`` run with six.
Releases 1.0 to 1.3 keep their RTL and databases.

21.2 Implementation
-------------------

Release 1.4 is built by the grade's flow of sections 19.3 and 20.2 from
the synthesis of its patched RTL, not by an ECO on release 1.3's
database. Its two clean builds (runs R23 and R24) gave the same placed,
routed and final databases byte for byte. In each, the clock-leaf stage found no clock pin over
55 ps, the slowest at 48.6 ps at TT, and moved nothing. The ECO
stage set two Vt swaps for hold, which took hold at FF from 8.1 to
10.6 ps. Sign-off gave setup +3.2 ps at SS, hold +10.6 ps at FF and
+21.4 ps at SS, port-register skew 36.3 ps and clock-pin slew 48.6 ps.

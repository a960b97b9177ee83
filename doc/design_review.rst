.. ----------------------------------------------------------------------
.. design_review.rst  Review findings, fixes and covering tests
.. ----------------------------------------------------------------------

=======================
Haast-LSU design review
=======================

1 Findings
==========

The plan of the block was reviewed against the requirements before design
work began, by working concrete cases through it and recomputing its budgets.
That review found eleven faults (R1 to R11). A second review of the plan with
those fixes found six more cases (S1 to S6). Each fault was fixed in the
plan, and the fixes are part of the Haast-LSU specification and the Haast-LSU
interface specification.

A fault is rated high when ordinary traffic can lose data, break the effect
of an operation or deadlock the block, and medium when it needs an unusual
partner or unusual traffic, or misses a budget or a target. The findings are
listed below with the test or run that covers each one.

+-----+--------------------------------+----------+----------------------------------------+------------------------------------+
| ID  | Failing case                   | Severity | Fix                                    | Covered by                         |
+=====+================================+==========+========================================+====================================+
| R1  | An EVICT of a way whose store  | high     | L0 entries hold set and way. A FILL or | ``fill_evict`` run. Message and    |
|     | is still in L0 sends the line  |          | EVICT waits until no L0 entry and no   | pipeline models, "evicted data     |
|     | without the store, and the     |          | store between probe and merge targets  | misses a committed store".         |
|     | entry then drains into the     |          | its set and way, and those entries     |                                    |
|     | next line filled there.        |          | drain first. The guard also keeps the  |                                    |
|     |                                |          | way that a store probed valid until    |                                    |
|     |                                |          | its merge. The dirty bit is set at the |                                    |
|     |                                |          | merge.                                 |                                    |
+-----+--------------------------------+----------+----------------------------------------+------------------------------------+
| R2  | An ordering bit set and        | high     | Age matrix, registered overlap bits    | ``order`` run, dependent accesses  |
|     | cleared on one edge survives   |          | and a pending flag for each unit, with | four and five operations behind,   |
|     | its store, and the unit's next |          | the block condition evaluated every    | and every pair of units with the   |
|     | operation deadlocks against    |          | cycle. A unit's row and column are     | older access still without its EA. |
|     | the waiting load.              |          | rewritten at acceptance, and a free    | Pipeline model, rule "drains       |
|     |                                |          | unit is not pending.                   | without new work".                 |
+-----+--------------------------------+----------+----------------------------------------+------------------------------------+
| R3  | A load that reads the tags     | high     | A line stays outstanding until its tag | ``fill_evict`` run, loads across   |
|     | between the last fill beat and |          | is written in both copies. A probe     | the last beat. Message model,      |
|     | the tag write misses. It then  |          | that misses on it in that window is    | "miss request for a line that is   |
|     | waits for a beat already gone, |          | replayed. Waiting units are released   | valid" and invariant "no line      |
|     | or requests the line again and |          | by the tag write.                      | valid in two ways".                |
|     | the line ends up in two ways.  |          |                                        |                                    |
+-----+--------------------------------+----------+----------------------------------------+------------------------------------+
| R4  | The drain frees an entry on    | high     | A store that matches an entry merges   | ``order`` run, back-to-back byte   |
|     | the edge before a second store |          | into it, and the drain does not take   | stores. Pipeline model, "matched   |
|     | to that doubleword merges, so  |          | an entry that a store in cycle 3 or 4  | L0 entry drained before the        |
|     | the store is lost or merges    |          | has matched, or an entry in a column   | merge".                            |
|     | into a stale copy.             |          | that a probe in cycle 2 reads.         |                                    |
+-----+--------------------------------+----------+----------------------------------------+------------------------------------+
| R5  | A cancel withdraws a read      | medium   | A request stays on the pin unchanged   | ``cancel`` run, go delayed with a  |
|     | request before its go, and the |          | until its go. The go retires it and    | cancel in between.                 |
|     | next unit receives the         |          | its data is discarded, and the unit    |                                    |
|     | register value that was asked  |          | stays busy until then.                 |                                    |
|     | for the cancelled one.         |          |                                        |                                    |
+-----+--------------------------------+----------+----------------------------------------+------------------------------------+
| R6  | A cancel at 470 ps in cycle 4  | high     | A cancel applies to the operation held | ``cancel`` run, cancel in every    |
|     | cannot stop a store from       |          | at the start of the cycle and gates    | cycle of a load, a store and a     |
|     | merging, and a split store can |          | that cycle's merge and write. Both     | split store, and at acceptance.    |
|     | leave one half in L0.          |          | halves of a split merge in one cycle.  |                                    |
|     |                                |          | The busy bit falls only after the last |                                    |
|     |                                |          | merge or write.                        |                                    |
+-----+--------------------------------+----------+----------------------------------------+------------------------------------+
| R7  | A store to EA                  | high     | An access with any of EA bits 63:44    | ``errors`` run, loads, stores and  |
|     | 0x0000_1000_0000_0040 writes   |          | set makes no memory access, merge,     | update forms.                      |
|     | PA 0x40 and no error is        |          | forwarding, miss request or register   |                                    |
|     | reported.                      |          | write. Its unit pulses its fault bit   |                                    |
|     |                                |          | and frees, and the error registers     |                                    |
|     |                                |          | record it.                             |                                    |
+-----+--------------------------------+----------+----------------------------------------+------------------------------------+
| R8  | A hit in the far bank column   | medium   | Bank columns and their conflicts are   | Placed timing at SS (runs P1 and   |
|     | needs about 1,015 of the 1,176 |          | registered in cycle 1, and only        | P3: bank inputs met in P3). Setup  |
|     | ps of cycle 2 at SS, which     |          | one-hot grants cross the die in cycle  | at SS and hold at FF at every bank |
|     | leaves about 160 ps.           |          | 2. SRAM clock pins hang on the         | pin after routing: run R8, worst   |
|     |                                |          | register tree. Late bank clocking is   | +6.4 ps and +10.1 ps, both at bank |
|     |                                |          | the reserve. A seventh stage would cut | write-data pins.                   |
|     |                                |          | six units to 857 operations per 1000   |                                    |
|     |                                |          | cycles, so NUM_UNITS = 7 is the        |                                    |
|     |                                |          | fallback.                              |                                    |
+-----+--------------------------------+----------+----------------------------------------+------------------------------------+
| R9  | With every M9 strap as a       | medium   | Sign-off feeds the supply at points on | IR drop with bump-like sources,    |
|     | supply pin, the IR check hides |          | the M9 straps on a 50 um grid. The M8  | judged by sign-off in every whole  |
|     | the drop of the mesh. Fed from |          | and M9 straps over the bank rows are   | run from R8 on (Haast-LSU          |
|     | bumps, the bank rows would     |          | sized for the 3% limit.                | specification, section 15).        |
|     | drop an estimated 4 to 8%.     |          |                                        |                                    |
+-----+--------------------------------+----------+----------------------------------------+------------------------------------+
| R10 | The plan allowed 1000 x N / 6  | medium   | NUM_UNITS is 6 or more. Below six, the | Trial synthesis record.            |
|     | operations per 1000 cycles     |          | figures go to the closing note and the | ``workload`` run, ops_per_kcycle.  |
|     | below six units, against a     |          | goal stands until the limits change.   |                                    |
|     | locked goal of 1000.           |          |                                        |                                    |
+-----+--------------------------------+----------+----------------------------------------+------------------------------------+
| R11 | Aligned 8-byte stores at one a | medium   | A store of a whole aligned doubleword  | ``workload`` run, store-only       |
|     | cycle read bank columns, the   |          | reads only the tags. The drain takes   | phase, in which about half of the  |
|     | drain loses one cycle in four, |          | the oldest of its three oldest entries | stores are whole aligned           |
|     | and the rate falls to about    |          | whose bank is free.                    | doublewords and every narrow store |
|     | 750 operations per 1000        |          |                                        | keeps off the columns of the three |
|     | cycles.                        |          |                                        | stores before it.                  |
+-----+--------------------------------+----------+----------------------------------------+------------------------------------+
| S1  | A store that hits during an    | high     | Store probes of a set are held from    | ``fill_evict`` run. Message and    |
|     | eviction merges after the data |          | the acceptance of an EVICT until the   | pipeline models, "evicted data     |
|     | has left, and is lost.         |          | tag is invalid, and likewise for a     | misses a committed store".         |
|     |                                |          | FILL until its tag write.              |                                    |
+-----+--------------------------------+----------+----------------------------------------+------------------------------------+
| S2  | Three unaligned stores wait in | high     | L0 space is reserved at the grant, so  | ``order`` run, store buffer under  |
|     | cycle 4 for space in a full    |          | a store never waits in cycle 4 and     | load, and ``fill_evict`` run, full |
|     | L0, which cannot drain the     |          | stores not yet granted do not block    | L0 with matching stores. Pipeline  |
|     | entries that they target.      |          | the drain.                             | model, "merge finds the L0 full".  |
+-----+--------------------------------+----------+----------------------------------------+------------------------------------+
| S3  | Two units that compute their   | high     | A unit in cycle 1 compares with the    | ``order`` run, store and load in   |
|     | EAs in the same cycle compare  |          | adder output of any other unit in      | one cycle 1. Pipeline model,       |
|     | against each other's old EA,   |          | cycle 1.                               | "access completes ahead of an      |
|     | and their overlap is missed.   |          |                                        | older overlapping access".         |
+-----+--------------------------------+----------+----------------------------------------+------------------------------------+
| S4  | A split store waiting for one  | high     | A store with a missing half no longer  | ``fill_evict`` run, split store    |
|     | line still counts as probed on |          | counts as probed, and probes both      | with its other half evicted.       |
|     | its other half. A fill-port    |          | halves again after the fill.           | Pipeline model, "block does not    |
|     | command for that set and way   |          |                                        | drain without new work".           |
|     | waits on it, and the fill that |          |                                        |                                    |
|     | the store needs cannot enter.  |          |                                        |                                    |
+-----+--------------------------------+----------+----------------------------------------+------------------------------------+
| S5  | A steady stream of stores to   | medium   | No store probe of the set is granted   | ``fill_evict`` run, EVICT behind a |
|     | one line keeps the fill-port   |          | from the acceptance of a fill-port     | stream of stores, and its          |
|     | command for its set waiting.   |          | command until its last tag write.      | ``drain_wait`` case, a byte store  |
|     |                                |          | While the command waits for an L0      | and a stream of loads of its       |
|     |                                |          | entry of its set and way, probes that  | column with an EVICT behind them,  |
|     |                                |          | read a bank column are held, so loads  | with six units in the bench and    |
|     |                                |          | of the entry's column cannot keep it   | eight in ``make                    |
|     |                                |          | from draining.                         | grade-bench-units8``.              |
+-----+--------------------------------+----------+----------------------------------------+------------------------------------+
| S6  | The two load pipes can finish  | high     | At most one load is granted a cycle,   | ``fill_evict`` run, six loads      |
|     | two loads in one cycle, both   |          | so write port 0 has no contention and  | waiting on one line, and           |
|     | for write port 0, and the      |          | a granted load does not wait after its | ``workload`` run.                  |
|     | second has nowhere to wait.    |          | grant.                                 |                                    |
+-----+--------------------------------+----------+----------------------------------------+------------------------------------+

1.1 Address error acted on in cycle 2
-------------------------------------

The later change that acts on the address error from a register in cycle 2,
and frees the unit at the end of that cycle, was reviewed in the same way and
gave the three low-severity findings below (E1 to E3), none of which changes
the effect of an operation.

+-----+--------------------------------+----------+----------------------------------------+------------------------------------+
| ID  | Failing case                   | Severity | Fix                                    | Covered by                         |
+=====+================================+==========+========================================+====================================+
| E1  | Specification section 5 states | low      | The table row gives the rule once. A   | ``errors`` run, faulting stores    |
|     | in its table that a unit with  |          | unit with an address error is pending  | ahead of aliased accesses (E2),    |
|     | an address error is not        |          | in its cycle 2, where it makes no      | and the pipeline model (E3).       |
|     | pending, and in the text below |          | memory request, and a free unit is     |                                    |
|     | it that the unit stays pending |          | never pending. The sentence after the  |                                    |
|     | through its cycle 2, where it  |          | table is removed.                      |                                    |
|     | can hold a younger access. A   |          |                                        |                                    |
|     | bench or model built from the  |          |                                        |                                    |
|     | table expects no hold.         |          |                                        |                                    |
+-----+--------------------------------+----------+----------------------------------------+------------------------------------+
| E2  | A faulting indexed store to EA | low      | Specification section 5 gives the      | ``errors`` run, a faulting store   |
|     | 0x0000_1000_0000_0040 gets its |          | compare width as EA[43:3]. Interface   | with its RB go 0 to 2 cycles late  |
|     | RB go one cycle late, and an   |          | section 4.2 states that a faulting     | and a younger aliased load or      |
|     | immediate load of PA 0x40      |          | access is compared on those bits and   | store, which must be done within   |
|     | accepted in the next cycle     |          | that in its cycle 2 it can hold an     | five cycles of its own last go or  |
|     | reaches cycle 2 with it. The   |          | overlapping younger access for one     | six of the store's, whichever is   |
|     | RTL compares the doublewords   |          | cycle, which section 9.3 counts as     | later.                             |
|     | on EA[43:3], a width that the  |          | contention. The cycle-2 sentence of    |                                    |
|     | plan does not give, so the     |          | section 4.2 is put in terms of the     |                                    |
|     | load is held one cycle and     |          | pins, because no read port is          |                                    |
|     | gives a load_hit_cycles of 5.  |          | requested in cycle 2 in any case.      |                                    |
|     | The interface orders accesses  |          |                                        |                                    |
|     | by whole addresses, finds no   |          |                                        |                                    |
|     | contention and expects 4. A    |          |                                        |                                    |
|     | faulting split at              |          |                                        |                                    |
|     | 0x0000_0FFF_FFFF_FFFC aliases  |          |                                        |                                    |
|     | doubleword 0 in the same way.  |          |                                        |                                    |
+-----+--------------------------------+----------+----------------------------------------+------------------------------------+
| E3  | The pipeline model still frees | low      | The model takes a faulting unit into   | ``make model``, pipeline model.    |
|     | a faulting store at the end of |          | cycle 2 with its overlap bits          | Its checks leave faulting units    |
|     | cycle 1, with no overlap bits  |          | written, pending and not requesting,   | out, so the hold of E1 and E2 is   |
|     | and no pending flag in cycle   |          | and frees it at the end of that        | reachable in the model but no      |
|     | 2, while specification section |          | cycle. Run again, it passed with       | model check requires it. The       |
|     | 16 says that both models pass  |          | 1,188,699 states in 168 s on two       | ``errors`` run checks the hold.    |
|     | with its rules and lists no    |          | threads, within the 300 s limit.       |                                    |
|     | difference. No model checks    |          | Section 16.1 gives the run.            |                                    |
|     | the hold of E1 and E2.         |          |                                        |                                    |
+-----+--------------------------------+----------+----------------------------------------+------------------------------------+

1.2 Release 1.1
---------------

The release 1.1 change, which records the oldest of several same-cycle
address errors, was reviewed against the requirements, the specification and
the interface specification by working same-cycle errors with reused and
cancelled units, errors after a core reset, a unit that accepts in its own
fault cycle and an error that meets an APB clear through it. The select
itself showed no fault. The findings below (V1 to V10) concern the bench,
the sign-off configuration, the ECO's plan and the documents, and each was
fixed.

+-------+----------------------------------+------------+------------------------------------------+--------------------------------------+
| ID    | Failing case                     | Severity   | Fix                                      | Covered by                           |
+=======+==================================+============+==========================================+======================================+
| V1    | The release 1.1 bench patch was  | low        | eco/tb.patch gives the bench's record    | ``errors`` run of the patched bench, |
|       | still empty, so the bench        |            | model the 1.1 rule and adds directed     | which fails on release 1.0's RTL.    |
|       | checked the 1.0 rule and a       |            | cases with two and three errors where    |                                      |
|       | mutant of the new select would   |            | unit number and age disagree.            |                                      |
|       | survive.                         |            |                                          |                                      |
+-------+----------------------------------+------------+------------------------------------------+--------------------------------------+
| V2    | The release 1.1 sign-off         | medium     | The configuration keeps ports, pins, pin | ``frozen`` check of the release 1.1  |
|       | configuration had no frozen      |            | order, outline, clock tree and placement | sign-off.                            |
|       | table, so a moved pin or a       |            | of release 1.0's final database.         |                                      |
|       | rebuilt clock tree would pass.   |            |                                          |                                      |
+-------+----------------------------------+------------+------------------------------------------+--------------------------------------+
| V3    | Keeping the placement conflicts  | medium     | The ECO removes the dead gates, and the  | ``frozen`` and ``equiv`` checks of   |
|       | with removing the gates of the   |            | frozen table names them as exceptions    | the release 1.1 sign-off.            |
|       | old select, and keeping them     |            | with the reason.                         |                                      |
|       | leaves dead cells.               |            |                                          |                                      |
+-------+----------------------------------+------------+------------------------------------------+--------------------------------------+
| V4    | Interface section 12.3 said that | low        | Section 12.3 limits the rule to errors   | ``errors`` run, older error ending   |
|       | the record holds the fault that  |            | that end in one cycle, and section 16    | after a younger one.                 |
|       | the core reports, which fails    |            | adds the older error that ends later.    |                                      |
|       | when an older error ends after a |            |                                          |                                      |
|       | younger one.                     |            |                                          |                                      |
+-------+----------------------------------+------------+------------------------------------------+--------------------------------------+
| V5    | The patch's comment claimed that | low        | The comment gives the real reason: a     | Review only.                         |
|       | a faulting unit is busy, while   |            | unit's age row and column change only    |                                      |
|       | its fault bit is high after busy |            | when it accepts again.                   |                                      |
|       | falls.                           |            |                                          |                                      |
+-------+----------------------------------+------------+------------------------------------------+--------------------------------------+
| V6    | Interface section 5 named only   | low        | It names sections 10 and 12.3.           | None.                                |
|       | section 10 as a user of          |            |                                          |                                      |
|       | acceptance order.                |            |                                          |                                      |
+-------+----------------------------------+------------+------------------------------------------+--------------------------------------+
| V7    | ID reads the same in both        | low        | Section 17 says that the release cannot  | None.                                |
|       | releases, which section 17 did   |            | be read at the registers.                |                                      |
|       | not say.                         |            |                                          |                                      |
+-------+----------------------------------+------------+------------------------------------------+--------------------------------------+
| V8    | The specification did not        | low        | Specification section 18 describes the   | None.                                |
|       | describe release 1.1, and the    |            | release, and the row names cycles 1 and  |                                      |
|       | cancel row of section 16 named   |            | 2.                                       |                                      |
|       | cycle 1 alone.                   |            |                                          |                                      |
+-------+----------------------------------+------------+------------------------------------------+--------------------------------------+
| V9    | The reference model sorted       | low        | Under release 1.1 the model refuses      | ``make test-model``.                 |
|       | errors without an acceptance     |            | errors without a distinct acceptance     |                                      |
|       | order in input order under the   |            | order.                                   |                                      |
|       | 1.1 rule.                        |            |                                          |                                      |
+-------+----------------------------------+------------+------------------------------------------+--------------------------------------+
| V10   | The Makefile included the ECO's  | low        | Both landed together.                    | CI.                                  |
|       | rules before their file existed. |            |                                          |                                      |
+-------+----------------------------------+------------+------------------------------------------+--------------------------------------+


2 Covering tests
================

Names such as ``order`` and ``fill_evict`` above are runs of the top-level
testbench. The message model and the pipeline model are the protocol models
under ``model/``, run by ``make model`` outside CI. The quoted names are their
own invariants, rules and assertion messages, and their results are recorded
in the Haast-LSU specification, section 16. The flow runs are recorded under
``runs/``. The routed timing of review case R8 and the IR drop with
bump-like sources are judged in every whole sign-off run from run R8 on.

.. ----------------------------------------------------------------------
.. E1_eco_on_routed_database.rst  First timing ECO on a routed database
.. ----------------------------------------------------------------------

========================================
E1 First timing ECO on a routed database
========================================

1 Run
=====

The ECO stage (``flow/eco.tcl``) had run only without its edits. To
exercise them, R2c's routed database and its extracted parasitics were
copied to a folder of their own and the stage was run with
``ECO_REPAIR=1`` and ``DROUTE_END_ITER=2``, on three and then four
threads, beside the first stages of run R3. R2c's database is not clean
(5,681 router markers), so the run judged the edits and the router's
behaviour, not a final result.

2 Failures and fixes
====================

The first attempt, with the stage of commit 3cad472, stopped in the setup
repair's first pass::

    [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed ...
    Signal 11 received
     3# rsz::Resizer::stitchTrees(...)
     4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
     6# rsz::UnbufferMove::doMove(...)

With buffer removal and cloning left out, the second stopped in
buffering::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    '_55280_/Y' and net '_14782_' at grid (98325, 84075): found route to
    1 pins, expected 5

That net has a driver and five loads, among them three ``rebuffer``
cells that the global-route stage added, and 31 guides in the database.
A global route run again ahead of the incremental one printed nothing and
changed nothing. Commit f81efcb therefore repairs setup by sizing, Vt swap
and pin swap alone. Hold repair still inserts buffers.

3 Results
=========

The third attempt passed the edits. Its figures are listed below, on R2c's
extracted parasitics before any wire changed.

.. table:: Table 1. Edits on R2c's routed database

   ==========================  =======================  ==================
   Item                        Before                   After the edits
   ==========================  =======================  ==================
   Setup WNS at SS             -53.4 ps, 433 endpoints  +0.06 ps
   Hold WNS at FF              -24.4 ps, 162 endpoints  -6.3 ps (RSZ-0064)
   Cells resized               \-                       178 (104 Vt swaps)
   Pin swaps, hold buffers     \-                       47, 6
   Nets to route again         \-                       790
   ==========================  =======================  ==================

The detailed route that followed did not work on those 790 nets alone.
Track assignment handled 317,862 vertical wires, as many as a whole route
of the block, and the first iteration reached 10 % in 11.3 minutes on four
threads, against 7.2 minutes for a whole route of the same database in run
X1. The router thus routes the block again, and an ECO round costs as
much as the detailed route itself. The run was stopped there, because
run R3's detailed route was about to start and the two together would
have come near the machine's memory.

4 Vt swaps alone
================

Since a changed net costs a whole detailed route, commit 2238526 made Vt
swaps the default edit (``ECO_REPAIR=1``). The flavours of an ASAP7 cell
share one layout apart from the Vt implant, so a swap changes no wire and
the routed parasitics stay valid. Three more rounds ran on R2c's database
on three threads, each in about 11 minutes with no routing.

The first round ran ``repair_timing -sequence vt_swap``. Its last-gasp
phase still sized three cells up and swapped the pins of ten, and the
stage's own check stopped it::

    Error: eco.tcl, 214 ECO: _71870_ went from OR3x1_ASAP7_75t_L to
    OR3x2_ASAP7_75t_SL, another layout

With last gasp and pin swaps left out, the second round kept every swap,
and hold at FF fell from -24.4 ps to -51.7 ps, on the path from L0 entry
6's data field to bank w2 c0's write data, which three swapped cells had
made faster. The third round undoes each swap whose output then misses
hold by the ECO margin (5 ps), and its figures are listed below, on R2c's
extracted parasitics.

.. table:: Table 2. Vt-swap rounds on R2c's routed database

   ==========================  ===================  =======================
   Item                        Before               After the third round
   ==========================  ===================  =======================
   Setup WNS at SS             -53.4 ps             -32.2 ps
   Setup TNS at SS             -6.40 ns             -0.24 ns
   Setup failing endpoints     433                  11
   Hold WNS at FF              -24.4 ps             -24.4 ps
   Vt swaps kept, undone       \-                   281, 2
   Nets routed again           \-                   0
   ==========================  ===================  =======================

The worst setup path left ends at ``u_issue.named[3]``, and the remaining
11 endpoints need sizing, which changes the layout.

Run R3 later showed that the resizer's cell replacement removes the
routing of every net on a swapped cell, so the database that the third
round would write had 765 nets without wires, and the row "Nets routed
again" holds for the swaps themselves, not for that database. Which
parasitics the timer then used on those nets was not checked, so the
figures above are the timer's in that session and were not confirmed by a
sign-off run. The stage now applies the chosen swaps with OpenDB in a
second session (``runs/R3_release_pass.rst``, section 5).

5 Open
======

The routed figures of a round at ``ECO_REPAIR=2``, and whether its route
ends cleaner or dirtier than the one it replaces, were not measured. Runs R3
and R4 ran the stage at its default level of Vt swaps alone. The remaining hold misses at FF end on the data
banks' write-data pins, whose view is typical-only.

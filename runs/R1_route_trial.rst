.. ----------------------------------------------------------------------
.. R1_route_trial.rst  Trial route of the first clock tree
.. ----------------------------------------------------------------------

======================================
R1 Trial route of the first clock tree
======================================

1 Run
=====

The clock-tree database of run C1 before its repair (``5_1_tree.odb``,
commit 563a146) was routed with the routing stage of commit 3f765d3, with
the repair at global route left out, to try the routing stage before the
repaired block reached it. It ran on six threads beside other runs, at a
machine load of 10 to 12.

2 Results
=========

Global routing ended with no overflow in 4 minutes 31 seconds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              478586        213873           44.69%             0 /  0 /  0
    M3              735832        310603           42.21%             0 /  0 /  0
    M4              657470        279058           42.44%             0 /  0 /  0
    M5              743818        208807           28.07%             0 /  0 /  0
    M6              767284        223355           29.11%             0 /  0 /  0
    M7              689989         59816            8.67%             0 /  0 /  0
    Total          4072979       1295512           31.81%             0 /  0 /  0

Setup at SS read -178.1 ps on global-route parasitics, against -125.6 ps on
placement parasitics before the same repair, so the routed wires cost about
50 ps on the worst path. ``check_antennas`` found no violation, as expected
with no antenna rules in the kit.

Detailed routing spent 7 minutes on pin access and 85 minutes on its first
iteration, which ended with 23,874 violations (shorts and end-of-line
keep-outs on M2 and M3, and spacing on M3 and M6) and a peak of 25.7 GB.

3 Decision
==========

The run was stopped at the start of its second iteration, because the
repaired block needed the memory and a second detailed route beside it
would not fit in the machine's 47 GB. Routing runs one at a time from now
on. The stages after detailed routing (fill, database, DEF and picture)
were not reached in this run.

==========================================
08: Top global route without overflow
==========================================

``make place-top grt-top THREADS=6`` at commit 8f1c700, SS corner, ideal clocks, 5% derate, the partition's timing
view. The runs of this series used a trial chain limit of 410 flops, because the 16 core chains of the first chain
plan held 403 flops each; the chain plan then moved to 17 core and 3 ring chains and the limit is 400 again.

The router reported no overflowing edge, but its own crowding measure put 5.2% of the die above what detailed
routing fills with ease, and its check foretold 10,891 violations. Counting the route guides across the partition
edges showed three causes: the lower band carried 200 to 230 horizontal nets near the centre, three quarters of them
repeater chains that repair put on the buses and CRC hops; the 234 pins on each partition's lower edge escape into
band rows full of cells; and the bank channels.

The adopted change keeps three band rows under each partition free of cells for the pin escapes, and the stage
routes every net afresh after its setup repair. Thirteen variants are in the Top floorplan notes (section Global
route); a wider lower band helped most but takes the top's utilization well under 52% at 6:1.

================================= ============================ ============================
Figure                            Before (placement of run 04)  After
================================= ============================ ============================
Overflowing edges                 0                             0
Die above the easy-fill level     5.2%, worst 125%              4.4%, worst 121%
Check's verdict                   crowded, 802 tracks > 115%    routes, 284 tracks > 115%
core_clk WNS / TNS on the routes  -138 / -4,423 ps              +44.9 / 0 ps
Lane clocks, worst WNS            +177 ps                       +196 ps
Partition budget groups over      1 (read strobe loop)          0
Top utilization                   52.2%                         53.5%
================================= ============================ ============================

Not run in this series: detailed routing, clock trees, hold, the fast corner and the shift mode at the top.

First routing of both levels
============================

The flow was taken from placement through the clock trees, routing, antenna
repair, fill and GDS at both levels. Three layout faults and one floorplan
miss were found and fixed on the way.

Top utilization. The plan's 200 um band and full-width north strip held the
top's 9,500 cells at 22.8% of their rows, against 62%, because the top's own
logic is half its estimate. The band was narrowed and the strip kept rows
only beside the FIFO macros:

==========  =============  =========  ==========  =====================
band (um)   map rows (um)  band       strip       whole top (check)
==========  =============  =========  ==========  =====================
200         90             26.8%      21.0%       22.8%, failed
80          45             65.3%      55.2%       62.1%
96          33             53.8%      52.7%       53.5%
86          30             62.5%      62.0%       62.4%, passed
==========  =============  =========  ==========  =====================

The 86 um band leaves global-route overflow of 134 to 988 on Metal2, Metal4
and TopMetal1 in the band, depending on the netlist, which detailed routing
clears. A 96 um band routes with none but misses the utilization target, so
the two targets pull against each other there.

Partition clock pin. The partition's LEF opened a 14 um window in its
TopMetal1 over the clock pin, and the top's vias to the tap touched the
partition's own Metal5 wires inside it, which LVS found as three faults at
the macro's edge and DRC as an M5.b spacing marker. The window is now the pin
itself on Metal5 and 8 um on TopMetal1. A 2 um pin took two TopVia1 cuts, one
half off the pin, so the pin is now 1.2 um square.

Memory clocks. Each bank's clock is taken one tree level up through its own
buffer, which schedules it 0.22 to 0.26 ns ahead of the partition's mean
register arrival (the plan asks for about 0.2 ns). The rest of the banks'
input hold is met by hold buffers in the data and address paths.

==================  ======  ======  ===========================================
stage               setup   hold    notes
==================  ======  ======  ===========================================
partition place     +0.472  -0.489  no tree yet
partition tree      +0.598  +0.100  1,747 clock buffers, skew 144 ps
partition routed    +0.561  +0.132  overflow 0, DRC 0, antenna 0
top place           +0.390  -0.634  no tree yet
top tree            +0.088  +0.072  band tree skew 117 ps, on route estimates
top routed          +0.538  +0.116  overflow 585, DRC 0, antenna 0
==================  ======  ======  ===========================================

The routed H-tree's five taps arrive within 26 ps of each other at the slow
corner and 15 ps at the fast one. Its four TopMetal2 leaves are 1,088 to
1,089 um long and its trunk runs on TopMetal1 in the channel.

Not done yet: antenna diodes beside the partition's pins (the partition's
abstract carries antenna values, and the router's antenna check passes, but
the stricter antenna deck has not been run on the top's GDS).

Partitions at 3.5 to 1 and a die near square
============================================

The partition first grew in height alone, to 2,100 x 887 um, when its cell
count came out 65% over the estimate. That made it 2.4 to 1 against the
3.5 to 1 asked for, and the die 2,226 x 3,840 um, 1 to 1.73 where it should
be near square. The partition is now 2,553.6 x 732.3 um (3.49 to 1) with the
same row area, and the die is 2,700.96 x 3,220.56 um (1 to 1.19). The die's
area grows from 8.55 to 8.70 mm2, still over the 7 mm2 allowed.

Three faults showed on the way, each mended in the flow:

* The top level's TopMetal2 pitch, a twelfth of the new 752.22 um partition
  pitch, and the strap offset fell off the 5 nm manufacturing grid
  (PDN-0191). The pitch is now the division nearest 60 um that falls on the
  grid, and the offset is rounded to it.
* The four H-tree leaves came down to the partitions' clock pins with a
  Metal5 short each, because the pin's centre was 0.94 um east of the
  TopMetal1 track that the TopVia1 cut lands on. The pin is now centred on
  the TopMetal1 track nearest the partition's middle, and the partitions'
  west edge is on a multiple of 9.12 um, so that the tracks of both levels
  coincide.
* Setup at the top level fell to +0.090 ns after routing, on the FIFO's read
  pointer into its flag registers. The sign-off runs of the old floorplan
  read these paths 0.39 to 0.43 ns later than the flow's own extraction, so
  repair now aims for 0.45 ns of setup slack at every stage.

The wider partition puts its port registers about 1,300 um from its clock
pin, and its own tree reaches them later than before. The top level then
needed 934 hold buffers (2.92% of its cell area) at the partitions' inputs.
Two buffers below the band's tap now delay the band's own tree by about
0.18 ns, which leaves the taps matched and brings the share to 1.14%.

================================  ====================  ====================
figure                            old floorplan         new floorplan
================================  ====================  ====================
partition outline                 2,100 x 887.28 um     2,553.6 x 732.3 um
die                               2,225.76 x 3,840.48   2,700.96 x 3,220.56
band width                        86 um                 105 um
top global-route overflow         585                   2
routed setup, partition / top     +0.561 / +0.538 ns    +0.528 / +0.506 ns
routed hold, partition / top      +0.132 / +0.116 ns    +0.137 / +0.126 ns
flat setup / hold                 +0.538 / +0.076 ns    +0.506 / +0.078 ns
flat insertion delay, slow        2.12 ns               1.88 to 2.12 ns
flat skew, registers              0.29 ns               0.241 ns
tap spread, slow / fast           26 / 15 ps            18 / 6 ps
hold share, partition / top       0.37% / 1.69%         0.38% / 1.14%
router DRC, both levels           0                     0
================================  ====================  ====================

The old figures are from the flow of commit ``14ad56b``, the new ones from
``make`` and ``make scripts`` at commit ``087cf97``.

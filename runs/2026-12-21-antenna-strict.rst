Strict antenna deck on the top level
====================================

Nets that cross a partition's edge are routed partly in the top level and
partly inside the partition, so neither level's router sees the whole net.
The kit's antenna deck also lets a diode protect every layer of a net, even
where only a higher metal joins the diode. ``scripts/antenna_strict.sh``
runs a copy of the kit's deck in which a layer's area counts only while no
diode is joined up to that layer, and fails on any ratio above 220 (the
metal rules' limit is 200, and up to 220 may stand).

The check was seen to fail on ``tests/cases/antenna_jumper.sh``, a drawn
gate whose diode is joined only through Metal2: all seven metal rules
reported it at a ratio of 421, and the kit's deck passed it.

Results
-------

The routed top level of commit ``e5ebc5d``, merged with the four partitions'
GDS, was checked as it stands. A trial layout added one antenna diode beside
each partition input and beside each top-level gate that a partition output
drives (936 diodes), before global routing.

=============================  ====================  ====================
figure                         top of ``e5ebc5d``    trial with diodes
=============================  ====================  ====================
strict deck violations         0                     0
deck run time (8 threads)      1,699 s               1,711 s
router DRC, router antennas    0, 0                  0, 0
setup, slow / fast (ns)        +0.538 / +1.532       +0.505 / +1.508
hold, slow / fast (ns)         +0.367 / +0.116       +0.293 / +0.101
global-route overflow          585                   950
top cell area (um2)            284,311               289,495
=============================  ====================  ====================

The partition's LEF carries antenna values (gate area on its inputs and
diffusion area on its outputs), so the top level's antenna repair already
accounts for the part of each net inside a partition. The diodes cost
33 ps of setup, 15 ps of hold and 365 more overflowed tracks, and changed
nothing that the deck measures, so the flow does not place them.

After the change to the 3.5 to 1 floorplan, the merged top GDS of commit
``087cf97`` was checked again by ``make antenna-strict``, with 0 violations
in 1,909 s on 6 threads. A first attempt on that GDS failed because the deck
wrote its report beside itself and the check could not read it. The check
now makes its paths absolute.

Not run: the kit's own antenna deck, which the sign-off command's checks
stand for. The strict deck is not part of CI, because it takes about half an
hour; ``make scripts`` runs it.

Two-lane layout
---------------

The strict deck ran again on the merged top GDS of the two-lane layouts
(flow of commit ``d1e8fe2``, ``make antenna-strict ANTENNA_THREADS=2``, 28
minutes): 0 violations and no rule over its bar of 220.

::

   antenna: 0 violations, 0 rules over their bar
   antenna: PASS

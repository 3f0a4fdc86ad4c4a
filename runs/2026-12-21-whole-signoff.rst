Whole sign-off of both levels
=============================

The sign-off command ran whole on the partition and then on the top level,
one after the other, each with ``-j 8`` and ``--record``. The first pair ran
on the layouts of commit ``14ad56b`` (the partition at commit ``4079d41``,
the top level at ``04d435a``) and the second on the 3.5 to 1 floorplan of
commit ``087cf97``. All four runs end in SIGNOFF PASS, and
``runs/signoff.csv`` holds the figures of the second pair.

==================  ===========  ===========  ===========  ===========
figure              partition,   top,         partition,   top,
                    ``14ad56b``  ``14ad56b``  ``087cf97``  ``087cf97``
==================  ===========  ===========  ===========  ===========
verdict             PASS         PASS         PASS         PASS
checks passed       28           31           28           31
run time            47 min       19 min       63 min       25 min
setup slack, slow   +0.171 ns    +0.106 ns    +0.316 ns    +0.123 ns
hold slack, fast    +0.129 ns    +0.084 ns    +0.117 ns    +0.118 ns
shift setup, slow   not read     not read     +13.83 ns    +0.895 ns
mutants, all        27 of 30     28 of 30     27 of 30     28 of 30
mutants, control    17 of 20     20 of 20     17 of 20     20 of 20
coverage, lines     99.6%        99.6%        99.6%        99.6%
coverage, branches  99.6%        99.4%        99.6%        99.4%
IR drop, VDD        0.068%       0.068%       0.094%       0.145%
power, typical      57.95 mW     262.8 mW     57.57 mW     260.3 mW
==================  ===========  ===========  ===========  ===========

Lines from the reports of the second pair::

  PASS  mutants      2 of 2 items passed, 1760 s
  SIGNOFF PASS dmr_plane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

  PASS  drc          3 of 3 items passed, 1214 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS dmr_top: 31 passed; not applicable: frozen, rebuilt, record

Mutants
-------

The partition's own draw had six survivors in the last run before this one.
Three new parts of the testbench catch four of them: the ``late`` run, in
which each record reaches the banks as the line before it ends, code symbol
writes with ``test_mode`` high in the ``ring`` run, and a frame start with
no line 0 segment at the end of the ``credits`` run, after which every lane
must return all the credits of the records it drops. The partition's bench
now runs ``credits`` and ``late`` as well.

Three survivors of the draw over all modules remain. Each needs a stimulus
that the ports cannot give:

* ``plane_lane_list.sv:176`` needs a one-word segment, and the parser
  accepts only 15 to 180 words.
* ``plane_lane_fetch.sv:231`` is a count that is loaded before every use.
* ``plane_lane_decode.sv:102`` masks a bit of the zero fill past a segment's
  end, which no decoded window reaches.

Of the control survivors, ``plane_lane_fetch.sv:142`` only reloads the
decoder ahead of a load that overwrites it, ``plane_lane_fetch.sv:348`` is a
valid flag whose clock runs while its consumer is held in reset, and
``plane_lane_list.sv:104`` shows only when a segment's first word is written
in the cycle of a frame start, which no run aims at.

What the runs left out
----------------------

* Metal density was not checked (the DRC check's note), and no metal fill
  is drawn.
* The RTL comparison of the partition is not a full proof: 132 of 23,453
  compare points rest on 20,000 random cycles, all in the correction
  path's fraction registers.
* The top level is timed through the partition's timing views, not flat.
  The project's own flat timing covers that (``make flat-timing``).
* Glitch power is left out, because the activity comes from a simulation
  without cell delays. IR drop is static.
* The memories are black boxes in LVS.

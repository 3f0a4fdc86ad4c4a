Askeaton-DMR release 1.0
========================

Release 1.0 of Askeaton-DMR is the commit tagged ``v1.0``. It holds the
engine at two decoder lanes a partition, which serves 2,560 x 1,440
at 60 Hz, laid out and signed off at both levels, and the hand-off views for
chip integration.

What it holds
-------------

=====================================  ==================================================================
item                                   where
=====================================  ==================================================================
RTL, frozen at commit ``b7fcce2``      ``rtl/``, with the build configuration in
                                       ``rtl/common/dmr_config_pkg.sv`` (``LANES`` = 2)
specification                          ``doc/plan.rst``, ``doc/interface.rst``, ``doc/design_review.rst``
testbench and reference model          ``tb/``, ``model/``, generated cases in ``tests/cases/``
layout flow, both levels               ``flow/``, ``constraints/``, ``scripts/``, driven by ``make``
sign-off configuration                 ``signoff/``, with the specification's limits
hand-off views                         ``make handoff`` (``doc/integration.rst`` lists each view)
partition budgets                      ``doc/budgets.rst``
run records                            ``runs/``, with the sign-off figures in ``runs/signoff.csv``
=====================================  ==================================================================

The partition ``dmr_plane`` is 2,216.16 x 634.02 um with four 256 x 64 banks,
and the top level ``dmr_top`` is 2,345.28 x 2,823.66 um (6.62 mm2) with the
four partitions, two 256 x 32 FIFO memories and the H-tree. Both levels pass
their whole sign-off runs (``runs/2026-12-21-two-lane-signoff.rst``) and the
project's own checks on the same layouts.

Known risks
-----------

The requirements name two risks, each answered on the final runs. The pixel
interface leaves +0.705 ns of setup at its worst input and +1.206 ns at its
worst output, at the slow corner with 5% OCV on the whole clock path and no
credit for the trunk that the reference and the capture share
(``runs/2026-12-21-flat-timing.rst``). At the lanes' bank ports a writer
beat waits at most 4 cycles, the writer buffer holds at most 7 of its 8
beats, and a prefetch never waits (``runs/2026-12-21-bank-contention.rst``).

Known limits
------------

* The signed-off build serves 2,560 x 1,440 at 60 Hz. A line of 3,840 pixels
  passes at half rate. The four-lane build (``LANES`` = 4), which serves 4K60,
  is simulated by ``make bench-four`` and not laid out or signed off.
* A beat that comes sooner than every second cycle is an overrun. Its line's
  later output is not specified, and ``STATUS`` bit 2 and ``pix_underflow``
  are set.
* Metal density is not checked and no metal fill is drawn, so the chip's fill
  must cover the block. The kit's own antenna deck was not run. A stricter
  copy found no violation in the merged top GDS.
* The sign-off command's RTL comparison of the partition rests 66 of its
  17,682 compare points on random cycles. Equivalence of both routed
  netlists is proved by ``make equivalence`` with ``scan_en`` held at 0.
* Three mutants of the partition survive the testbench. One needs a state
  that the ports cannot reach, one changes only when a writer beat is taken,
  and one needs a cut segment to meet a four-word read burst in the same
  cycle, which no run aims at.
* ``make signoff`` was not run from a clean checkout for this release. The
  sign-off runs read the layouts that ``make`` built from the committed files.
  ``.ci/run`` on a clean clone of commit ``2ee04c7`` passed its 12 steps and
  reproduced both routed DEFs byte for byte, and ``make handoff`` and
  ``make handoff-check`` on a clean clone of commit ``00b139c`` built every
  view and passed 24 of 24 items.

Sign-off
--------

Both levels pass ``signoff run --release``, which compares every main figure
with ``runs/signoff.csv`` and allows nothing open:

.. code-block:: text

   signoff run signoff/dmr_plane.toml --release -j 8 --out build/signoff_release/dmr_plane
   SIGNOFF PASS dmr_plane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   signoff run signoff/dmr_top.toml --release -j 8 --out build/signoff_release/dmr_top
   SIGNOFF PASS dmr_top: 32 passed; not applicable: frozen, rebuilt

The partition's release run read commit ``126b077`` and the top level's
commit ``2ee04c7``, which differ from the release commit in documents and run
records only. The main figures are those of the README's targets table.

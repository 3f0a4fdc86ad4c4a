Lost map word at the FIFO head
==============================

The first sustained run of the top-level bench on the whole RTL failed in
the R plane. From beat 220 of line 4 lane 1 decoded wrong symbols, and the
underflow flag rose with no underflow possible::

  BENCH ERROR at 255994.5 ns: cycle 39689: pix_out_data frame 0 line 4 beat 220 pixel 1 plane 1 (lane 5) is 3727, expected corrected 3775 (gray 987)
  BENCH ERROR at 260703.0 ns: cycle 40419: pix_underflow is 1 with no underflow possible
  BENCH FAIL workload: 1589 errors

A trace of that lane's bank writes showed addresses 190 and 191 written with
the same word, and the map word that belongs at 190 missing. The same pair
was already on the writer bus at the map ingress's output, so the partition
was not at fault. The FIFO's read side marked its head valid in the cycle
after the read, but the capture register at the macro pins loads every
cycle, so while the parser waited on a credit the head took the next word
from the macro and the waiting word was lost. The next read then showed that
word a second time.

The read side now counts each word in flight and queues it two cycles after
its read in a three-entry queue, which still moves one word a cycle and keeps
the capture register free of any logic in front of it. A later change empties
that queue on the synchronized FIFO reset, so that a map reset can't take a
beat away from the parser in mid-cycle.

=====================  ======================  =====================
run                    before                  after
=====================  ======================  =====================
workload               FAIL, 1,589 errors      PASS
dense                  FAIL, 24,065 errors     PASS
faults                 FAIL, 40,022 errors     PASS
reset_map              FAIL, 658 errors        PASS
=====================  ======================  =====================

The planted fault ``tests/faults/half_rate_parser.patch``, which lets the
parser take a word only every other cycle, fails the sustained run with
258,108 errors and an underflow from line 0.

Bank port contention
====================

The requirements name a risk: the lanes and the writer contend for
single-port banks. Each lane's buffer is two banks with one access a cycle,
which the lane's prefetch wins. ``make bench-ports`` runs every case of the
testbench with a passive monitor of the ports (``tb/ports/port_tb.sv``), in a
bench build of its own because the sign-off bench may not reach inside the
design, on the RTL of commit ``b7fcce2`` (run from commit ``00b139c``). It
measures the longest time a writer beat waits at a lane's port, the fullest
that a partition's writer buffer gets (8 slots), and the longest wait of a
prefetch.

================  =================  ====================  ===================
run               writer wait max    writer buffer max     prefetch wait max
================  =================  ====================  ===================
``workload``      4 cycles           4 of 8                0 cycles
``dense``         4 cycles           4 of 8                0 cycles
``reset_core``    3 cycles           3 of 8                0 cycles
``reset_map``     2 cycles           3 of 8                0 cycles
``faults``        4 cycles           7 of 8                0 cycles
``underflow``     3 cycles           3 of 8                0 cycles
``ring``          3 cycles           3 of 8                0 cycles
``codes``         3 cycles           4 of 8                0 cycles
``credits``       4 cycles           4 of 8                0 cycles
``late``          2 cycles           3 of 8                0 cycles
``wide``          4 cycles           6 of 8                0 cycles
``overrun``       4 cycles           7 of 8                0 cycles
================  =================  ====================  ===================

A writer beat waits at most 4 cycles, and the writer buffer holds at most 7
of its 8 beats, in ``faults`` and ``overrun``, where a wait of 2 cycles
follows a wait of 4 while beats arrive one a cycle. The buffer credit keeps
the eighth slot free, so no beat is lost, and the assertion in the writer
buffer never fires. The prefetch never waits, as the arbitration gives it the
port. In ``dense``, with one plane at 12-bit codes, 413 writer waits were
counted (``+port_trace``), 402 of them of 1 or 2 cycles, most in the 12-bit
plane.


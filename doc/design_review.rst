Askeaton-DMR design review
==========================

The rows below are faults found by working concrete cases through the plan
of the engine, step by step, before design work began. Each fault is fixed in
:doc:`plan` or :doc:`interface`, and the last column names the testbench run
or the flow check that covers it. The testbench runs are described under
Verification in :doc:`plan`. The flow checks (synthesis, floorplan, routed and
flat timing, scan shift simulation and sign-off) run once the flow reaches
them. Rows 17 to 21 come from a second round on the two-lane revision, after
the sizing rule set ``LANES`` to 2. Row 2's fix, four lanes, gave way to it.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 34 16

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Under sustained 4K traffic, while the parser waits for one lane's bank
       credits, the other lanes' segments arrive at one word a cycle and each
       prefetch takes the bank port about twice a segment. The writer falls
       behind by about 6 words a line at 3 bits and about 100 with 12-bit
       codes. Bank credits do not count these words and the bank port has no
       ready. Words are lost and a lane decodes a shifted stream.
     - serious
     - A buffer credit per partition (``cr_buf``) and a writer buffer of 8
       beats, which covers the credit loop. The prefetch wins the port only
       while the bank holds an unread word of its segment, because an empty
       bank after reset would otherwise lock the writer out.
     - ``dense``, with its assertion that the writer buffer never overflows
   * - 2
     - A rule that picks the lane count whose cell count is nearest the
       29,000-cell estimate chooses 3 lanes if four lanes come out at 32,000
       and three at 30,000. Column class 3 then has no lane, its bank fills
       after 5.7 lines, the parser stalls on it, and all lanes underflow
       from about line 6. Even with the columns remapped, three lanes need
       1,280 cycles a line against the 960 required.
     - serious
     - ``LANES`` is 4. The cell count at the first synthesis is compared with
       the estimate, and the planned size is corrected if it is off. Lower
       values are defined for a derivative that is not signed off.
     - first synthesis of the partition with its cell count recorded, and
       ``line_cycles`` of ``workload``
   * - 3
     - The sustained run's figure cannot fail. With back-to-back lines of 960
       beats the first and last output beats of a line are always 959 cycles
       apart, and a bench that preloads the map starts about 6 lines ahead, so
       a stopped map path still passes five lines.
     - serious
     - The pixels start as soon as the first record is in the banks, the run
       lasts at least 16 lines, ``line_cycles`` is measured at the bank
       writes over the last 8 lines, and any underflow fails the run.
     - ``workload``, and a parser slowed to half rate, which must fail it
   * - 4
     - A map reset in the middle of a record makes the parser take the next
       header as segment data and send wrong lengths to all lanes, or send a
       line again to lanes that already hold it. Lanes that find lines only by
       counting 960 codes never recover. A core reset alone, a frame start in
       mid-line, a segment of 959 or 961 codes and a wrong line index do the
       same.
     - serious
     - Line sequencing. The top level counts pixel lines, a record ends at
       ``map_tlast`` and a bad or cut record goes no further, the writer tags
       each segment with its header's line index, and a lane starts each line
       at the matching segment or takes the whole line as an underflow.
     - ``reset_map``, ``reset_core`` and ``faults``
   * - 5
     - A ring write to a plane while ``core_rst_n`` is low raises a request
       that nothing acknowledges. The write then lands in freshly reset tables
       in the first cycles after the reset, or is lost without a status.
       The ring then accepts a transfer while the logic behind it is in
       reset.
     - serious
     - The core reset is synchronized into ``ring_clk``. While it is asserted
       the node issues no access and answers not done. Each reset clears its
       own side of the handshake, and the other side takes the level it finds
       as answered.
     - ``reset_core`` and ``ring``
   * - 6
     - Registering all partition ports puts ``scan_en``, ``test_mode`` and
       ``rst_n`` through scan flip-flops. In shift the registered ``scan_en``
       becomes chain data two clocks later. All 16 partition chains break,
       the clock gates lose their test hold, and case analysis no longer
       reaches the partitions.
     - serious
     - These three ports are buffered straight through the band. ``rst_n`` is
       synchronized again inside the partition, asserted asynchronously and
       held released by ``test_mode``.
     - scan shift simulation through all chains, and sign-off in ``shift`` at
       both corners.
       Result: the shift simulation passes all 20 chains of the routed
       netlists, the four-state reset check passes, and sign-off slack in
       ``shift`` is met at both levels (setup +13.83 and +0.90 ns, hold
       +0.12 and +0.12 ns).
   * - 7
     - The two FIFO macros turned by 90 degrees are 137 x 1,406 um, longer
       than the band's north half (1,230 um). They would run beside the B and
       G partitions, leave no room for the map logic, and put those
       partitions' boundary registers about 170 um from their pins.
     - serious
     - The pair lies unturned (MX) in a strip about 230 um tall along the north
       edge. The die becomes about 2,340 x 2,720 um (6.4 mm2 of the 7 mm2
       allowed).
     - trial floorplan of the top level, and the floorplan check (macro
       orientation, pin sides, boundary register distance)
   * - 8
     - With shift-mode budgets taken at the pin and a 0 ns minimum, the port
       register's hold check stays active in shift. Each pixel input then
       needs at least 1.05 times the insertion delay of its path (2.4 to
       5.2 ns at the slow corner), while its functional setup allows 1.6 ns.
     - serious
     - The shift-mode port budgets count from the mean clock arrival, as the
       functional pixel and map budgets do.
     - sign-off in ``shift`` at both corners, and the hold buffer share.
       Result: shift slack met at every corner at both levels; hold buffers
       are 0.38% of the partition's cell area and 1.14% of the top's (counted
       without the delay cells in port buffers' places; see row 9).
   * - 9
     - The SRAM read margin was taken as 0.7 ns from the Liberty tables'
       smallest slew and load. At 0.1 ns slew and 5 fF, with the scan
       flip-flop's setup, it is 0.46 ns (1P) and 0.34 ns (2P). The macros
       also need 1.0 ns of input hold on data at the slow corner.
     - minor
     - Corrected figures. Read data is captured in a register row at the
       macro's pins, and the macro clocks are scheduled early (see row 16).
     - routed timing of each macro read path at the slow corner. Result:
       +0.53 to +0.60 ns out of the banks and +0.54 to +0.63 ns out of the
       FIFO memories, on extracted parasitics (``make memory-paths``).
   * - 10
     - A table rewritten during line 1,000 shows a seam for one frame. Taking
       effect at the next frame start instead needs a second copy of each
       table, and the ring has no flow control to hold writes back.
     - minor
     - Writes take effect at once. ``FRAME_COUNT`` and the blanking bit of
       ``STATUS`` let the host write tables in vertical blanking (about
       0.2 ms of the 0.67 ms blank).
     - ``ring``
   * - 11
     - A cut record or one of the wrong length cannot be withdrawn, because
       its segments are forwarded before ``map_tlast`` arrives (the FIFO holds
       256 words of a record of about 723).
     - serious
     - An abort beat (``wr_abort``) ends the open segment as cut. The lane
       underflows at its end and never reads into the next segment, and the
       complete segments stay valid.
     - ``faults``
   * - 12
     - After a missing line, a lane can restart at bank words that were freed
       at prefetch and have since been overwritten.
     - serious
     - A segment's bank credits are returned only when it is retired, after
       its line has passed, not at prefetch.
     - ``faults``, missing record with full banks
   * - 13
     - After a core reset in mid-frame, the map lines arrive ahead of the
       pixel lines they belong to.
     - serious
     - Frame alignment. Records are dropped up to line index 0 and held until
       the next frame start, and the pixels pass uncorrected meanwhile.
     - ``reset_core``
   * - 14
     - After a map reset the parser cannot tell a header from words in the
       middle of a record.
     - serious
     - ``map_tuser`` marks the first word of each header. After any reset,
       words are discarded until ``map_tuser``.
     - ``reset_map``
   * - 15
     - Short segments overflow the segment list. With 1-bit codes a segment
       is 15 words, and 17 or 18 segments fit in a bank of 256 words against a
       list of 8.
     - serious
     - Each segment is charged at least 32 bank credits, which bounds a bank
       to 8 segments, the depth of the list.
     - ``codes``
   * - 16
     - Clocking the SRAMs 0.5 ns early uses most of the 0.6 ns skew allowed
       across the core domain over both levels, and leaves the local trees no
       room.
     - serious
     - The advance is limited to about 0.2 ns. The rest of the macros' input
       hold is met with delay in the data and address paths.
     - flat timing across both levels and its skew report. Result: skew
       0.241 ns over the registers of both levels, with insertion delays of
       1.88 to 2.12 ns at the registers and 1.54 to 1.82 ns at the memories'
       clock pins (``make flat-timing``).
   * - 17
     - At two lanes pixels 2 and 3 of a beat enter the correction paths a
       cycle after pixels 0 and 1, so the output beat leaves a cycle later:
       13 cycles become 14, at the limit. If the top level's valid and sync
       delay stays at its four-lane value, every output valid leaves a cycle
       ahead of its data.
     - serious
     - The stages are counted again (:doc:`plan`, Latency) and the latency
       is 14 at two lanes. The top level derives its valid and sync delay
       from the partition's latency, 9 + 4 / ``LANES`` - 1 cycles.
     - ``latency_cycles`` at two and four lanes; every run checks the output
       valid and syncs against their data. Result: ``latency_cycles`` 14 at two lanes and 13 at four, and every run passes its valid and sync check (``make bench``, ``make bench-four``).
   * - 18
     - The segment list is bounded only by bank credits. At 2,560 pixels a
       lane's segment is 60 words at 3 bits, 40 at 2 bits and 20 at 1 bit,
       so the 512-word buffer holds 9, 13 or 26 segments, and it stays full
       through every vertical blank. A list of 8 entries loses a line start in
       ordinary operation.
     - serious
     - Each segment is charged at least 512 / 8 = 64 bank credits, the
       four-lane rule scaled to the 512-word buffer.
     - ``codes``, whose 1-bit codes in 20-word segments fill every lane's list,, and an assertion in the segment list that no segment is
       allocated while the list is full. Result: passes, with the assertion live (a build with the minimum charge halved fires it).
   * - 19
     - The width changes from 2,560 to 3,840 in vertical blanking while
       eight records made for 2,560 wait in the buffers. A lane that counts
       width / ``LANES`` codes runs 640 codes into the next segment, whose
       words may already be freed and written again, and nothing is flagged.
       A segment one code short or one word long, and a record made for four
       lanes (found only half way through, after eight segments went out to
       the wrong planes), do the same.
     - serious
     - The header carries the width and the lane count, and the parser checks
       both before any segment goes out. The writer records each segment's
       end, and a lane never reads past it or returns to a freed word. Too few
       codes is an underflow for the rest of the line, and extra words are
       skipped. A new width takes effect at a frame start. These alone leave
       the change from 3,840 to 2,560 silent: a lane would take the first
       1,280 of a segment's 1,920 codes and correct the line with codes of
       the wrong columns. Each segment therefore also carries the width it
       was made for (``wr_wide``), and a line is corrected only from a
       segment of the frame's width.
     - ``faults`` (segments one code short, one code and one word long, a record made for four lanes, one made for 3,840 pixels) and ``wide`` (``LINE_WIDTH`` written to 3,840 with records of 2,560 in the buffers). Result: both pass. The old-width lines underflow and none is corrected with the wrong codes.
   * - 20
     - The figure ``line_cycles``, taken at the bank writes, does not measure
       the line rate at two lanes. The map link is about 47% loaded, so a
       16-line run reads about 690 cycles and a parser at half rate still
       passes, and once the buffers are full a dense stretch of the map (4-bit
       lines after 2-bit ones) slows the writes to about 2,560 cycles a
       record with no harm to the pixels.
     - serious
     - ``line_cycles`` is taken at the output, between the first beats of
       successive lines over the last 8 lines, in a run that fails on any
       underflow, with the map's smallest lead in lines printed beside it. A
       lane at half rate is the planted fault at two lanes. The parser at
       half rate stays as the fault of the four-lane run, where the link is
       94% loaded.
     - ``workload`` with the half-rate lane fault; the four-lane run with the
       half-rate parser fault. Result: ``line_cycles`` 1,280 with a lead of 6 lines; the half-rate lane fails ``workload``, and the half-rate parser fails the four-lane run (``make fault-four``) and also the two-lane ``workload``.
   * - 21
     - The north port table left out ``map_tuser``. The table-write window
       was the 4K60 blank (0.67 ms), which is 0.46 ms at 2,560 x 1,440 and
       60 Hz. The hold-buffer share of 2% now divides a cell area about 40%
       smaller, while the 16 banks' input hold (1.0 ns on data and mask)
       stays as it was.
     - minor
     - The port table and the blank are corrected. The hold-buffer share is
       counted at the first placement of the two-lane partition.
     - :doc:`interface` port tables; ``make hold-share``. Result: 0.51% in the partition and 1.45% in the top level on the routed layouts (``make hold-share``), counted then without the delay cells that hold repair put in the place of port buffers; counted in full on release 1.3's layouts, 0.63% and 1.08% (``runs/2026-12-22-release-1.3.rst``), and on release 1.4's, 0.63% and 0.76% (``runs/2026-12-23-hold-repair.rst``).

Correction-enable ECO
---------------------

The plan of release 2.0, the correction enable of :doc:`interface` added as
an ECO on release 1.4's routed partition (Correction-enable ECO in
:doc:`plan`), was read once for faults of the change (rows 22 to 26). A
second reading then worked concrete cases through the specification change
and the ECO's scripts (rows 27 on).

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 34 16

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 22
     - The host clears ``ENABLE`` in blanking and the next frame's first
       beat comes 1,000 cycles later with no write. The group clocks open
       only on a write to their group, so a value-in-force flip-flop behind
       one of them gets no edge at the frame start, ``ENABLED`` stays 1 and
       the frame is corrected. A new clock gate would also fail the frozen
       clock tree.
     - serious
     - The value in force is clocked at every frame start: its gate opens at
       each frame start. No clock gate is added. The new flip-flops sit on
       leaves of the reciprocals' gated clock, whose gate's enable gains the
       frame start, and they are named in the frozen table's exceptions.
     - ``ring``: planes R and G cleared in vertical blanking (``STATUS`` bit 1
       read) with no later write, and their next frame checked as 4 * gray;
       [frozen] clock_tree in ``signoff/dmr_plane_eco.toml``. Result: both pass.
   * - 23
     - The reset value was given as 0x1 in the register table and as both
       bits 1 in the text, so a model written from one fails the RTL written
       from the other. The text also gave 14 cycles of latency, which is 13 at
       four lanes, and the interface said that every plane register resets
       to 0.
     - minor
     - Reset value 0x3. ``ENABLED`` reads 1 from reset to the first frame
       start. ``CONTROL`` is the stated exception to the reset rule. The
       latency is 14 cycles, 13 at four lanes.
     - ``reset_core`` (``CONTROL`` at 0 in planes W and B, a core reset in
       mid-traffic, a write whose byte 5 comes on the first ring edge after
       it, then 0x3 and a corrected frame), ``ring`` (0x0B0 read as 0x3 after
       reset), the partition bench (a read on the first edge acted on after
       a reset) and ``four``. Result: all pass.
   * - 24
     - A write meeting a frame's first beat in one cycle is defined at the
       partition's ``cfg_*`` port, but the system bench reaches the register
       only over the ring, where a write lands somewhere in a window of about
       31 core cycles. The case cannot be placed on one cycle there, and the
       table gave no outcome that a bench can check.
     - serious
     - The rule is also given at the ring, as a window: the old value before
       byte 5 arrives, the new one after the status byte leaves, either in
       between, the same for the whole frame, with ``ENABLED`` showing which.
       The one-cycle case is tested on a bench at the partition's ports.
     - ``ring``: frame starts swept across a write in 17 steps from 2 cycles
       before byte 5 to 84 after it, with ``ENABLED`` read in each frame;
       ``plane_control_tb`` in ``tb/ports`` (``make eco-bench-ports``):
       writes on the edge of a frame's first beat and one edge to either
       side. Result: both pass.
   * - 25
     - The sign-off bench allows twelve runs, about 40 seconds together, and
       both levels' lists already hold twelve (32.9 s). Six new runs would
       fail the design check, and extra benches do not count at a release.
     - serious
     - The new cases are phases of existing runs, the list stays at twelve,
       and the total time is recorded against the 40 seconds.
     - the ECO configurations' design and bench checks, whole and
       ``--release``. Result: twelve runs, see ``runs/2026-12-23-correction-enable-eco.rst`` for the time.
   * - 26
     - "Release 1.4 rebuilds byte for byte" by checksum of every view fails
       on every correct rebuild, because the GDS carries the time at which it
       was written.
     - minor
     - DEF, netlist, LEF, Liberty, SPEF and SDC are compared by checksum
       (a SPEF without its ``*DATE`` line, which carries the time too) and
       the GDS by a digest of its geometry.
     - ``make release-check``, seen failing on a changed DEF, a changed SPEF
       and a GDS with one more shape (``make release-check-test``)
   * - 27
     - At two lanes a pair's correct flag is taken in the cycle after the
       pair enters the path. The first patch took the second pair's enable
       in that cycle from the frame start at hand, so when a frame starts
       two cycles after the last beat of the frame before, pixels 2 and 3 of
       that beat took the new frame's value (gray 954 came out corrected as
       3817 in a frame with the correction off).
     - serious
     - A copy of the value in force a cycle later (``enabled_1``). The second
       pair takes it, the first pair the value in force.
     - ``overrun``: plane G off for a frame that starts two cycles after the
       frame before, and on again for one that an overrun beat starts; the
       partition bench. Result: both failed on the first patch and pass.
   * - 28
     - The top level's layout is release 1.4's, so its final DEF equals the
       frozen table's start and the sign-off command stops on it (start is
       the final layout itself).
     - serious
     - The start is release 1.4's routed top level before its fill
       (``6_eco.def``), whose netlist, placement, clock tree, pins and
       outline equal the filled one's. The fill is not a kept item.
     - [frozen] in ``signoff/dmr_top_eco.toml``. Result: 5 of 5 items pass.
   * - 29
     - The ECO's repair held every untouched net with dont-touch a second
       time after releasing it, so the saved database kept 34,189 held nets,
       which any later repair would pass over.
     - minor
     - The second hold is removed.
     - the ECO's database, read back
   * - 30
     - The frozen table's reason named the removed buffer as the read data's
       driver, which drove the correct flag of pixel path 1, and a comment of
       the ECO script described the clock choice of an earlier patch.
     - minor
     - Both texts are corrected.
     - reading
   * - 31
     - Nothing tied the ECO's start to release 1.4: it reads whatever the
       shared build folder holds.
     - minor
     - The ECO first checks the start's DEF against release 1.4's checksum.
     - ``build/eco/start_checked``, seen failing on the ECO's own DEF
   * - 32
     - The search for a clock, reset and scan enable net measured its
       distance from the first cell it met on a net, with no bound, and took
       a leaf 1.6 mm away in silence on an earlier patch.
     - minor
     - The distance is measured from the net's driver, and the ECO stops
       beyond a reach by pin (150 um for the clock).
     - the ECO's log, which names each net taken

The first reading also noted that fill beside nets that join the guard list
after the ECO must be taken out too, or the fill stage's own check fails.
The ECO takes out all of the fill and the release's fill stage draws it
again from the guard list that the ECO's repair writes, so the check covers
the new nets. It also noted that the partition's mutants, about 29 minutes,
would take CI to about 46 minutes if run after the flow, so CI runs them
beside it.

Line recovery and the ring reset
--------------------------------

Release 2.0 was read again by working concrete cases through the lanes'
retiring and restarting, the register access's crossing and CI (rows 33 to
38). The mends of release 2.1 were then read the same way (rows 39 and 40).

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 34 16

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 33
     - A ring reset 1.1 to 6.4 ns after the ring edge that samples a write's
       byte 5 cleared the held access and the request toggle before the
       core took them, so the write was lost; a reset on a core edge could
       split the access between old and cleared bits, or leave the
       acknowledge waiting on a plane that was never asked.
     - serious
     - The held access and the request toggle are cleared only while both
       domains are in reset. The node's frame tracking and first delay
       stages clear at a ring edge, so an access taken at the edge where the
       reset asserts is whole or not sent.
     - ``ring`` and ``four``: 34 ring resets swept over four core cycles
       after byte 5, to a plane and a top register, each read back. Result:
       18 of 34 read the old value on release 2.0; all pass.
   * - 34
     - A record lost on a frame's last line: the retire walk took the next
       frame's segments as older than the line and retired them, and the
       whole next frame passed uncorrected.
     - serious
     - A lane that is not corrected restarts from a window that ends at the
       next line 0 segment, and at that segment when the window holds no
       later line.
     - ``overrun`` and ``four``, frames of 9 and 13 lines. Result: failed on
       release 2.0; pass.
   * - 35
     - A record whose line index is damaged (900) sat at the head of every
       list: each line restarted at it, and the rest of the frame and the
       next frame were lost.
     - serious
     - The lane restarts at the next line's segment wherever it is listed in
       the window, and spends what lies ahead of it.
     - ``overrun`` and ``four``; ``faults`` (a header of line 10 in place of
       line 8). Result: failed on release 2.0; pass.
   * - 36
     - An underflow a few cycles before the next line start (an overrun on
       the last beat, or a segment that runs out six codes early) flushed
       the symbol FIFO and the next segment's lead words, so the next line
       found the FIFO empty and was lost.
     - serious
     - A miss drops only the line's own codes, two a cycle, and the lane
       goes on with the next segment's codes and lead words. A segment that
       runs out of words ends and the lane goes on at once.
     - ``overrun`` (2 to 9 cycles after an overrun, 2 to 5 after a short
       segment) and ``four`` (1 to 4). Result: failed on release 2.0; pass.
   * - 37
     - A record that came after its line start was decoded when it
       arrived, so the next line, whose own record was in time, was lost
       too, wherever the map fell behind the pixels.
     - serious
     - While a lane waits for its restart segment it drops each arriving
       segment of a line that has passed, and its credits return at once.
     - ``overrun`` and ``four`` (late line 0 and three late records),
       ``underflow``, ``credits``, ``late``. Result: failed on release 2.0;
       pass.
   * - 38
     - CI read only the placed setup slack, so negative routed setup or
       hold at either level landed green.
     - serious
     - The slack gate also reads each level's last routed database at the
       slow corner for setup and the fast corner for hold.
     - ``make slack-test``, which sees it fail on a negative, an unreadable
       and a placed case
   * - 39
     - With the first version of the restart rules a lane could restart at
       a segment that a line had already used (a short line, a frame start
       in mid-line), and correct later frames from the previous frame's
       record without an error.
     - serious
     - A restart point: every segment ahead of it is spent and never
       decoded again.
     - ``abort``, ``faults``, ``ring``. Result: failed on the first version;
       pass.
   * - 40
     - With the second version a record of a middle line whose index was
       damaged to 0 was taken for the next frame's line 0, and the lanes
       lost the rest of the frame.
     - serious
     - When the segment right behind that line 0 segment carries the next
       line's index, the lane restarts there. Damage that index matching
       cannot tell apart is listed in :doc:`interface` (Line start).
     - ``overrun`` and ``four``, a frame with index 0 on line 2. Result:
       failed on the second version; pass.
   * - 41
     - A lane that waited for a restart segment across a frame start took
       the previous frame's late segment (index above 0) for the new frame,
       and every later frame was corrected from the frame before's records,
       with nothing flagged.
     - serious
     - Each lane marks the segments that begin a frame of the map stream by
       the order of indices, owes a frame after a frame start that is not
       corrected, and spends or drops the segments ahead of the one that
       begins it (:doc:`interface`, Line start).
     - ``overrun`` and ``four``: a map stop after a 10-line frame's
       next-to-last record with a full-rate restart in the next frame, the
       same with a frame of no records between, and frames of one line with
       a late record; ``faults`` frame 2. Result: failed on release 2.1;
       pass.
   * - 42
     - Gating every enable of the partition took its placed utilization
       under the floorplan's 61%, since the multiplexers that the gates
       replace were 4% of its cell area.
     - minor
     - Only enables of 16 bits or more get a clock gate.
     - Floorplan check, 61.7%.
   * - 43
     - A lane added a frame to what it owed at a frame start only when no
       segment had arrived since the frame start before, and stopped at
       three. After a map stream that stopped for about a frame or more and
       started again, held records of earlier frames that arrived during a
       frame set the count back to one, and every later frame was corrected
       from the records of the frame before, with nothing flagged.
     - serious
     - Each frame start that is not corrected adds a frame to what an
       aligned lane still owes, whatever has arrived, up to 255
       (:doc:`interface`, Line start).
     - ``overrun``: map stops through two frames (restart in line 3) and
       three frames (line 0); ``four_stall``: through one (line 4), two
       (line 3), three (line 0) and five frames (line 2). The generator
       fails unless every corrected line comes from its own frame's record.
       Result: failed on release 2.3 (lines corrected from the previous
       frame's records, then the watchdog); pass.

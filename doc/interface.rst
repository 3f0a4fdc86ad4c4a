Askeaton-DMR interface
======================

This page gives every port and register of the two levels, ``dmr_top`` and
``dmr_plane``, with the formats that cross them and the outcome wherever two
requests meet on one resource. It is written so that a testbench can be built
from it. The design's structure, sizes and budgets are in :doc:`plan`.

Conventions
-----------

Both levels take the parameter ``LANES``, the number of decoder lanes in each
partition: 2 in the signed-off build, which serves 2,560 x 1,440 at 60 Hz, and
4 in the 4K60 derivative. Where a figure depends on it, both values are given.

Every port is active high unless its name ends in ``_n``. Bit 0 is the least
significant bit. A cycle is one period of the clock named for the port, and
"sampled" means taken at that clock's rising edge. Times are at the pins of the
level concerned.

Each clock domain leaves reset on the second rising edge of its clock after its
reset input rises (a two-stage synchronizer). An input sampled at the third
rising edge after the reset input rises is the first one that the domain acts
on. Every output of a domain is low while that domain is in reset, apart from
``cfg_rdata`` and ``px_out_gray``, which are also zero.

``dmr_top`` ports
-----------------

Pixel interface (west edge, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================  =====  =========================================================
port                      dir    function
========================  =====  =========================================================
``pix_in_data[159:0]``    in     four pixels, ``pix_in_data[40*i + 10*p +: 10]`` is pixel
                                 i (column 4n+i) of plane p (0 W, 1 R, 2 G, 3 B)
``pix_in_valid``          in     the beat carries pixels
``pix_in_hsync``          in     a line starts at the next valid beat
``pix_in_vsync``          in     a frame starts at the next valid beat
``pix_out_data[191:0]``   out    corrected pixels, ``pix_out_data[48*i + 12*p +: 12]``
``pix_out_valid``         out    ``pix_in_valid`` delayed by the latency
``pix_out_hsync``         out    ``pix_in_hsync`` delayed by the latency
``pix_out_vsync``         out    ``pix_in_vsync`` delayed by the latency
``pix_underflow``         out    sticky underflow flag (register ``STATUS`` bit 0)
========================  =====  =========================================================

The latency is exactly 14 cycles at two lanes and 13 at four: the values
sampled at rising edge k appear on ``pix_out_*`` just after rising edge k+14
(k+13). The path holds 15 (14) register stages, the input pin registers
included. The latency does not depend on the map, the tables, the line width,
the beat rate or the register traffic, and pixels are never stalled.

A line starts at the first valid beat after a cycle in which ``pix_in_hsync`` or
``pix_in_vsync`` was high. It is the first line of a frame (line 0) if
``pix_in_vsync`` was high in any cycle since the previous line start; otherwise
its index is one more than the previous line's; before the first frame start
after a core reset, lines count up from 1. A line has W / 4 valid beats,
where W is the active line width, 2,560 or 3,840 pixels (640 or 960 beats).
Sync pulses may be of any width and may fall in any cycle, including a valid
beat, which then belongs to the line that it ends. A frame start in the middle
of a line ends that line.

The active line width is taken from register ``LINE_WIDTH`` at each frame
start and holds for the whole frame, so a width written in vertical blanking
takes effect at the next frame start. After a core reset the width is the
register's reset value.

Beat rate
~~~~~~~~~

At ``LANES`` = 2 a valid beat may follow the previous valid beat no sooner than
two cycles after it (one beat every second cycle at most). At ``LANES`` = 4 a
valid beat may come in every cycle. A valid beat sampled in the cycle right
after another valid beat at two lanes is an overrun:

* the beat before it is corrected as usual;
* the output pixels from the overrun beat to the end of its line are not
  specified, and ``pix_out_valid`` and the syncs still follow the input at the
  fixed latency;
* every partition counts an underflow for that line, so ``pix_underflow``
  rises, and ``STATUS`` bit 2 (overrun) is set;
* correction resumes at the next line start as after any underflow.

An overrun is therefore never silent. Before the first frame start after a
core reset an overrun sets ``STATUS`` bit 2 and counts no underflow (see Frame
alignment). A frame start or line start carried by
an overrun beat still starts its frame or line.

Map stream (north edge, ``map_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =========================================================
port                   dir    function
=====================  =====  =========================================================
``map_clk``            in     125 MHz, asynchronous to ``core_clk``
``map_rst_n``          in     map domain reset, asserted asynchronously
``map_tdata[63:0]``    in     AXI4-Stream data
``map_tvalid``         in     AXI4-Stream valid
``map_tlast``          in     last word of a record
``map_tuser``          in     first word of a record (the header's first word)
``map_tready``         out    the map FIFO accepts a word
=====================  =====  =========================================================

A word is transferred in a cycle with ``map_tvalid`` and ``map_tready`` both
high. ``map_tready`` is low while either the map domain or the core domain is
in reset, and while the FIFO's memories hold 256 words. Because the FIFO's
core side must leave reset too, ``map_tready`` rises 4 or 5 ``map_clk`` edges
after the later reset input rises. Up to 3 more words wait on the core side
between the memories and the parser, so when the parser waits on a credit the
map port stops with 256 to 259 words accepted past the word that it waits at.

Ring (south edge, ``ring_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  =====  =======================================================
port                     dir    function
=======================  =====  =======================================================
``ring_clk``             in     20 MHz, asynchronous to ``core_clk``
``ring_rst_n``           in     ring domain reset
``ring_in_data[7:0]``    in     byte from the previous node
``ring_in_frame``        in     the byte belongs to a frame
``ring_out_data[7:0]``   out    byte to the next node
``ring_out_frame``       out    the byte belongs to a frame
=======================  =====  =======================================================

Core clock, resets and test (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =========================================================
port                   dir    function
=====================  =====  =========================================================
``core_clk``           in     155 MHz core clock, root of the H-tree
``core_rst_n``         in     core domain reset, asserted asynchronously
``test_mode``          in     1 in scan test: reset synchronizers and clock gates held
``scan_en``            in     1 while shifting
``scan_in[19:0]``      in     chain inputs
``scan_out[19:0]``     out    chain outputs
=====================  =====  =========================================================

Chains 0 to 15 are the partitions' (W on 3:0, R on 7:4, G on 11:8, B on 15:12),
chains 16 and 17 the top's ``core_clk`` flip-flops, chain 18 its ``map_clk``
flip-flops and chain 19 its ``ring_clk`` flip-flops. In the RTL the chains are
not stitched and ``scan_out`` is low. With ``test_mode`` low, ``scan_en`` and
``scan_in`` have no effect.

``dmr_plane`` ports
-------------------

Every port is on ``core_clk`` and every data port is registered inside the
partition, within about 100 um of its pin, on both sides of the boundary.

==========================  =====  ====================================================
port                        dir    function
==========================  =====  ====================================================
``core_clk``                in     clock, at the partition's centre
``rst_n``                   in     core reset from the top, synchronized again inside
``test_mode``               in     as at the top, buffered straight through the band
``scan_en``                 in     as at the top, buffered straight through the band
``scan_in[3:0]``            in     chain inputs
``scan_out[3:0]``           out    chain outputs
``px_in_gray[39:0]``        in     gray of pixel i at ``[10*i +: 10]``
``px_in_valid``             in     the beat carries pixels
``px_in_sol``               in     first valid beat of a line
``px_in_sof``               in     first valid beat of a frame (with ``px_in_sol``)
``px_in_wide``              in     with ``px_in_sof``: 1 for 3,840-pixel lines in this
                                   frame, 0 for 2,560
``px_out_gray[47:0]``       out    corrected gray of pixel i at ``[12*i +: 12]``
``wr_valid``                in     a writer beat
``wr_abort``                in     with ``wr_valid``: the beat cuts the open segment
``wr_lane[1:0]``            in     lane of the beat (two bits at every ``LANES``)
``wr_last``                 in     with ``wr_valid``: last word of the segment
``wr_line[11:0]``           in     line index of the segment
``wr_wide``                 in     the segment was made for 3,840-pixel lines (1) or
                                   2,560 (0), with ``wr_line``
``wr_data[63:0]``           in     map word
``cr_free[LANES-1:0]``      out    one bank credit returned for lane k
``cr_buf``                  out    one writer buffer credit returned
``cfg_req``                 in     register access
``cfg_write``               in     with ``cfg_req``: 1 write, 0 read
``cfg_addr[9:0]``           in     register address
``cfg_wdata[15:0]``         in     write data
``cfg_rdata[15:0]``         out    read data, valid with ``cfg_ack``
``cfg_ack``                 out    access done
``st_underflow``            out    one-cycle pulse when any lane underflows
==========================  =====  ====================================================

The values sampled at ``px_in_*`` at rising edge k appear on ``px_out_gray``
just after rising edge k+10 at two lanes, through 11 register stages, and just
after rising edge k+9 at four lanes. At two lanes pixels 0 and 1 of a beat are
corrected in the beat's first cycle and pixels 2 and 3 in the next, and the
output beat is assembled after the second. The top adds two register stages on
each side (pin and boundary), which gives the 14 (13) cycles at the top's pins,
and takes its valid and sync delay from the partition's latency for the
``LANES`` it is built with. ``px_in_sol``, ``px_in_sof`` and ``px_in_wide`` are
decoded by the top from the syncs and ``LINE_WIDTH`` as described above.

A register access is a one-cycle ``cfg_req``. When ``cfg_req`` is sampled at
rising edge k, ``cfg_ack`` is high for the one cycle after edge k+3, with
``cfg_rdata`` valid in that cycle. The top never
issues a new ``cfg_req`` before the previous ``cfg_ack``.

Map record
----------

The map holds one record for each pixel line of each frame. A record is a
sequence of 64-bit words, the first marked by ``map_tuser`` and the last by
``map_tlast``. It is made for one line width W and one lane count N, which
must match the engine's, and carries 4N segments:

====================  =====================================================
word                  contents
====================  =====================================================
0                     bits 11:0 line index, bits 27:16 line width W in
                      pixels (2,560 or 3,840), bits 35:32 lane count N;
                      other bits reserved, ignored
1 to N                word 1 + j, bits 16i+15:16i: length of segment
                      4j + i in words, i = 0 to 3
N + 1 onwards         segments 0 to 4N - 1 in order, each a whole number of
                      words
====================  =====================================================

Segment s holds the codes of plane s / N (0 W, 1 R, 2 G, 3 B) and lane
s mod N (plane-major, lane-minor). Lane k owns the columns c with
c mod N = k, so a segment holds the C = W / N subpixels of the line in
columns N m + (s mod N), m = 0 to C - 1, in order of m. Its length must lie
between ceil(C / 64) and ceil(12 C / 64) words:

======  ======  ======  ===============
N       W       C       length
======  ======  ======  ===============
2       2,560   1,280   20 to 240
2       3,840   1,920   30 to 360
4       2,560   640     10 to 120
4       3,840   960     15 to 180
======  ======  ======  ===============

The record is 1 + N plus the sum of the 4N lengths words long.

Codes are packed from bit 63 of a segment's first word downwards, each code
most significant bit first, running on into bit 63 of the next word. The bits
after the C-th code up to the end of the segment are padding and are ignored.

Canonical code
~~~~~~~~~~~~~~

Each plane has its own canonical prefix code of 16 symbols and at most 12 bits,
held in its code registers. Let w be the next 12 bits of the stream, most
significant first. The code length is the smallest L from 1 to 12 with
``w < CODE_LIMIT[L]``, or 12 if there is none. The symbol is
``CODE_SYM[(w[11:12-L] + CODE_OFFSET[L]) mod 16]``. Where fewer than 12 bits of
the segment remain, w is padded with zeros. A code whose length runs past the
end of the segment is not a code: the segment ends there.

For a code with ``count[L]`` codes of length L, listed in order of the symbol
table, ``first[1] = 0``, ``first[L+1] = (first[L] + count[L]) * 2`` and the
registers hold ``CODE_LIMIT[L] = (first[L] + count[L]) * 2**(12-L)``,
``CODE_OFFSET[L] = (index of the first code of length L) - first[L]`` mod 16,
and the symbols in code order in ``CODE_SYM``.

Record checks
~~~~~~~~~~~~~

The line-header parser forwards each segment to its partition as it arrives,
so a fault found late cannot withdraw what has gone before. The rules are:

* A segment is complete when its last word has been forwarded. A complete
  segment stays valid whatever happens to the rest of its record.
* A header is bad when its width differs from register ``LINE_WIDTH`` as it
  stands when word 0 is taken, when its lane count differs from ``LANES``, or
  when a length lies outside the range for its W and N. Nothing of a record
  with a bad header is forwarded. Width and lane count are checked on word 0,
  before any length word.
* A record that ends (``map_tlast``) before its header's length, or in which a
  word with ``map_tuser`` arrives before that length, is cut. The open
  segment is ended with an abort beat and the record's later segments are not
  sent.
* A record longer than its header's length keeps all 4N segments. Its extra
  words are discarded.
* After any fault, after either reset, and after every ``map_tlast``, words are
  discarded until the next word with ``map_tuser``, which starts a record. A
  word with ``map_tuser`` that cuts a record is the header of the next record.
* The ``map_tlast`` word of a short record is still forwarded as a word of the
  open segment, and the abort beat follows it. A record cut exactly at a
  segment's end needs no abort.

Writer and credits
------------------

The parser sends each segment to ``wr_*`` of its partition, one word per beat,
with ``wr_lane``, ``wr_line`` and ``wr_wide`` set from the record and
``wr_last`` on the segment's last word. A beat with ``wr_abort`` carries no word: it ends the open
segment of ``wr_lane`` as a cut segment.

Two credits pace the parser:

* Buffer credits. The parser holds 8 credits for each partition, one for each
  slot of the partition's writer buffer. Every beat (word or abort) takes one,
  and ``cr_buf`` returns one as each beat leaves the buffer.
* Bank credits. The parser holds B credits for each lane of each partition,
  one for each word of the lane's buffer: B = 512 at two lanes and 256 at
  four. Before a segment's first word it waits until the lane has
  ``max(length, B / 8)`` credits and takes them all. When a segment is cut,
  the parser gives back at once the credits of the words it did not send,
  down to ``max(sent, B / 8)``. The partition returns ``max(written, B / 8)``
  credits through ``cr_free[k]``, one a cycle, when it retires or drops the
  segment.

The minimum charge of B / 8 words (64 at two lanes, 32 at four) bounds the
number of segments in a lane's buffer to 8, which is the depth of each lane's
segment list, whatever the code lengths. A credit returned and a credit taken
in the same cycle both count.

Map ingress rate
----------------

The map FIFO takes a word in every ``map_clk`` cycle in which it holds fewer
than 256 words, so ``map_tready`` falls outside a reset only when the FIFO is
full. Its read side and the parser forward at most one word a ``core_clk``
cycle, which is 1.24 words for each ``map_clk`` cycle. The FIFO can therefore
fill only while the parser stops, for a bank credit or for a buffer credit.

A buffer credit holds the parser only while a writer beat waits at its lane's
port, which the prefetch wins. After a segment change the prefetch already
holds the next segment's two lead words, so it reads at most four words back
to back (two body words and the two lead words of the segment after), and a
writer beat waits at most 4 cycles. After that the prefetch reads one word for
each 64 bits decoded. In the sustained workload (3 bits a code, lines back to
back) that is one read in about 21 cycles for each lane, so a partition's
writer takes at least 0.9 beats a cycle, while the map brings 0.81 words a
cycle. A wait of 4 cycles adds at most 4 words to the FIFO, and the parser
takes them back within about 20 cycles, long before the next segment change
of that lane. While the codes being decoded average at most 3 bits, writer
contention alone never fills the FIFO. With longer codes (legal up to 12 bits)
the prefetch takes a lane's port often enough that the FIFO can fill while the
parser waits for a buffer credit in the middle of a segment; a writer beat
still waits at most 4 cycles and no word is lost. Only a segment's first word
waits longer, up to 12 cycles, while its lane picks the segment that it
restarts at (see Line start).

Until a lane first runs out of bank credits the map stream is thus taken at
its full rate. Once the lane buffers are full the stream follows the lines,
one record a line on average, and ``map_tready`` stays low for as long as the
parser waits for a lane to retire a segment.

=============================================  ================  ============
figure                                         bound             workload run
=============================================  ================  ============
cycles with ``map_tvalid`` high and            0                 0
``map_tready`` low, before the lane buffers
first fill
longest writer wait at a lane's port, with     4 cycles          4 cycles
no restart pending
writer buffer fill                             8 of 8 beats      4 of 8
=============================================  ================  ============

The testbench takes the first time that the port holds a word for 100 cycles
as the moment the lane buffers fill, and fails any run in which the port holds
a word before it. The cycles during a reset of either domain and the 8
``map_clk`` cycles after it are not counted, since ``map_tready`` then follows
the reset. After the lanes fill, the hold lasts from 280 to 549 cycles in the
workload run, set by the line time and the segment lengths, and the testbench
checks only where the port stops (256 to 259 words past the word that the
parser waits at).

Partition behaviour
-------------------

Banks and lanes
~~~~~~~~~~~~~~~

Each lane keeps its segments in a circular buffer of B words. At four lanes
lane k's buffer is bank k (256 x 64, single port). At two lanes lane k's buffer
is banks 2k and 2k + 1 taken together (512 words, the first 256 in bank 2k),
and the lane's prefetch and its writer share one access a cycle to the pair.
The writer writes each word at the lane's write pointer. It records each
segment in the lane's segment list (8 entries) with its line index, width, start
address and written length, at its first word, and marks it complete at
``wr_last`` or cut at ``wr_abort``. The list's end of a segment is its start
plus its written length.

Lane k reads its buffer from the start of a segment, decodes one code a cycle
and puts each symbol into its symbol FIFO together with the segment's line
index and a flag on the segment's first code. A segment made for width W holds
C = W / ``LANES`` codes for the lane (its width comes from ``wr_wide``). After
a segment's C-th code the lane goes on at the start of the next segment in the
list, so no cycle is lost at a line end, and the words left over in the
segment are skipped. The lane never reads past a segment's end: a segment
whose words run out before its C-th code (a short or cut segment) ends there,
the lane goes on at the next segment, and its line underflows when its own
codes are used up. The lane waits at a word
that has not been written yet, and never reads a word of a segment that has
been retired. A code is decoded only once its 12-bit window is in
the lane, so a lane that waits on the writer may run dry a few codes before
the last written word. The beat at which it does is not specified further.

When the port of lane k's buffer is wanted by the writer and by the lane's
prefetch in one cycle, the prefetch takes it. The prefetch asks only while its buffer (four
words of the segment being decoded and the first two words of the next) has
room and the bank holds an unread word, so the writer is never locked out. The
loser waits; no word is lost in either case.

Line start
~~~~~~~~~~

At a line start with line index L each lane takes its first symbol from its
FIFO. The line is corrected in that lane if the FIFO's first symbol is the
first code of a segment with index L that was made for the frame's active
width. Otherwise the lane's pixels pass
uncorrected for the whole line, and an underflow is counted.

Then, in the following cycles, the lane retires older segments. For a
corrected line these are the segments ahead of the one in use. When the last
beat of a corrected line has used its code, the line's own segment is retired
too, so that a long segment frees the bank in the blanking that follows its
line.

The lane keeps a restart point in its list. Every segment ahead of it is
spent: it is retired as soon as it is complete or cut, and it is never decoded
again. A corrected line moves the restart point behind its own segment, and a
restart moves it to the segment restarted at.

Records carry no frame number, so each lane tells the frames of the map
stream apart by the order of line indices. A segment begins a frame if its
index is not above that of the segment that arrived in the lane before it,
listed or dropped (a line 0 segment always does), or if its index is above
that of the last line start before the latest frame start. The first test
is made as the segment arrives, the second whenever the lane judges the
segment. A frame start that is not corrected leaves the lane owing one
frame: the segments up to the first one that begins a frame are the previous
frame's. Each later frame start that is not corrected and finds the lane
still owing adds one frame, up to 255, whatever segments have arrived
meanwhile, and each segment that begins a frame and arrives while the lane
waits takes one off (rule 4 below). A corrected line clears what the lane
owes. In a map stream whose records come in order, every frame begins with
a segment that begins a frame, so the count follows a stream that stops and
starts again where it stopped, however long the stop, as long as the lane
never owes more than 255 frames.

For a line L that is not corrected the lane picks the segment R that it
restarts at from a window of the list:

* While the lane owes a frame, the segments from the restart point up to the
  first one that begins a frame are spent. If a line 0 segment is listed,
  the segments up to and including the first one are spent too, and the
  window holds those behind it up to the next one with index 0. Otherwise the
  window holds every segment from the first one that begins a frame on. With
  no segment that begins a frame listed, every listed segment is spent and
  the window is empty. A pick that finds a listed segment that begins a
  frame, a line 0 segment included, leaves the lane owing nothing, whatever
  the window then holds.
* Otherwise the window holds the segments from the restart point up to the
  first one with index 0, which it leaves out.

R is

1. the first segment in the window with index L + 1;
2. otherwise the first segment in the window with an index above L;
3. otherwise the line 0 segment listed right behind the window, if there is
   one: for L other than 0 the segment listed right behind that one, if its
   index is L + 1 (the line 0 segment is then a damaged index), or else the
   line 0 segment; for L = 0 the line 0 segment, which begins the next frame;
4. otherwise the next segment to arrive whose index is above L or is 0. While
   the lane owes frames it drops every arriving segment up to and including
   the one that begins the frame that it waits for, and owes one frame less
   at each segment that begins a frame. It takes that last one as R if its
   index is above L, and otherwise waits on as this rule says.

Every segment from the restart point up to R is spent. While the lane waits
for R it drops each arriving segment that it would refuse, as in Frame
alignment, and a line start that comes meanwhile picks again with its own L
and the same restart point. A lost record therefore costs only its own line,
a damaged index is passed over once the next line's segment is listed behind
it, and a late segment of a line that has passed is never decoded. After a
map stream that stops and starts again, a frame is corrected from its own
records from the first line whose record arrives in time, and the records of
earlier frames that arrive after its frame start are dropped.

The lane tells records apart by their line index alone, so some damaged,
stray or lost records cost more:

* a record whose index is damaged to the next line's is taken for that line,
  which is then corrected from it, and the line after it is lost;
* a record whose index is damaged to 0 is taken for the next frame's line 0
  when the next line's segment is not yet listed right behind it, and on a
  frame's last line. The lines up to the next frame start are then lost, and
  that frame's line 0 is corrected from the damaged record;
* a damaged index above the frame's last line, on the frame's last record,
  costs the next frame's line 0 too;
* while the lane owes a frame with no line 0 segment listed, a stray or
  damaged segment of the previous frame that begins a frame by its index is
  taken for the new frame's first, and a line of the new frame may be
  corrected from it;
* where records are lost across a frame start, so that the new frame's first
  segment to arrive has an index above the one before it and not above the
  previous frame's last line, the lane drops the new frame's segments as the
  previous frame's up to the next segment that begins a frame, and may take
  the next frame's segments for the new frame's later lines;
* a map stream that falls more than 255 frames behind, and then sends every
  record since it stopped, leaves every later frame corrected from the
  records of an earlier frame (the count stops at 255), with nothing flagged;
* a map stream that leaves out every record of a frame, or starts again at
  another frame than the one it stopped in (after a map reset, say), puts
  the count off by the frames left out or repeated, and nothing in the
  records sets it right: later frames are corrected from the records of
  other frames, or their lines are lost, with nothing flagged. A core reset
  starts the count again.

A segment whose first word is taken in the cycle of a line start counts as
listed at that line start, and as arrived before it. While the lane waits
for R, it takes no first word in the cycle of a line start. The lane restarts within 11 cycles of a line start
that is not corrected, and its restart segment's first code reaches the head
of the symbol FIFO about 9 cycles later. While the lane picks R, and while it
judges an arriving segment as it waits, the segment's first word waits at the
lane's port, for at most 12 cycles.

Retired segments free their bank words (through ``cr_free``). A segment that
is still being written is retired only once it is complete or cut.

An abort beat that finds no open segment counts as an empty segment that is
dropped at once, so it returns B / 8 credits. The parser sends an abort only for a
segment that it has charged.

Underflow
~~~~~~~~~

A lane underflows when it has no symbol for a valid beat of a corrected line,
when a line has more than W / 4 beats, at an overrun beat (see Beat rate), or
at a line start as above. At two lanes a lane serves two pixels of each beat,
the first in the beat's cycle and the second in the next, and it underflows
when it lacks the symbol for either. A symbol of a later segment is no symbol
for the current line. The lane's pixels then pass uncorrected for the rest of
the line, ``st_underflow`` pulses once, and the lane drops the codes that it
holds of the line's own segment. Codes that it has already taken from later
segments are kept. The lane drops its own codes two a cycle, so a line that
starts two cycles after an overrun beat is corrected when its first code is
already held.
After a miss in mid-line the lane goes on at the segment after the line's own,
and at a line start that is not corrected it restarts as given in Line start.
A line that underflows in mid-line keeps the pixels already corrected.

``pix_underflow`` rises no later than the first uncorrected beat of an
underflowing line leaves the output pins.

An uncorrected pixel is the gray extended to 12 bits, ``4 * gray``. While
``px_in_valid`` is low, ``px_out_gray`` carries the uncorrected input.

Frame alignment
~~~~~~~~~~~~~~~

After a core reset the partition passes every pixel uncorrected until the first
frame start, without counting an underflow, and accepts no segment until one
with line index 0 arrives (earlier segments are dropped and their credits
returned). If that frame start finds no segment with index 0 in the list, the
lane goes on dropping segments until index 0 arrives, holds that segment, and
passes its pixels uncorrected, counting one underflow a line, until the next
frame start. No segment is retired in this state before the frame start. A
segment dropped in this way never enters the bank, and its credits return at
once.

Once a frame has started with a line 0 segment in the list, the lane stays
aligned until the next core reset. A later frame start whose line 0 is not
corrected is treated as Line start gives.

Pixel correction
----------------

For each subpixel with gray g (10 bits) and symbol c (4 bits) of a corrected
line, with ``a`` the band anchors, ``r`` the reciprocals, ``T`` the offset table
and ``S`` the slopes of its plane:

==============================  ==================================================
case                            offset ``o`` (signed, 12 bits)
==============================  ==================================================
g < a[0]                        ``T[0][c]``
g >= a[3]                       ``T[3][c]``
otherwise, j = 2 if g >= a[2],  ``T[j][c] + floor((T[j+1][c] - T[j][c]) * f / 256)``
else 1 if g >= a[1], else 0     with ``f = min(255, floor((g - a[j]) * r[j] / 256))``
==============================  ==================================================

The rows are tried in order and the first that holds applies, so anchors need
not ascend.

The corrected gray is
``y = clamp(floor((g * 2**14 + o * S[g[9:5]] + 2**11) / 2**12), 0, 4095)``.
With ``o`` in units of 1/16 of an output step and ``S`` in units of 1/256, this
is ``4g + (o/16)(S/256)`` rounded half up. With every table at zero (the reset
value) every pixel comes out as ``4g``.

Registers
---------

The ring reaches one 16-bit register address space. Bits 12:10 select the
target and bits 9:0 the register. An address with any of bits 15:13 set
reaches no register: it reads 0, ignores writes and is answered done.

==========  ==========================================
bits 12:10  target
==========  ==========================================
0 to 3      plane W, R, G, B (``cfg_addr`` = bits 9:0)
4           top registers
5 to 7      none: reads return 0, writes are ignored
==========  ==========================================

Every register resets to the value given on a core reset. Unlisted addresses
read 0 and ignore writes. Reserved bits read 0, and a write ignores the data
bits above a register's width.

Plane registers
~~~~~~~~~~~~~~~

===============  ===================  ====  ===============================================
address          name                 bits  function
===============  ===================  ====  ===============================================
0x000 + 16b + c  ``OFFSET[b][c]``     12    offset of code c in band b, signed, read back
                                            sign-extended to 16 bits
0x040 + b        ``ANCHOR[b]``        10    gray of band anchor b, b = 0 to 3
0x044 + j        ``RECIP[j]``         16    reciprocal of band j's width, ``2**16 / (a[j+1]-a[j])``, j = 0 to 2
0x060 + s        ``SLOPE[s]``         12    reciprocal slope of gray segment s (g[9:5]), unsigned
0x080 + L - 1    ``CODE_LIMIT[L]``    13    code length limit, L = 1 to 12
0x090 + L - 1    ``CODE_OFFSET[L]``   4     symbol index offset, L = 1 to 12
0x0A0 + i        ``CODE_SYM[i]``      4     symbol of code index i, i = 0 to 15
0x0B0            ``CONTROL``          2     correction enable, from release 2.0 on (see
                                            Correction enable)
===============  ===================  ====  ===============================================

All plane registers reset to 0, apart from ``CONTROL``, which resets to 0x3.
In release 1.4 address 0x0B0 is unlisted and reads 0, so a host that reads it
after a core reset can tell the releases apart (0 in 1.4, 0x3 in 2.0).

Correction enable
~~~~~~~~~~~~~~~~~

From release 2.0 on, ``CONTROL`` turns the plane's correction off and on
without reloading its tables, for panel bring-up and for measuring the
uncorrected panel.

===  ===========  ======  =====  ==================================================
bit  name         access  reset  function
===  ===========  ======  =====  ==================================================
0    ``ENABLE``   rw      1      correct this plane's pixels
1    ``ENABLED``  ro      1      the value of ``ENABLE`` in force for the current
                                 frame
===  ===========  ======  =====  ==================================================

``ENABLE`` is applied at frame starts only, so that a frame is corrected
throughout or not at all. The value that ``ENABLE`` holds when a frame's first
beat (the beat with ``px_in_sof``) is sampled at the partition's ``px_in_*``
port governs every beat of that frame, and ``ENABLED`` shows it until the next
frame start. From a core reset to the first frame start ``ENABLED`` reads 1.

At the partition's ports, a write sampled at ``cfg_*`` at rising edge k
reaches every frame whose first beat is sampled at edge k+1 or later. A frame
whose first beat is sampled at edge k or earlier, the same edge included, takes
the value held before the write. A read sampled at edge k shows in ``ENABLED``
the frame whose first beat was sampled last at or before edge k.

At the top's pins, a write over the ring lands somewhere between the arrival
of its byte 5 and the departure of its status byte (see Ring frames). A frame
whose first beat enters before byte 5 arrives takes the old value, and one whose
first beat enters after the status byte has left takes the new one. A frame
whose first beat enters in between takes either value, the same for every beat
of the frame. A read of ``CONTROL`` whose byte 3 arrives after that frame's
first beat has entered, and whose status byte leaves before the next frame's
first beat enters, shows in ``ENABLED`` which value the frame took.

A frame with the correction off leaves every pixel of the plane as the
uncorrected value ``4 * gray``, at the same latency of 14 cycles (13 at four
lanes). The lanes still take their segments, decode and retire the map as in a
corrected frame, and an underflow is still counted and flagged. A frame that
turns the correction on again is therefore corrected from its first beat, with
no new frame alignment of the map.

A core reset sets both bits to 1, so the design behaves after reset exactly as
release 1.4 does, and pixels still pass uncorrected until the map's first lines
arrive (see Frame alignment).

Top registers
~~~~~~~~~~~~~

=======  ===================  ====  =======  ================================================
address  name                 bits  reset    function
=======  ===================  ====  =======  ================================================
0x000    ``STATUS``           3     0        bit 0 underflow (sticky), bit 1 vertical
                                             blanking, bit 2 overrun (sticky); any write
                                             clears bits 0 and 2
0x001    ``UNDERFLOW_PLANE``  4     0        bit p: plane p underflowed (sticky); cleared with
                                             ``STATUS`` bit 0; read only
0x002    ``FRAME_COUNT``      16    0        frame starts since reset, wraps; read only
0x003    ``LINE``             12    0        index of the current pixel line; read only
0x004    ``ACTIVE_LINES``     12    see      lines in a frame, read and write
                                    below
0x005    ``ID``               16    0xD3A1   constant, read only
0x006    ``LINE_WIDTH``       12    see      line width in pixels, 2,560 or 3,840; a write
                                    below    whose bits 11:0 hold any other value is
                                             ignored
0x007    ``LANES``            3     LANES    lanes per partition, read only
=======  ===================  ====  =======  ================================================

At two lanes ``ACTIVE_LINES`` resets to 1,440 and ``LINE_WIDTH`` to 2,560
(2,560 x 1,440). At four lanes they reset to 2,160 and 3,840.

Vertical blanking is 1 after reset, and from the last beat (beat W / 4) of
line ``ACTIVE_LINES`` - 1 up to the next frame start, with W the active width.
With ``ACTIVE_LINES`` at 0 it rises only after the last beat of line 4,095.
A write to a read-only register is ignored.

Ring frames
-----------

A frame is a run of bytes with ``ring_in_frame`` high, after at least one byte
with it low (after a ring reset, too). A byte arrives when it is first on
``ring_in_*``, one ``ring_clk`` cycle before the edge that samples it. Every
byte, whatever it holds, leaves on ``ring_out_*`` exactly 8 ``ring_clk`` cycles after it arrives: a byte sampled
at rising edge k is on ``ring_out_*`` just after rising edge k+7, so the next
node samples it 8 edges after this one did. A frame whose first byte equals the node
address (parameter ``RING_NODE``, 0x20 unless set otherwise) is addressed to
the engine:

====  ============  =========================================================
byte  in            out
====  ============  =========================================================
0     node address  unchanged
1     command       unchanged; bit 0 is 1 for a write, 0 for a read; bits 7:1
                    are ignored
2     address 15:8  unchanged
3     address 7:0   unchanged
4     data 15:8     read: read data 15:8; write: unchanged
5     data 7:0      read: read data 7:0; write: unchanged
6     any           status: 0x01 done, 0x02 not done
====  ============  =========================================================

Bytes after the seventh are forwarded unchanged, and so are frames to other
nodes. A read is issued at the edge that samples byte 3 and a write at the
edge that samples byte 5.
The access crosses into ``core_clk`` by a request and acknowledge handshake and
is done well before the bytes that carry its answer leave. A frame shorter than
7 bytes is forwarded unchanged, and a write is issued only if byte 5 is
sampled.

While the core domain is in reset, as seen through a synchronizer in the ring
domain, the node issues no access and answers not done with read data 0. An
access decided within the synchronizer's delay of the core reset's release
may be answered either way, and its effect always agrees with its answer. A ring reset clears the node and its delay line but not the handshake. An
access issued before the reset asserts still completes in the core domain as
it was sent, its answer is dropped, and the node issues no access until that
one is acknowledged. A write whose byte 5 is sampled at the edge at which the
reset asserts is carried out whole or not at all. A core reset clears the core
side of the handshake, which then takes the level of the ring's request as
answered. The ring side of the handshake is cleared only while both resets are
asserted, as at power-up.
The handshake is a two-phase one (the request and the acknowledge each change
once an access), so an access completes within about four ``ring_clk`` cycles
and never waits for the one before it.

A register write takes effect at once, apart from ``ENABLE``, which takes
effect at the next frame start (see Correction enable). A pixel beat uses each table entry as it
stands when the beat reads it, so a write during active video splits the line
at an unspecified beat. Every beat that enters after the write's status byte
has left uses the new value, and every beat that entered before the write's
byte 5 arrived uses the old one. The ``STATUS`` blanking bit and
``FRAME_COUNT`` let the host write tables in vertical blanking instead.

Requests that meet
------------------

================================================  =============================================
requests                                          outcome
================================================  =============================================
writer and prefetch on one bank in one cycle      prefetch first (it asks only for an unread
                                                  word while its buffer has room); no loss
ring write and a pixel read of the same entry     the pixel uses the old value in that cycle,
                                                  the new one afterwards
credit return and credit take in one cycle        both count
retire and new segment on one list in one cycle   both take effect; the list never holds more
                                                  than 8 segments
``LINE_WIDTH`` write and a frame start in one     the frame takes the value that the register
cycle                                             held before the write
``CONTROL`` write at ``cfg_*`` and a frame's      the frame takes the ``ENABLE`` held before
first beat at ``px_in_*`` in one cycle            the write, and ``ENABLED`` shows it
ring write of ``CONTROL`` and a frame's first     the frame takes the old or the new ``ENABLE``,
beat entering between the write's byte 5 and      the same for every beat of the frame, and
its status byte                                   ``ENABLED`` read during the frame shows which
underflow in several lanes in one cycle           one ``st_underflow`` pulse
``STATUS`` write and new underflow in one cycle   the flag stays set
pixel line start and retire in progress           the line start is judged on the symbol FIFO
                                                  alone; retiring goes on behind it
================================================  =============================================

Reset of one domain
-------------------

==============  ============================================================================
reset           effect
==============  ============================================================================
``core_rst_n``  clears the core domain of the top and all partitions (tables, banks'
                pointers, segment lists, credits, counters and the sticky flags), sets
                ``CONTROL`` to 0x3 (release 2.0), empties the
                map FIFO on both sides, and holds ``map_tready`` low. The ring node answers
                not done meanwhile. After it the partitions wait for a frame start and a line
                0 segment as in Frame alignment.
``map_rst_n``   clears the map side and empties the FIFO on both sides, with the up to 3
                words between its memories and the parser. The parser ends the
                open segment with an abort and discards words up to the next ``map_tuser``.
                Segments already complete, the banks and the pixels are not affected.
``ring_rst_n``  clears the ring node. An access already issued completes (see Ring frames),
                and core registers keep their values.
==============  ============================================================================

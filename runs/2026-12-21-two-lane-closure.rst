Closure at two lanes
====================

The two-lane RTL (frozen at commit ``b7fcce2``) was laid out on the outline
that 62% utilization gives and closed again. The figures of this record come
from the flow's runs named beside them, on builds in folders of their own,
and from the final flow of commit ``d1e8fe2``. Violations were burned down by
class, each at its cause.

=====================  =====================================  ======================================  ===============================
class                  found                                  cause and fix                           before, after
=====================  =====================================  ======================================  ===============================
setup (recovery)       top level at placement, flow of        The core reset reaches about 2,600      -2.169 ns placed, then
                       commit ``f4b1fdc``                     registers from the band's south end     +0.396 ns
                                                              to the strip. Repair strung it as a
                                                              chain of 70 buffers of 0.11 ns along
                                                              its loads. A scripted two-level
                                                              buffer tree on the net before repair
                                                              (``flow/common/reset_tree.tcl``) and
                                                              repeaters at most 400 um apart.
setup (margin)         the flow read the worst routed paths   Sign-off scales wire capacitance by     margin 0.45 ns, then 0.1 ns
                       up to 0.51 ns better than sign-off     1.12 at the slow corner. The flow now
                                                              extracts as sign-off does
                                                              (``runs/2026-12-21-correlation.rst``),
                                                              so setup is repaired with 0.1 ns in
                                                              hand instead of 0.45.
hold                   fast corner after the ECO stage's      The routing step repairs on its own     top: 176 cells at the ECO of
                       extraction                             extraction, which differs from          commit ``27d942f``, 1 at the
                                                              sign-off's. The ECO repairs the rest    final flow; partition: nothing
                                                              on sign-off's parasitics.               changed
slew and capacitance   ECO stage                              None left after routing in the final    0 and 0
                                                              flow.
router DRC             every routed run                       None.                                   0 and 0
antenna                flow's check, and the strict deck on   None                                    0 and 0 (strict deck,
                       the merged top GDS                     (``runs/2026-12-21-antenna-strict``     28 minutes)
                                                              ``.rst``).
floorplan, regions     floorplan check per region             The strip east of the FIFO memories     band 60.5% and strip 23.6% at
                                                              was empty. The map logic is kept in     four lanes; band 62.7%, strip
                                                              the strip, the band's rows end at       61.6%, partition 62.1%
                                                              84.48 um over the full height, and the
                                                              strip has seven rows above the
                                                              memories.
floorplan, boundary    floorplan check, registers within      A narrower band gave 18 pixel output    18, then 20, then 0 registers
registers              100 um of their pins                   registers no room near their pins, and  over 100 um
                                                              then 20 of the B partition's writer
                                                              registers. The pixel pins lie in eight
                                                              slices a plane, and the partition's
                                                              pins at least five tracks apart.
function               surviving mutant in the ring           A write behind a short read waited in   ``ring`` run with the new case:
                       handshake                              the four-phase handshake's return to    8 errors, then pass
                                                              zero and was answered not done though
                                                              it was written. A two-phase handshake
                                                              (commit ``b7fcce2``).
IR, LVS                whole sign-off runs                    None. The top level is fed at its       IR 0.111% and 0.207%, LVS
                                                              strap ends (``power.sources``).         passes at both levels
=====================  =====================================  ======================================  ===============================

The final flow's figures, flow of commit ``d1e8fe2`` (``make``, ``make
scripts``, ``make equivalence``):

====================================  ===============================  ===============================
figure                                ``dmr_plane``                    ``dmr_top``
====================================  ===============================  ===============================
utilization at placement              62.1%                            band 62.7%, strip 61.6%
global route overflow                 16 tracks                        12 tracks
setup after the ECO, slow             +0.468 ns                        +0.222 ns
hold after the ECO, fast              +0.102 ns                        +0.104 ns
ECO                                   nothing changed                  1 cell added
router DRC                            0                                0
hold buffers, share of cell area      0.43%                            0.87%
memory read paths, slow               +0.489 to +0.589 ns              +0.677 and +0.714 ns
equivalence with the RTL              proved, 14 s                     proved, 4 s
====================================  ===============================  ===============================

Flat timing over both levels gives +0.222 ns of setup and +0.078 ns of hold
(fast corner), an insertion delay of 1.923 to 2.188 ns and 0.265 ns of skew
over 24,071 register clock pins. The five taps spread by 10, 8 and 9 ps at
the slow, typical and fast corners (``runs/clock-arrivals.rst``). The scan
shift passes every chain and the four-state check passes.

Not checked here: metal density and fill, which the block does not draw, and
the kit's own antenna deck.

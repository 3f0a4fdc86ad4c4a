Release 2.0: the correction enable as an ECO on release 1.4
============================================================

Release 2.0 adds ``CONTROL`` (plane register 0x0B0, :doc:`../doc/interface`)
to each partition as a functional ECO on release 1.4's filled, routed
partition. The RTL, testbench and scripts of release 1.4 stay as they are
and ``make`` still rebuilds it: ``make release-check`` found every DEF,
netlist, LEF, Liberty, SPEF and SDC of the rebuilt release equal to
``eco/release_1.4.sums`` and both GDS files equal in geometry. The change
is the three patches in ``eco/`` and the ECO's own stages in
``eco/eco.mk`` (Correction-enable ECO in :doc:`../doc/plan`). The top
level's RTL, netlist and layout are release 1.4's.

Steps and what each decided
---------------------------

Each trial below ran the whole ECO from release 1.4's ``7_fill.odb``
(``make eco``, about two minutes at 8 threads) and was judged on the
filled partition's timing and on sign-off's frozen, electrical and clock
checks.

===  ================================================  ==========================================
try  change                                            result
===  ================================================  ==========================================
1    ``CONTROL`` decoded in the tables' read mux       531 cone cells; read data bit 1 at +0.356
                                                       ns before the fill and +0.088 ns after it
2    read-back ORed in at the port register            45 cone cells; setup +0.429 ns
3    all fill-typed supply shapes taken out            5,064 of the grid's own fill shapes lost,
                                                       fill no longer the release's
4    only the fill stage's own special wires taken     fill within 0.1% of the release's density
     out                                               on every layer
5    the release's timing ECO run unchanged on it      317 hold buffers on 1 end under margin,
                                                       12 of the release's cells resized
6    own repair, release cells and untouched nets      0 to 4 repair cells, no start cell moved
     held
7    new flops on the nearest free-clock net with      two of them on trunk nets, insertion 1.298
     room                                              ns, flat skew 0.891 ns (limit 0.6)
8    leaves alone (every load a flop)                  none with room near the bank: 665 of 715
                                                       register leaves carry 8 sinks
9    a clock gate of its own on a free leaf            the leaf 1.5 mm away, flat skew 0.863 ns;
                                                       the added gate fails the frozen clock tree
10   flops on the reciprocals' gated leaves, whose     clock arrival 1.364 to 1.373 ns against
     gate opens for ``CONTROL`` too                    the latest register's 1.394 ns; flat skew
                                                       0.266 ns as in release 1.4
11   second pixel pair's enable taken two cycles       the ``overrun`` run and the partition bench
     back (``enabled_1``)                              pass; they failed on try 10
12   slew and capacitance repair with 10% margins      ``eco__48165_/A`` at 2.61 ns (limit 2.507)
                                                       after the fill in try 11, within it now
===  ================================================  ==========================================

Try 1 copied the whole read mux of bits 0 and 1, whose cells the cone
placement spreads between the 64 offset registers, and the fill then took
0.27 ns on its long wires:

.. code-block:: text

   u_registers.access_rdata[1]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    7.155    6.799    0.356 (MET)   before the fill
   u_registers.access_rdata[1]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    7.201    7.113    0.088 (MET)   filled

Try 3 destroyed every supply shape of type fill, which also holds the
grid's fill between its stripes (5,064 shapes in ``6_eco.def``). The fill
stage lays its tied fill as special wires made of fill shapes alone, so try
4 takes out only those and the floating fill. Try 5's log shows why the
release's own timing ECO does not serve a change on a held layout:

.. code-block:: text

   [INFO RSZ-0046] Found 1 endpoints with hold violations.
       final |      14 |     317 |            0 |    +0.2% |   0.132 |   0.000 | ...
   eco: hold repair added 317 cells, removed 0, resized 12

The clock of the value in force (tries 7 to 10) is the design review's row
22. The free tree has no leaf with room near the register bank, and an
added gate on a far leaf put the new flops 0.6 ns after the rest. The
reciprocals' seven leaves lie beside the bank with eight places free, and
every reciprocal keeps its own load enable, so their gate opening at frame
starts changes nothing in the table.

Try 11 mends the design review's row 27, found by working the overrun
case: at two lanes a pair's correct flag is taken the cycle after the pair
enters the path, so the second pair of a beat looks two cycles back.

Result
------

The ECO's log of the final run:

.. code-block:: text

   eco: 10 registers, 5 of them new, 55 cells in the cones
   eco: took out 345202 tied fill shapes and 14348 floating ones
   eco: swept 1 dead cells of the old cones
   eco: placed 60 new cells, no start cell moved
   eco: 102 nets routed again (42 had wires)
   eco: repairs added 1 cells

Sign-off's frozen table counts 61 cells added (55 cone cells, five
registers and one repair buffer), one removed (``max_length52951``, which
took ``gen_lane[1].u_lane.sym_use`` to the correct flag of pixel path 1),
none resized or moved, and 145 nets routed again. The five registers are
the only changes to the clock tree.

=================================================  ==================  ==================
figure                                             release 1.4         release 2.0
=================================================  ==================  ==================
partition setup / hold, sign-off                   +0.352 / +0.118     +0.429 / +0.115
partition shift setup, sign-off, slow              +4.810              +4.805
partition power, workload, correction on           37.92 mW            37.93 mW
partition clock power share                        22.77%              22.77%
partition IR drop                                  0.066%              0.066%
partition clock skew (sign-off)                    0.134 ns            0.134 ns
partition cell area                                615,987 um2         616,751 um2
partition setup / hold, floating fill grounded     +0.329 / +0.120     +0.396 / +0.120
partition latest clock arrival, filled / unfilled  1.394 / 1.368 ns    1.394 / 1.366 ns
partition hold cells                               0.63%               0.63%
partition lowest metal density                     Metal2 37.35%       Metal2 37.33%
scan chain 1 of each partition                     1,380 flops         1,385 flops
top setup / hold, sign-off                         +0.069 / +0.024     +0.069 / +0.024
top power, workload                                180.01 mW           180.05 mW
flat setup / hold                                  +0.066 / +0.003     +0.066 / +0.003
flat insertion delay, skew (slow)                  1.917-2.183, 0.266  1.917-2.183, 0.266
=================================================  ==================  ==================

The partition's setup rose from +0.352 to +0.429 ns. Release 1.4's worst
path, into ``gen_bank[3]``'s ``A_MEN``, reads +0.526 ns on the ECO's layout,
and its start moved from ``u_writer_buffer.lane_valid[1]`` to another
register. The ECO's guard list holds six nets where the release's held
three: ``u_writer_buffer.head_abort``, ``_00434_`` and ``net54919`` joined
it, each on a path that ended within the list's 0.6 ns bound once the
change was timed without its fill, and the fill stage keeps them clear. The
gain was not traced further than that.

Time
----

From release 1.4's routed partition, ``make eco-plane`` took 133 s at 8
threads in a build folder of its own, against 205 s for ``make flow-plane``,
the partition's whole flow from its RTL, on the same machine beside other
runs. The top level's part of ``make eco`` takes under a minute. The
twelve sign-off bench runs took 34.3 s together in the partition's whole
run (``rtl_simulation_s``), against the 40 s allowed; the new phases add
about 1 s (``ring`` 7.6 s, the longest).

Not run or not checked
----------------------

* The hand-off check fails its one item of release 1.4, the top level's
  plain shift-mode SDC at the slow corner, 3.3 ps from the flow's timing
  against a 3 ps tolerance. The paths in both timers are the same ring
  crossing with the same annotations; on the pi model of net ``_01121_``
  the router's timer works out an effective capacitance of 0.21923 pF
  where OpenSTA, as sign-off, gets 0.21810 pF, which makes ``_07284_``'s
  arc 3.1 ps slower. The same inputs read in the router give the flow's
  figure. The item stays failed and listed.
* The mutants' draw put one mutant in the new lines (``hit_control``
  inverted, caught by ``overrun``); the three survivors are those of
  release 1.2. The stuck and late variants of the new flops were run on
  scratch copies of the RTL and each failed some run (``ENABLE`` applied
  at once, reset 0x1, ``ENABLE`` or ``ENABLED`` stuck, loads on writes
  alone, a wrong read-back bit, a lost reset). No second draw was run.
* The floating fill's coupling between signal wires is not extracted, as
  in release 1.4; the grounded copy bounds it.

Flat timing across both levels
==============================

Both levels of the final layouts (flow of commit ``d1e8fe2``, after the ECO
stage) were timed together, the four partitions' netlists and parasitics in
place, on sign-off's extraction (one SPEF a corner) and with the top level's
constraints of each mode, 5% OCV included:

.. code-block:: text

   make flat-timing

``flow/common/flat_timing.tcl`` links both netlists with ``link_design -hier``
and reads each partition's SPEF with ``read_spef -path``. The logs are
``build/flat_func.log`` and ``build/flat_shift.log``.

Worst slack
-----------

======  =================  =================  =================
mode    setup, slow (ns)   setup, fast (ns)   hold, slow / fast
======  =================  =================  =================
func    +0.222             +1.560             +0.189 / +0.078
shift   +0.920             +4.000             +0.189 / +0.078
======  =================  =================  =================

The worst setup path in ``func`` is the core reset pin's recovery at the
map domain's reset synchronizer in the strip (``core_rst_n`` to
``u_map.u_map_side_rst.stage2``). The worst hold path is the core reset's
removal at a parser register in the strip, both in the top level.

Clock
-----

``core_clk`` reaches 24,071 register clock pins over both levels with an
insertion delay of 1.923 to 2.188 ns at the slow corner, a skew of 0.265 ns
against the 0.6 ns allowed. The 18 memory clock pins, scheduled early, see
1.550 to 1.913 ns. The tap arrivals are in ``runs/clock-arrivals.rst``.

Partition boundaries
--------------------

The worst paths across each partition's data ports (band boundary register to
port register, and back), from the ``flat: func u_plane_*`` lines:

=========  ======================  =====================  ======================  =====================
partition  in, setup slow          in, hold fast          out, setup slow         out, hold fast
=========  ======================  =====================  ======================  =====================
W          +5.028 ``wr_data[21]``  +0.202 ``px_in_gray``  +4.482 ``px_out_gray``  +0.291 ``st_underflow``
R          +5.062 ``wr_data[23]``  +0.190 ``wr_line[6]``  +4.513 ``cfg_rdata``    +0.288 ``px_out_gray``
G          +4.940 ``wr_data[0]``   +0.202 ``px_in_gray``  +4.506 ``px_out_gray``  +0.297 ``px_out_gray``
B          +4.873 ``wr_data[6]``   +0.189 ``px_in_gray``  +4.528 ``px_out_gray``  +0.300 ``px_out_gray``
=========  ======================  =====================  ======================  =====================

Each of these register-to-register crossings is credited 0.044 ns of clock
reconvergence pessimism, the OCV on the trunk that the band's tree and the
partition's tree share. The budgets and the split of each crossing between
the two sides are in ``doc/budgets.rst``.

Pixel interface
---------------

The requirements name the pixel interface as a risk: 2.2 ns inside the block,
with registers about a millimetre from the tree's centre, where 5% OCV acts
on the unshared part of the tree. On the final layouts the worst input is
``pix_in_data[27]`` at +0.705 ns and the worst output ``pix_out_data[47]`` at
+1.206 ns, setup at the slow corner. The input's budget counts from the mean
register arrival (2.092 ns, late), and its capturing register's clock arrives
at 8.199 - 6.450 = 1.749 ns, early:

.. code-block:: text

   0.002    2.092 ^ u_plane_w/gen_lane[0].u_lane.u_list.entry_start[7][1]$_DFFE_PP0P_/CLK
   4.200    6.292 v input external delay
   0.651    6.955 v input13931/X (sg13g2_dlygate4sd3_1)
            6.956   data arrival time
   0.002    8.199 ^ u_pixel_in.data[27]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
  -0.190    8.009   clock uncertainty
   0.000    8.009   clock reconvergence pessimism
  -0.348    7.661   library setup time
            0.705   slack (MET)

The band's delay buffers put the pin register's clock 0.34 ns before the
reference, which leaves the hold delay cell (0.651 ns) in the input and still
0.705 ns of setup. The OCV of the whole reference and capture paths counts
against the port, about 0.2 ns at these arrivals, including 0.044 ns on the
trunk that both share, because the timer gives a port path no reconvergence
credit. The port therefore meets its budget with the pessimism on the
common trunk left in.

Not run
-------

The flat run times setup at the slow and fast corners and hold at both, not
at the typical corner, and it does not break the scan, test and reset ports
out by partition.

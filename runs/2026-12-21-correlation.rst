Routed timing against sign-off
==============================

The flow repaired setup to 0.45 ns of slack at every stage, because
sign-off read the worst routed paths about 0.4 ns later than the flow's own
routed timing. This record compares the two endpoint by endpoint and
corrects the flow. The layouts are those that ``make`` builds from the four-lane RTL of commit
``e79d239`` with the flow of commit ``f4b1fdc``, and the sign-off figures are ``signoff run
signoff/LEVEL.toml --only slack`` on them, functional mode at the slow
corner (``timing/func/slow_1p08V_125C/sta.tsv`` in each run's folder).

Cause
-----

Sign-off extracts the routed DEF with OpenROAD and the kit's rules once,
and then times the slow corner with the wire capacitance scaled by 1.12 and
the fast corner with it scaled by 0.88. The scale stands in the header of
its SPEF files (``*C_UNIT 1.12 PF``), and the resistance is not scaled. The
flow timed both corners in one session on the nominal extraction. On the
worst paths small gates drive 70 to 130 fF of wire with slews over 1 ns,
where 12% more capacitance costs 0.3 to 0.4 ns. The partition's
``u_registers.access_rdata[0]`` reads +0.626 ns on nominal wires and
+0.314 ns with the slow scale, and the top level's
``u_map.u_fifo_read.flags_macro[0]`` +0.506 ns and +0.124 ns.

The other suspects were ruled out by timing the flow's own database with
sign-off's SPEF in the layout tool. Every register path then agreed with
sign-off within 2 ps, so the derates, the propagated clocks, the
partition's timing views and the drivers and loads on the ports are read
alike. Two differences of the tools remain. With the same rules and scale
the layout tool's extraction reads up to 17% more capacitance than
OpenROAD's on some long nets, 50 to 90 ps more delay on register paths of
the partition and up to 0.18 ns on two parser paths of the top level. For
an output delay with a reference pin, the layout tool times the reference
register's early clock arrival with the reconvergence credit, where
sign-off takes its late arrival. The partition's output ports therefore
read 0.06 to 0.10 ns worse in the flow than at sign-off. No OpenROAD
command changes that, and it errs on the safe side.

Fix
---

``flow/common/extract.tcl`` extracts each routed stage with OpenROAD in
the way that sign-off does, with the kit's rules and sign-off's cut
resistances, and writes one SPEF a corner with the scale of
``rc_scale`` (``flow/common/settings.tcl``) in its header. For the
routed databases it gives the same files as sign-off, byte for byte but
for the date. The ECO, the routed timing, the views of both levels, the
memory path and tap reports and flat timing read these files, and then
read the constraints again, so that the port budgets count from the mean
clock arrival on the same parasitics. The routing step's own repair
extracts with a copy of the kit's rules scaled for the slow corner.
``scripts/correlate_slack.py`` prints the comparison from the routed
timing's list of endpoints (``6_eco_worst.rpt``) and a sign-off folder.

Results
-------

Both tables list the 100 worst endpoints of the corrected reading, on the
layouts of the flow before the fix. "Before" is the flow's former routed
timing, and "after" is the corrected one on the same database. Slack is in
ns, and a negative difference means that the flow reads the path worse
than sign-off.

=================  ====================  ====================  ===================
level              before: mean / max    after: mean / max     after, over 50 ps
=================  ====================  ====================  ===================
``dmr_plane``      +0.020 / +0.354       -0.040 / -0.102       39, output ports
``dmr_top``        +0.078 / +0.514       -0.000 / -0.001       none
=================  ====================  ====================  ===================

Every register path of both levels now lies within 2 ps of sign-off, and
no path reads better in the flow than at sign-off. The 39 paths of the
partition over 50 ps are its output ports (``px_out_gray``, ``cfg_rdata``,
``cfg_ack``, ``cr_buf``), for the reason above. Hold agrees too: the
corrected reading gives +0.117 ns (partition) and +0.119 ns (top) at the
fast corner, against +0.117 and +0.118 ns at sign-off.

The table supports a setup margin of 0.05 ns at routing and in the ECO,
in place of 0.45 ns, because the flow now reads sign-off's delays, what is
left errs on the safe side, and 0.05 ns keeps room for the ECO's own wires.
``setup_margin`` in ``flow/common/settings.tcl`` still holds 0.45 ns,
because lowering it changes the repairs of every stage and has not been
run.

Partition
~~~~~~~~~

==============================================================  ========  ========  ========  ========  ========
endpoint                                                        flow      flow      sign-off  diff.     diff.
                                                                before    after               before    after
==============================================================  ========  ========  ========  ========  ========
u_registers.access_rdata[0]$_DFF_PP0_/D                         +0.626    +0.314    +0.316    +0.310    -0.002
u_registers.access_rdata[3]$_DFF_PP0_/D                         +0.707    +0.378    +0.378    +0.329    -0.000
u_pixel_pipe.gen_pixel[1].u_correct.delta_3[11]$_DFF_PP0_/D     +0.663    +0.407    +0.409    +0.255    -0.002
u_pixel_pipe.gen_pixel[1].u_correct.delta_3[12]$_DFF_PP0_/D     +0.704    +0.447    +0.448    +0.256    -0.001
u_registers.access_rdata[4]$_DFF_PP0_/D                         +0.788    +0.462    +0.463    +0.325    -0.001
u_registers.access_rdata[2]$_DFF_PP0_/D                         +0.784    +0.463    +0.464    +0.321    -0.001
gen_lane_3.u_lane_3.u_fetch.u_decode.aligned[10]$_DFFE_PP0P_/D  +0.678    +0.488    +0.489    +0.189    -0.001
gen_lane_3.u_lane_3.u_fetch.u_decode.aligned[7]$_DFFE_PP0P_/D   +0.693    +0.488    +0.489    +0.203    -0.001
u_registers.access_rdata[9]$_DFF_PP0_/D                         +0.853    +0.506    +0.507    +0.346    -0.001
gen_lane_2.u_lane_2.read_data_q[0]$_DFF_PP0_/D                  +0.528    +0.511    +0.511    +0.017    +0.000
px_out_gray[29]                                                 +0.534    +0.511    +0.613    -0.078    -0.102
px_out_gray[47]                                                 +0.542    +0.515    +0.616    -0.075    -0.101
gen_lane_2.u_lane_2.read_data_q[1]$_DFF_PP0_/D                  +0.532    +0.515    +0.515    +0.017    +0.000
px_out_gray[32]                                                 +0.541    +0.519    +0.621    -0.080    -0.102
px_out_gray[33]                                                 +0.546    +0.520    +0.622    -0.075    -0.102
px_out_gray[0]                                                  +0.546    +0.520    +0.622    -0.076    -0.102
px_out_gray[27]                                                 +0.538    +0.525    +0.626    -0.089    -0.101
px_out_gray[44]                                                 +0.551    +0.526    +0.628    -0.077    -0.102
px_out_gray[43]                                                 +0.548    +0.528    +0.629    -0.081    -0.101
px_out_gray[36]                                                 +0.535    +0.528    +0.630    -0.094    -0.102
cfg_rdata[4]                                                    +0.557    +0.529    +0.630    -0.073    -0.101
px_out_gray[28]                                                 +0.540    +0.529    +0.630    -0.090    -0.101
px_out_gray[14]                                                 +0.553    +0.529    +0.631    -0.078    -0.102
u_registers.access_rdata[8]$_DFF_PP0_/D                         +0.875    +0.530    +0.531    +0.344    -0.001
px_out_gray[1]                                                  +0.546    +0.531    +0.633    -0.087    -0.102
px_out_gray[41]                                                 +0.558    +0.532    +0.634    -0.076    -0.102
u_registers.access_rdata[11]$_DFF_PP0_/D                        +0.886    +0.532    +0.532    +0.354    -0.000
u_registers.access_rdata[1]$_DFF_PP0_/D                         +0.839    +0.532    +0.532    +0.307    -0.000
px_out_gray[30]                                                 +0.546    +0.533    +0.634    -0.088    -0.101
gen_lane_2.u_lane_2.read_data_q[20]$_DFF_PP0_/D                 +0.553    +0.534    +0.534    +0.019    -0.000
gen_lane_2.u_lane_2.read_data_q[22]$_DFF_PP0_/D                 +0.553    +0.535    +0.534    +0.019    +0.001
px_out_gray[6]                                                  +0.558    +0.535    +0.636    -0.078    -0.101
cfg_rdata[5]                                                    +0.557    +0.536    +0.637    -0.080    -0.101
gen_lane_2.u_lane_2.read_data_q[18]$_DFF_PP0_/D                 +0.554    +0.536    +0.536    +0.018    -0.000
cfg_rdata[0]                                                    +0.564    +0.537    +0.638    -0.075    -0.101
gen_lane_2.u_lane_2.read_data_q[19]$_DFF_PP0_/D                 +0.555    +0.537    +0.537    +0.018    -0.000
gen_lane_2.u_lane_2.read_data_q[21]$_DFF_PP0_/D                 +0.555    +0.537    +0.537    +0.018    -0.000
gen_lane_2.u_lane_2.read_data_q[17]$_DFF_PP0_/D                 +0.556    +0.539    +0.539    +0.017    +0.000
px_out_gray[3]                                                  +0.549    +0.539    +0.640    -0.092    -0.101
cfg_rdata[9]                                                    +0.565    +0.539    +0.641    -0.076    -0.102
gen_lane_2.u_lane_2.read_data_q[15]$_DFF_PP0_/D                 +0.557    +0.540    +0.540    +0.017    +0.000
gen_lane_2.u_lane_2.read_data_q[16]$_DFF_PP0_/D                 +0.557    +0.540    +0.540    +0.017    +0.000
gen_lane_2.u_lane_2.read_data_q[61]$_DFF_PP0_/D                 +0.544    +0.541    +0.541    +0.004    +0.000
gen_lane_2.u_lane_2.read_data_q[24]$_DFF_PP0_/D                 +0.559    +0.541    +0.541    +0.018    -0.000
cfg_rdata[2]                                                    +0.569    +0.542    +0.643    -0.075    -0.101
gen_lane_2.u_lane_2.read_data_q[26]$_DFF_PP0_/D                 +0.559    +0.542    +0.542    +0.017    +0.000
gen_lane_2.u_lane_2.read_data_q[63]$_DFF_PP0_/D                 +0.546    +0.542    +0.543    +0.003    -0.001
u_pixel_pipe.gen_pixel[0].u_correct.delta_3[11]$_DFF_PP0_/D     +0.686    +0.542    +0.543    +0.143    -0.001
gen_lane_2.u_lane_2.read_data_q[62]$_DFF_PP0_/D                 +0.546    +0.543    +0.543    +0.003    +0.000
px_out_gray[4]                                                  +0.571    +0.543    +0.644    -0.074    -0.101
px_out_gray[22]                                                 +0.567    +0.544    +0.645    -0.078    -0.101
gen_lane_2.u_lane_2.read_data_q[23]$_DFF_PP0_/D                 +0.561    +0.544    +0.544    +0.017    -0.000
u_registers.access_rdata[5]$_DFF_PP0_/D                         +0.872    +0.544    +0.546    +0.326    -0.002
gen_lane_2.u_lane_2.read_data_q[27]$_DFF_PP0_/D                 +0.562    +0.545    +0.545    +0.017    +0.000
gen_lane_2.u_lane_2.read_data_q[60]$_DFF_PP0_/D                 +0.550    +0.546    +0.546    +0.004    +0.000
px_out_gray[20]                                                 +0.570    +0.546    +0.647    -0.077    -0.101
gen_lane_2.u_lane_2.read_data_q[25]$_DFF_PP0_/D                 +0.563    +0.546    +0.546    +0.017    +0.000
px_out_gray[37]                                                 +0.554    +0.546    +0.648    -0.094    -0.102
gen_lane_2.u_lane_2.read_data_q[12]$_DFF_PP0_/D                 +0.563    +0.547    +0.547    +0.017    +0.000
gen_lane_2.u_lane_2.read_data_q[10]$_DFF_PP0_/D                 +0.564    +0.547    +0.547    +0.017    +0.000
cr_buf                                                          +0.550    +0.547    +0.648    -0.098    -0.101
gen_lane_2.u_lane_2.read_data_q[11]$_DFF_PP0_/D                 +0.566    +0.549    +0.549    +0.017    +0.000
u_pixel_pipe.gen_pixel[1].u_correct.delta_3[10]$_DFF_PP0_/D     +0.810    +0.550    +0.551    +0.259    -0.001
gen_lane_2.u_lane_2.read_data_q[13]$_DFF_PP0_/D                 +0.566    +0.550    +0.550    +0.016    +0.000
gen_lane_2.u_lane_2.read_data_q[14]$_DFF_PP0_/D                 +0.567    +0.550    +0.550    +0.017    -0.000
px_out_gray[8]                                                  +0.570    +0.553    +0.654    -0.084    -0.101
cfg_rdata[10]                                                   +0.577    +0.554    +0.656    -0.078    -0.102
px_out_gray[42]                                                 +0.583    +0.555    +0.657    -0.073    -0.102
px_out_gray[40]                                                 +0.572    +0.556    +0.658    -0.086    -0.102
u_lane_1.u_fetch.u_decode.aligned[6]$_DFFE_PP0P_/D              +0.629    +0.557    +0.559    +0.070    -0.002
cfg_rdata[13]                                                   +0.581    +0.558    +0.659    -0.079    -0.101
px_out_gray[17]                                                 +0.579    +0.561    +0.663    -0.083    -0.102
cfg_ack                                                         +0.583    +0.562    +0.663    -0.080    -0.101
cfg_rdata[7]                                                    +0.583    +0.564    +0.666    -0.083    -0.102
px_out_gray[46]                                                 +0.580    +0.564    +0.666    -0.086    -0.102
gen_lane_3.u_lane_3.u_fetch.u_decode.aligned[14]$_DFFE_PP0P_/D  +0.756    +0.564    +0.565    +0.192    -0.001
cfg_rdata[15]                                                   +0.587    +0.564    +0.666    -0.079    -0.102
px_out_gray[7]                                                  +0.591    +0.565    +0.666    -0.075    -0.101
gen_lane_2.u_lane_2.read_data_q[4]$_DFF_PP0_/D                  +0.583    +0.566    +0.566    +0.017    +0.000
u_lane_0.read_data_q[14]$_DFF_PP0_/D                            +0.571    +0.566    +0.566    +0.005    -0.000
gen_lane_2.u_lane_2.read_data_q[2]$_DFF_PP0_/D                  +0.584    +0.566    +0.566    +0.018    -0.000
u_lane_0.read_data_q[0]$_DFF_PP0_/D                             +0.572    +0.567    +0.567    +0.005    +0.000
u_lane_0.read_data_q[12]$_DFF_PP0_/D                            +0.571    +0.567    +0.567    +0.004    +0.000
u_lane_0.read_data_q[2]$_DFF_PP0_/D                             +0.573    +0.568    +0.568    +0.005    +0.000
u_pixel_pipe.gen_pixel[2].u_correct.delta_3[12]$_DFF_PP0_/D     +0.694    +0.568    +0.569    +0.125    -0.001
u_lane_0.read_data_q[10]$_DFF_PP0_/D                            +0.572    +0.569    +0.569    +0.004    +0.000
u_lane_0.read_data_q[6]$_DFF_PP0_/D                             +0.573    +0.569    +0.569    +0.004    +0.000
u_lane_0.read_data_q[16]$_DFF_PP0_/D                            +0.572    +0.569    +0.569    +0.003    +0.000
u_lane_0.read_data_q[8]$_DFF_PP0_/D                             +0.572    +0.569    +0.569    +0.004    +0.000
gen_lane_2.u_lane_2.read_data_q[3]$_DFF_PP0_/D                  +0.586    +0.569    +0.569    +0.017    +0.000
u_lane_0.read_data_q[13]$_DFF_PP0_/D                            +0.573    +0.569    +0.569    +0.004    -0.000
cfg_rdata[14]                                                   +0.593    +0.569    +0.671    -0.079    -0.102
u_lane_0.read_data_q[3]$_DFF_PP0_/D                             +0.575    +0.570    +0.570    +0.005    +0.000
u_lane_0.read_data_q[1]$_DFF_PP0_/D                             +0.575    +0.570    +0.570    +0.005    +0.000
px_out_gray[5]                                                  +0.586    +0.570    +0.672    -0.086    -0.102
u_lane_0.read_data_q[5]$_DFF_PP0_/D                             +0.574    +0.570    +0.570    +0.003    -0.000
u_lane_0.read_data_q[15]$_DFF_PP0_/D                            +0.574    +0.570    +0.570    +0.004    -0.000
u_lane_0.read_data_q[9]$_DFF_PP0_/D                             +0.574    +0.570    +0.570    +0.003    -0.000
u_lane_0.read_data_q[11]$_DFF_PP0_/D                            +0.574    +0.570    +0.570    +0.003    -0.000
u_lane_0.read_data_q[4]$_DFF_PP0_/D                             +0.574    +0.571    +0.571    +0.003    +0.000
==============================================================  ========  ========  ========  ========  ========

Top level
~~~~~~~~~

===================================================  ========  ========  ========  ========  ========
endpoint                                             flow      flow      sign-off  diff.     diff.
                                                     before    after               before    after
===================================================  ========  ========  ========  ========  ========
u_map.u_fifo_read.flags_macro[0]$_DFF_PP0_/D         +0.506    +0.124    +0.123    +0.383    +0.001
u_map.u_fifo_read.flags_macro[1]$_DFF_PP0_/D         +0.570    +0.163    +0.163    +0.407    +0.000
u_map.u_fifo_read.read_pointer_gray[1]$_DFF_PP0_/D   +0.738    +0.365    +0.365    +0.373    +0.000
u_map.u_parser.bank_ready$_DFF_PP0_/D                +0.644    +0.468    +0.468    +0.176    -0.000
u_map.u_fifo_read.read_pointer[0]$_DFF_PP0_/D        +0.867    +0.508    +0.508    +0.360    +0.000
u_map.u_fifo_read.read_pointer_gray[2]$_DFF_PP0_/D   +0.871    +0.521    +0.521    +0.350    +0.000
u_map.u_fifo_read.read_pointer[1]$_DFF_PP0_/D        +0.895    +0.527    +0.527    +0.369    +0.000
u_map.u_fifo_read.capture_data[39]$_DFF_PP0_/D       +0.544    +0.552    +0.552    -0.007    +0.000
u_map.u_fifo_read.capture_data[37]$_DFF_PP0_/D       +0.544    +0.552    +0.552    -0.008    -0.000
u_map.u_fifo_read.capture_data[38]$_DFF_PP0_/D       +0.546    +0.553    +0.553    -0.007    +0.000
u_map.u_fifo_read.capture_data[40]$_DFF_PP0_/D       +0.545    +0.553    +0.553    -0.008    -0.000
u_map.u_fifo_read.capture_data[32]$_DFF_PP0_/D       +0.548    +0.556    +0.556    -0.008    +0.000
u_map.u_fifo_read.capture_data[33]$_DFF_PP0_/D       +0.549    +0.556    +0.556    -0.007    +0.000
u_map.u_fifo_read.capture_data[34]$_DFF_PP0_/D       +0.550    +0.557    +0.557    -0.007    +0.000
u_map.u_fifo_read.capture_data[36]$_DFF_PP0_/D       +0.549    +0.557    +0.557    -0.008    +0.000
u_map.u_fifo_read.capture_data[35]$_DFF_PP0_/D       +0.550    +0.558    +0.558    -0.008    -0.000
u_map.u_fifo_read.capture_data[42]$_DFF_PP0_/D       +0.554    +0.564    +0.564    -0.010    -0.000
u_map.u_fifo_read.capture_data[41]$_DFF_PP0_/D       +0.556    +0.566    +0.566    -0.010    -0.000
u_map.u_fifo_read.capture_data[44]$_DFF_PP0_/D       +0.557    +0.566    +0.566    -0.010    -0.000
u_map.u_fifo_read.capture_data[43]$_DFF_PP0_/D       +0.557    +0.566    +0.567    -0.010    -0.001
u_map.u_fifo_read.capture_data[45]$_DFF_PP0_/D       +0.557    +0.567    +0.567    -0.010    +0.000
u_map.u_fifo_read.read_pointer_gray[5]$_DFF_PP0_/D   +0.924    +0.574    +0.574    +0.350    -0.000
u_map.u_fifo_read.capture_data[55]$_DFF_PP0_/D       +0.596    +0.598    +0.598    -0.002    -0.000
u_map.u_fifo_read.capture_data[56]$_DFF_PP0_/D       +0.597    +0.599    +0.599    -0.002    +0.000
u_map.u_fifo_read.capture_data[53]$_DFF_PP0_/D       +0.600    +0.603    +0.604    -0.003    -0.001
u_map.u_fifo_read.capture_data[52]$_DFF_PP0_/D       +0.601    +0.604    +0.604    -0.003    +0.000
u_map.u_fifo_read.capture_data[54]$_DFF_PP0_/D       +0.601    +0.604    +0.604    -0.003    -0.000
u_map.u_fifo_read.capture_data[59]$_DFF_PP0_/D       +0.602    +0.605    +0.605    -0.003    -0.000
u_map.u_fifo_read.capture_data[62]$_DFF_PP0_/D       +0.596    +0.606    +0.606    -0.010    +0.000
u_map.u_fifo_read.capture_data[61]$_DFF_PP0_/D       +0.596    +0.606    +0.606    -0.010    -0.000
u_map.u_fifo_read.capture_data[58]$_DFF_PP0_/D       +0.603    +0.606    +0.606    -0.003    -0.000
u_map.u_fifo_read.capture_data[60]$_DFF_PP0_/D       +0.597    +0.607    +0.607    -0.010    -0.000
u_map.u_fifo_read.capture_data[50]$_DFF_PP0_/D       +0.606    +0.607    +0.608    -0.002    -0.001
u_map.u_fifo_read.capture_data[51]$_DFF_PP0_/D       +0.606    +0.608    +0.608    -0.002    -0.000
u_map.u_fifo_read.capture_data[57]$_DFF_PP0_/D       +0.605    +0.608    +0.609    -0.004    -0.001
u_map.u_fifo_read.capture_data[63]$_DFF_PP0_/D       +0.598    +0.609    +0.609    -0.011    +0.000
u_map.u_fifo_read.read_pointer[2]$_DFF_PP0_/D        +0.971    +0.615    +0.615    +0.356    +0.000
u_map.u_fifo_read.capture_data[48]$_DFF_PP0_/D       +0.613    +0.622    +0.622    -0.009    -0.000
u_map.u_fifo_read.capture_data[49]$_DFF_PP0_/D       +0.615    +0.623    +0.623    -0.009    -0.000
u_map.u_fifo_read.capture_data[47]$_DFF_PP0_/D       +0.615    +0.624    +0.624    -0.009    -0.000
u_map.u_fifo_read.capture_data[46]$_DFF_PP0_/D       +0.616    +0.626    +0.626    -0.010    +0.000
u_map.u_fifo_read.capture_data[16]$_DFF_PP0_/D       +0.626    +0.637    +0.638    -0.011    -0.001
u_map.u_fifo_read.read_pointer_gray[3]$_DFF_PP0_/D   +0.970    +0.638    +0.638    +0.332    +0.000
u_map.u_fifo_read.capture_data[18]$_DFF_PP0_/D       +0.628    +0.639    +0.639    -0.011    +0.000
u_map.u_fifo_read.capture_data[17]$_DFF_PP0_/D       +0.628    +0.639    +0.639    -0.011    -0.000
u_map.u_fifo_read.capture_data[20]$_DFF_PP0_/D       +0.629    +0.641    +0.641    -0.011    +0.000
u_map.u_fifo_read.capture_data[19]$_DFF_PP0_/D       +0.629    +0.641    +0.641    -0.011    +0.000
u_map.u_fifo_read.capture_data[24]$_DFF_PP0_/D       +0.628    +0.642    +0.642    -0.014    +0.000
u_map.u_fifo_read.capture_data[22]$_DFF_PP0_/D       +0.628    +0.642    +0.642    -0.014    -0.000
u_map.u_fifo_read.capture_data[23]$_DFF_PP0_/D       +0.629    +0.643    +0.643    -0.014    +0.000
u_map.u_fifo_read.capture_data[21]$_DFF_PP0_/D       +0.629    +0.643    +0.643    -0.014    -0.000
u_map.u_fifo_read.capture_data[25]$_DFF_PP0_/D       +0.630    +0.644    +0.644    -0.013    +0.000
u_map.u_fifo_read.capture_data[27]$_DFF_PP0_/D       +0.634    +0.649    +0.649    -0.015    +0.000
u_map.u_fifo_read.capture_data[31]$_DFF_PP0_/D       +0.634    +0.649    +0.649    -0.015    +0.000
u_map.u_fifo_read.capture_data[29]$_DFF_PP0_/D       +0.635    +0.650    +0.650    -0.015    +0.000
u_map.u_fifo_read.capture_data[30]$_DFF_PP0_/D       +0.636    +0.651    +0.651    -0.015    +0.000
u_map.u_fifo_read.capture_data[28]$_DFF_PP0_/D       +0.637    +0.651    +0.651    -0.015    -0.000
u_map.u_fifo_read.capture_data[26]$_DFF_PP0_/D       +0.637    +0.652    +0.652    -0.016    -0.000
u_map.u_parser.u_credits.bank_count[17]$_DFF_PP1_/D  +0.828    +0.656    +0.656    +0.172    -0.000
u_map.u_fifo_read.read_pointer_gray[6]$_DFF_PP0_/D   +0.972    +0.664    +0.664    +0.308    +0.000
u_map.u_fifo_read.read_pointer_gray[4]$_DFF_PP0_/D   +1.003    +0.666    +0.666    +0.338    +0.000
u_map.u_fifo_read.capture_data[15]$_DFF_PP0_/D       +0.675    +0.690    +0.691    -0.015    -0.001
u_map.u_fifo_read.capture_data[14]$_DFF_PP0_/D       +0.675    +0.691    +0.691    -0.015    +0.000
u_map.u_fifo_read.capture_data[13]$_DFF_PP0_/D       +0.676    +0.691    +0.691    -0.015    +0.000
u_map.u_fifo_read.capture_data[12]$_DFF_PP0_/D       +0.676    +0.692    +0.692    -0.016    -0.000
u_map.u_fifo_read.read_pointer[5]$_DFF_PP0_/D        +1.042    +0.693    +0.693    +0.349    +0.000
u_map.u_fifo_read.capture_data[11]$_DFF_PP0_/D       +0.681    +0.694    +0.694    -0.014    -0.000
u_map.u_parser.u_credits.bank_count[25]$_DFF_PP0_/D  +0.887    +0.695    +0.696    +0.191    -0.001
u_map.u_parser.segment[2]$_DFFE_PP0P_/D              +0.876    +0.722    +0.723    +0.153    -0.001
u_map.u_fifo_read.capture_data[0]$_DFF_PP0_/D        +0.715    +0.731    +0.731    -0.016    -0.000
u_map.u_fifo_read.capture_data[10]$_DFF_PP0_/D       +0.716    +0.733    +0.733    -0.016    +0.000
u_map.u_fifo_read.capture_data[9]$_DFF_PP0_/D        +0.717    +0.733    +0.733    -0.016    +0.000
u_map.u_fifo_read.capture_data[2]$_DFF_PP0_/D        +0.716    +0.733    +0.733    -0.017    -0.000
u_map.u_fifo_read.capture_data[1]$_DFF_PP0_/D        +0.717    +0.733    +0.734    -0.017    -0.001
u_map.u_fifo_read.capture_data[5]$_DFF_PP0_/D        +0.719    +0.734    +0.734    -0.014    +0.000
u_map.u_fifo_read.capture_data[8]$_DFF_PP0_/D        +0.718    +0.734    +0.734    -0.016    -0.000
u_map.u_fifo_read.capture_data[4]$_DFF_PP0_/D        +0.719    +0.734    +0.734    -0.015    -0.000
u_map.u_parser.u_credits.bank_count[26]$_DFF_PP1_/D  +0.928    +0.735    +0.736    +0.192    -0.001
u_map.u_fifo_read.capture_data[3]$_DFF_PP0_/D        +0.718    +0.735    +0.735    -0.017    -0.000
u_map.u_fifo_read.capture_data[7]$_DFF_PP0_/D        +0.724    +0.739    +0.739    -0.015    +0.000
u_map.u_fifo_read.capture_data[6]$_DFF_PP0_/D        +0.725    +0.740    +0.741    -0.016    -0.001
u_map.u_fifo_hi.u_macro/B_MEN                        +1.081    +0.765    +0.765    +0.316    +0.000
u_map.u_side_array.entry[159][1]$_DFFE_PP0P_/D       +1.224    +0.786    +0.787    +0.436    -0.001
u_map.u_parser.state[0]$_DFFE_PP0P_/D                +1.136    +0.795    +0.796    +0.340    -0.001
u_map.u_side_array.entry[62][1]$_DFFE_PP0P_/D        +1.319    +0.804    +0.805    +0.514    -0.001
u_map.u_parser.remaining[1]$_DFFE_PP0P_/D            +1.066    +0.805    +0.806    +0.260    -0.001
u_map.u_parser.u_credits.bank_count[35]$_DFF_PP1_/D  +1.029    +0.810    +0.811    +0.218    -0.001
u_pixel_in.data[23]$_DFF_PP0_/D                      +0.843    +0.813    +0.813    +0.030    +0.000
u_pixel_in.data[25]$_DFF_PP0_/D                      +0.848    +0.817    +0.817    +0.031    -0.000
u_pixel_in.data[146]$_DFF_PP0_/D                     +0.851    +0.820    +0.820    +0.031    -0.000
u_pixel_in.data[64]$_DFF_PP0_/D                      +0.855    +0.825    +0.825    +0.030    -0.000
u_pixel_in.data[142]$_DFF_PP0_/D                     +0.841    +0.827    +0.827    +0.013    -0.000
u_pixel_in.data[66]$_DFF_PP0_/D                      +0.860    +0.831    +0.831    +0.029    +0.000
u_map.u_fifo_read.read_pointer[4]$_DFF_PP0_/D        +1.169    +0.832    +0.832    +0.337    +0.000
u_map.u_parser.state[1]$_DFFE_PP0P_/D                +1.133    +0.832    +0.833    +0.300    -0.001
u_pixel_in.data[22]$_DFF_PP0_/D                      +0.863    +0.833    +0.833    +0.030    -0.000
u_pixel_in.data[20]$_DFF_PP0_/D                      +0.863    +0.834    +0.834    +0.030    +0.000
u_pixel_in.data[24]$_DFF_PP0_/D                      +0.846    +0.835    +0.835    +0.011    +0.000
u_map.u_fifo_read.read_pointer[3]$_DFF_PP0_/D        +1.163    +0.838    +0.838    +0.325    +0.000
u_pixel_in.data[107]$_DFF_PP0_/D                     +0.869    +0.840    +0.840    +0.030    +0.000
===================================================  ========  ========  ========  ========  ========

The corrected flow
------------------

``make`` on the work tree of ``e79d239`` with the corrected flow
(``e79d239+`` in the run table) rebuilt both levels in 10.5 minutes on
8 threads. The routing step now repairs on the slow corner's capacitance,
and the ECO, which reads sign-off's parasitics, found hold under its
0.1 ns margin at the fast corner on both levels and repaired it. The ECO's
routes end with no router violation and no antenna violation. Run again
on its own result, the ECO changes nothing. Its lines, and the comparison
with ``--only slack`` on the new layouts:

.. code-block:: text

   dmr_plane
   eco: setup meets its margin, no repair
   eco: hold repair added 291 cells, removed 0, resized 10
   eco: 301 cells added, resized or moved, 559 nets routed again (17 had wires)
   correlate: final: 100 paths, mean difference -0.044 ns, largest -0.102 ns, worst flow +0.473 ns, worst sign-off +0.479 ns

   dmr_top
   eco: hold repair added 52 cells, removed 0, resized 16
   eco: 69 cells added, resized or moved, 135 nets routed again (33 had wires)
   correlate: final: 100 paths, mean difference -0.001 ns, largest -0.002 ns, worst flow +0.468 ns, worst sign-off +0.468 ns

=================  ====================  ====================  ========================
level              flow, setup / hold    sign-off, setup /     100 worst, over 50 ps
                   (ns)                  hold (ns)
=================  ====================  ====================  ========================
``dmr_plane``      +0.473 / +0.137       +0.479 / +0.137       43, output ports
``dmr_top``        +0.468 / +0.129       +0.468 / +0.130       none
=================  ====================  ====================  ========================

The five H-tree taps now spread by 52 ps at the slow corner and 35 ps at
the fast one, against 18 and 6 ps before. The band's tap comes 48 ps before
the partitions' at the slow corner, whose long TopMetal2 leaves are slowed
more by the scaled capacitance than the band branch. The branch is still
matched on the routing step's own reading. The spread stays under the
100 ps limit.

On the new layouts both routed netlists (``6_eco.v``) are proved equal to
the RTL, flat timing gives +0.468 ns of setup and +0.098 ns of hold, the
memory read paths keep +0.468 ns or more, and hold buffers take 0.57% of
the partition's cell area and 1.24% of the top level's, against 0.38% and
1.14% before.

Not checked: the whole sign-off runs of the new layouts, the shift mode
and the fast corner endpoint by endpoint, and a flow run with the lower
setup margin.

Two-lane layouts
----------------

On the final two-lane layouts (flow of commit ``d1e8fe2``) the flow repairs
setup with 0.1 ns in hand. The comparison with the whole sign-off runs
(``runs/2026-12-21-two-lane-signoff.rst``) over the 100 worst endpoints:

.. code-block:: text

   python3 scripts/correlate_slack.py --label plane build/dmr_plane/6_eco_worst.rpt \
       build/signoff/dmr_plane/timing/func/slow_1p08V_125C/sta.tsv
   correlate: plane: 100 paths, mean difference -0.043 ns, largest -0.101 ns, worst flow +0.468 ns, worst sign-off +0.468 ns
   correlate: top: 100 paths, mean difference -0.000 ns, largest -0.003 ns, worst flow +0.222 ns, worst sign-off +0.221 ns

The 43 partition endpoints that differ by more than 50 ps are again its
output ports, read up to 0.101 ns worse in the flow than at sign-off, on the
safe side. Every register path lies within 3 ps.

Runs
====

Each row is one run of the flow or of the sign-off command. Slack is the
worst over the corners the run timed (placement: slow corner only, ideal
clocks), in ns. Overflow is the global router's, DRC the detailed router's
violations, and area the standard cells' (fill aside). A commit with a
``+`` is that commit's work tree with the changes that the run's record
names. The records beside this file describe the runs that decided
something.

=======================  ========  ===========  =========  ======  ======  ========  =====  ===========
run                      commit    level        stage      setup   TNS     hold      over-  DRC   cell area
                                                                                     flow          (mm2)
=======================  ========  ===========  =========  ======  ======  ========  =====  ===========
trial placement          1435b86   dmr_plane    placed     +0.472  0       -0.489    32     -      0.893
trial placement          1435b86   dmr_top      placed     +0.396  0       -0.646    3      -      0.249
first routing            14ad56b   dmr_plane    routed     +0.561  0       +0.132    0      0      0.920
first routing            14ad56b   dmr_top      routed     +0.538  0       +0.116    585    0      0.284
sign-off, layout groups  1b15e93   dmr_plane    sign-off   +0.171  0       +0.129    -      0      0.920
sign-off, full           1b15e93   dmr_top      sign-off   +0.106  0       +0.084    -      0      0.284
flat timing              14ad56b   both         routed     +0.538  -       +0.076    -      -      -
sign-off, whole          4079d41   dmr_plane    sign-off   +0.171  0       +0.129    -      0      0.920
sign-off, whole          04d435a   dmr_top      sign-off   +0.106  0       +0.084    -      0      0.284
3.5 to 1 floorplan       087cf97   dmr_plane    routed     +0.528  0       +0.137    2      0      0.921
3.5 to 1 floorplan       087cf97   dmr_top      routed     +0.506  0       +0.126    2      0      0.281
flat timing              087cf97   both         routed     +0.506  -       +0.078    -      -      -
sign-off, whole          087cf97   dmr_plane    sign-off   +0.316  0       +0.117    -      0      0.921
sign-off, whole          087cf97   dmr_top      sign-off   +0.123  0       +0.118    -      0      0.281
corrected flow, ECO      f4b1fdc   dmr_plane    routed     +0.473  0       +0.137    -      0      0.923
corrected flow, ECO      f4b1fdc   dmr_top      routed     +0.468  0       +0.129    -      0      0.286
sign-off, slack          f4b1fdc   dmr_plane    sign-off   +0.479  0       +0.137    -      -      0.923
sign-off, slack          f4b1fdc   dmr_top      sign-off   +0.468  0       +0.130    -      -      0.286
two-lane placement       a34465e   dmr_plane    routed     +0.487  0       +0.102    1      0      0.617
reset chain              f4b1fdc   dmr_top      placed     -2.169  -       -0.648    -      -      -
two lanes, final         d1e8fe2   dmr_plane    ECO        +0.468  0       +0.102    16     0      0.616
two lanes, final         d1e8fe2   dmr_top      ECO        +0.222  0       +0.104    12     0      0.268
flat timing              d1e8fe2   both         ECO        +0.222  -       +0.078    -      -      -
sign-off, whole          70597af   dmr_plane    sign-off   +0.468  0       +0.102    -      0      0.616
sign-off, whole          41e7809   dmr_top      sign-off   +0.221  0       +0.111    -      0      0.268
sign-off, release        126b077   dmr_plane    sign-off   +0.468  0       +0.102    -      0      0.616
sign-off, release        2ee04c7   dmr_top      sign-off   +0.221  0       +0.111    -      0      0.268
fill, ECO margin 0.25    aed3b97   dmr_plane    filled     +0.325  0       +0.119    -      0      0.616
fill, ECO margin 0.25    aed3b97   dmr_top      filled     +0.179  0       +0.102    -      0      0.274
fill, floating grounded  aed3b97   dmr_plane    filled     +0.306  0       +0.122    -      -      0.616
fill, floating grounded  aed3b97   dmr_top      filled     +0.151  0       +0.099    -      -      0.274
flat timing              aed3b97   both         filled     +0.179  -       +0.100    -      -      -
sign-off, whole          aed3b97   dmr_plane    sign-off   +0.325  0       +0.120    -      0      0.616
sign-off, release        aed3b97   dmr_plane    sign-off   +0.325  0       +0.120    -      0      0.616
sign-off failed, slew    aed3b97   dmr_top      sign-off   +0.180  0       +0.112    -      0      0.274
slew margin in the ECO   7a1a5c5   dmr_top      filled     +0.179  0       +0.102    -      0      0.274
sign-off, whole          7a1a5c5   dmr_top      sign-off   +0.180  0       +0.112    -      0      0.274
sign-off, release        7a1a5c5   dmr_top      sign-off   +0.180  0       +0.112    -      0      0.274
clock-aware fill         8bd0839   dmr_plane    filled     +0.352  0       +0.118    -      0      0.616
clock-aware fill         8bd0839   dmr_top      filled     +0.078  0       +0.103    -      0      0.271
fill, floating grounded  8bd0839   dmr_plane    filled     +0.329  0       +0.120    -      -      0.616
fill, floating grounded  8bd0839   dmr_top      filled     +0.070  0       +0.104    -      -      0.271
flat timing              8bd0839   both         filled     +0.078  -       +0.098    -      -      -
sign-off, whole          8bd0839   dmr_plane    sign-off   +0.352  0       +0.118    -      0      0.616
sign-off, release        8bd0839   dmr_plane    sign-off   +0.352  0       +0.118    -      0      0.616
sign-off, whole (open)   8bd0839   dmr_top      sign-off   +0.080  0       +0.109    -      0      0.271
sign-off, release, fail  8bd0839   dmr_top      sign-off   +0.080  0       +0.109    -      0      0.271
no hold repair (mneg)    616be79+  dmr_top      filled     +0.105  0       -0.475    -      -      0.264
write clock, 0.02 (w1)   616be79+  dmr_top      filled     -0.014  -0.014  +0.045    -      -      0.267
hold repair reworked     574665c   dmr_top      filled     +0.040  0       +0.021    -      0      0.267
fill, floating grounded  574665c   dmr_top      filled     +0.020  0       +0.020    -      -      0.267
flat timing              574665c   both         filled     +0.040  -       +0.003    -      -      -
sign-off, whole (open)   0d73814   dmr_top      sign-off   +0.042  0       +0.023    -      0      0.267
sign-off, release, fail  0d73814   dmr_top      sign-off   +0.042  0       +0.023    -      0      0.267
own pixel tree (q2)      d0a25f2+  dmr_top      filled     +0.062  0       +0.027    -      -      0.274
routed hold aimed (t1)   d0a25f2+  dmr_top      filled     +0.171  0       +0.038    -      -      0.267
hold in the ECO          c0a05d6   dmr_top      filled     +0.066  0       +0.020    -      0      0.266
fill, floating grounded  c0a05d6   dmr_top      filled     +0.049  0       +0.015    -      -      0.266
flat timing              c0a05d6   both         filled     +0.066  -       +0.003    -      -      -
sign-off, whole          bd8d4e6   dmr_top      sign-off   +0.069  0       +0.024    -      0      0.266
sign-off, release        bd8d4e6   dmr_top      sign-off   +0.069  0       +0.024    -      0      0.266
ECO, read mux (try 1)    7631e48+  dmr_plane    filled     +0.088  0       +0.114    -      -      0.617
ECO, final               043984e   dmr_plane    filled     +0.429  0       +0.115    -      0      0.617
sign-off, whole          dd102bd   dmr_plane    sign-off   +0.429  0       +0.115    -      0      0.617
sign-off, release        dd102bd   dmr_plane    sign-off   +0.429  0       +0.115    -      0      0.617
sign-off, whole          dd102bd   dmr_top      sign-off   +0.069  0       +0.024    -      0      0.266
sign-off, release        dd102bd   dmr_top      sign-off   +0.069  0       +0.024    -      0      0.266
flat timing              043984e   both         filled     +0.066  -       +0.003    -      -      -
2.0 RTL, whole flow      4b3a761   dmr_plane    filled     +0.431  0       +0.140    -      0      -
2.0 RTL, whole flow      4b3a761   dmr_top      filled     +0.387  0       +0.026    -      0      -
ring mend                5a0e02a   dmr_top      filled     +0.121  0       +0.014    -      0      -
line rules, first        802205a+  dmr_plane    filled     +0.183  0       +0.122    -      0      0.636
line rules, second       802205a   dmr_plane    filled     +0.312  0       +0.125    -      0      -
line rules, final        37ceccd   dmr_plane    filled     +0.093  0       +0.130    -      0      0.620
tree leaves outputs      0918f14+  dmr_top      filled     +0.076  0       +0.013    -      0      -
pixel inputs +0.03 ns    0918f14   dmr_top      filled     +0.076  0       +0.035    -      0      -
trunk spacing rule       d45c6ca   dmr_top      filled     +0.038  0       +0.020    -      0      0.265
flat timing              d45c6ca   both         filled     +0.038  -       +0.006    -      -      -
sign-off, whole          3916687   dmr_plane    sign-off   +0.094  0       +0.131    -      0      0.620
sign-off, whole          3916687   dmr_top      sign-off   +0.039  0       +0.023    -      0      0.265
2.2 sign-off, whole      f6a8144   dmr_plane    sign-off   +0.368  0       +0.139    -      0      0.620
2.2 sign-off, whole      f6a8144   dmr_top      sign-off   +0.092  0       +0.007    -      0      0.265
2.3 flat timing          2453c4d   both         filled     +0.062  -       +0.008    -      -      -
2.3 sign-off, whole      2453c4d   dmr_plane    sign-off   +0.383  0       +0.139    -      0      0.620
2.3 sign-off, release    2453c4d   dmr_plane    sign-off   +0.383  0       +0.139    -      0      0.620
2.3 sign-off, whole      2453c4d   dmr_top      sign-off   +0.064  0       +0.015    -      0      0.265
2.4 first layout         117630b   dmr_top      filled     -0.124  -0.190  +0.017    -      -      -
2.4 ECO setup 0.45 ns    f3ebdb1   dmr_top      filled     +0.162  0       +0.017    -      -      -
2.4 final layout         3aaa1d4   dmr_top      filled     +0.198  0       +0.020    -      -      -
2.4 flat timing          3aaa1d4   both         filled     +0.198  -       +0.007    -      -      -
2.4 sign-off, whole      3aaa1d4   dmr_plane    sign-off   +0.462  0       +0.124    -      0      0.624
2.4 sign-off, release    3aaa1d4   dmr_plane    sign-off   +0.462  0       +0.124    -      0      0.624
2.4 sign-off, whole      3aaa1d4   dmr_top      sign-off   +0.199  0       +0.019    -      0      0.267
2.4 sign-off, release    3aaa1d4   dmr_top      sign-off   +0.199  0       +0.019    -      0      0.267
=======================  ========  ===========  =========  ======  ======  ========  =====  ===========

===========
Run records
===========

One record a run, numbered in order. Setup is read at the slow corner and
hold at the worst corner. "flow" figures are the flow's own timing at that
stage, "sign-off" figures come from ``signoff run`` with its extraction. The
DRC count is detailed routing's own count unless the record gives sign-off's.

=====  ====================================  ============  ===========  ===========  =============  ==========  ==========  ===============================
run    what                                  stage         setup WNS    setup TNS    hold WNS       overflow    DRC         area
=====  ====================================  ============  ===========  ===========  =============  ==========  ==========  ===============================
001    first synthesis, 4 and 3 channels     synthesis     not timed    not timed    not timed      n/a         n/a         38,607 cells (3 channels)
002    first floorplan and placement         placement     -5.66 ns     -72 ns       -0.60 ns       n/a         n/a         51.9% utilization
003    partition placement                   placement     +0.50 ns     0            ideal clocks   n/a         n/a         loop cluster 58%
004    top placement, flat timing            placement     +0.99 ns     0            -0.26 ns flat  n/a         n/a         flat setup +0.59 ns
005    partition clock tree, global route    global route  -0.54 ns     -4.86 ns     -0.13 ns       0           not routed  not read
006    partition routed, first sign-off      GDS           -0.49 ns     see record   -0.27 ns       0           0, sign-    1.027 mm2 cells, 2.169 mm2
                                                           sign-off                  sign-off                   off clean   with SRAMs
007    partition ECO round                   GDS           see 008      see 008      see 008        n/a         0           see 008
008    both levels final, sign-off           GDS           -0.064 ns    -0.064 ns    met, sign-     n/a         not         1.091 mm2 cells, both levels;
                                                           sign-off                  off                        finished    56.2% of the top core
009    partition ECO rounds 2 and 3, final   GDS           +0.080 ns    0            +0.064 ns      n/a         0, both     1.093 mm2 cells, both levels;
       sign-off of both levels (PASS)                      sign-off                  sign-off                   levels      56.2% of the top core
010    both levels on the 53% outline from   GDS           +0.186 ns    0            +0.002 ns      0           fill, TM2   1.003 mm2 partition cells; 52.2%
       a clean checkout, fixes at cause                    sign-off                  sign-off                   fill (see   over both levels
                                                                                                                record)
011    one make signoff from a clean         GDS           +0.082 ns    0            +0.025 ns      0           0, both     1.002 mm2 partition cells; 52.2%
       checkout, both levels SIGNOFF PASS                  sign-off                  sign-off                   levels      over both levels
012    hand-off views of fec_top from run    views         +0.489 ns    0            +0.108 ns      n/a         n/a         21 of 21 read-back verdicts
       011, read back                                      read-back                 read-back                              pass
013    one make signoff from a clean         GDS           +0.088 ns    0            +0.028 ns      0           0, both     1.002 mm2 partition cells; 52.2%
       checkout with SRAM input diodes,                    sign-off                  sign-off                   levels;     over both levels
       both levels PASS, release 1.0                                                                            strict
                                                                                                                antenna 0
014    balanced clocks and fanout trees;     routed        +0.10 ns     0            see record     0           0, flow     4,579 data buffers and 487
       partition routed, ECO stage's re-     partition     flow                                                             delay cells before the ECO
       check failed and fixed at cause                                                                                      stage (5,163 and 435 in 013)
015    tree fixes for port skew; run cut     routed        not read     not read     not read       not read    0, flow     run ended in its first ECO
       off in its first ECO round            partition                                                                      round; extra DRC rules on
                                                                                                                            014's final: 0 errors
016    clean make signoff at 0e7b59f;        routed        not read     not read     not read       0           0, flow     ECO stage failed at u_sv0's
       ECO stage stopped at one SRAM's       partition                                                                      clock slew and hold; cause:
       clock, traced to the pin position                                                                                    buffers at macro centres
017    clean make signoff at 09961c7         ECO stage     not read     not read     not read       0           0, flow     three ECO rounds ended with
       (run not ended when recorded)                                                                                        no misses; sign-off not run
018    clean make signoff at 8850bf4;        GDS           +0.171 ns    0            +0.094 ns      0           0, extra    partition PASS; top failed:
       partition PASS with extra DRC                       sign-off                  sign-off                   rules       a root delay net named as
       rules, top failed on net names                      partition                 partition                              its buffer; fixed in 59d4331
019    clean make signoff at 59d4331;        GDS           +0.583 ns    0            +0.096 ns      0           0, both     release 1.1; flat +0.601 /
       both levels PASS, make release                      sign-off                  sign-off                   levels,     +0.053 ns; views-check
       PASS; views-check 43 of 44                          partition                 partition                  extra       failed 1 verdict, fixed in
                                                                                                                rules       4106c84
020    clean make signoff at 4106c84,        GDS           +0.583 ns    0            +0.096 ns      0           0, both     release 1.1: netlists and
       every step passed; make release                     sign-off                  sign-off                   levels,     figures equal to run 019's
       PASS at both levels                                 partition                 partition                  extra
                                                                                                                rules
021    spares, control trees and scan        placed        not read     not read     see record     0           not run     53 + 11 spare groups; two
       order at placement; two make          partition;                                                                     make signoff runs stopped
       signoff runs stopped early            routed                                                                         (EST-0104, ODB-0373)
022    make signoff at 60f657f; both         GDS           +0.710 ns    0            +0.070 ns      0           0, both     release 1.2 layouts; 345
       levels PASS; gate-scan, flat          sign-off                                sign-off                   levels,     delay cells (1,079); 52.7%
       and control-net steps failed          partition                               partition                  extra       over both levels
                                                                                                                rules
023    make signoff at 591ba85 (run          partition     not read     not read     not read       not read    not run     stopped unfinished
       022's flow, gate-scan fix)            routing
024    make signoff at 63b89b1; every        GDS           +0.732 ns    0            +0.054 ns      0           0, both     release 1.2 layouts; 362
       step passed; both levels PASS;        sign-off                                sign-off                   levels,     delay cells; control-net slew
       make release at 6457e87               partition                               partition                  extra       0.337 ns at most; 52.7% over
                                                                                                                rules       both levels
025    make signoff at 2aac740; revision     GDS           +0.732 ns    0            +0.054 ns      0           0, both     release 1.2 cells; 10 + 6
       2 as a metal-only ECO; both levels    sign-off                                sign-off                   levels,     spares used; 27 + 17 nets
       PASS; ir-sum failed (name guard);     partition                               partition                  extra       routed; no base layer
       make release PASS at fbbe965                                                                             rules       changed
026    make signoff at 38c902b (run          GDS           +0.732 ns    0            +0.054 ns      0           0, both     as run 025; top hold
       025's flow, ir-sum fix); every        sign-off                                sign-off                   levels,     +0.067 ns
       step passed; both levels PASS         partition                               partition                  extra
                                                                                                                rules
027    make signoff at 047a50e; strip        GDS           +0.732 ns    0            +0.054 ns      0           0, both     release 1.2 cells; top hold
       ECO kept clear of clk and aclk;       sign-off                                sign-off                   levels,     +0.075 ns (1.2: +0.076);
       every step passed; make release       partition                               partition                  extra       no base layer changed
       PASS at e3fcb68                                                                                          rules
028    make signoff at a3d5cc0, new          GDS           +0.732 ns    0            +0.054 ns      0           0, both     as run 027; views, flat
       machine; every step passed;           sign-off                                sign-off                   levels,     rerun at 4310349: flat
       UPF and flat check fixed;             partition                               partition                  extra       hold +0.168 (slow) and
       make release at ec576c1                                                                                  rules       +0.058 (fast)
029    make signoff at 4fc8141; every        GDS           +0.732 ns    0            +0.054 ns      0           0, both     as run 027; flat hold
       step passed, UPF, views               sign-off                                sign-off                   levels,     +0.168 (slow) and
       read-back and flat check              partition                               partition                  extra       +0.058 (fast)
       inside one run; release                                                                                  rules
       passed
=====  ====================================  ============  ===========  ===========  =============  ==========  ==========  ===============================

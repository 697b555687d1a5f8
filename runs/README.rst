Runs
====

Each row is one run that decided something. Slacks are at the slow corner
(ss, 1.60 V, 100 C) in functional mode, with the sign-off derates and
uncertainty, from placement parasitics unless the row says otherwise. Area is
standard-cell area without taps, fill and decap. Records of the runs are
beside this table.

=========================== ==================== ========= ========== ======== ====================== ===== ============
run                         stage reached        WNS (ns)  TNS (ns)   hold     overflow               DRC   cell area
=========================== ==================== ========= ========== ======== ====================== ===== ============
r01 sizing synthesis        synthesis            +2.01 (a) not read   not read not run                not   432,176 um2
                                                                                                      run
r02 first placement         detailed placement   -3.48     -242.36    +0.19    17.8% of die over (b)  not   686,453 um2
                                                                                                      run
r03 placement with repair   global route         -0.25     -0.29      +0.18    1,009 tracks           not   531,123 um2
                                                 -3.86 (c)                                            run
r04 clock tree              clock tree           +0.75     0.00       +0.05    not run                not   not read
                                                                                                      run
r05 first whole sign-off    GDS, sign-off        -1.379    -17.21     -0.186   819 tracks (d)         14    556,097 um2
r06 second whole sign-off   GDS, sign-off        -1.235    not read   +0.111   469 tracks (d)         1     560,780 um2
                            (e)
r07 make signoff, clean     GDS, sign-off        -1.705    -39.18     +0.108   472 tracks (f)         4     566,465 um2
r07 partial, 7b2616c        GDS, partial (g)     met       0.00       met      234 tracks (f)         not   not read
                                                                                                      run
r07 partial, f974b9d        GDS, partial (g)     met       0.00       met      234 tracks (f)         not   not read
                                                                                                      run
r08 frozen outline, fp4     global route         -6.43 (c) -1103.67   not read 7,818 tracks           not   not read
                                                                                                      run
r08 frozen outline, fp7     global route         -2.79 (c) -266.62    not read 10,215 tracks          not   not read
                                                                                                      run
r09 first outline, flow of  GDS, partial (g)     +0.108    0.00       +0.075   269 tracks (f)         not   not read
e322f36                                                                                               run
r10 middle table row, m8    global route         -3.25 (c) not read   not read 7,959 tracks           not   not read
                                                                                                      run
r11 release, revision A     GDS, sign-off (h)    -1.780    -23.9      -0.018   7,959 tracks (i)       4,280 568,012 um2
r11 release, revision B     GDS, sign-off (h)    -0.644    -11.5      +0.031   17,225 tracks (i)      13635 627,853 um2
r12 script clock tree,      GDS (l)              not read  not read   not read not read               not   not read
layout a, revision A                                                                                    run
r12 layout b, revision A    GDS, sign-off (j)    -1.394    not read   +0.049   9,253 tracks (k)       3,192 568,423 um2
r12 layout c, revision A    GDS, sign-off (j)    -1.404    not read   +0.050   9,166 tracks (k)       3,120 567,936 um2
r12 layout c, revision B    GDS, sign-off (j)    -2.057    not read   +0.035   18,118 tracks (k)      10228 623,751 um2
r12 layout d, revision A    GDS (l)              not read  not read   not read not read               not   571,001 um2
                                                                                                      run
r13 layout a, revision A,   GDS, sign-off (m)    +0.111    not read   -0.204   11,891 tracks (n)      5,085 568,466 um2
make signoff, clean
r13 layout a, revision B,   GDS, sign-off (o)    not read  not read   not read 12,894 tracks          not   628,587 um2
make signoff, clean                                                                                   read
r13 layout b, revision A    GDS (p)              not read  not read   not read 9,049 tracks (n)       not   not read
                                                                                                      run
r13 layout b, revision B    GDS (p)              not read  not read   not read 24,511 tracks (n)      not   not read
                                                                                                      run
r13 layout c, revision A    GDS, sign-off (m)    -0.550    not read   +0.033   9,939 tracks (n)       4,066 562,520 um2
r13 layout c, revision B    GDS, sign-off (m)    -0.559    not read   +0.010   20,729 tracks (n)      10179 626,115 um2
r13 layout d, revision A    GDS (p)              not read  not read   not read 9,992 tracks (n)       not   not read
                                                                                                      run
r14 t1, revision A          GDS (r)              not read  not read   not read 9,669 tracks (s)       not   not read
                                                                                                      run
r14 t1, revision B          GDS (r)              not read  not read   not read 19,852 tracks (s)      not   not read
                                                                                                      run
r14 t2, revision A, 770e4e3 GDS, sign-off (q)    -0.215    not read   -0.003   10,283 tracks (s)      4,119 562,946 um2
r14 t2, revision B, 770e4e3 GDS, clocks (r)      -1.358    not read   not read 22,059 tracks (s)      not   622,739 um2
                                                                                                      run
r14 t3, revision A          GDS, clocks (r)      not read  not read   not read 10,336 tracks (s)      not   563,686 um2
                                                                                                      run
r14 t3, revision B          GDS, clocks (r)      not read  not read   not read 22,208 tracks (s)      not   622,451 um2
                                                                                                      run
r14 t4, revision A, make    GDS, sign-off (t)    +0.297    not read   -0.009   9,256 tracks (s)       4,069 563,799 um2
signoff, clean, 8330b56
r14 t4, revision B, make    GDS, sign-off (t)    -1.236    not read   +0.033   22,487 tracks (s)      11437 623,475 um2
signoff, clean, 8330b56
r14 t4, revision B, e34511e GDS, sign-off (u)    -1.248    not read   +0.031   22,487 tracks (s)      12505 623,475 um2
in the working build
r14 long detailed route of  detailed route (v)   not read  not read   not read 9,939 tracks           not   not read
r13 layout c, revision A                                                                              run
r14 C3 taller by 6.9 um,    global route         not read  not read   not read 11,690 tracks          not   not read
revision A                                                                                            run
r15 base, revision A, flow  GDS, slack (w)       +0.519    not read   +0.039   9,256 tracks (x)       not   563,988 um2
of 7bbc3fe, working build                                                                             run
r15 t50, table row capped   global route         -0.45 (c) -1.07      not read 10,304 tracks          not   not read
at 50%                                                                                                run
r15 w90, west strip 90.2 um global route         -2.55 (c) -25.10     not read 10,231 tracks          not   not read
                                                                                                      run
r15 d1, w90 and table row   global route         -1.23 (c) -12.53     not read 11,095 tracks          not   not read
capped at 70%                                                                                         run
r15 d2, d1 and west strip   global route         -1.02 (c) -15.09     not read 18,550 tracks          not   not read
capped at 60%                                                                                         run
r15 mirA, meter table       GDS, slack (w)       -0.134    not read   +0.032   10,098 tracks (x)      not   566,239 um2
mirrored, revision A                                                                                  run
r15 mirB, meter table       GDS, slack (w)       -0.609    not read   +0.035   19,623 tracks (x)      not   626,367 um2
mirrored, revision B                                                                                  run
r15 mc2, merge units in the global route         -1.61 (c) -55.58     not read 23,789 tracks          not   not read
write channels                                                                                        run
r15 ch1, mirA, C3 taller    GDS (y)              -0.71 (c) -5.17      not read 9,636 tracks           not   not read
by 6.9 um                                                                                             run
r15 ch2, mirA, C3 and C4    GDS (y)              -1.22 (c) -30.55     not read 10,502 tracks (x)      not   563,200 um2
taller by 6.9 um                                                                                      run
r15 ch1n, ch1 without the   global route         -0.94 (c) -37.78     not read 11,206 tracks          not   not read
mirror                                                                                                run
r15 ch2n, ch2 without the   global route         -1.32 (c) -20.63     not read 15,904 tracks          not   not read
mirror                                                                                                run
r15 sp1, base routed        GDS, partial (z)     +0.450    not read   +0.041   9,256 tracks (x)       680   563,988 um2
between the tracks
r15 sp2, sp1 with the meter GDS (y)              -1.26 (c) -6.47      not read 10,098 tracks (x)      not   566,239 um2
table mirrored                                                                                        run
r15 sp3, sp1 with a screen  GDS, slack (w)       -1.680    not read   +0.049   7,548 tracks (x)       not   562,052 um2
over C3                                                                                               run
r15 revision A, make        GDS, sign-off (aa)   +0.519    not read   +0.039   9,256 tracks           4,434 563,988 um2
signoff, clean, f0834e7
r15 revision A, clean       GDS, sign-off (bb)   +0.450    not read   +0.041   9,256 tracks (x)       680   563,988 um2
clone of e771356
r15 revision B, clean       GDS, sign-off (bb)   -1.626    not read   +0.044   22,487 tracks (x)      6,924 623,676 um2
clone of e771356
r16 e1, r15's route, two    detailed route (cc)  not read  not read   not read 9,256 tracks           not   not read
more calls                                                                                            run
r16 tr1, sp3 with up to     detailed route (cc)  -2.74 (c) -24.71     not read 7,548 tracks           not   not read
eight calls                                                                                           run
r16 tr2, mirA with up to    detailed route (cc)  -1.26 (c) -6.47      not read 10,098 tracks          not   not read
eight calls                                                                                           run
r16 s40, a screen of 40%    global route         -2.08 (c) not read   not read 6,387 tracks           not   not read
                                                                                                      run
r16 s30n, a screen of 30%   global route         -1.82 (c) not read   not read 7,842 tracks           not   not read
over x 850-1110                                                                                       run
r16 e1b, e1 with another    detailed route (cc)  not read  not read   not read 9,256 tracks           not   not read
router seed                                                                                           run
r16 fr, r15's route mended  detailed route (cc)  not read  not read   not read 9,256 tracks           not   not read
by the tool's command                                                                                 run
r16 t1c, tr1 with a call of detailed route (cc)  not read  not read   not read 7,548 tracks           not   not read
3,600 s                                                                                               run
r16 grs a, setup repair at  global route         -0.20 (c) -0.57      -0.01    7,548 tracks (hh)      not   not read
-0.5 ns on tr1's routes                                                                               run
r16 grs b, the same, few    global route         -0.32 (c) -2.85      -0.01    7,548 tracks (hh)      not   not read
cells at a time                                                                                       run
r16 s11, the ECO stage's    GDS, partial (ii)    +0.148    not read   +0.120   7,548 tracks           0     not read
layout, sign-off checks
r16 tr4, screen and setup   detailed route (dd)  +0.06 (c) 0.00       +0.03    7,548 tracks           0     not read
on global routes, A (ee)
r16 tr5, tr4 with a screen  detailed route (dd)  -0.16 (c) -0.40      not read 6,387 tracks           not   not read
of 40%                                                                                                run
r16 tr4, revision B         GDS (ff)             -0.26     -0.55      +0.04    18,442 tracks          not   not read
                                                                                                      run
r16 revision A, clean       GDS, sign-off (gg)   +0.148    not read   +0.120   7,548 tracks           0     582,201 um2
clone of 0826a0b
r16 revision B, clean       GDS, sign-off (gg)   -0.057    not read   +0.054   18,442 tracks          6,586 631,398 um2
clone of 0826a0b
r17 rr1, detours given a    detailed route (jj)  not read  not read   not read 7,548 tracks           not   582,201 um2
length limit, wires kept                                                                              run
r17 rr2, rr1 with a global  detailed route (jj)  not read  not read   not read 7,548 tracks           not   582,201 um2
route without capacity                                                                                run
r17 rr3, r16's layout with  detailed route (jj)  +0.31     not read   +0.12    7,548 tracks           not   582,201 um2
the detours routed again                                                                              run
r17 rcnc, rr3 with area     detailed route (jj)  +0.18     not read   +0.12    7,548 tracks           not   577,023 um2
recovery                                                                                              run
r17 rc100, rcnc with test   detailed route (jj)  +0.18     not read   +0.12    7,548 tracks           not   576,445 um2
pins at 0, not kept                                                                                   run
r17 rm0.10, recovery with a detailed route (jj)  +0.04     not read   +0.12    7,548 tracks           not   576,414 um2
0.10 ns margin                                                                                        run
r17 rm0.15, recovery with a detailed route (jj)  not read  not read   not read 7,548 tracks           not   580,428 um2
0.15 ns margin, none kept                                                                             run
r17 eco1, ECO stage with    GDS (kk)             +0.18     not read   +0.12    7,548 tracks           not   580,428 um2
recovery before the repair                                                                            run
r17 eco2, recovery after    GDS (kk)             not read  not read   not read 7,548 tracks           not   580,428 um2
the repair, 0.25 ns margin                                                                            run
r17 eco3, guard in the      GDS (kk)             +0.20     not read   +0.12    7,548 tracks           not   580,428 um2
wrong units                                                                                           run
r17 eco4, revision A, clean GDS, sign-off (ll)   +0.023    not read   +0.120   7,548 tracks           0     576,443 um2
clone, ECO of 783e39c
r17 eco5, revision A, clean GDS, sign-off (mm)   +0.023    not read   +0.120   7,548 tracks           0     576,504 um2
clone, ECO of afd6ed1
r17 revision A, second      GDS, sign-off (mm)   +0.023    not read   +0.120   7,548 tracks           0     576,504 um2
clean clone of 40e6dff
r17 revision B, second      GDS, sign-off (nn)   -0.057    not read   +0.054   18,442 tracks          6,586 631,398 um2
clean clone of 40e6dff
r18 base, RTL of c94949f,    GDS, slack and       +0.091    not read   +0.107   not read               not   not read
SRAM pins at 0.5 ns         electrical (oo)                                                           run
r18 a1, repaired RTL, C3    detailed route (pp)  -0.64 (c) -41.88     not read not read               not   not read
screen                                                                                                run
r18 t1, screens over the    detailed route (pp)  +0.02 (c) 0.00       not read not read               not   not read
west write channels                                                                                   run
r18 p1, t1 with the open    detailed route (pp)  +0.02 (c) 0.00       not read not read               not   not read
limit at 1,500                                                                                        run
r18 t2, a2 with the engine  GDS (pp)             not read  not read   not read not read               not   not read
out of inferred gating                                                                                run
r18 b1, revision B, C3      detailed route (pp)  -0.94 (c) -28.93     not read not read               not   not read
screen                                                                                                run
r18 a2, revision A of       GDS, sign-off (qq)   +0.102    not read   +0.048   14,194 tracks          1,598 592,343 um2
435af9a
r18 b2, revision B of       GDS, sign-off (qq)   +0.397    not read   +0.038   23,165 tracks          15123 650,297 um2
435af9a
r19 e3, pin reports from    global route         +0.49 (c) 0.00       +0.03    6,793 tracks (rr)      not   not read
the merge unit (trial)                                                                                run
r19 e4, lookup room         global route         -0.20 (c) -1.01      +0.00    10,817 tracks (rr)     not   not read
registered (trial)                                                                                    run
r19 d2, draw 2 of 47d54b7   global route         -1.54 (c) -73.19     +0.04    8,444 tracks (rr)      not   not read
                                                                                                      run
r19 d3, draw 3              detailed route (ss)  +0.19 (c) 0.00       +0.01    9,049 tracks (rr)      not   not read
                                                                                                      run
r19 d4, draw 4              detailed route (ss)  +0.28 (c) 0.00       +0.03    9,887 tracks (rr)      not   not read
                                                                                                      run
r19 d6, draw 6              detailed route (ss)  +0.27 (c) 0.00       +0.03    9,653 tracks (rr)      not   not read
                                                                                                      run
r19 d7, draw 7              detailed route (ss)  -0.46 (c) -6.65      +0.03    8,907 tracks (rr)      not   not read
                                                                                                      run
r19 d8, draw 8              detailed route (ss)  -0.23 (c) -0.43      +0.03    9,510 tracks (rr)      not   not read
                                                                                                      run
r19 s3, d3 with the screens detailed route (ss)  -0.04 (c) -0.16      +0.03    11,415 tracks (rr)     not   not read
off the lane fences                                                                                   run
r19 h2, d6 with hold padded ECO stage (tt)       not read  not read   not read 9,653 tracks (rr)      not   not read
to twice the margin                                                                                   run
r19 e2, rd_flush held low   global route         -0.20 (c) -0.46      +0.05    10,455 tracks (rr)     not   not read
(trial)                                                                                               run
r19 r3, d3 placed for       global route         -0.17 (c) -0.66      +0.03    13,693 tracks (rr)     not   not read
routability                                                                                           run
r19 r6, d6 placed for       global route         -0.39 (c) -1.30      +0.04    17,747 tracks (rr)     not   not read
routability                                                                                           run
r19 m6, d6 with slew and    global route         +0.02 (c) 0.00       +0.03    9,559 tracks (rr)      not   not read
load margins of 10%                                                                                   run
r19 l2, d6 with the open    detailed route (vv)  +0.27 (c) 0.00       +0.03    9,653 tracks (rr)      not   not read
limit at 2,000                                                                                        run
r19 a0, d6 before the hold  GDS, sign-off (ww)   not read  not read   -0.034   9,162 tracks           not   not read
repair on open routes                                                                                 read
r19 b0, revision B with the GDS, sign-off (yy)   +0.160    not read   +0.028   not read               not   644,690 um2
open limit at 2,000                                                                                   read
r19 c1, ECO rounds after    ECO stage (xx)       not read  not read   not read 9,162 tracks           not   not read
the hold repair (trial)                                                                               run
r19 revision A of 48ba090   GDS, sign-off (uu)   +0.559    not read   -0.041   9,162 tracks           133   584,367 um2
r19 revision B of 48ba090   GDS, sign-off (uu)   +0.140    not read   +0.031   26,281 tracks          16319 644,693 um2
r20 g1, greatest length on  detailed route (zz)  +0.27 (c) 0.00       +0.03    9,653 tracks (rr)      not   not read
the clock trunk nets                                                                                  run
r20 g2, g1 with a second    global route         -1.01 (c) not read   +0.02    9,550 tracks (rr)      not   not read
full global route                                                                                     run
r20 t2, ECO rounds after    ECO stage (aaa)      not read  not read   not read 9,162 tracks           not   not read
the hold padding                                                                                      run
r20 t4, t2 with the trunk   ECO stage (aaa)      not read  not read   not read 9,162 tracks           not   not read
nets matched                                                                                          run
r20 x1, antenna round and   ECO trial (ccc)      +0.39     not read   +0.05    9,162 tracks           not   not read
two repair rounds on A                                                                                run
r20 revision A of d56081b   GDS, sign-off (bbb)  +0.796    not read   +0.059   9,162 tracks           21    584,385 um2
r20 revision B of d56081b   GDS, sign-off (bbb)  +0.151    not read   +0.027   26,281 tracks          16584 644,693 um2
r21 t6, a met4 strap every  repair stage (ddd)   not read  not read   not read 5,876 tracks (rr)      not   not read
27.14 um                                                                                              run
r21 t7, a met4 strap every  repair stage (ddd)   not read  not read   not read 4,748 tracks (rr)      not   not read
54.28 um                                                                                              run
r21 t8, t7 and a screen on  ECO stage (eee)      +0.17     0.00       +0.09    3,832 tracks (rr)      not   584,717 um2
the east strip                                                                                        run
r21 t9, t7 and a screen on  GDS, partial (fff)   +0.081    not read   +0.070   5,217 tracks (rr)      0     577,931 um2
C3's east end
r21 revision A of 641e926   GDS, sign-off (ggg)  +0.081    not read   +0.070   5,085 tracks           0     577,931 um2
r21 revision B of 641e926   GDS, sign-off (ggg)  +0.563    not read   +0.036   18,082 tracks          14763 644,010 um2
r21 revision A of f40a2ae   GDS, sign-off (hhh)  +0.081    not read   +0.070   5,085 tracks           0     577,931 um2
r21 revision B of f40a2ae   GDS, sign-off (hhh)  +0.563    not read   +0.036   18,082 tracks          14763 644,010 um2
r22 revision A of a571b8c   GDS, sign-off (iii)  +0.081    not read   +0.070   5,085 tracks           0     577,931 um2
r22 revision B of a571b8c   GDS, sign-off (iii)  +0.563    not read   +0.036   18,082 tracks          14763 644,010 um2
r23 b0, revision B, the     detailed route (kkk) not read  not read   not read 13,609 tracks (jjj)    not   not read
settings of d63699b                                                                                   run
r23 b3, revision B, C2 and  detailed route (kkk) not read  not read   not read 10,496 tracks (jjj)    not   not read
C3 three steps taller                                                                                 run
r23 b4, four steps          ECO stage (kkk)      not read  not read   not read 12,597 tracks (jjj)    not   646,611 um2
                                                                                                      run
r23 b5, b4 without the      detailed route (kkk) not read  not read   not read 15,778 tracks (jjj)    not   not read
west screens of C2 and C3                                                                             run
r23 b6, b3 without the      global route (mmm)   not read  not read   not read 18,108 tracks (jjj)    not   not read
west screens of C2 and C3                                                                             run
r23 b7, b5 and a screen of  global route (mmm)   not read  not read   not read 24,389 tracks (jjj)    not   not read
65% on the table row                                                                                  run
r23 b8, b3 and a screen in  detailed placement   not read  not read   not read not run                not   not read
C2                          failed (mmm)                                                              run
r23 k5, five steps          ECO stage (kkk)      not read  not read   not read 11,839 tracks (jjj)    not   640,846 um2
                                                                                                      run
r23 k6, six steps           detailed route (kkk) not read  not read   not read 16,179 tracks (jjj)    not   not read
                                                                                                      run
r23 k5s, k5 and a screen    detailed route (kkk) not read  not read   not read 9,990 tracks (jjj)     not   not read
in C2                                                                                                 run
r23 k5t, k5s and a screen   detailed placement   not read  not read   not read not run                not   not read
in C3                       failed (mmm)                                                              run
r23 k5r8, k5 with eight     detailed route,      not read  not read   not read 11,839 tracks (jjj)    not   not read
router calls                stopped (mmm)                                                             run
r23 k5a, k5b and k5c, k5    global route (mmm)   not read  not read   not read 11,269 to 15,744       not   640,280 to
with the tool's area                                                           tracks (jjj)           run   644,902 um2
options, or placement
without timing
r23 k5 with draws 1 to 5, 7 detailed route (kkk) not read  not read   not read 10,444 to 16,419       not   not read
and 8                                                                          tracks (jjj)           run
r23 k5o, k5 with the open   repair stage (kkk)   not read  not read   not read 11,839 tracks (jjj)    not   not read
limit at 3,000                                                                                        run
r23 kA and kB, four steps   detailed route (kkk) not read  not read   not read 11,383 and 16,056      not   not read
on one side, five on the                                                       tracks (jjj)           run
other
r23 a4, revision A with     detailed route,      not read  not read   not read 8,980 tracks (jjj)     not   not read
four steps                  stopped (mmm)                                                             run
r23 revision B of 36f9dc7   GDS, sign-off (lll)  +0.951    not read   +0.039   9,260 tracks           678   640,846 um2
r24 g1, m60 and e96,        detailed route (ppp) not read  not read   not read 12,369 to 29,629       not   not read
revision B's settings                                                          tracks (nnn)           run
changed
r24 sm10, slew and load     global route (qqq)   not read  not read   not read 12,584 tracks (nnn)    not   638,761 um2
margins 10%                                                                                           run
r24 synthesis of revision   synthesis (sss)      not read  not read   not read not run                not   481,629 and
B with the whole period,                                                                              run   475,666 um2
or without kept registers                                                                                   (sss)
r24 rg1 and rg1d8, the      detailed route (ppp) not read  not read   not read 13,870 and 12,686      not   632,138 and
request units' gates, five                                                     tracks (nnn)           run   632,584 um2
steps                                                                                                       (qqq)
r24 rg3 and rg3d8, the      detailed route (ppp) not read  not read   not read 10,068 and 11,471      not   not read
gates, three steps                                                             tracks (nnn)           run
r24 rg4, the gates, four    detailed route (ppp) not read  not read   not read 8,397 tracks (nnn)     not   644,230 um2
steps                                                                                                 run
r24 rg4d8, rg4d2 and rg4c5  detailed route (ppp) not read  not read   not read 14,342 and 19,559      not   not read
                                                                               tracks (nnn)           run
r24 revision B of 20a20c7   GDS, sign-off (rrr)  +0.205    not read   +0.065   8,397 tracks (nnn)     0     654,722 um2
=========================== ==================== ========= ========== ======== ====================== ===== ============

(a) the synthesis estimate of the layout. (b) a trial global route outside
the flow. (c) with global-route parasitics. Hold is read with ideal clocks
up to r03. (d) global route; detailed routing then ended with 76 and 5
violations. (e) the worst setup figure of r06 is shift-mode recovery; in
functional mode it is -0.102 ns. (f) detailed routing ended with 0
violations; the global-route overflow was read again by running the flow of that
commit to global routing on this machine at 4 threads. (g) sign-off's slack, electrical, antenna, clocks, routing and
parasitics checks alone, recorded in r07. (h) whole sign-off runs with
``--release``. (i) detailed routing ended with 21,417 (A) and 28,924 (B)
violations by sign-off's count; the route is left open. From r05 on, slacks and the DRC count
(markers of the kit's deck) are sign-off's, at the slow corner for setup and
the worst corner for hold. (j) whole sign-off runs with ``--record``;
TNS was not read from them. (k) detailed routing of layout c ended with 20,044 (A) and
25,974 (B) violations by sign-off's count, and that of layout b with 20,335 (A, sign-off's count);
the route is left open. (l) no sign-off run: layout a's clock-tree check stopped on
1,935 clock pins without parasitics, and layout d was judged by the clock-tree and layout checks
alone (revision B at 48.3% utilization), as runs/r12 records. (m) whole
sign-off runs, layout a's by ``make signoff`` in a clean clone and layout c's
with ``--record``; TNS was not read. (n) the router's own count after its
900 s limit: 24,592 (layout a, A), 18,807 and 73,288 (b), 20,325 and 62,919
(c), 76,101 (d, cut short by a loaded machine); sign-off read 20,725 and
25,479 on layout c. (o) sign-off's extraction
wrote a SPEF that its timer rejected at a net that the route left open, so
its timing, power and IR checks stopped (runs/r13); the global-route figure
is of another build of the same commit. (p) no sign-off run; judged by the
clock-tree check. Layout b is 247c15d with the branch delays of 804dd49,
without the trunk's layer range; layout d is 804dd49 with clk_reg's hub wire
also held to met3 and met4, not kept. (q) a whole sign-off run without
``--record``, which failed only on ``record``. (r) sign-off's clocks check
alone, or its run stopped after the clocks, slack and electrical checks once
the next layout was under way; t1 was judged by the clock-tree check. (s)
the router's own count after its 900 s limit: 19,273 and 58,245 (t1),
20,809 and 68,965 (t2), 22,476 and 67,299 (t3), 19,706 and 61,034 (t4 in
the clean clone), 67,794 (t4 of revision B in the working build); sign-off
read 21,140 and 26,044 on t4 in the clean clone. (t) both revisions by
``make signoff`` in a clean clone of 8330b56, with ``--record``. (u) the
same commit's revision B built and signed off in the working build beside
other runs: same placement and global route, another detailed route
(runs/r14). (v) layout c's global route routed again with a 5,400 s limit
at 8 threads; the router ended its own passes after 502 s with 20,266
violations.
(w) sign-off's slack and electrical checks alone (``--only
slack,electrical``), in the working build; TNS was not read. (x) the
router's own count after its 900 s limit, or earlier where it ended its own
passes: 21,296 (base), 17,072 (mirA), 58,569 (mirB), 20,722 (ch2), and
after four calls between the tracks 2,797 (sp1), 1,983 (sp2), 1,003 (sp3).
(y) no sign-off run; ch1's detailed route ended with 122,619 violations.
(z) sign-off's routing, DRC, LVS, antenna, slack and electrical checks
alone. (aa) ``make signoff`` in a clean clone of f0834e7, stopped after
revision A's own checks. (bb) the steps of
``make signoff`` in a clean clone of e771356, revision B beside revision
A, with ``--record``; the router's own count after four calls was 2,797 (A)
and 39,299 (B), sign-off's 3,919 and 22,459. The r15
rows are in run record r15. (cc) the router's own count: 2,076 (e1, after
calls 5 and 6), 1,003 (tr1, after four calls and a fifth that gained
nothing), 1,983 (tr2). (dd) the router's own count after each call: tr4
4,596, 64, 7, 7, then 2 after three antenna rounds; tr5 4,033, 2,464, 1,987,
stopped in its fourth call. WNS, TNS and hold with global-route parasitics
after the repair there. (ee) the kit's deck through sign-off, on tr4's
layout before the repair stage (``--only routing,drc,lvs,antenna``), which
read 2 shorts for routing and LVS and 33 antenna nets. (ff) the flow's own
extraction; the router's count after four calls was 34,274 (39,299 in r15),
and the route left open got no repair rounds. (gg) whole sign-off runs with
``--record`` in a clean clone whose every stage ran from 0826a0b's files;
revision A ended SIGNOFF OPEN with electrical alone open, and the router's
own count was 0 after the ECO stage. (hh) tr1's global route before the
repair; WNS, TNS and hold after it, with global-route parasitics. (ii)
sign-off's routing, DRC, LVS, antenna, parasitics, slack and electrical
checks alone (``--only``), on the ECO stage's layout with its finish stage
run outside the flow; all but electrical found nothing. The router's own
counts of (cc) also hold for e1b (2,076), fr (2,647) and t1c (1,003). The
r16 rows are in run record r16. (jj) trials outside the flow, as scripts on a
copy of the ECO stage's database; the router's own count was 0 after each,
and WNS and hold are the flow's own extraction, WNS in functional mode with
test_mode and scan_en at 0. (kk) the ECO stage in the clean clone, read
from its own extraction (WNS in functional mode); no sign-off run, because
its recovery kept nothing (eco1, eco2) or did not run (eco3). (ll) whole
sign-off run with ``--record`` in the clean clone of
0826a0b with the ECO stage of 783e39c: every check passed but electrical,
which failed only on its pending row, with nothing under it. (mm) whole
sign-off run with ``--record``: SIGNOFF PASS psfp. (nn) whole sign-off run
with ``--record``: SIGNOFF OPEN psfp_revb, its route left open as in r16.
The r17 rows are in run record r17.
(oo) sign-off's slack and electrical checks alone (``--only
slack,electrical``) on a layout of the RTL of c94949f with the SRAM views'
copies at 0.5 ns, in the working build; its electrical check held the SRAM
address and mask pins to 0.5 ns (worst 0.366 ns at ss). (pp) with
global-route parasitics; the router's own count after its first call and
after its last: a1 13,148 and 7,838, t1 11,825 and 1,097 (three calls), p1
11,825 and 1,219 (antenna rounds of 661 nets followed, and its repair stage
was not finished), t2 8,395 and 1,104 (judged by the clock-tree check
alone), b1 60,521 and 49,055. Global-route edges over their
tracks: 13,329 (a1), 11,925 (t1 and p1), 21,415 (b1). (qq) whole sign-off
runs with ``--record`` in the working build, on the layouts of the
committed files; the router's own count after four calls was 5,587 (a2) and
68,420 (b2), and the routes left open got no repair rounds.
(rr) the global router's own total after its last round; e3 and e4 are
trial netlists on draw 1, made only to measure, and the d rows are draws of
the netlist of 47d54b7 (run record r19). (ss) the router's own count after
four calls: d3 3,211, d4 1,667, d6 1,526, d7 3,648, d8 2,014, s3 3,172.
(tt) d6's ECO stage with hold padded to 0.1 ns on the open route: 105
buffers, and the route at 2,283 violations after three calls; its fourth
call was stopped. (uu) whole sign-off runs with ``--record`` in the working
build, on the layouts of the committed files; the router's own count was
973 (A, after the ECO stage's calls) and 80,537 (B). Revision A ended in
SIGNOFF FAIL on hold (one scan path) and port skew, revision B on clock pin
slew at tt, each listed in ``signoff/pending`` afterwards. (vv) the first antenna
round put diodes on 686 nets and the route went from 1,526 to 2,835
violations, over the limit, so no repairs ran; the limit stayed at 1,000.
(ww) whole sign-off run of draw 6 with the ECO stage skipped on the open
route, stopped after its slack check: hold -0.034 ns at tt on one scan path
into port 2's buffer, which led to 48ba090. (xx) a copy of the working build
with only the ECO script changed: five rounds, router 594 to 712, then 159
after the antenna round and 646 after the detours; stopped unfinished, no
sign-off. (yy) whole sign-off run of revision B made with the
settings of the l2 trial, whose limit does not act on a route of 88,242
violations: SIGNOFF FAIL psfp_revb on clock pin slew at tt (165.42 ps); the
layout was made again from the committed settings for the b row below.
(zz) the global-route and detailed-route stages with a greatest length on
the clock trunk nets wrote the same DEF as draw 6 (1,526 router violations
after four calls), so the length was not set there (run record r20). (aaa)
copies of the working build with the ECO script of the trial; t2 was
stopped in round 2 at 902 router violations, and t4 stopped in round 1's
detours on a pin of a scan enable buffer that may not be touched; no
sign-off read either. (bbb) whole sign-off runs with ``--record`` in the
working build, on the layouts of the committed files; the router's own
count was 185 (A) and 81,997 (B) after the ECO stage. Revision A's first
run ended in SIGNOFF FAIL only on the pending rows of r19's hold miss and
port skew, with nothing under them; with the rows taken out, ``--only
slack,clocks`` passed both checks, and a second whole run with
``--record`` ended in SIGNOFF OPEN psfp, 24 passed. Revision B ended in
SIGNOFF OPEN psfp_revb.
(ccc) a script outside the flow on a copy of revision A's ECO database:
the antenna round took the antenna nets from 662 to 35 and the router from
187 to 554 violations; two repair rounds then left 14 slew and 3 load
faults, 99 antenna nets and 1,003 violations; WNS and hold are the flow's
own extraction; not kept, no sign-off (run record r20).
(ddd) copies of the working build with only the met4 strap pitch changed,
on r20's placement; the detailed-route stage ended at 146 (t6) and 87 (t7)
violations, the repair stage's rounds stood at about 700 and 556, and both
were stopped there; no sign-off (run record r21). (eee) the flow's own
extraction at the end of the ECO stage, with 0 router violations; revision
B's detailed placement failed with this screen; no sign-off. (fff)
sign-off's routing, antenna, slack, clocks, electrical, DRC and LVS checks
alone: each passed or failed only on a pending row with nothing under it;
the same layout as the next row. (ggg) whole sign-off runs with
``--record`` of the committed files' layouts, in the working build:
SIGNOFF PASS psfp, 29 passed, and SIGNOFF OPEN psfp_revb, 24 passed
(run record r21).
(hhh) a copy of the working build with the files of f40a2ae, whose every
stage wrote the same DEF as 641e926's; whole sign-off runs with
``--record``: SIGNOFF PASS psfp, 29 passed, and SIGNOFF OPEN psfp_revb, 24
passed, with the same figures (run record r21).
(iii) a clean build of commit e6ba275 on a new machine of the same kind,
run again from the global-route stage with the files of a571b8c; every stage
wrote the same DEF as e6ba275's, which is r21's. Whole sign-off runs with
``--record``: SIGNOFF PASS psfp, 29 passed, and SIGNOFF OPEN psfp_revb, 24
passed, with the same figures; the overflow column is r21's route-cut
count on that DEF. The GDS antenna check passed for A and failed for B
(run record r22).
(jjj) the global router's total after its first full route, on copies of
the working build with revision B's netlist of d63699b and only the
settings changed (run record r23). (kkk) the router's count at the end of
the detailed-route stage: b0 78,646 (r21's DEF again), b3 41,250, b4 4,883 (3,415 after its ECO stage),
b5 67,401, k5 2,561 (2,866 after its ECO stage), k6 4,113, k5s 2,617, kA
2,975, kB 4,842, and 2,266 to 4,481 over draws 1 to 5, 7 and 8 of k5
(2,266 for draw 8); k5o 2,216 after its antenna rounds and 3,875 to 4,491
in its repair rounds, stopped; no sign-off (run record r23). (mmm) copies
of the working build as in (jjj): b6 and b7 were not routed past the
global route; b8 and k5t stopped in detailed placement, too few sites left
in the engine region (25,883 short in b8); k5r8 was stopped after its fifth
router call (2,561 to 2,445); k5a (spend slack), k5b (a lower price of
period) and k5c (global placement without timing) give the cell area at
the global-route stage against k5's 640,838 um2; a4 overflowed by 8,980
tracks against revision A's 5,217 and was stopped in its detailed route;
no sign-off (run record r23).
(lll) whole sign-off runs with ``--record`` of the working build's layout
of 36f9dc7, the same DEF as k5's: the first ended in SIGNOFF FAIL
psfp_revb, 24 passed, failing only on the pending row of the clock pin
slew with nothing under it; with that row removed and the others given the
new figures, the second ended in SIGNOFF OPEN psfp_revb, 25 passed; the
overflow column is the route-cut count (run record r23).
(nnn) the global router's total after its first full route, on copies of
the working build with only the settings or revision B's netlist changed
(run record r24). (ppp) the router's count at the end of the
detailed-route stage: g1 5,555, m60 3,944, e96 4,528; with the request
units' clock gates rg1 3,169, rg1d8 2,966, rg3 3,589, rg3d8 3,681, rg4 0
(7 after four calls, then an antenna round of 3,497 diodes and two calls),
rg4d8 5,240, rg4d2 146,575 after its first call; rg4c5 (rg4 with a fifth
call) was stopped at its antenna round; no sign-off (run record r24).
(qqq) the cell area at the global-route stage, against 640,838 um2 for
r23's k5; rg4's is at the end of its detailed-route stage (635,479 um2 at
its global route).
(sss) standard-cell area of revision B's synthesis before the request
units' clock gates, against 485,110 um2 with the aim at 85% of the period
and every register kept; neither was kept, since the registers have to
pair by name with the RTL (run record r24).
(rrr) ``make revb-views`` in the working build: the same DEF as rg4
through the detailed-route stage (0 violations), 21 violations after the
repair stage and 26 after the ECO stage; a whole sign-off run with
``--record``: SIGNOFF FAIL psfp_revb, 24 passed, failing on the rtl
check's reading of the RTL and on the DRC and electrical pending rows with
nothing under them, with routing, antenna and LVS open; with those rows
removed and one for the rtl check added, a second run without ``--record``
ended in SIGNOFF OPEN psfp_revb, 27 passed; the overflow column is rg4's
(run record r24).

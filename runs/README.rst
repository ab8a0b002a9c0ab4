Runs
====

Each row is one run that decided something. Slack is setup at the slow
corner on ``clk_core`` (the AXI and sensor clocks met wherever they were
timed), estimated from placement or global routes unless the stage says
otherwise. Hold is the worst hold slack at the fast corner where it was
timed. Area is the cell count, synthesized up to the placement runs and
logic cells after routing from run 20 on, and, where given, the standard-cell
area or the utilization. Runs 3 to 12 and 17 to 20 used the RTL and 32 buckets
of their day, and runs 13 to 16 and 21 on use 24 buckets. Runs 22, 24 to 26 and 42
are whole sign-off runs, and runs 28 and 32 ran sign-off's timing checks
alone, so their slack is sign-off's own. Run 33 took its slack from the
sign-off's timing on run 25's database. Runs 47 to 51 are release 1.1's
ECO, whose slack is the sign-off's own. Runs 52 and 53 are at the speed
grade's clocks (0.909 ns core, 1.818 ns AXI): run 52 times the released
layouts with the sign-off's parasitics, and run 53 is a trial in a build of
its own. Runs 54 to 61 check the bench and its faults, and runs 62 to 64
are ``make signoff`` of both releases with it. Run 65 rebuilds both releases
from their release commit, and its slack is that of 1.1's sign-off timing
alone. From run 66 on, head is release 2.0 at the speed grade's clocks:
runs 66, 67 and 71 give the flow's own extraction after routing, and runs
68, 70 and 72 are sign-off runs whose slack is the sign-off's own. From run 73
on, head is release 2.1 with spare cells: runs 73 to 75, 78 and 79 give the
flow's own extraction, run 80 is 2.0's layout with 2.1's grid, and runs 76,
77, 81, 82, 85 and 86 give the sign-off's own slack. From run 87 on, head is
release 2.2, the metal-only change on 2.1's layout: runs 87, 88 and 90 are
bench sweeps, and runs 89, 91 and 92 give the sign-off's own slack. From run
94 on, head is release 2.3, a new layout of the fixed copy: run 94 gives the
metal stage's own extraction, run 95 the flow's, and runs 96 to 100 the
sign-off's own slack of 2.3. Figures that rest on the
register files' typical-only timing are estimates.

==== ========================= ================ ========= =========== ========= =========== ========== ======================= ==========
Run  What changed              Stage reached    WNS (ps)  TNS (ps)    Hold (ps) Overflow    DRC        Area                    Record
==== ========================= ================ ========= =========== ========= =========== ========== ======================= ==========
1    first synthesis, 32       global place     -528      -454,539    \         \           \          66,511 cells, 14,033    01
     buckets                                                                                           um2
2    first restructuring       global place     -164      \           \         \           \          63,525 cells            \
3    register files on the     clock tree       -382      -386,688    met       \           \          14,682 hold cells       02
     register tree
4    buffer behind each gate   clock tree       -135      -30,711     met       \           \          6,843 hold cells        02
5    taps at upper drivers     clock tree       -85       -38,534     +1.0      \           \          6,226 hold cells        02
6    one register-file branch  clock tree       -95       -58,714     \         \           \          8,956 hold cells        02
7    adjustments 0.45/0.30/    global route     -115      -37,961     +1.6      23 edges    \          80,403 cells            03
     0.15
8    adjustments 0.40/0.25/    global route     -110      -36,447     +1.8      0           \          \                       03
     0.10
9    RTL of 05:00, ICGx8DC     global route     -258      -2,724      +15.0     1 edge      \          61,141 cells            03
     gates
10   detailed route on run 9   detailed route   \         \           \         \           3,071      \                       03
12   14 um pair channels       detailed route   \         \           \         0           2,584      \                       03
13   24 buckets                global place     -54.4     -349        \         \           \          48,878 cells, 12,094    04
                                                                                                       um2
14   high synthesis effort     global place     -18.0     -31         \         \           \          47,248 cells, 11,983    04
                                                                                                       um2
15   lane masks reset, RTL of  global place     0         0           \         \           \          47,301 cells, 11,983    04
     commit bfffeee                                                                                    um2
16   index guards, CI of       global place     -15.3     -52.5       \         \           \          47,209 cells            04
     commit c703670
17   cell keep-out at the      detailed route   \         \           \         \           3,140      \                       05
     register files
18   sign-off timing on run    final (unclean)  -12.4     -174        met       \           \          \                       05
     11
19   register files 24 nm      detailed route   \         \           \         \           720        \                       05
     east
20   pin edges snapped to the  final, RC        -270      -2,706      +8.4      0           0          77,055 cells, 71%       05
     track period
21   pin-edge offsets in the   global place     -34.8     -146.9      \         \           \          47,209 cells            05
     floorplan, CI of 1181433
22   first whole sign-off,     sign-off         +30.4     0           +9.9      0           0          60,551 cells, 62.5%     06
     commit 21f83a3
23   frozen outline, 209.682   final, RC        +24.1     0           -3.3      0           0          61,622 cells, 56.4%     07
     x 133.920 um die
24   hold repair on extracted  sign-off         +34.8     0           +13.7     0           0          61,643 cells, 56.4%     07
     wires after routing
25   make signoff from a clean sign-off PASS    +34.8     0           +13.7     0           0          61,643 cells, 56.4%     08
     checkout of 738a685
26   make signoff on 57a295b,  sign-off PASS    +34.8     0           +13.7     0           0          61,643 cells, 56.4%     08
     sharper bench, goals
27   proofs of the mutant      RTL proofs       \         \           \         \           \          \                       10
     survivors, df9c55a
28   df9c55a rebuilt on six    sign-off timing  +34.8     0           +13.7     0           0          61,643 cells, 56.4%     11
     threads
29   scan chains reordered on  final, RC        +23.0     0           +14.7     0           0          59,995 cells, 55.96%    11
     the tree
30   hold-delay cells freed    clock tree       met       0           +15.0     \           \          3,217 hold cells        11
31   both, on the placement    final, RC        +19.7     0           +12.1     0           0          57,697 cells, 54.9%     11
     of run 28
32   both, make final from an  sign-off timing  +29.7     0           +14.2     0           0          57,776 cells, 54.8%     11
     empty build
33   views read back at a top  views            +34.8     0           +13.7     \           \          61,643 cells, 56.4%     12
     on run 25's database
34   IR at each rail's worst   sign-off ir      \         \           \         \           \          61,643 cells, 56.4%     13
     offset on run 25's layout FAIL
35   M8 and M9 straps 0.48 um  slack, ir FAIL   +15.9     0           +13.9     0           0          60,584 cells, 56%       13
     at 0.08 um spacing
36   RTL of 274e92d, for       clock tree       +2.07     0           +15.0     \           \          60,199 cells            15
     comparison
37   link write buffer         clock tree       +5.03     0           +15.0     \           \          60,981 cells            15
38   main with the hold-delay  final, ir FAIL   +26.5     0           +15.0     1 edge      0          58,532 cells, 55%       14
     cells, committed offsets
39   M5 pair in each edge      final, ir met    +14.5     0           +13.8     0           0          58,470 cells, 55%       14
     column
40   make signoff from a clean final            \         \           \         \           \          \                       16
     checkout of dc2f2d3       (ERROR)
41   record of run 40's        sign-off, record +16.6     0           +13.7     0           0          59,319 cells, 55.4%     16
     figures
42   release 1.0, make signoff sign-off PASS    +16.6     0           +13.7     0           0          59,319 cells, 55.4%     16
     --release on 4a0bbad      (release)
43   view check on 9464de9     views            \         \           \         \           \          \                       16
44   bench gaps: mutants and   mutants,         \         \           \         \           \          \                       17
     coverage on the release   coverage
     commit
45   link-buffer and closing-  mutants,         \         \           \         \           \          \                       17
     key phases                coverage,
                               random start
46   pdr proofs of mutants 23  proofs           \         \           \         \           \          \                       17
     and 107, 2,700 s each     undecided
47   1.1 ECO, gates reused by  sign-off equiv   \         \           \         \           \          \                       18
     synthesis name            FAIL
48   1.1 ECO, gates matched in sign-off, record +17.3     0           +14.1     0           0          59,489 cells, 55.5%     18
     the layout                missing
49   1.1 ECO with tap buffers  sign-off slack   +18.3     0           +14.3     0           0          \                       18
50   make signoff of 7ee76dc,  sign-off PASS,   +18.3     0           +14.3     0           0          59,510 cells, 55.5%     18
     1.0 and 1.1, 1.1 recorded both
51   release 1.1, --release    sign-off PASS    +18.3     0           +14.3     0           0          59,510 cells, 55.5%     18
     on 1121490                (release)
52   1.0 and 1.1 layouts timed survey, sign-off -74.4     -27,382     +13.7     \           \          1,179 failing ends      20
     at 0.909 ns               parasitics                                                              (1.1: 1,158)
53   trial of 1.1's function   global route     -100.6    -4,292      +14.8     5 edges     \          60,182 cells, 56%       21
     at 0.909 ns, 14.7% SLVT
54   bench before the clock    sign-off bench   \         \           \         \           \          \                       19
     sets, both releases       PASS
55   sensor period and reset   sign-off bench   \         \           \         \           \          \                       19
     rule, 1.0 against 10.0 ns PASS, as run 54
56   directed cases, bench     sign-off bench   \         \           \         \           \          \                       19
     fixes, both releases      PASS
57   1.1's bench at 0.909 ns   bench FAIL,      \         \           \         \           \          \                       19
                               4 of 12 runs
58   with the bench fixes      bench FAIL,      \         \           \         \           \          \                       19
                               11 of 12 runs
59   planted faults, 4         sign-off faults  \         \           \         \           \          \                       19
                               PASS
60   coverage and mutants,     sign-off PASS    \         \           \         \           \          \                       19
     both releases, new bench
61   planted faults, 7         sign-off faults  \         \           \         \           \          \                       19
                               PASS, 7 of 7
62   make signoff of b0fc320   1.0 final report \         \           \         \           \          \                       19
                               FAIL
63   make signoff of ed0e1e1   1.0 sign-off     +16.6     0           +13.7     0           0          \                       19
                               PASS, random
                               start FAIL
64   make signoff of 19b2596,  sign-off PASS,   +16.6     0           +13.7     0           0          59,319 cells, 55.4%     19
     both releases; 1.1 at     both
     +18.3, +14.3, 59,510
65   releases 1.0 and 1.1      final, views;    +18.3     0           +14.3     0           0          59,319 cells (1.0),     22
     rebuilt from 19b2596      1.1 slack PASS                                                          277 added in 1.1
66   1.1's function routed at  final, power, ir -81.9     -1,033      +14.4     5 edges     0          60,216 cells, 56%       23
     0.909 ns on head
67   2.0's RTL changes         final, bench,    +15.5     0           +14.8     1 edge      0          60,372 cells, 56%       23
                               faults PASS
68   make signoff of head      sign-off FAIL    +22.9     0           +14.6     1 edge      0          60,372 cells, 56.16%    24
     (4d75edd), not recorded   (record), views
                               FAIL
69   2.0's bench at 1.0 GHz    bench PASS       \         \           \         \           \          \                       24
70   make signoff of 4e4156f   sign-off PASS,   +22.9     0           +14.6     1 edge      0          60,372 cells, 56.16%    24
     from a clean checkout,    own checks PASS
     recorded
71   SLVT flops barred         final            +2.7      0           +14.7     1 edge      0          59,091 cells, 56%       24
72   release run on run 70's   sign-off PASS    +22.9     0           +14.6     1 edge      0          60,372 cells, 56.16%    24
     build at 296a0f2          (release)
73   spares, SLVT flops        final            +8.5      0           +14.9     \           0          \                       25
     barred, second aim
74   tap nets as clock nets    final            +23.3     0           +13.4     \           0          60,619 cells, 56%       25
75   lead aimed 30 ps on the   final            +15.9     0           +14.6     \           0          61,195 cells, 56%       25
     estimate
76   sign-off checks on run 75 sign-off PARTIAL +30.5     0           +11.7     \           0          \                       25
                               (27 passed)
77   release 2.0 rebuilt       final, views     +22.9     0           +14.6     1 edge      0          60,372 cells, 56.16%    25
     (make release-2.0)
78   spare flop a scan flop    final            +16.6     0           +14.8     1 edge      0          \                       25
79   M5 pairs at the IR peaks  final            +23.5     0           +14.2     1 edge      0          60,701 cells, 56.32%    25
80   M5 pairs on 2.0's layout  power, ir        +9.4      0           +14.9     1 edge      0          \                       25
81   make signoff of cfd51f2   sign-off PASS,   +30.5     0           +11.7     1 edge      0          60,701 cells, 56.32%    26
     from a clean checkout,    own checks but
     recorded                  check-views
82   metal-only trial on 2.1   frozen, routing, +30.5     0           +11.7     \           0          60,701 cells, 0 moved   26
                               drc, lvs, equiv,
                               slack PASS
83   seed sweep of the bench   6,105 runs, 18   \         \           \         \           \          \                       26
                               fail
84   view gap explained,       check-views      \         \           \         \           \          \                       26
     check-views on run 81     PASS
85   release run on run 81's   sign-off PASS    +30.5     0           +11.7     1 edge      0          60,701 cells, 56.32%    26
     build at 993c026          (release)
86   make signoff of 993c026   sign-off PASS,   +30.5     0           +11.7     1 edge      0          60,701 cells, 56.32%    26
     from a clean checkout     own checks PASS
87   bench models on streams   6,104 runs in    \         \           \         \           \          \                       27
     of their own; 2.1 swept   each build, 20
                               fail in both
88   causes of every failing   4 causes, 2 in   \         \           \         \           \          \                       27
     run                       the design
89   fixes mapped onto spares  frozen, routing, +30.5     0           +11.7     \           0          60,701 cells, 42 spares 28
     on 2.1's layout           drc, lvs, equiv,                                                        used
                               rtl, slack PASS
90   held-out sweep of 2.2's   22,600 runs, 2   \         \           \         \           \          \                       29
     RTL                       fail
91   make signoff of 64e7a31   2.2 PASS; 2.1    +30.5     0           +11.7     \           0          60,701 cells, 56.32%    30
     from a clean checkout     faults ERROR
                               (disk full)
92   release run of 2.2 on     sign-off PASS    +30.5     0           +11.7     \           0          60,701 cells, 56.32%    30
     run 91's build, 8e65a18   (release)
93   2.1's faults again on     faults PASS      \         \           \         \           \          \                       30
     run 91's build
94   the spill-hold fix in     routed; equiv    -336.8    \           \         \           \          57 spares used          31
     metal on 2.2's layout     PASS, 13 setup
                               misses
95   new layouts of the fixed  final            +19.0     \           +13.7     \           \          61,871 cells            31
     copy, 8 threads
96   2.3's sign-off from the   stopped (out of  +23.3     0           \         \           \          61,871 cells            31
     working tree              memory)
97   make signoff of ba68c1a   2.1 PASS and own +23.3     0           +13.1     \           0          61,871 cells, 56.72%    31
     from a clean clone        checks PASS; 2.3
                               PASS, own checks
                               not run
98   release run of 2.3 on     stopped, equiv   \         \           \         \           \          \                       31
     run 97's build            FAIL (netlist
                               overwritten)
99   make signoff-2.3 of       sign-off PASS;   +23.3     0           +13.1     \           0          61,871 cells, 56.72%    31
     23b256f from a clean      own checks PASS
     clone                     but views, then
                               PASS (40e452d)
100  release run of 2.3 on     sign-off PASS    +23.3     0           +13.1     \           0          61,871 cells, 56.72%    31
     run 99's build            (release)
==== ========================= ================ ========= =========== ========= =========== ========== ======================= ==========

Run 11 only exercised the final report, GDS merge and view scripts on run
10's unclean layout and decided nothing about the design.

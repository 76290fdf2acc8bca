Runs
====

Each row is one run that reached the stage given. Slack is at the slow
corner, in ps, with ideal clocks before the clock tree. Area is placed cell
area in um2. A dot means the stage does not give the figure.

=====  =========  ========  ============  ======  ======  ========  =====  =======  ================================
Run    Commit     Level     Stage         WNS     TNS     Hold      Ovfl.  DRC      Area
=====  =========  ========  ============  ======  ======  ========  =====  =======  ================================
1      1cd9872    bkr_tile  placement     48.6    0       .         .      .        3,878 (ROWS = 8)
2      597169a    bkr_tile  placement     49.4    0       .         .      .        4,282 (ROWS = 10)
3      trial      bkr_tile  clock tree    6.9     0       10.1      .      .        4,731 (fence kept)
4      trial      bkr_tile  clock tree    15.3    0       10.0      .      .        4,517 (fence lifted)
5      trial      bkr_tile  global route  10.2    0       10.2      126    .        4,562 (reserve 0.25)
6      trial      bkr_tile  global route  11.4    0       10.1      7      .        4,573 (reserve 0.05 on M4)
7      trial      bkr_tile  routed        13.7    0       9.3       7      0        4,573 (scan_out unbuffered)
8      trial      bkr_tile  sign-off      21.0    0       8.6       7      0        4,580 (margins in floorplan)
9      top flow   bkr_top   clock tree    15.8    0       6.3       .      .        . (guides released)
10     top flow   bkr_top   global route  -120.7  -6,131  -7.4      383    .        . (reserve 0.1 to 0.2)
11     top flow   bkr_top   routed        -38.2   .       -19.3     383    0        .
12     top flow   bkr_top   ECO           -18.5   -35     5.5       383    0        7,916
13     35a2db0    bkr_tile  sign-off      16.9    0       8.5       15     0        4,580
14     top flow   bkr_top   sign-off      -17.1   -32     4.7       383    0        7,925
15     trial      bkr_tile  global route  25.1    0       10.0      1      .        . (fence restored)
16     trial      bkr_top   ECO           20.7    0       5.4       383    0        . (router's repair)
17     trial      bkr_top   sign-off      3.5     .       4.4       383    0        . (slack, electrical only)
18     e9fe2d6    bkr_tile  sign-off      38.3    0       9.3       1      0        4,565
19     e9fe2d6    bkr_top   routed        -96.6   .       -19.5     67     0        .
20     2985b8a    bkr_top   ECO           14.1    0       3.0       67     0        .
21     2985b8a    bkr_top   sign-off      1.1     0       4.2       67     0        7,571
22     201398f    bkr_tile  release       38.3    0       9.3       1      0        4,565 (layout of run 18)
23     trial      bkr_top   routed        -6.8    -165    -1.5      4      0        . (spine of 40 um, trial A)
24     trial      bkr_top   routed        .       .       .         1      244,127  . (long nets on M6-M7, B)
25     trial      bkr_top   routed        24.3    0       -1.8      3      0        . (stitched by gate, C)
26     trial      bkr_top   routed        28.8    0       -6.0      1      0        . (east block at 50%, D)
27     trial      bkr_top   routed        .       .       .         263    129,696  . (long nets on M4-M7, E1)
28     trial      bkr_top   ECO           32.9    0       9.7       42     0        6,293 (slew repair at grt, E2)
29     trial      bkr_top   sign-off      26.7    0       9.3       42     0        6,293 (E2, slack, electrical)
30     trial      bkr_top   ECO           28.0    0       6.8       148    0        . (noise rule off, H)
31     trial      bkr_top   sign-off      23.3    0       4.1       2      0        . (margins before routing, I)
32     trial      bkr_top   sign-off      24.5    0       5.5       20     0        5,760 (scan outputs buffered, L)
33     fc3ceb5    bkr_top   routed        28.7    0       6.9       20     0        5,760 (clean rebuild)
34     a12a548    bkr_tile  release       38.3    0       9.3       1      0        4,565 (layout of the rebuild of fc3ceb5)
35     a12a548    bkr_top   sign-off      24.5    0       5.5       20     0        5,760 (layout of the rebuild of fc3ceb5)
36     1f6a1dd    bkr_top   release       24.5    0       5.5       20     0        5,760 (layout of the rebuild of fc3ceb5)
37     eabd818    bkr_tile  sign-off      27.4    0       9.2       1      0        4,565 (leakage ECO, clean rebuild)
38     eabd818    bkr_top   sign-off      4.0     0       7.7       20     0        5,760 (first leakage ECO, below the band)
39     trial      bkr_top   sign-off      8.8     0       7.7       20     0        . (ports kept, slack only)
40     trial      bkr_top   sign-off      20.1    0       5.2       20     0        . (OpenROAD extraction, slack only)
41     3129ce9    bkr_tile  release       27.4    0       9.2       1      0        4,565 (layout of run 37)
42     67ecb84    bkr_tile  sign-off      27.4    0       9.2       1      0        4,565 (leakage ECO, clean rebuild)
43     67ecb84    bkr_top   sign-off      20.1    0       5.2       20     0        5,760 (leakage ECO, clean rebuild)
44     55ce461    bkr_top   release       20.1    0       5.2       20     0        5,760 (layout of run 43)
45     3fdf2ee    bkr_tile  sign-off      27.4    0       9.2       1      0        4,565 (release 1.2, clean rebuild)
46     3fdf2ee    bkr_top   sign-off      20.1    0       5.2       20     0        5,760 (release 1.2, clean rebuild)
47     3fdf2ee    bkr_tile  release       27.4    0       9.2       1      0        4,565 (layout of run 45)
48     3fdf2ee    bkr_top   release       20.1    0       5.2       20     0        5,760 (layout of run 46)
49     trial      bkr_tile  global route  9.9     0       10.5      2      .        . (1.15 GHz grade, part's pin edge)
50     trial      bkr_tile  sign-off      21.0    0       8.7       2      .        . (grade, layout of run 49, slack only)
51     trial      bkr_top   global route  -7.6    .       -0.1      2      .        . (grade, on the tile of run 49)
52     trial      bkr_tile  global route  4.3     .       10.0      153    .        . (grade, pins 3 um clear of the clock)
53     trial      bkr_tile  sign-off      20.0    0       7.0       2      .        . (grade, pins four tracks apart)
54     trial      bkr_top   ECO           4.7     0       -0.4      1      0        . (grade, on the tile of run 53)
55     trial      bkr_top   sign-off      2.9     0       0.3       3      0        . (grade, clock into tiles at default rule)
56     trial      bkr_tile  ECO           13.9    0       6.8       2      0        . (grade, reserve 0.15 on M2)
57     trial      bkr_top   ECO           -8.0    .       -6.3      0      0        . (grade, reserves, OpenROAD extraction)
58     trial      bkr_tile  sign-off      27.8    0       6.4       2      0        4,606 (grade, layout of run 56, no record)
59     trial      bkr_top   ECO           -7.0    .       -5.7      1      0        . (grade, repair margins 26 and 12 ps)
60     trial      bkr_top   ECO           4.3     0       -4.2      107    0        . (grade, tap port guide)
61     trial      bkr_top   sign-off      -2.3    -3      -0.5      107    0        . (grade, layout of run 60, slack only)
62     trial      bkr_tile  ECO           21.8    0       9.4       1      0        . (grade, scan ports by chain)
63     trial      bkr_top   ECO           15.5    0       1.0       1      0        . (grade, tile of run 62, port buffers)
64     trial      bkr_top   sign-off      17.2    0       0.4       1      0        . (layout of run 63; slack, electrical, clocks)
65     trial      bkr_top   sign-off      24.8    0       3.8       1      0        . (clock ports unbuffered, hold margin 5 ps)
66     trial      bkr_top   ECO           19.6    0       9.2       1      0        . (final hold margin 9 ps; flat +18.4 / +1.3)
67     trial      bkr_top   sign-off      20.2    0       7.7       1      0        . (layout of run 66; slack, electrical, clocks)
68     89bee72    bkr_tile  sign-off      20.4    0       9.3       1      0        4,604 (grade, release 1.3, clean rebuild)
69     89bee72    bkr_tile  sign-off      27.4    0       9.2       1      0        4,565 (part's ECO, release 1.3 run)
70     89bee72    bkr_top   sign-off      20.2    0       7.7       1      0        5,868 (grade, release 1.3, clean rebuild)
71     89bee72    bkr_top   sign-off      20.1    0       5.2       20     0        5,760 (part's ECO, release 1.3 run)
72     89bee72    bkr_tile  release       20.4    0       9.3       1      0        4,604 (grade, layout of run 68)
73     89bee72    bkr_top   release       20.2    0       7.7       1      0        5,868 (grade, layout of run 70)
=====  =========  ========  ============  ======  ======  ========  =====  =======  ================================

Runs 3 to 8 marked trial tried settings of the tile's back end that were
committed in 35a2db0; runs marked top flow are of the top's back end as
committed in 0729b02. Run 15 is the restored fence on the placed tile of
02be13c, and runs 16 and 17 the ECO of trial e in *ECO of the routed top*
on the routed top of 02be13c. Runs 18 to 21 are the rebuild from a clean
checkout, with ``make signoff`` (run record *Rebuild and sign-off from a
clean checkout*); run 18 was signed off again in the second run with the
same figures. Run 22 is the tile of run 18 under the release bars (run
record *First release check of the tile*). Runs 23 to 32 are trials of the
top's spine on the tile of run 18, each from the same synthesized netlist
(run record *Spine of the top*); rows marked sign-off ran only the slack and
electrical checks. Runs 33 to 36 are the clean rebuild of the release (run
record *Rebuild of the release*); run 36 is its top under the release bars.
Runs 37 on are the leakage ECO of release 1.1 (run record *Leakage ECO of
release 1.1*), each level signed off with its ECO configuration; the ECO
moves no cell, so overflow and area are those of the release's layouts.
Runs 37 and 38 are a clean rebuild by ``make signoff`` on commit eabd818,
whose top ended below the guard band of +15 ps; runs 39 and 40 ran only the
sign-off's slack check on ECOs of the top on the same release layout, run
40 being the ECO that commit 1ae1392 holds; run 41 is the tile of run 37
under the release bars; runs 42 and 43 are the clean rebuild on commit
67ecb84 that release 1.1 takes, and run 44 its top under the release bars.
Runs 45 and 46 are the clean rebuild by ``make signoff`` on commit 3fdf2ee
that release 1.2 takes, with the new bench and the same layouts byte for
byte (run record *Mutation testing and coverage*), and runs
47 and 48 are the same layouts under the release bars.

From run 3 on, hold is at the fast corner with propagated clocks, overflow is
in tracks over the global router's adjusted capacity, and DRC counts the
router's markers and those of the sign-off deck outside the rules that stock
blocks break too. Runs 7, 8, 11 to 14 and 16 to 21 are timed on extracted
wires. Overflow is the global route's, after its repair.

Records: ``rows_choice.rst`` (register file depth and scan chains),
``tile_clock_tree.rst`` (runs 3 and 4), ``tile_global_route.rst`` (runs 5 and
6, and the ECO stage), ``tile_port_buffers.rst`` (run 7),
``tile_stage_settings.rst`` and ``tile_signoff.rst`` (runs 8 and 13),
``top_clock_tree.rst`` (run 9),
``top_route.rst`` (runs 10 and 11), ``top_signoff.rst`` (runs 12 and 14),
``tile_clock_tree.rst`` (run 15), ``top_eco.rst`` (runs 16 and 17),
``rebuild.rst`` (runs 18 to 21), ``release_tile.rst`` (run 22),
``top_spine.rst`` (runs 23 to 32), ``release_rebuild.rst`` (runs 33 to
36), ``leakage_eco.rst`` (runs 37 to 44), ``mutants.rst`` (runs 45 to 48),
``grade_1150.rst`` (runs 49 to 73, the 1.15 GHz grade, where ECO rows from
run 57 on and sign-off rows are on the OpenROAD or the sign-off's
extraction).
The top's area is that of its own cells, the tiles aside.

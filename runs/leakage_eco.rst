Leakage ECO of release 1.1
==========================

Release 1.0 was built from LVT cells, with SLVT only where repair asked for
it, and no RVT. At TT the kit's INVx2 leaks 98 pW as RVT, 971 pW as LVT and
10,128 pW as SLVT, so the few SLVT cells carried as much leakage as all the
LVT ones. Release 1.1 recovers it as an ECO on release 1.0's routed
databases: cells move in place to a higher threshold flavour of the same
function and size, and nothing is added, moved or rerouted.

Every figure below comes from one run of ``make signoff THREADS=8`` on
commit 67ecb84, in a fresh clone with an empty build folder (runs 42 and 43
of the run table), unless a section names another run. An earlier clean
run, on commit eabd818, signed off a first ECO of the top at +4.0 ps of
setup, below the guard band; section *First clean run* tells how that was
found and mended.

The stage
---------

``flow/leakage/leakage.mk`` runs the ECO after the release flow, one stage a
level: ``make leak-tile`` on the tile's routed database after its ECO stage,
then ``make leak-top`` on the top's, timed on the tile's new views. Each
stage writes a new database (``leak/6_final.odb`` in the level's flow
results), its DEF and netlist, a GDS through the flow's own merge, and for
the tile the LEF, the Liberty of SS, TT and FF (one corner a session) and
the extraction. The release flow's databases stay as they were, so
``signoff/bkr_tile.toml`` and ``signoff/bkr_top.toml`` still sign off
release 1.0.

``flow/leakage/swap.tcl`` reads the routed database with the kit's three
flavours at SS, the functional SDC with propagated clocks and the level's
extraction, and times with the 5% derate on cells and nets. It then:

- takes as candidates every sequential, combinational, buffer and hold
  buffer cell. Left out are the clock tree and clock gates, the tiles, taps,
  fill and decap, the 500 cells of the top's scan enable trunk, which the
  flow marked not to be touched, and the cells on the leaf net of the
  register that each clock's port budgets count from, so that the reference
  of the port budgets stays where it was;
- at the tile, notes the worst slack of every timed port, because the top
  times its paths through the ports on the tile's view; a port may lose at
  most 1 ps;
- swaps SLVT to LVT, then LVT to RVT, in batches by the slack of each cell's
  worst path: first the cells with at least 400 ps, then 250, 180, 130,
  100, 80, 65, 55, 47, 40, 35, 31, 28, 25, 23, 21 and 20 ps. Each batch is
  chosen from one timing of the design, then swapped and timed
  incrementally;
- after each batch, undoes the swaps on the path of every end below the
  margin of 20 ps, of every port below its floor and of every pin over a
  slew or capacitance limit: the cells of the path, the loads of its nets,
  and the drivers of the path cells' other inputs. An undone cell is not
  tried again;
- ends with a round that undoes, step by step, what still leaves an end more
  than a picosecond below the margin.

At the top three more guards apply: registers with less than 15 ps of hold
slack at FF on the release layout keep their cells (1,722 of 7,367, listed
by ``flow/leakage/hold_keep.tcl``), since the swap times setup only; the
top's ports keep their slack to within 1 ps, as the tile's do; and paths
through the tiles' pins keep 30 ps of setup slack, or what they had less
1 ps, since flat timing reads a path into a tile up to 7 ps worse than the
tile's view does.

The tile's swap times on the extraction of the tile's release views; the
top's on an extraction of its routed DEF in OpenROAD, with each cut layer
given the platform's via resistance (``flow/leakage/extract.tcl``), whose
SPEF is the same as the sign-off's. The margin of 20 ps leaves 5 ps above
the guard band of +15 ps. ``flow/leakage/check.tcl`` then times the swapped level in
each mode at SS and FF, each in a session of its own, and fails below
+15 ps of setup at SS or +5 ps of hold at FF. ``flow/leakage/measure.tcl``
writes the tables below, one level, database and corner a session.

Measure before the ECO
----------------------

Leakage of each level's own cells by kind and flavour, from release 1.0's
routed databases (``make leak-measure``, ``build/leak/measure.txt``), with
the default switching activity of the timing tool, in uW. The top's tiles
are not in the top's rows.

.. code-block:: text

   leak: leakage at TT in uW by kind and flavour, bkr_tile, release
     kind                           SLVT         uW      LVT         uW      RVT         uW   total uW
     sequential                       10      0.280     4736     13.378        0      0.000     13.658
     clock tree and gates              1      0.096      551      2.643        0      0.000      2.740
     combinational                  1981     22.353    17518     16.219        0      0.000     38.572
     buffers and delay cells         326      7.184     1402      2.607        0      0.000      9.791
     hold buffers                      1      0.014     2167      1.801        0      0.000      1.814
     taps, fill and decap           2439      0.000    30983      0.000        0      0.000      0.000
     all own cells                  4758     29.927    57357     36.647        0      0.000     66.574
   leak: leakage at SS in uW by kind and flavour, bkr_tile, release
     sequential                       10      1.637     4736    127.430        0      0.000    129.067
     clock tree and gates              1      0.424      551     28.806        0      0.000     29.231
     combinational                  1981    138.410    17518    161.870        0      0.000    300.280
     buffers and delay cells         326     40.960     1402     24.669        0      0.000     65.629
     hold buffers                      1      0.093     2167     16.417        0      0.000     16.510
     taps, fill and decap           2439      0.000    30983      0.000        0      0.000      0.000
     all own cells                  4758    181.524    57357    359.193        0      0.000    540.717
   leak: leakage at TT in uW by kind and flavour, bkr_top, release
     sequential                        2      0.043     7349     20.617        0      0.000     20.661
     clock tree and gates              0      0.000      559      1.915        0      0.000      1.915
     combinational                  4635     32.174    16727     11.008        0      0.000     43.182
     buffers and delay cells        1207     25.241     2999      4.996        0      0.000     30.237
     hold buffers                      0      0.000     4111      3.408        0      0.000      3.408
     taps, fill and decap           8734      0.000    75308      0.000        0      0.000      0.000
     all own cells                 14578     57.459   107053     41.945        0      0.000     99.403
   leak: leakage at SS in uW by kind and flavour, bkr_top, release
     sequential                        2      0.269     7349    199.384        0      0.000    199.653
     clock tree and gates              0      0.000      559     20.609        0      0.000     20.609
     combinational                  4635    190.128    16727    108.077        0      0.000    298.205
     buffers and delay cells        1207    168.759     2999     51.226        0      0.000    219.984
     hold buffers                      0      0.000     4111     33.328        0      0.000     33.328
     taps, fill and decap           8734      0.000    75308      0.000        0      0.000      0.000
     all own cells                 14578    359.156   107053    412.623        0      0.000    771.779

In the tile, the 2,319 SLVT logic cells (8.1% of its routed cells) leaked
29.9 uW at TT, and its 26,374 LVT logic cells 36.6 uW. In the top, 5,844
SLVT cells leaked 57.5 uW and 32,009 LVT cells 41.9 uW.

After the ECO
-------------

.. code-block:: text

   leak: leakage at TT in uW by kind and flavour, bkr_tile, eco
     kind                           SLVT         uW      LVT         uW      RVT         uW   total uW
     sequential                        8      0.224     2131      6.001     2607      0.765      6.990
     clock tree and gates              1      0.096      551      2.643        0      0.000      2.740
     combinational                   934     10.420     6232      5.744    12333      1.232     17.396
     buffers and delay cells         169      3.303      469      0.693     1090      0.234      4.230
     hold buffers                      0      0.000      540      0.543     1628      0.128      0.671
     taps, fill and decap           2439      0.000    30983      0.000        0      0.000      0.000
     all own cells                  3551     14.043    40906     15.625    17658      2.359     32.026
   leak: leakage at SS in uW by kind and flavour, bkr_tile, eco
     sequential                        8      1.311     2131     56.672     2607     10.338     68.321
     clock tree and gates              1      0.424      551     28.806        0      0.000     29.231
     combinational                   934     64.092     6232     56.604    12333     17.222    137.918
     buffers and delay cells         169     18.984      469      6.471     1090      3.148     28.603
     hold buffers                      0      0.000      540      5.226     1628      1.603      6.829
     taps, fill and decap           2439      0.000    30983      0.000        0      0.000      0.000
     all own cells                  3551     84.811    40906    153.780    17658     32.311    270.902
   leak: leakage at TT in uW by kind and flavour, bkr_top, eco
     sequential                        1      0.022     3118      8.687     4232      1.236      9.945
     clock tree and gates              0      0.000      559      1.915        0      0.000      1.915
     combinational                   368      3.001     7789      5.926    13205      0.830      9.757
     buffers and delay cells          92      2.340     1747      2.916     2367      0.437      5.693
     hold buffers                      0      0.000     1338      1.224     2773      0.222      1.446
     taps, fill and decap           8734      0.000    75308      0.000        0      0.000      0.000
     all own cells                  9195      5.362    89859     20.668    22577      2.726     28.756
   leak: leakage at SS in uW by kind and flavour, bkr_top, eco
     sequential                        1      0.135     3118     83.809     4232     16.924    100.868
     clock tree and gates              0      0.000      559     20.609        0      0.000     20.609
     combinational                   368     18.026     7789     56.673    13205     11.473     86.173
     buffers and delay cells          92     14.577     1747     30.520     2367      6.730     51.827
     hold buffers                      0      0.000     1338     11.934     2773      3.146     15.080
     taps, fill and decap           8734      0.000    75308      0.000        0      0.000      0.000
     all own cells                  9195     32.738    89859    203.545    22577     38.273    274.556

The tables at FF are in ``build/leak/measure.txt`` too.

Leakage before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Own cells of each level in uW, from the measure (``make leak-measure``) at
each corner. The whole block is the top's own cells and its sixteen tiles.

===========================  ===========  ===========  ===========  =========
Level and corner             Release 1.0  Release 1.1  Change       SLVT part
                                                                    after
===========================  ===========  ===========  ===========  =========
Tile, TT                     66.6         32.0         -51.9%       14.0
Tile, SS                     540.7        270.9        -49.9%       84.8
Tile, FF                     39.1         19.1         -51.1%       9.0
Top's own cells, TT          99.4         28.8         -71.1%       5.4
Top's own cells, SS          771.8        274.6        -64.4%       32.7
Top's own cells, FF          59.1         16.4         -72.2%       3.4
Whole block, TT              1,164.6      541.2        -53.5%       .
Whole block, SS              9,423.3      4,609.0      -51.1%       .
Whole block, FF              684.1        322.1        -52.9%       .
===========================  ===========  ===========  ===========  =========

The hand-off Liberty views carry the same sums as ``cell_leakage_power``
(``make handoff``), the top's with its tiles.

The sign-off's own figures at TT, on the workload's activity (the
sign-off's ``power`` check), which the goals judge:

==================================  ===========  ===========  ==============
Figure, TT, workload                Release 1.0  Release 1.1  Goal
==================================  ===========  ===========  ==============
Tile leakage_power_mw               0.074570     0.036694     at most 0.037284
Tile power_mw                       7.5075       7.2857       at most 7.5074
Top leakage_power_mw                0.148530     0.038939     at most 0.074264
Top power_mw (tiles included)       129.826      125.905      at most 129.8264
==================================  ===========  ===========  ==============

The tile's leakage came to 49.2% of release 1.0's, within 1.6% of the goal.
The sign-off reads more leakage than the own measure (0.0746 against
0.0666 mW at the release), since it weights each cell's state-dependent
leakage by the workload's activity and the own measure by the default.

SLVT share
~~~~~~~~~~

SLVT logic cells among the routed cells, taps and fill aside: tile 2,319 of
28,693 (8.1%) before and 1,112 (3.9%) after; top 5,844 of 37,589 (15.5%)
before and 461 (1.2%) after. The floorplan check, which counts taps and
fill too, reads 7.7% and 5.7% for the tile and 12.0% and 7.6% for the top,
against at most 28%.

Cells swapped
-------------

From ``build/leak/bkr_tile_swaps.txt`` and ``bkr_top_swaps.txt``, which list
each swapped instance with its kind and both masters:

===========================  =======  =======
Kind and swap                Tile     Top
===========================  =======  =======
Combinational, LVT to RVT    12,149   11,886
Combinational, SLVT to LVT   863      2,948
Combinational, SLVT to RVT   184      1,319
Buffers, LVT to RVT          1,056    1,861
Buffers, SLVT to LVT         123      609
Buffers, SLVT to RVT         34       506
Hold buffers, LVT to RVT     1,628    2,773
Hold buffers, SLVT to LVT    1        0
Sequential, LVT to RVT       2,607    4,232
Sequential, SLVT to LVT      2        1
All                          18,647   26,135
===========================  =======  =======

The sign-off counted the same 18,647 cells resized in the tile and
26,135       in the top (``cells_resized``), and none added, removed or moved.

Slack
-----

The swap's own session began at +33.8 ps in the tile and +21.7 ps in the
top and ended at +20.1 and +20.0 ps. The tile's ports lost at most 1 ps
each; without that floor, in a trial of an earlier session, the top started
at -17 ps on the tile's new views.

Setup slack at SS of each cell's worst path, number of cells
(``measure.tcl``; a cell's worst path is the worst slack over its signal
pins):

================  ==========  ==========  ==========  ==========
Slack             Tile, 1.0   Tile, 1.1   Top, 1.0    Top, 1.1
================  ==========  ==========  ==========  ==========
below 0           0           0           0           0
0 to 15 ps        0           0           0           0
15 to 20 ps       0           0           0           0
20 to 25 ps       0           1,247       285         2,550
25 to 30 ps       0           1,584       389         2,008
30 to 40 ps       172         3,873       421         3,103
40 to 50 ps       809         3,372       360         2,187
50 to 75 ps       2,648       4,340       3,010       3,036
75 to 100 ps      2,535       2,502       3,397       2,239
100 to 150 ps     6,202       3,111       4,146       3,536
150 to 200 ps     4,831       1,859       3,475       2,037
200 to 300 ps     3,896       2,199       4,956       1,764
300 to 500 ps     4,037       1,620       3,588       3,258
500 ps and more   3,361       2,784       12,989      11,298
no timed path     202         202         573         573
================  ==========  ==========  ==========  ==========

The top's release column is timed on the OpenROAD extraction of its
release DEF, as its swap is, and reads +21.7 ps at worst; the tile's on its
release views' extraction.

Timing ends within 15 ps of the guard band, that is with setup slack at SS
from +15 to +30 ps: tile 0 before and 361 after; top 83 before and 245
after. No end is below +15 ps.

The ECO's own checks (``build/leak/bkr_*_checks.txt``):

.. code-block:: text

   leak: check bkr_tile 6_final.odb, bkr_tile.func at FF: setup 160.2 ps, hold 9.1 ps, 0 slew and 0 capacitance limits
   leak: check bkr_tile 6_final.odb, bkr_tile.func at SS: setup 20.1 ps, hold 20.9 ps, 0 slew and 0 capacitance limits
   leak: check bkr_tile 6_final.odb, bkr_tile.shift at FF: setup 9219.2 ps, hold 9.1 ps, 0 slew and 0 capacitance limits
   leak: check bkr_tile 6_final.odb, bkr_tile.shift at SS: setup 9079.1 ps, hold 20.9 ps, 0 slew and 0 capacitance limits
   leak: check bkr_top 6_final.odb, bkr_top.func at FF: setup 147.1 ps, hold 5.3 ps, 0 slew and 0 capacitance limits
   leak: check bkr_top 6_final.odb, bkr_top.func at SS: setup 20.0 ps, hold 24.2 ps, 0 slew and 0 capacitance limits
   leak: check bkr_top 6_final.odb, bkr_top.shift at FF: setup 5551.0 ps, hold 5.3 ps, 0 slew and 0 capacitance limits
   leak: check bkr_top 6_final.odb, bkr_top.shift at SS: setup 5378.5 ps, hold 24.2 ps, 0 slew and 0 capacitance limits

Flat timing across both routed levels of the ECO (``make flat-timing``,
``build/flat/summary.txt``):

.. code-block:: text

   mode    corner  setup WNS     setup TNS   hold WNS      hold TNS  clk spread  parasitics, clocks
   func    slow        20.0           0.0       20.9           0.0        35.0  extracted, propagated
   func    fast       150.5           0.0        5.3           0.0        34.3  extracted, propagated
   shift   slow      5388.6           0.0       20.9           0.0        35.0  extracted, propagated
   shift   fast      5550.1           0.0        5.3           0.0        34.3  extracted, propagated

Sign-off figures, release 1.0 (runs 34 and 35) against release 1.1 (runs 42
and 43), in ps:

=========================  ==========  ==========  ==========  ==========
Figure                     Tile, 1.0   Tile, 1.1   Top, 1.0    Top, 1.1
=========================  ==========  ==========  ==========  ==========
Setup, func, SS            +38.3       +27.4       +24.5       +20.1
Hold, func, FF             +9.3        +9.2        +5.5        +5.2
Hold, func, SS             +20.9       +20.7       +24.8       +24.2
=========================  ==========  ==========  ==========  ==========

Flat timing read +31.1 ps of setup at SS and +6.9 ps of hold at FF on
release 1.0, and +20.0 and +5.3 ps on release 1.1. The two are not timed
alike: release 1.0's flat timing read the top's extraction from the
router, release 1.1's the OpenROAD extraction of the ECO stage.

Sign-off
--------

Each level has its own sign-off configuration for the ECO,
``signoff/bkr_tile_leak.toml`` and ``signoff/bkr_top_leak.toml``. Each
includes the level's locked limits, reads the ECO's DEF, GDS and netlist
(the top with the tile's ECO views and the tile's ECO run), and adds a
[frozen] table against release 1.0's routed DEF, which keeps logic,
placement, pins, outline, the clock tree and the wiring of M1 to M9 and V1
to V8, and goals of no cell added, moved or removed, no net rerouted,
leakage_power_mw at most half of release 1.0's and power_mw no more than
release 1.0's. The equivalence check of the sign-off proves the ECO's
netlist against the synthesized netlist.

The tile's run (run 42), from the log of ``make signoff``:

.. code-block:: text

   PASS  frozen       22 of 22 items passed, 84 s
   PASS  equiv        5 of 5 items passed, 115 s
   PASS  slack        30 of 30 items passed, 119 s
   PASS  corners      11 of 11 items passed, 121 s
   PASS  drc          3 of 3 items passed, 809 s
   PASS  power        3 of 3 items passed, 1016 s
   PASS  ir           2 of 2 items passed, 1080 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bkr_tile_leak: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Its goals, from ``build/signoff/bkr_tile_leak/report.json``:

.. code-block:: text

   die_area_um2      8327.7 (at most 8400)
   cells_added       0 (at most 0)
   cells_removed     0 (at most 0)
   cells_moved       0 (at most 0)
   nets_rerouted     0 (at most 0)
   leakage_power_mw  0.036694 (at most 0.037284)
   power_mw          7.2857 (at most 7.5074)

Every item of the frozen table (logic, placement, pins, outline, clock tree,
M1 to M9 and V1 to V8) read ``0 changes``. The equivalence check compared
only with ``scan_en`` held at 0 and left the scan outputs out.

The sign-off's ``equiv`` check proves the ECO's netlist equal to the
synthesized netlist, and its ``rtl`` check the synthesized netlist equal to
the RTL. The latter is not a full proof: at the tile it leaves 31 of 14,383
compare points to 20,000 random cycles, as in release 1.0. For the tile, the
own check ``make equiv-tile-leak`` (commit afc86da, on this run's ECO
netlist) proves the ECO's netlist against the RTL directly, with scan held
off. It found no difference on all 283 compare points. The same proof on a
copy of the netlist with one AND2 turned into an OR2 found a difference, as
it must. The tool's own lines are kept in ``tools/logs/``. Release 1.1 ran
no such proof on the top. Release 1.2 adds it, see the last section.

The top's run (run 43), from the log of ``make signoff``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 207 s
   PASS  frozen       22 of 22 items passed, 182 s
   PASS  slack        42 of 42 items passed, 160 s
   PASS  power        4 of 4 items passed, 535 s
   PASS  drc          3 of 3 items passed, 3528 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bkr_top_leak: 30 passed; not applicable: antenna, rebuilt, faults, record

Its goals and figures, from ``build/signoff/bkr_top_leak/report.json``:

.. code-block:: text

   bench_cycles_per_kpixel  1663 (at most 2000)
   die_area_um2             1.788e+05 (at most 1.8e+05)
   cells_added              0 (at most 0)
   cells_removed            0 (at most 0)
   cells_moved              0 (at most 0)
   nets_rerouted            0 (at most 0)
   leakage_power_mw         0.038939 (at most 0.074264)
   power_mw                 125.9 (at most 129.83)
   setup_slack_ns 0.020128, hold_slack_ns 0.005245, macro_power_mw 116.57, ir_drop_pct 0.691

The top's power takes each tile at the 7.286 mW of the tile's own run. The
``rtl`` check leaves 384 of the top's 25,685 compare points to random
cycles.

Release bars
------------

After ``make signoff`` and ``make handoff``, the top's ECO configuration ran
under the release bars on the same layout, in the same checkout at commit
55ce461, which added only the recorded rows (run 44):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3820 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bkr_top_leak: 31 passed; not applicable: antenna, rebuilt, faults

The tile's ECO passed them in run 41, on the tile layout of the first clean
run, which is byte for byte the one of run 42 (DEF and netlist). It was not
run again on run 42's own files.

``make handoff`` wrote 22 views and the manifest, which names the stage
``leakage ECO of release 1.1`` and commit 55ce461 with no local change, and
``make check-handoff`` passed 13 of 13 items, among them the leakage of each
view: the tile 0.2710, 0.0320 and 0.0191 mW at SS, TT and FF, the whole
block 4.6101, 0.5413 and 0.3222 mW.

First clean run
---------------

The first ``make signoff`` of the ECO ran on commit eabd818 in a fresh
clone with an empty build folder. It exited 0: the tile's ECO signed off
(SIGNOFF PASS, 28 checks, run 37) with the figures above, and so did the
top's (SIGNOFF PASS, 30 checks, run 38), with leakage at 0.0348 mW and power
at 125.85 mW. But the top's setup at SS read +4.0 ps, below the guard band
of +15 ps, while the swap's own session had read +20.0 ps:

.. code-block:: text

   setup/func/SS  0.003951 ns (at least 0), tap_data[51] to u_input_fifo.beat_data[51]$_DFF_P_/D

That layout was not taken for release 1.1. The swap had timed the top on the
router's extraction of the release top, and its checks on the router's
extraction of the ECO. Timed in the same session on the sign-off's own
extraction, the ECO's worst path read the sign-off's figure, so the
extraction was the whole difference: a clock leaf net of the top had
2.83 fF in the router's extraction and 2.42 fF in the sign-off's, and on the
layout of the first trial below a path from a tile into the drain read
+35.8 ps on the one and +9.0 ps on the other. An extraction in
OpenROAD of the routed DEF, with the platform's via resistances, gave a SPEF
whose body was that of the sign-off's.

Trials on the layouts of that run, each judged by the sign-off's slack
check alone (``--only slack``; runs 39 and 40 are the first and the last):

- the top's ports kept within 1 ps, on the router's extraction: +8.8 ps at
  SS, the worst path now from ``u_tile_14/drain_data[41]`` into the drain;
- the top swapped on the OpenROAD extraction: the ECO's checks read +20.0 ps
  of setup but +4.2 ps of hold at FF, on a scan path inside the normalizer,
  and with the registers of little hold slack kept, +5.3 ps;
- flat timing on that layout read +12.9 ps, on a path from the top's
  configuration registers into a tile, where the tile's view had +20 ps;
  with the tiles' pins kept as well, 5,888 of them within 1 ps, flat timing
  read +20.0 ps but the top kept 72 uW of its 99 uW of leakage at TT;
- with paths through the tiles' pins kept at 30 ps, or within 1 ps where
  they had less: +20.1 ps of setup and +5.2 ps of hold in the sign-off's
  slack check, +20.0 ps in flat timing, 28.8 uW at TT. That is commit
  1ae1392, which ``make signoff`` then rebuilt from a clean checkout on
  67ecb84.

The tile's ECO came out byte for byte the same in both runs (its DEF and
netlist), and was signed off under the release bars on the layout of the
first run (run 41, commit 3129ce9): SIGNOFF PASS, 29 checks, the record
check comparing 15 figures with the first run's rows.

Checks seen to fail
-------------------

- ``flow/leakage/check.tcl`` with a bar of +25 ps on the tile's ECO, which
  has +20.1 ps in its session, exits 1:

  .. code-block:: text

     leak: check bkr_tile 6_final.odb, bkr_tile.func at SS: setup 20.1 ps, hold 20.9 ps, 0 slew and 0 capacitance limits
     leak: FAIL setup 20.1 ps is below 25.0 ps

- ``make check-handoff``'s leakage item fails on the tile's timing views as
  the flow writes them, which hold no leakage, with ``check: FAIL
  bkr_tile_SS.lib has no single positive cell_leakage_power``, and on a top
  view that leaks no more than one tile, with ``check: FAIL bkr_top_SS.lib
  leaks less than its 16 tiles``.
- The floorplan check failed on the ECO's tile before it read the RVT
  cells' LEF (``24.6% of 7915 um2 of rows``, and 4,700 scan flops on no
  chain), which is how that gap was found; commit 5dedc20 mended it.

Weaknesses and open points
--------------------------

- The own measure uses the timing tool's default switching activity, the
  sign-off the workload's: the two read different leakage for the same
  layout (0.0666 against 0.0746 mW in the release tile).
- The reference register of each clock's port budgets is chosen by the
  constraints at the mean clock arrival of the layout they are read on, so
  the sign-off of the ECO may choose another one than the swap saw. The
  leaf net of the register that the swap found keeps its cells, and the
  ports keep their slack within 1 ps, which covers the paths that the
  choice moves only as far as the release's own margin does.
- The tile's swap times on its release views' extraction from the router,
  not on the OpenROAD extraction that the top's swap uses. The tile's
  sign-off read +27.4 ps where its own session read +20.1 ps, so that
  difference ran the safe way; it was not mended, so that the tile's
  signed-off layout stays as it is.
- Hold at FF on the top is +5.3 ps in the ECO's checks against the bar of
  +5 ps; release 1.0 signed off at +5.5 ps. The registers with less than
  15 ps of hold slack keep their cells, so the ECO moved that figure by
  0.2 ps; the bar leaves little room either way.
- Swapped flops load the clock tree's leaves a little differently, which
  moves some clock arrivals by a fraction of a picosecond. The final round
  of the swap answers only data-path losses.
- The tile's leakage lies within 1.6% of its goal at the sign-off. The
  margin of 20 ps in the swap's session is what limits it; a lower margin
  would eat into the guard band.
- No own proof of equivalence was run on the top's ECO netlist; the
  sign-off's ``rtl`` check leaves 384 of 25,685 of the top's compare points
  to random cycles.
- Power on the workload is measured at TT only, the sign-off's power corner.
  Power at SS and FF is not measured.

Equivalence of the top's ECO netlist (release 1.2)
--------------------------------------------------

``make equiv-top-leak`` proves the top's ECO netlist against the RTL with
scan held off and the sixteen tiles as black boxes, compared at their pins.
It found no difference on any of its 3,821 compare points (96 top outputs,
3,536 tile pins and 189 register inputs) in under ten seconds on six
threads, on the build of commit 67ecb84. ``make equiv-top-leak-fault`` runs
the same proof on a copy of the netlist in which one AND2 that feeds a
credit register of the broadcast is an OR2, and the proof found the
difference at the first tile's broadcast valid pin, as it must. The proof
runs in ``make signoff`` after the tile's.

What it leaves out: the inside of the tiles, which ``equiv-tile-leak``
proves on its own (the proof does not tie the tile placed at the top to the
tile proved), scan mode and the scan outputs, and, since the top has two
clocks, glitches on clocks and resets and the crossings between the clocks,
which the sign-off's ``crossings`` check covers.


Rebuild of the release
======================

Commit fc3ceb5 holds the redesigned spine of the top (run record *Spine of
the top*), the hand-off target and the integration notes. It was cloned
into a fresh folder with an empty build folder and rebuilt with ``make
signoff THREADS=8``.

First run, commit fc3ceb5
-------------------------

``make signoff`` was started with ``SIGNOFF_ARGS="--record --release"``, to
sign off and check the release bars in one run. The builds and the own
checks went through in 795 s: the tile to GDS and views in about five
minutes, the top in about four (placement 93 s, clock tree 28 s, global
route 27 s, detailed route 38 s, ECO 8 s), and every own check passed. Both
sign-off runs refused the pair of arguments at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The routed top repeated trial L of the spine record in every figure, from
the stitching to the final cell count:

.. code-block:: text

   scan: 11 chains, 7345 flops, 36128.5 um, 1146 links between clock gates
   [INFO GRT-9011] Tightest area (486.8, 166.4) (489.1, 168.7) um: 113% of what detailed routing can fill; 1.5% of the die is above 100%.
   eco: setup 28.7 ps at 0 ends, hold 6.9 ps at 0 ends, 0 slew and 0 capacitance limits
   eco: slew headroom 13.9%

The ECO found no failing end and 13.9% of slew headroom, so it changed
nothing. The tile's Liberty views came out byte for byte as those of the
rebuild of 2985b8a.

Records and second run, commit a12a548
--------------------------------------

Partial runs with ``--record`` of every check but ``drc``, ``lvs`` and
``levels`` renewed the record of both levels from this layout. The tile's
figures were those already recorded. The top's power read 9.7 mW, because a
top takes each tile's power from the tile's own passing run, and none had
passed yet. Those rows of the top were not kept.

``make signoff`` then gives each level its own arguments (commit a12a548,
which changes only ``signoff.mk`` and documents, so every build stayed
current). In the same checkout, ``make signoff SIGNOFF_ARGS_bkr_tile=--release``
signed the tile off under the release bars, then the top with ``--record``,
and ran the own checks again.

It took 8,237 s, all of it in the two sign-off runs, and exited 0:

.. code-block:: text

   SIGNOFF PASS bkr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bkr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks: exit 0
   make signoff exit 0 after 8237 s

The tile's run under the release bars flagged nothing beyond a normal run,
and its record check compared 15 figures within 2%. The top's run wrote 14
figures into ``runs/signoff.csv``. ``make handoff`` then wrote 22 views and
the manifest, and ``make check-handoff`` passed 12 of 12 items. The manifest
names commit a12a548 as changed, because the checkout held the top's new
rows of ``runs/signoff.csv``, which were not yet committed.

Sign-off figures (slack in ps):

=========================================  =======================  =======================
Figure                                     Tile                     Top
=========================================  =======================  =======================
Setup, func, SS / TT / FF                  +38.3 / +134.5 / +173.5  +24.5 / +102.5 / +142.4
Hold, func, SS / TT / FF                   +20.9 / +13.2 / +9.3     +24.8 / +12.3 / +5.5
Setup, shift, SS                           +9,097                   +5,381
Clock skew; port registers from the mean   23 ps; 10 ps             24 ps; 13 ps
Clock arrival at SS / FF                   205 ps at SS             448 / 283 ps
Static IR drop                             0.26%, 1.79 mV           0.70%, 4.89 mV
Power at TT on the workload                7.51 mW                  129.8 mW
Routed cells (own logic)                   28,693                   37,589
Cell area; utilization                     4,565 um2; 58.2%         5,760 um2
DRC markers judged; windows run            0; 36 of 91              0; 360 of 1,800
Die                                        8,327.7 um2              178,800 um2
=========================================  =======================  =======================

Own checks of the same run:

.. code-block:: text

   check_floorplan: all items passed           (placed tile, routed tile, placed top)
   PASS  fence            11831 register file cells in one fence of 62.9 x 61.8 um at y 65.07
   PASS  fence side       5563 tap unit cells, median y 51.3 um, top 0.5 um below the fence's south side
   PASS  unit order       median y of port registers 7.3, slice buffers and scheduler 11.6, tap units 51.3, fence from 65.1 um; tap unit columns at x 8.5, 22.8, 42.7, 55.5
   scan: 8 passed, 0 failed                    (tile: 7 chains and the structure)
   scan: 124 passed, 0 failed                  (top: 123 chains and the structure)
   reset: 40 passed, 0 failed                  (RTL and netlist)
   func    slow        31.1           0.0       17.2           0.0        39.7  extracted, propagated
   func    fast       149.2           0.0        6.9           0.0        28.2  extracted, propagated
   shift   slow      5351.4           0.0       17.2           0.0        39.7  extracted, propagated
   shift   fast      5527.8           0.0        6.9           0.0        28.2  extracted, propagated
   flat: setup and hold met in every row

The three ``fence`` lines are those of the routed tile. They confirm the
register file as one contiguous region beside the tap units.

Forwarding pairs
----------------

The sign-off's bench runs the forwarding case in Verilator without cover
counts. ``make forwarding-cover`` runs the same case, seed and RTL with the
testbench's user coverage on (commit 6d48fa8 onwards, outside this rebuild's
checkout) and counts the sixteen cover properties of the register file,
summed over the sixteen tiles:

.. code-block:: text

   forwarding: port 0 to port 0      4179  covered
   forwarding: port 0 to port 1       106  covered
   forwarding: port 0 to port 2       454  covered
   forwarding: port 0 to port 3       751  covered
   forwarding: port 1 to port 0         6  covered
   forwarding: port 1 to port 1      1660  covered
   forwarding: port 1 to port 2       766  covered
   forwarding: port 1 to port 3       948  covered
   forwarding: port 2 to port 0         4  covered
   forwarding: port 2 to port 1         3  covered
   forwarding: port 2 to port 2      1071  covered
   forwarding: port 2 to port 3       755  covered
   forwarding: port 3 to port 0         4  covered
   forwarding: port 3 to port 1         2  covered
   forwarding: port 3 to port 2         3  covered
   forwarding: port 3 to port 3       534  covered
   forwarding: all 16 pairs covered

Verilator merges the tiles' copies of a property, so the counts are not
given tile by tile.

Release run of the top
----------------------

With the top's record committed (commit 1f6a1dd, which changes only
documents, the record and the forwarding count, so every build stayed
current), the top was signed off again in the same checkout under the
release bars:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 471 s
   PASS  drc          3 of 3 items passed, 6693 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bkr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   top release exit 0 after 6713 s

The release bars flagged nothing beyond a normal run, and the record check
compared the figures of the recorded run within 2%. Release 1.0 is tagged on
the commit that records this run.

Rebuild and sign-off from a clean checkout
==========================================

``make signoff THREADS=7`` was run in a fresh clone with an empty ``HOME``
and an empty build folder. It builds the tile to GDS and views, signs the
tile off while the top is built on the tile's views, signs the top off, and
runs the project's own checks. Each sign-off run is made with ``--record``.

First run, commit e9fe2d6
-------------------------

An earlier start on commit 8c133be stopped within a minute in the tile's
floorplan, because the parallel sign-off make passed its job server to the
flow's makefile (``No rule to make target ... 2_1_floorplan.sdc``). The flow
steps now run with ``-j1`` (commit daacaa8), as CI already ran them.

On e9fe2d6 the tile went through in 11 minutes and signed off (SIGNOFF
PASS, 26 checks), with the register file fence restored after the clock
tree. The top placed and routed worse than the layout of the earlier
session, although only the tile's views had changed, and by little:

.. code-block:: text

   grt: timing on global routes
   worst slack max -191.81
   [WARNING GRT-9012] 10% of the die asks for more than detailed routing can fill, up to 142% near (468.5, 161.9) um.
   eco: setup -96.6 ps at 112 ends, hold -19.5 ps at 23 ends, 309 slew and 0 capacitance limits

The ECO's OpenROAD round then moved cells at 112 failing ends and routed
14,520 nets again. Detailed routing did not close in the crowded middle of
the spine, and extraction refused the layout:

.. code-block:: text

   [ERROR RCX-0577] 1987 faults of the layout; no parasitics are kept.

The ECO stage now runs the router's repair first, which takes back any
round that leaves routing violations, and OpenROAD rounds only for slew
after it (commit 2985b8a, run record *ECO of the routed top*). The same
checkout was brought to that commit and ``make signoff`` run again. It
redid the top from the clock tree on, because the top's stage settings had
changed, and ran the tile's sign-off again on the unchanged tile.

Second run, commit 2985b8a
--------------------------

The top's ECO took 44 minutes:

.. code-block:: text

   eco: setup -96.6 ps at 112 ends, hold -19.5 ps at 23 ends, 309 slew and 0 capacitance limits
   [INFO RCX-0911] Round 32 kept: setup slack 14.897, total 0.000, hold slack 5.105, pins at or over limits 2899.
   eco: slew round 1
   eco: 49 nets over the slew limit
   routed repair: net3707 routed again, 252.2 um of wire for a span of 103.9 um
   eco: setup 14.1 ps at 0 ends, hold 3.0 ps at 0 ends, 0 slew and 0 capacitance limits

The top's sign-off then passed every check, and the tile's passed again
with the same figures:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1094 s
   PASS  electrical   13 of 13 items passed, 1085 s
   PASS  drc          3 of 3 items passed, 7137 s
   figures: ... power_mw=132.52 period_ns=0.941 setup_slack_ns=0.001149 hold_slack_ns=0.004179 timed_endpoints=36842
   SIGNOFF PASS bkr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bkr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The own checks passed but for flat timing, so ``make signoff`` ended with
exit 2 after 10,603 s:

.. code-block:: text

   mode    corner  setup WNS     setup TNS   hold WNS      hold TNS  clk spread  parasitics, clocks
   func    slow        -8.7          -8.7       11.8           0.0        89.8  extracted, propagated
   func    fast       157.2           0.0        3.0           0.0        68.6  extracted, propagated
   shift   slow      5150.3           0.0       11.8           0.0        89.8  extracted, propagated
   shift   fast      5461.5           0.0        3.0           0.0        68.6  extracted, propagated
   flat: FAIL, 1 rows miss setup or hold

The one end is ``scan_out[4]`` in func mode. It is fed from the last flop
of ``u_tile_0``'s chain 4 at the west end, through 711 ps of buffered wire
along the whole spine, against the 100 ps output budget that the scan
outputs have in func. The flat run takes the port's reference arrival at a
register inside ``u_tile_13``; the top's sign-off, with the tile's Liberty,
meets the path. It stands in the pending list.

=========================================  ===============  ===============
Figure                                     Tile             Top
=========================================  ===============  ===============
Sign-off                                   PASS, 26         PASS, 29
Setup, func, SS / TT / FF (ps)             +38.3 / +134.5   +1.1 / +95.4
                                           / +173.5         / +140.2
Hold, func, FF (ps)                        +9.3             +4.2
Setup, shift, SS (ns)                      +9.10            +5.16
Routed cells (own)                         28,693           52,825
Cell area (um2)                            4,565            7,571
Utilization, routed                        58.2%            .
Static IR drop                             0.26%, 1.79 mV   0.66%, 4.65 mV
Power at TT                                7.51 mW          132.5 mW
Clock skew at the registers (ps)           23               61
Port registers from the mean arrival (ps)  10               26
Global route overflow (tracks)             1                67
Router markers, DRC outside stock rules    0, 0             0, 0
=========================================  ===============  ===============

The own checks of the same run: the floorplan check of the placed tile, the
routed tile (the register file in one fence with no cell of another unit)
and the placed top; the scan shift through all 130 chains (7 of the tile,
123 of the top); the four-state reset simulation on the RTL and the
synthesized netlist. ``make views-top``, added after the run, wrote the
top's LEF abstract from the same database (545 pins, 596 x 288 um).

The top's setup margin is 1.1 ps and rests on the ECO, which took the
routed top from -96.6 ps to +14.1 ps in its own extraction. The layout
of the earlier session, on tile views that differ by little, routed at
-38.2 ps. Global route reports the middle of the spine at up to 142% of
the tracks that detailed routing can fill, so a placement with room for
routes there is the next work.

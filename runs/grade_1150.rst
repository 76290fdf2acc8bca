1.15 GHz grade
==============

The 1.15 GHz grade is the same RTL with a core clock of 869 ps in place of
941 ps. Its constraints read ``constraints/grade_1150.sdc`` first, which
sets the period and splits the tile's port budgets: the spine ports keep
540 ps outside, and the static inputs and scan ports 435 ps. The top's
tap, pixel and ring budgets are those of the part.

Starting point
--------------

Release 1.0's routed layouts of both levels were timed at 869 ps with the
grade's constraints, in func and shift at SS and FF, each level, mode and
corner in a session of its own. The layouts are those of the clean build
of release 1.2, which rebuilds release 1.0 as well:

.. code-block:: sh

   make -f Makefile -f scripts/grade_start.mk -j3 grade-start \
     GRADE_START_TILE_DEF=/var/cache/bkr_c15/bkr_tile/bkr_tile.final.def \
     GRADE_START_TILE_VIEWS=/var/cache/bkr_c15/bkr_tile/views \
     GRADE_START_TOP_DEF=/var/cache/bkr_c15/bkr_top/bkr_top.final.def

It took about 5 minutes and wrote ``build/grade_start/summary.txt``, with the
table and worst path of every class in ``build/grade_start/*.tsv`` and
``*.rpt``.

How it is timed
~~~~~~~~~~~~~~~

Each level is timed as sign-off times it. The session reads the kit's
Liberty of the corner in all three flavours, the routed DEF, the
parasitics, the mode's constraints with the clock tree counted as built,
and the parasitics once more. The top reads the tile's Liberty view of the
corner from release 1.0 (``views/bkr_tile_SS.lib`` and ``_FF.lib``).

The parasitics are an OpenROAD extraction of each routed DEF with the
platform's via resistance (``flow/common/extract.tcl``), which is how
sign-off extracts. On release 1.1's tile it gave a SPEF equal to the
sign-off's apart from the date. The router's own SPEF was not used for the
figures below (see *Router's extraction*).

The sessions run in OpenROAD, not in the router. The two timers disagree
on the port budgets, which count from a reference register's clock pin.
For the setup check of an output the router takes that register's early
arrival, and sign-off its late one. On release 1.1's tile with the sign-off's own SPEF, ``drain_data[74]``
reads +36.6 ps in the router against +64.1 ps in sign-off.

Two more steps follow sign-off. The clock gates' falling clock arc loses
its ``when`` condition in a copy of the kit's flop Liberty, because with
``scan_en`` held at 1 the timer otherwise drops every clock edge behind a
gate, and shift timed 880 of the tile's 9,690 ends. The tile's view was
written at 941 ps, but its arcs are the tile's own paths from pin to flop
and from clock to pin, which the period leaves alone. Written again at
869 ps, the SS and FF views changed only in their minimum period (902.5
against 908.0 ps at SS).

The sessions were checked against sign-off before the run. The rows of
release 1.1 read the sign-off's own SPEF and release 1.1's tile views:

=============================================  ==============  ==============
Check                                          Sessions        Sign-off
=============================================  ==============  ==============
Release 1.0 tile, func at SS, 941 ps           +38.3 ps        +38.3 ps
Release 1.0 top, func at SS, 941 ps            +24.5 ps        +24.5 ps
Release 1.1 tile, shift at SS, setup / hold    +9,086.4 /      +9,086.4 /
                                               +20.7 ps        +20.7 ps
Release 1.1 tile, shift at FF, setup / hold    +9,232.5 /      +9,232.5 /
                                               +9.2 ps         +9.2 ps
Release 1.1 top, shift at FF, setup / hold     +5,553.5 /      +5,553.5 /
                                               +5.2 ps         +5.2 ps
=============================================  ==============  ==============

Results
~~~~~~~

Slack in ps. A failing end has negative slack on its worst path.

========  =====  ======  =========  =========  =======  ========  ========  =======
Level     Mode   Corner  Setup WNS  Setup TNS  Failing  Hold WNS  Hold TNS  Failing
========  =====  ======  =========  =========  =======  ========  ========  =======
bkr_tile  func   SS      -22.8      -344.7     34       +20.9     0         0
bkr_tile  func   FF      +160.9     0          0        +9.3      0         0
bkr_tile  shift  SS      +9,108.2   0          0        +20.9     0         0
bkr_tile  shift  FF      +9,291.9   0          0        +9.3      0         0
bkr_top   func   SS      -47.5      -7,112.2   256      +24.8     0         0
bkr_top   func   FF      +70.4      0          0        +5.5      0         0
bkr_top   shift  SS      +5,381.3   0          0        +24.8     0         0
bkr_top   shift  FF      +5,553.4   0          0        +5.5      0         0
========  =====  ======  =========  =========  =======  ========  ========  =======

Hold at FF is release 1.0's own (+9.3 and +5.5 ps), since the period does
not enter it. Only func setup at SS fails.

Each end is classed by the start and end of its worst path. At the tile,
the scan class holds the scan ports and every end at a scan input (``SI``),
and the port classes hold the paths from or to their ports. The update
loop is every other path within the register file and the tap units. At
the top, the broadcast, drain and configuration classes hold the paths to
or from the tiles' pins of that name and within ``u_broadcast``,
``u_drain_control``, ``u_config_fetch`` and ``u_ring_node``, and the credit
class the credit registers of ``u_broadcast``. Worst slack in ps, with TNS
and failing ends where setup fails; no hold end and no shift end fails:

===================  ==============  ===========  ===========  ===========
Class                func SS setup:  func FF      shift SS     shift FF
                     worst, TNS,     hold         setup        hold
                     failing
===================  ==============  ===========  ===========  ===========
**bkr_tile**
update loop          -22.8, -344.7,  +12.0        +9,108.2     +12.0
                     34
broadcast            +109.1          +16.8        +9,240.1     +16.8
credit return        +190.0          +41.7        +9,321.0     +41.7
drain bus            +64.3           +14.5        +9,195.3     +14.5
configuration        +1.3            +26.9        +9,132.3     +26.9
scan                 +225.3          +9.3         +9,356.3     +9.3
other                +13.9           +17.4        +9,144.9     +17.4
**bkr_top**
tap and pixel ports  -47.5,          +21.6        +9,083.5     +21.6
                     -6,083.9, 163
broadcast            +78.2           +17.8        +9,209.1     +17.8
credit return        +70.1           +18.2        +9,201.1     +18.2
drain bus            +20.8           +23.0        +9,151.8     +23.0
configuration        +32.5           +19.7        +6,740.5     +19.7
normalizer           -33.4,          +7.3         +9,097.6     +7.3
                     -1,028.3, 93
scan                 +150.3          +5.5         +5,381.3     +5.5
other                +11.8           +9.4         +9,142.8     +9.4
===================  ==============  ===========  ===========  ===========

The worst path of each class in func, setup at SS (full paths in
``build/grade_start/*_func_SS.rpt``):

========  ===================  ======  =================================================
Level     Class                Slack   Startpoint, endpoint
========  ===================  ======  =================================================
bkr_tile  update loop          -22.8   ``g_port[2].u_tap_unit.stage1_weight[2]``,
                                       ``g_port[2].u_tap_unit.stage2_low[43]``
bkr_tile  broadcast            +109.1  ``bcast_taps[67]``, ``beat_taps[67]``
bkr_tile  credit return        +190.0  ``u_scheduler.credit``, ``bcast_credit``
bkr_tile  drain bus            +64.3   ``u_accum_rf.drain_data[74]``, ``drain_data[74]``
bkr_tile  configuration        +1.3    ``tile_column[0]``,
                                       ``g_buffer[1].u_slice_buffer.coverage[24]``
bkr_tile  scan                 +225.3  ``scan_in[4]``, ``beat_taps[54]``
bkr_tile  other                +13.9   ``u_scheduler.remaining[25]``,
                                       ``u_scheduler.pending[92]``
bkr_top   tap and pixel ports  -47.5   ``tap_data[138]``, ``u_input_fifo.beat_data[138]``
bkr_top   broadcast            +78.1   ``u_input_fifo.read_index[0]``,
                                       ``u_broadcast.west_taps[65]``
bkr_top   credit return        +70.1   ``u_broadcast.credits_ahead[31]``,
                                       ``u_input_fifo.stored[3]``
bkr_top   drain bus            +20.8   ``u_tile_14``, ``u_drain_control.drain_data[114]``
bkr_top   configuration        +32.5   ``u_config_fetch.weight[44]``, ``u_tile_14``
bkr_top   normalizer           -33.4   ``u_normalize.u_composite.blend_2[1][2]``,
                                       ``u_normalize.u_composite.out_data[48]``
bkr_top   scan                 +150.3  ``scan_in[59]``, ``u_tile_8``
bkr_top   other                +11.8   ``u_front_end.g_lane[2].stage1_aperture[2]``,
                                       ``u_front_end.g_lane[2].stage2_low[13]``
========  ===================  ======  =================================================

The worst hold paths at FF are a scan link in ``u_ring_node`` at the top
(+5.5 ps, ``staging_focus[9]`` to ``staging_focus[7]``) and a scan link from
a tap unit into the register file in the tile (+9.3 ps).

Class other is the tile's lane scheduler and slice buffers (worst
``u_scheduler.remaining`` to ``u_scheduler.pending``, +13.9 ps) and the
core reset port, and the top's front end, input FIFO and reset pipe (worst
within ``u_front_end``, +11.8 ps).

SLVT share of the logic cells, taps, fill, decap and the tiles left out:

========  =====  ======  ===  ======  ===========
Level     SLVT   LVT     RVT  Logic   SLVT share
========  =====  ======  ===  ======  ===========
bkr_tile  2,319  26,374  0    28,693  8.1%
bkr_top   5,844  31,745  0    37,589  15.5%
========  =====  ======  ===  ======  ===========

What fails
~~~~~~~~~~

Every failing end of the tile is a tap unit's product path from a stage 1
weight register to the stage 2 products (21 ends into ``stage2_high``, 13
into ``stage2_low``, all four tap units). These paths had +49.2 ps at
941 ps and lose the whole 72 ps. The register file's own update loop keeps
+17.9 ps (``g_read[0].forward_stage[1]`` into ``g_row[9].g_layer[0].data[37]``).
Release 1.0's tile signed off on ``tile_column[0]`` into the slice buffers,
which drops from +38.3 to +1.3 ps as the inside of the static budget
shrinks from 471 to 434 ps. The implementation plan (section *Speed grade
of 1.15 GHz*) expected the tile to miss by 33.7 ps, taking +38.3 ps as the
slack of its register paths too. Those paths had +49.2 ps, so the tile
misses by 22.8 ps on the sign-off's extraction. The router's extraction
reads 33.4 ps (see *Router's extraction*). The top misses by the 47.5 ps
that the plan expected.

.. code-block:: text

   Startpoint: g_port[2].u_tap_unit.stage1_weight[2]$_DFF_P_
   Endpoint: g_port[2].u_tap_unit.stage2_low[43]$_DFF_P_
   Fanout    Cap   Slew  Delay   Time   Description
                   23.2    2.5  215.4 ^ g_port[2].u_tap_unit.stage1_weight[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       22   14.8   82.8   68.2  374.1 ^ g_port[2].u_tap_unit._1610_/Y (XOR2x2_ASAP7_75t_SL)
                   32.6    0.0 1036.4 ^ g_port[2].u_tap_unit.stage2_low[43]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                               1013.6   data required time
                                -22.8   slack (VIOLATED)

The XOR after the weight register drives 22 pins (14.8 fF).

At the top, every one of the 160 ``tap_data`` inputs fails (-47.5 to
-11.5 ps), with ``tap_valid`` (-36.1 ps) and two ``pix_ready`` ends
(-20.7 ps). These ports keep the part's outside delays (610 and 375 ps), so
the grade's 72 ps all come out of the top's side. The worst tap path
carries nine hold buffers, about 190 ps at SS, which the hold repair of
release 1.0's flow added and which leave +21.6 ps of hold at FF:

.. code-block:: text

   Startpoint: tap_data[138] (input port clocked by core_clk)
   Endpoint: u_input_fifo.beat_data[138]$_DFF_P_
   Fanout    Cap   Slew  Delay   Time   Description
                         610.0 1092.6 v input external delay
        1    1.6   12.9    4.4 1097.1 v tap_data[138] (in)
        1    0.8    9.6   22.7 1119.7 v hold10752/Y (BUFx2_ASAP7_75t_L)
        1    1.0   10.4   22.1 1290.9 v hold17873/Y (BUFx2_ASAP7_75t_L)
                   10.4    0.1 1291.0 v u_input_fifo.beat_data[138]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                               1243.5   data required time
                                -47.5   slack (VIOLATED)

The input delay counts from the late clock arrival of the reference
register, 482.6 ps, and the capture flop's early arrival is 416.8 ps, so
151 ps lie between the input delay and the required time, against 198 ps
of buffers and wire. ``hold17873`` is the ninth hold buffer in a row.

The normalizer fails on 93 ends, in the reciprocal's steps 3 and 4
(``u_recip.sum_3``, ``sum_4``, ``carry_4``) and the composite's product,
difference and output registers, worst ``u_composite.blend_2[1][2]`` into
``out_data[48]`` at -33.4 ps.

Router's extraction
~~~~~~~~~~~~~~~~~~~

Timed in the same sessions on the router's SPEF of release 1.0
(``views/bkr_tile_SS.spef``, ``bkr_top.final.spef``), func at SS reads:

========  ==========================  ==========================
Level     OpenROAD extraction         Router's extraction
========  ==========================  ==========================
bkr_tile  -22.8 ps, TNS -344.7, 34    -33.4 ps, TNS -619.3, 42
bkr_top   -47.5 ps, TNS -7,112.2,     -45.6 ps, TNS -7,750.1,
          256                         345
========  ==========================  ==========================

The router's extraction reads the tile's product paths 10.6 ps worse and
the top's normalizer 7.4 ps worse (183 failing ends), and the tap ports
1.9 ps better.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

``scripts/grade_start.py`` exits 1 on a copy of the run's tables and
reports with one line of a table replaced, one report deleted, the last
line of a table cut off, or one class's section of a report renamed:

.. code-block:: text

   summary: ERROR build/grade_start/scratch/bad/bkr_top_func_SS.tsv:20: unparsed line 'Warning: this line is not a record'
   summary: ERROR build/grade_start/scratch/bad/bkr_tile_shift_FF.rpt: missing
   summary: ERROR build/grade_start/scratch/bad/bkr_top_shift_SS.tsv: the session ends early
   summary: ERROR build/grade_start/scratch/bad/bkr_tile_func_SS.rpt: no path of drain

It also checks each table's worst slack and TNS against the sum of its
ends. A session that fails leaves no table, since the table is renamed into
place only at its end.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- Flat timing across the levels at 869 ps. The top times the paths through
  the tiles' pins on the tile's view alone, which read a path into a tile
  up to 7 ps better than flat timing at release 1.1.
- Slew, capacitance, pulse width and minimum period. The tile's view gives
  ``core_clk`` a minimum period of 908.0 ps at SS, above 869 ps, so a
  minimum period check at the top will flag every tile.
- The TT corner, and hold at SS, which the table gives but which is not a
  bar.
- A class holds each end by its worst path alone, so a class can hide a
  path that ends where another class's path is worse.

Closure
-------

The grade builds with ``make GRADE=1150`` into ``build/grade_1150/``. Its
constraints are the part's with ``constraints/grade_1150.sdc`` read first,
and its layout settings are the part's with those of ``flow/grade_1150/``
added by stage. Runs 49 to 67 of ``runs/table.rst`` are its trials, all on
commit ce5cb09 or later with the settings named in each row.

Synthesis at 869 ps gave the tile 23,743 cells (3,702 um2) and the top's own
logic 26,449 cells, against 23,924 and 26,285 at 941 ps. The part's layout
steps then closed the tile at once: +21.0 ps of setup and +8.7 ps of hold
in the sign-off's slack check (run 50), against a shortfall of 22.8 ps on
release 1.0's layout. The top missed only at its tap port.

Tile pin edge
~~~~~~~~~~~~~

The part's pin edge left two gcell edges over at both levels. In the tile
they lay over the clock root, 27 to 38 um above the clock pin; at the top
they were the M5 gcells just outside two south tiles' clock pins, where the
tree's wide rule needs three tracks and the tile's pins leave one:

.. code-block:: text

   violation type: Vertical congestion
     srcs: net:clknet_leaf_3_core_clk
     comment: capacity:1 usage:3 congestion:2
     bbox = (479.9400, 129.3900) - (480.5100, 129.9600)

=====  ======================================  ==============  ==============
Run    Change                                  Tile overflow   Top overflow
=====  ======================================  ==============  ==============
49/51  part's pin edge                         2               2 (clock pins)
52     other pins 3 um clear of the clock pin  153             .
53/54  pins four tracks apart                  2 (M2, x=11)    1 (clock pin)
55     top's clock nets into the tiles at the  2               3 (spine)
       default rule
56/57  reserve 0.15 on M2 (tile), 0.15 on M2   2 (pin edge)    0
       and 0.05 on M4 (top)
62     scan ports by chain                     1               .
=====  ======================================  ==============  ==============

Keeping the other pins off the clock pin packed them at the pin placer's
least distance of two tracks on either side, and the tile's global route
then overflowed on 153 edges, so that was taken back. Four tracks between
pins spread them, and the top's clock nets into the tiles at the default
rule (``flow/grade_1150/top_layers.tcl``) cleared the top's clock pins.

The last tile overflow sat on the south edge at x = 12 um among six scan
input wires. The pin placer had packed six scan inputs into the west corner
(x = 0.55 to 0.98 um), because the chains are stitched after the pins are
placed, and their wires ran along the edge to their stripes. With each
chain's ports in the middle of its share of the edge, in the order in which
stitching gives the stripes, the chains came 3% shorter and one edge is left
one track over (run 62). That edge, and the top's on the latest run, are
open.

Tap port
~~~~~~~~

Every worst end of the top is a ``tap_data`` input into
``u_input_fifo.beat_data``. The port keeps the part's 610 ps outside, so
231 ps remain inside, and the clock's on-chip variation takes much of that.
The input delay counts from the late arrival of the reference register,
with the 5% late derate, and setup is checked against the capture
register's early arrival, with the 5% early derate. The two share no clock
path, so nothing of the derate comes back. For hold at FF it is the other
way round. The tap registers sit at the mean of the port registers (507.8
against 508.3 ps late arrival at SS, run 60), yet on about 480 ps of
latency at SS and 300 ps at FF the derate costs:

==========  ==========================  ==========================  ===========
Corner      Reference, input delay      Capture register            Difference
==========  ==========================  ==========================  ===========
SS, setup   513 to 515 ps (late)        429 to 432 ps (early)       -81 to -86
FF, hold    278 to 282 ps (early)       317 to 328 ps (late)        +39 to +46
==========  ==========================  ==========================  ===========

About 125 ps of the 231 ps go to the clock, and hold repair then puts up to
four buffers on a path, whose delay at SS is about twice that at FF. On
release 1.0's layout the worst path carried nine and missed setup by
47.5 ps. At 941 ps the part had 72 ps more for the same loss.

The tap registers were spread over 315 um of the spine. A guide at the west
pins (``SPINE_TAP_CELLS``, run 60) keeps them in 3 um next to the pins. It
changed the difference only by 5 to 7 ps, since the latency stays, but the
sum of setup at SS and hold at FF on every tap end went from -3.3 ps to at
least +6.9 ps, so that each end can be closed alone. The sign-off's slack
check of that layout still missed by 2.3 ps of setup on three ends and
0.5 ps of hold on one, and its electrical check found ``core_rst_n``
without a port buffer (run 61).

The port buffer was lost twice: placement's repair left ``core_rst_n`` on
the reset synchronizer's flops beside a slew buffer, and the repair at
global route moved them back beside a new inverter:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
   4_cts:   load_slew6867 (BUFx6f)
   5_1_grt: u_core_reset_sync.rst_sync_n, u_core_reset_sync.first_stage, rebuffer13240 (INVx3)

The clock tree step now buffers every bare data input port, and the ECO
ends with a round that buffers each data input port that fans out to more
than one pin (``ECO_PORT_BUFFER_CELL``). Keeping the repairs off all port
nets instead took 18 to 32 ps from the tap port, because the tap paths'
first cells could no longer be repaired, and was dropped. A first form of
the last round that also buffered single loads put buffers on four tap
inputs and lost 3.8 ps of setup.

The first form of the step before the tree also buffered ``core_clk``,
whose net the database does not mark as a clock. The tree then hung behind
a ``BUFx4f`` and was built of clock inverters, which the floorplan check
can't trace, so that it read ten of the top's chains as crossing clock
domains. Runs 63 and 64 are that layout: +17.2 ps of setup and +0.4 ps of
hold in the sign-off's slack check, with flat timing at -2.4 ps of hold.
With the clock ports left alone, the tree is the tree builder's own again,
and the ECO needed no repair of the router's: it read +24.0 ps of setup
and +2.3 ps of hold on the OpenROAD extraction before its final rounds.

Flat timing takes the port budgets' reference register at its early
arrival, where the sign-off takes its late one, and read hold at the tap
port about 6 ps worse than the sign-off (run 65: ECO +5.2 ps, sign-off
+3.8 ps, flat -0.8 ps). The ECO's final rounds now run until hold is at
least 9 ps on the OpenROAD extraction (``ECO_FINAL_HOLD_MARGIN``), which
setup can spare:

=====  =====================  ===============  ===============  ===============
Run    Final hold margin      ECO setup/hold   Sign-off         Flat, FF hold
=====  =====================  ===============  ===============  ===============
65     5 ps                   +23.7 / +5.2     +24.8 / +3.8     -0.8
66/67  9 ps                   +19.6 / +9.2     +20.2 / +7.7     +1.3
=====  =====================  ===============  ===============  ===============

The sign-off's slack, electrical and clock checks of run 67 pass:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.869 setup_slack_ns=0.020164 hold_slack_ns=0.007745

Extraction
~~~~~~~~~~

The flow's ECO stages timed on the router's own extraction. On the same 20
worst ends (``make correlate-tile``, ``correlate-top``; difference = flow
minus sign-off):

=====================================  ==================  =========  ======
Layout                                 Flow's SPEF         Largest    Mean
=====================================  ==================  =========  ======
Part's tile, release 1.1               router's            -10.4 ps   -8.1
Part's top, release 1.1                router's            -19.0 ps   -11.6
Part's top, release 1.1                OpenROAD, vias      -0.8 ps    -0.3
Grade's tile, run 53                   router's            -10.7 ps   -3.5
Grade's top, run 55                    router's            +11.2 ps   +4.0
=====================================  ==================  =========  ======

The router's extraction read the tile's nets about 14% heavier than the
sign-off's (median), which is pessimistic, but at the grade's tap ports it
read up to 11 ps more slack, which the sign-off then took away. An
OpenROAD extraction of the routed DEF with the platform's via resistances
gave the sign-off's SPEF body. The ECO stages now time on that extraction
when ``ECO_EXTRACT_TCL`` is set, as the grade sets it. The router's own
repair still extracts for itself inside its rounds, so its margins were
widened (26 ps of setup, 12 ps of hold), and the ECO's checks after it are
on the OpenROAD extraction. Ends through ports can still differ between the
two timers, because the helper that the constraints source picks its
reference register's arrival differently; the correlation tables list both
reference pins.

Closure by path class
~~~~~~~~~~~~~~~~~~~~~

``make GRADE=1150 grade-start`` times the grade's routed layouts of the
release run in the same sessions as the starting point, and reads the
sign-off's figures exactly (+20.4 / +9.3 ps tile, +20.2 / +7.7 ps top).
Worst func setup at SS and hold at FF in ps, before (release 1.0 at
869 ps) and after; no class fails in shift:

=====  ===================  ===============  ===============  ==================================
Level  Class                Setup, before    Setup / hold,    Cause and fix
                            / after          after
=====  ===================  ===============  ===============  ==================================
tile   update loop          -22.8 / +32.4    +11.0            tap units' product paths; synthesis
                                                              at 869 ps and repair, SLVT 14.5%
tile   configuration        +1.3 / +20.4     +29.1            ``tile_column`` with 434 ps inside;
                                                              repair at 869 ps
tile   broadcast, credit,   +64 to +190 /    +15.9 to +41.0   held with the tile's share of 329 ps
       drain bus            +73 to +199
top    tap and pixel ports  -47.5 / +20.2    +7.7             clock derate on the latency; tap
                                                              guide, OpenROAD extraction, final
                                                              rounds, tree rooted at the port
top    normalizer           -33.4 / +35.6    +15.7            reciprocal and composite; synthesis
                                                              at 869 ps and repair
top    drain bus            +20.8 / +67.9    +20.6            none needed
top    broadcast, credit    +70 to +78 /     +21.5, +23.9     none needed
                            +199 to +210
top    configuration        +32.5 / +55.3    +17.6            none needed
top    scan                 +150.3 / +164.9  +12.4            none needed
=====  ===================  ===============  ===============  ==================================

Two findings of the first design review bear on these classes. R21 (the
drain register strip west of pairs 6 and 7, so that their drain wires run
back west) leaves the top's drain bus at +67.9 ps, so the strip stays. R19
(the ring chain's pins at the east end, its flops at the west) times in
func against the ring clock's 5 ns and in shift at 10 ns, which the grade
leaves as they are; the top's scan class keeps +164.9 ps.

Correlation
~~~~~~~~~~~

On the layouts of the release run, the flow's own extraction (the
OpenROAD extraction of the ECO stages) and the sign-off agree on the same
20 worst setup ends (``make GRADE=1150 correlate-tile``, ``correlate-top``):

========  ==========================  ============  ==========
Level     Worst ends                  Largest       Mean
========  ==========================  ============  ==========
bkr_tile  ``tile_column[1]`` into     -0.7 ps       -0.5 ps
          the slice buffers
bkr_top   ``tap_data`` into the       -0.1 ps       -0.1 ps
          input FIFO
========  ==========================  ============  ==========

The router's extraction had read up to 11 ps more slack than the sign-off
at the top's tap port (run 55) and 8 to 19 ps less on the part's layouts,
and release 1.1's top had been 27 ps optimistic on it. The ECO stages'
OpenROAD extraction with the platform's via resistances brought them
together.

Release run
-----------

``make signoff THREADS=8`` ran on commit 89bee72 from a clean checkout
with an empty build folder. It built and signed off the part's ECO
configurations as in release 1.2, and beside them the grade's layouts,
sign-off and own checks:

========  ==============  =======  =========  ========  ==========================
Run       Configuration   Setup    Hold       Verdict   Checks
========  ==============  =======  =========  ========  ==========================
68        bkr_tile_1150   +20.4    +9.3       PASS      27 passed, 7 not applicable
69        bkr_tile_leak   +27.4    +9.2       PASS      28 passed, 6 not applicable
70        bkr_top_1150    +20.2    +7.7       PASS      29 passed, 5 not applicable
71        bkr_top_leak    +20.1    +5.2       PASS      30 passed, 4 not applicable
========  ==============  =======  =========  ========  ==========================

It exited 0 in 103 minutes. ``make compare-release`` found all eight files
of the part's ECO layouts equal to release 1.1's, and the part's figures
are those of release 1.2, so the record kept its part rows and gained the
grade's.

.. code-block:: text

   SIGNOFF PASS bkr_tile_1150: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bkr_top_1150: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The grade's own checks passed: the floorplan checks of both levels, placed
and routed (tile SLVT 14.5% of 29,164 logic cells, 58.7% routed; top 19.9%
of 38,370), scan shift through every chain of both levels, the four-state
reset on the routed netlists (40 passed), flat timing in both modes at SS
and FF, and both final netlists proved against the RTL, the top with the
tiles compared at their pins:

.. code-block:: text

   mode    corner  setup WNS     setup TNS   hold WNS      hold TNS  clk spread
   func    slow        18.4           0.0       15.1           0.0        42.0
   func    fast       116.4           0.0        1.3           0.0        29.3
   shift   slow      5382.1           0.0       15.1           0.0        42.0
   shift   fast      5587.1           0.0        1.3           0.0        29.3
   equivalence of the final netlists: EQUIVALENT (exit 0), tile and top

Flat timing and the ECO figures equal those of the trial builds with the
same settings (runs 62 and 66), and two builds of the tile gave the same
routed DEF byte for byte.

The same run's ``make grade-compare`` wrote the grade against release 1.1
per level (``build/grade_compare/table.rst``; release 1.1 is the part's ECO
layouts, rebuilt and signed off in the same run, runs 69 and 71). The
grade spends SLVT where release 1.1 had swapped cells to RVT for leakage,
so its leakage is 2.7 and 4.2 times release 1.1's (the tile's is 1.3 times
release 1.0's 0.0746 mW):

.. code-block:: text

   ============================  ======================  =======================
   Figure                        Release 1.1             1.15 GHz grade
   ============================  ======================  =======================
   **bkr_tile**
   Sign-off verdict              PASS                    PASS
   Period (ps)                   941                     869
   Setup at SS (ps)              27.4                    20.4
   Hold at FF (ps)               9.2                     9.3
   SLVT share of logic cells     3.9% (1,112 of 28,693)  14.5% (4,230 of 29,164)
   Leakage at TT, workload (mW)  0.0367                  0.0987
   Power at TT, workload (mW)    7.29                    8.02
   Static IR drop (%)            0.25                    0.25
   Placed cells                  28,693                  29,164
   Cell area (um2)               4,565                   4,604
   Die area (um2)                8,328                   8,328
   **bkr_top**
   Sign-off verdict              PASS                    PASS
   Period (ps)                   941                     869
   Setup at SS (ps)              20.1                    20.2
   Hold at FF (ps)               5.2                     7.7
   SLVT share of logic cells     1.2% (461 of 37,589)    19.9% (7,633 of 38,370)
   Leakage at TT, workload (mW)  0.0389                  0.1643
   Power at TT, workload (mW)    125.90                  138.45
   Static IR drop (%)            0.69                    0.70
   Placed cells                  37,589                  38,370
   Cell area (um2)               5,760                   5,868
   Die area (um2)                178,800                 178,800
   ============================  ======================  =======================

Both grade configurations then passed the release bars on the same build
and commit, the record rows of the run in place:

.. code-block:: text

   SIGNOFF PASS bkr_tile_1150: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (run 72)
   SIGNOFF PASS bkr_top_1150: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (run 73)

``make GRADE=1150 handoff`` wrote the grade's views from this build, with
a manifest that names the grade and the commit (89bee72, with the record
rows that the run wrote uncommitted), and ``make GRADE=1150
check-handoff`` read them back: 13 passed, 0 failed.

What is open
~~~~~~~~~~~~

- Global route leaves one gcell edge one track over in the tile, among the
  pin-side logic, and one at the top after the repair's incremental route,
  both with free tracks; detailed routing closes with no marker. Three
  changes to the tile's pin edge were made (runs 52, 53 and 62), and the
  last brought the tile from two edges to one.
- The top's hold at the tap port has +7.7 ps at sign-off and +1.3 ps in
  flat timing, whose timer takes the port budget's reference register at its
  early arrival. The final hold margin of the ECO (9 ps) is set for flat
  timing.
- The router's own repair extracts for itself; the grade's top did not
  need it in the release run, and the ECO's checks and final rounds time on
  the OpenROAD extraction.
- Power is measured at TT only. The grade's leakage has no bar; it is 2.7
  and 4.2 times release 1.1's.

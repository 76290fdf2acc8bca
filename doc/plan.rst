Shilka-BKR implementation plan
==============================

Shilka-BKR is built on ASAP7 as sixteen hardened lane tiles (``bkr_tile``)
inside a top level (``bkr_top``), with no macros, at the specification's core
clock of 941 ps. The placed design has 450,545 cells and 24,313 tap cells. The
tiles sit in two rows of eight on either side of a central spine that carries
the top's own logic. Taps enter at the west end of the spine, every tile takes
its slice of each input row, and finished rows leave through the normalizer at
the east end. ``ROWS`` is 10. It was chosen from the first synthesis, because
it brings the tile nearest its planned 28,000 cells (run record *Register
file depth from the first synthesis*).

Levels and units
----------------

Tile ``c`` computes output column ``c`` and is instance ``u_tile_c`` of
``bkr_top``. Even columns form the north row and odd columns the south row,
so tile pair ``k`` (``u_tile_2k`` and ``u_tile_2k+1``) sits at one x position
and is drained in beat ``k``.

=================================  =====  ==========================================
Unit                               Level  Place
=================================  =====  ==========================================
Input FIFO, six beats              top    west end of the spine, at the tap pins
Circle-of-confusion front end      top    west end of the spine
Ring node                          top    west end of the spine, at the ring pins
Configuration fetch                top    west end, tile configuration registers
                                          in the middle of the spine
Reset synchronizers                top    west end, and one for the pixel port at
                                          the east end
Broadcast and credit tracking      top    west register, one spine register a pair
Drain control                      top    east half of the spine
Drain bus                          top    along the spine, registered at the east end
Normalize and composite            top    guide at the east end of the spine
Output FIFO                        top    east end, at the pixel pins
Port registers                     tile   along the pin edge
Slice buffers and lane scheduler   tile   next to the port registers
Four tap units                     tile   side by side across the middle
Accumulator register file          tile   fenced region on the far side
=================================  =====  ==========================================

Pipeline and loops
------------------

A tap beat passes the input FIFO, the front end, the west broadcast register
and the spine register of each tile pair, and reaches the tile's input
register. The tile writes it into a slice buffer. Once the seven beats of a
row are in, the scheduler issues pairs to the four tap units, whose pipeline
has at least three stages (coverage and weight lookup, products, alignment to
the port), and the register file applies the update. On the way out, the
drain control sends a request along the spine, each tile answers two cycles
after the request reaches its pins, the drain bus ORs the tiles' data into one
288-bit beat at the east end, and the normalizer and output FIFO turn it into
``pix_data``.

The reload loop and the drain set the throughput, and the update loop and the
long spine wires set the timing.

Reload loop
~~~~~~~~~~~

A tile holds two slice buffers, so input row ``y + 2`` can load only after
row ``y`` has issued its last pair. The broadcast has at most two register
stages from the west broadcast register to any tile's input register (the west
register itself and one spine register for each tile pair). The credit return
has three registers: the tile's output flop, the pair's spine register
(``credit_spine``) and the west register (``credit_west``). With those stages,
and a cycle in which the scheduler loads the row, the loop is 14 cycles long:

=====  ==============================================================
Cycle  Step
=====  ==============================================================
0      the last pair of row ``y`` is issued
1      credit pulse on the tile's output flop
2      credit in the pair's spine register
3      credit in the west register, row ``y + 2`` released
4-10   beats 0 to 6 of row ``y + 2`` in the west broadcast register
11     beat 6 in the pair's spine register
12     beat 6 in the tile's input register, written to the slice buffer
13     row ``y + 2`` loaded by the scheduler
14     first pair of row ``y + 2`` issued
=====  ==============================================================

The reference model and the bench count the loop from the credit pulse in
cycle 1, so they give its length as 13 cycles.

Every register that you add to this loop costs five cycles a block at
maximum blur in the reference model, at any ``ROWS`` from 6 to 10 (see
Throughput).

Broadcast and credit wires
~~~~~~~~~~~~~~~~~~~~~~~~~~

The longest broadcast hop runs from the west register (x of about 40 um) to
the spine register of tile pair 7 (x of about 554 um), about 515 um. On M6
with a buffer every 100 to 150 um, a hop costs about 70 ps per 100 um at SS
(estimate from the kit's Liberty and the flow's layer resistance and
capacitance), so the hop takes about 360 ps of its cycle. The credit return
crosses the same distance in the other direction, with the AND of sixteen
credit counts behind it.

Update loop
~~~~~~~~~~~

A register-file entry can be updated in two consecutive cycles, so the
five-way forwarding select and the saturating add share one cycle. Compare
the forwarding addresses in the read cycle and register the one-hot select,
so that the select comes from a flop. Only the weight sum can pass its range,
so one 12-bit carry steers the write select. The longest path is that carry.
Cell delays below are the kit's LVT cells at SS with 1.5 fF on each net,
20 fF on the fanned-out carry, and no wire:

.. code-block:: text

   read or result register, clock to output (SDFHx1)        61 ps
   five-way select, one-hot (AO222x2, AO22x1)               96
   propagate for the 12-bit weight add (XOR2x1)             26
   four prefix levels to the carry (AOI21x1, OAI21x1)      111
   carry fanned out to 74 bits (INVx2, BUFx6f)              72
   rule select (AO22x1)                                     40
   write select of the entry, four ports (AO22x1, OR2x2)    70
   setup (SDFHx1)                                           20
   total, twelve cells after the flop                      496 ps
   with the 5% late derate                                 521 ps
   941 - 28 ps of setup uncertainty                        913 ps
   left for wire                                           392 ps

The 20-bit colour sums take five prefix levels but skip the fan-out buffers,
and come to 477 ps. The 392 ps left covers the wires inside the fenced
register file. The placed tile meets the period with 21.8 ps of slack, and
its worst path is not in the update loop (see Placed timing).

The table is an estimate, and it holds only for the loads named above. Three
nets of the loop carry more. Each bit of the registered select drives the
select pins of 72 bits (about 36 fF), the carry drives 74 AO22x1 pins (about
29 fF of pins alone), and each result bit drives the write select of 20
entries (about 7.6 fF). With a BUFx6f after the select flop, the kit's
tables give about 51, 7 and 30 ps more for these three nets, 88 ps, or 92 ps
with the derate. That leaves about 300 ps for wire rather than 392 ps.

Drain
~~~~~

The drain reads one tile pair a beat, so a block needs ``8 x ROWS`` drain
beats (80 at ``ROWS = 10``). Output row ``j`` is complete after input row
``j + 10``, and the next block first reaches row ``j`` with its own input row
``j``, so ``ROWS - 1`` input rows lie between the two:

.. code-block:: text

   drain of one output row   = DRAIN_WAIT + 8 beats + 2 tile cycles = 18 cycles
   time before row j is used = 9 input rows x at least 7 cycles     = 63 cycles

The drain therefore overlaps the next block and never stalls the scheduler at
maximum blur. Input rows 18 and 19 take only 7 cycles, one less than the
8 drain beats of the rows that they complete, so the drain falls behind by at
most two cycles and catches up during input rows 0 to 9 of the next block,
which complete no output row. The drain bus is busy for 80 cycles of a
block, which takes about 266 cycles in the bench.

Clocks and modes
----------------

========  =============  ==================  =====  =================  ================
Clock     Source         func                shift  Setup uncertainty  Hold uncertainty
========  =============  ==================  =====  =================  ================
core_clk  port core_clk  941 ps              10 ns  28 ps              8 ps
ring_clk  port ring_clk  5 ns, asynchronous  10 ns  150 ps             8 ps
========  =============  ==================  =====  =================  ================

The modes are ``func``, with ``scan_en`` held at 0, and ``shift``, with
``scan_en`` at 1 and both clocks running at 100 MHz from their own ports.
Every path is timed with a 5% derate, early and late, on cells and nets.
Setup is closed at SS (0.63 V, 100 C), hold at FF (0.77 V, 0 C) and at SS, and
power and IR drop are taken at TT (0.70 V, 25 C).

Only the configuration transfer crosses between the clocks. Each control level
that crosses (the request, the acknowledge, and the ring's indication of a new
committed set) goes through the two-flop synchronizer wrapper. The committed
set crosses as data that the acknowledge qualifies. In the constraints, bound
every crossing by a maximum delay of one period of the capturing clock, taken
without clock latency, and do not check hold on it. The data bound of 941 ps
is enough because the core sees the acknowledge at least two cycles after it
rises. Clock groups and full false paths are not used, because they would
drop the bound.

The core clock enters at the west end of the spine. The plan was a trunk
along the spine with a tap at each tile pair, but a trunk built that way
took about 300 ps to reach its taps, left the gated branches unbalanced and
missed setup by 88 ps after repair (run record *Clock tree of the top*). The
top therefore uses the tree builder's own tree, with the placement guides
released before it. Each tile has its own tree from its ``core_clk`` pin,
and the top balances its registers to the tiles' registers using the
insertion delay in the tile's timing view. The released top's mean clock
arrival and its skew across its own registers are given in the integration
notes (Figures). Port registers stay on the balanced tree, because the port
budgets count from the mean clock arrival at the registers (see Port
budgets). The ring clock has a small tree of its own at the west end.

Resets
------

``core_rst_n`` and ``ring_rst_n`` each go to a two-flop synchronizer in their
own domain at the west end. ``core_rst_n`` also goes to a second core
synchronizer beside the east pins. The synchronizer flops are the only flops
with an asynchronous reset pin, so a synchronized reset falls as soon as the
port falls and rises on the second clock edge after the port rises. Every
other flop is reset synchronously, because the kit's scan flops have no reset
pin. Constrain the reset ports like a crossing, with a maximum delay and no
hold check.

The top holds its own logic in reset for eight more cycles after the west core
synchronizer releases, so that a credit that a tile sent in that window still
meets the credit counters in reset. The reset then runs along the spine
through two register stages and is registered again at each tile's pin.
``tap_ready`` stays low until the reset has left every tile and the core holds
a configuration, so the top counts these stages before it lets ``tap_ready``
rise.

``tap_ready``, ``ring_in_ready`` and ``ring_out_valid`` are gated after their
flops by the synchronized reset of their domain at the west end. ``pix_valid``
is gated by the east synchronizer, because the west one is a spine length away
from the output flops. The east logic leaves reset ten cycles after that
synchronizer, so the gate never opens onto a valid beat.

Scan
----

The design has full scan with 123 chains. A chain never leaves its tile or its
clock domain and holds at most 800 flops. The lengths below are those of the
stitched placements (``make place-tile``, ``make place-top``):

==========  ====================  ==============
Chains      Where                 Flops a chain
==========  ====================  ==============
0 to 111    tiles, seven a tile   678
112 to 121  top, core_clk         700 or 701
122         top, ring_clk         341
==========  ====================  ==============

Every flop is on a chain except the six flops of the three reset
synchronizers, because no ASAP7 scan flop has a reset pin. The top's flow
configuration lists them as an exception. Hold both resets high during shift
and capture. The stitcher never ends a chain on the first flop of a clock
crossing synchronizer.

``scan_en`` is a buffered net that is never registered, because a registered
enable would itself shift chain data. The constraints hold it by case analysis
in both modes, at 0 in ``func`` and at 1 in ``shift``. The top's layout flow
builds its buffer tree along the spine by script before the repair steps.

The flow swaps the flops for scan flops after the floorplan, and keeps
``DFFHQx4`` out of the netlist because it has no scan version. After a first
global placement it splits the flops of each clock into stripes that run back
from the pin edge and chains each stripe in a serpentine. In the top, a link
between the registers of two clock gates crosses two branches of the tree and
needs hold buffers for their skew, so the top's stitcher keeps each gate's
registers together within bins of 60 um along the spine and counts a change
of gate as 100 um of wire. The top's chains then have 1,146 such links. The
top's ten core chains hold 7,004 flops and the ring chain 341. The floorplan
check verifies the chain count and lengths of each placed level, and the
shift simulation passes a pattern through every chain of the placed netlists
(``make scan-sim-tile``, ``make scan-sim-top``).

Clock gating
------------

Clock gates are instances of the wrapper ``bkr_clock_gate`` around the kit's
ICG cell, with the test enable tied to ``scan_en`` so that every flop shifts.
Gates sit on the data registers of each register-file entry, each slice
buffer, each pipeline stage group of the tap units, and on the top's front
end, broadcast data, drain data, output FIFO storage and normalizer. Control
state (valid and lock bits, stage valid flags, counters and state machines) is
never behind a gate, so the synchronous reset always reaches it. Gated
registers hold data only and have no reset.

Note that the layout flow's timer passes no clock edge through a gate whose
test enable is held at 1, so shift timing behind the gates is seen only at
sign-off. The layout flow's constraints leave ``scan_en`` free rather than
at 1, so the gates pass the clock there and the hold repair after the tree
also covers the scan input pins of gated registers. The repair's log names
such pins among its worst ends (``SI`` of the output FIFO's entries).

Floorplan
---------

Tile
~~~~

The tile die is 65.07 x 127.98 um with its core 1.08 um inside the edge (see
Tile outline). All 373 signal pins are on the south edge, on M3 and M5, with
``core_clk`` in the middle of the edge. From the pin edge northward, the tile
holds the port registers, the two slice buffers and the scheduler, the four
tap units side by side, and the register file.

The register file is one exclusive fence of 62.9 x 61.8 um across the full
core width at the north end (229 rows from y = 65.07 um), sized for 55%
utilization of its own cells. Its south side faces the tap units, and its
drain data runs back south to the output flops at the pins. The tap units
have a guide each, four columns of 15.7 um side by side below the fence (99
rows from y = 38.34 um), in port order from west to east. Other cells may
share the columns. The floorplan check finds this order on the placed tile,
with median heights of 7.3 um for the port registers, 14.0 um for the slice
buffers and scheduler and 50.8 um for the tap units.

The clock tree needs the fence out of its way, because its buffers belong to
no group and would drive the register file's flops from outside over long
leaf wires. The step before the tree therefore lifts the fence and the
columns and keeps the fence's outline in the database. The repair after the
tree puts the fence back. Clock, repair and hold buffers that stand inside
it join its group, and cells of other units that drifted in are moved out by
the next legalization, so the routed tile still holds the register file in
one fence with no cell of another unit inside.

Signals use M2 to M5 and the clock M4 and M5.

Top
~~~

The top die is 596 x 300 um with its core 1.08 um inside the edge. The tiles
are placed as follows, with tile pair ``k`` at x = 9.936 + 73.008k um:

=========  =========================  ===========  ================  ===============
Row        Instances                  Orientation  y (um)            Pin edge
=========  =========================  ===========  ================  ===============
North      u_tile_0, 2, ..., 14       R0           169.83 to 297.81  south, on spine
Spine      top logic                  .            129.87 to 169.83  .
South      u_tile_1, 3, ..., 15       MX           1.89 to 129.87    north, on spine
=========  =========================  ===========  ================  ===============

The channels between tiles are 7.938 um wide (12 um at most) and hold the
top's power straps and no logic, because the rows stop 4 um short of a tile.
The west and east margins of 9.94 um hold the port buffers. The spine's
height of 40 um is derived under Top outline and spine.

The spine is left to the placer with three guides, which are released before
the clock tree:

==================  ==============================================  ====================
Guide               Cells                                           x (um)
==================  ==============================================  ====================
Configuration       registers that drive the tiles' ``cfg_`` pins   278 to 318
Drain register      the drain bus register (288 flops)              457.2 to 466.4
East block          normalizer, composite and output FIFO           466.4 to 590.9
==================  ==============================================  ====================

The configuration registers sit in the middle of the spine, because the
tiles give these static wires less than half a period, which does not reach
from the west end to the east tiles. The normalizer, the composite and the
output FIFO form one block at the pixel port, sized for 60% utilization of
their own cells over the full spine height and ending 4 um short of the east
end of the rows. The drain bus register lines the block's west edge in a
strip filled to 30%, which leaves room for the 288 drain wires that arrive
there, so the drain bus ends where the normalizer begins and the pixel data
leaves the block beside its pins. Each guide is sized from the area of its cells, found
by name.

The tap stream, ring ports, clocks and resets have their pins on the west
edge, and the pixel output and ``scan_en`` on the east edge, all on M4 and M6
between y = 130.87 and 168.83 um, 1 um inside the spine. The scan ports of
each tile chain sit on the edge nearer its tile, so chains 0 to 55 (tiles 0
to 7) have their pins on the west edge, and chains 56 to 111 and the top's
own chains 112 to 122 on the east edge. The pin script finds the tile of
each scan port through its net.

The top routes signals on M2 to M7 and its clocks on M4 to M7. Over the
tiles it has only M6 and M7, because the tiles use up to M5. M8 and M9 carry
power only. The router chooses the layer of each net, with the reserve per
layer set before global route. Keeping the nets longer than 60 um on M6 and
M7, or on M4 to M7, was tried and left detailed routing with over 100,000
shorts at the tile pins (run record *Spine of the top*).

The repairs after the clock tree and at global route aim at 20 ps of setup
slack, and global route repairs slew and capacitance with a 10% margin
first, so that the routed top reaches its ECO with the margins in hand. The
router's buffering of nets into or over the tiles against coupled noise,
which no sign-off limit asks for, is turned off at the top. The ECO stage on
the routed top runs only where timing fails or a slew comes within 10% of
its limit. It then runs the router's own repair of the routed design to a
15 ps setup margin, one round of OpenROAD repair for slew, and last routes
again, with a bound on their length, the nets that still miss the slew limit
(run records *ECO of the routed top* and *Spine of the top*).

Power grid
----------

The tile grid uses the M1 and M2 rails along the rows and M5 straps 0.12 um
wide on a 5.4 um pitch. The M5 straps are the tile's supply pins, and the tile
has nothing above M5.

The top has its own M1 and M2 rails and M5 straps in the spine. M6 and M7
straps run across the whole die, and the M6 straps join each tile's M5 straps
where they cross. M8 and M9 straps, 1.6 um wide on a 10.8 um pitch, cover the
die, and the M9 straps are the block's supply pins.

The specification allows a static drop of 3% per rail. The drops of the two
levels add, so they share it out:

===========  =========  ==============
Level        Share      At TT (0.70 V)
===========  =========  ==============
Tile         1.0%       7 mV
Top          2.0%       14 mV
Total        3.0%       21 mV
===========  =========  ==============

The tile's drop is measured from its M5 pins, and the top's from its own
supply pins down to the tiles' pins.

Threshold voltage
-----------------

LVT is the primary flavour, for flops and clock buffers too. SLVT may be used
where repair needs it, on at most 28% of each level's logic cells, counted
separately for a tile and for the top's own logic. The floorplan check
(``make check-floorplan-tile``, ``make check-floorplan-top``) counts SLVT
logic cells among logic cells, as the sign-off's placed cell count does,
with taps, fill, decap and the hardened tiles left out of both counts, and
fails above 28%. The placed tile has 3,171 SLVT cells of 26,189 (12.1%) and
the top's own logic 4,453 of 31,521 (14.1%).

Port budgets
------------

Port budgets count from the mean clock arrival at the registers, and the
sign-off's clock check holds every register on a port path within 5% of the
period (47 ps) of that mean. Minimum delays are 0 at every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Inside, after uncertainty
     - Rule
   * - tap_valid, tap_data
     - core_clk
     - 610 ps
     - 303 ps
     - first flop at the west pins
   * - tap_ready
     - core_clk
     - 610 ps
     - 303 ps
     - from a flop at the west pins
   * - pix_valid, pix_data, pix_ready
     - core_clk
     - 375 ps
     - 538 ps
     - flops at the east pins
   * - ring_in_*, ring_out_*
     - ring_clk
     - 2.5 ns
     - 2.35 ns
     - ring node at the west pins
   * - scan_in, scan_out
     - clock of the chain
     - 4 ns in shift, 100 ps in func
     - 5.97 ns in shift, 813 ps in func (core chains)
     - pins on the edge nearer the chain's tile
   * - scan_en
     - core_clk in the layout flow
     - 100 ps
     - .
     - held by case analysis in func and shift
   * - tile bcast_*, drain_*, core_rst_n
     - core_clk
     - 612 ps in the top
     - 301 ps in the tile
     - registered at the tile pins
   * - tile cfg_*, tile_column, scan_in, scan_out
     - core_clk
     - 470 ps in the top
     - 443 ps in the tile
     - static or shift only, not registered at the tile

The tile's spine ports give the top 65% of the period for its hop, which
covers the drain bus (about 450 um from tile pair 0 to the drain register at
the west edge of the east block, so about 315 ps, with its OR gates acting
as the repeaters). Pairs 6 and 7 lie east of that register, so their drain
data runs back west to it through the east block. The configuration
wires run from registers in the middle of the spine without a register at the
tile pin, so the period is split in half between the top and the tile.

The top's scan ports carry data only in shift, so test access gets 40% of the
10 ns period there. In func the outside keeps 100 ps, so that a tile's chain
may run half the length of the spine to its pins within one core period.
Note that the tile rows of the table give the tile's scan ports 470 ps in
the top, which with the 100 ps outside is 100 ps more than the period
holds. The top's real share is the 370 ps that is left, and the farthest
west tile (tile 7, about 314 um from its pin) takes about 220 ps of it.
Flat timing checks these paths across both levels.
``scan_en`` is static in func and changes only at the shift period, so the
layout flow times it against the core clock just to build its buffer tree. The
tree takes about 500 ps from the east pin to the far end of the spine, which
leaves 100 ps for the outside.

``tap_ready`` leaves the least margin:

.. code-block:: text

   941 - 610 - 28                                 303 ps from the mean clock arrival
   register up to 5% of the period late           -47
   clock to output (SDFHx1)             61
   reset gate (AND2x2)                  25
   port buffer (BUFx4) into 4 fF        33
   path of 119 ps with the 5% late derate        -125
   left for the wire from the flop to the pin     131 ps

The tap inputs keep 303 - 47 = 256 ps for the input buffer, the wire and the
setup of the first flop, so that flop sits at the pins too.

Sizes and margins
-----------------

Tile outline
~~~~~~~~~~~~

.. code-block:: text

   synthesized cells at ROWS = 10           3,684 um2
   placement, +16%                          4,270 um2
   core at 54% utilization                  7,910 um2
   1,165 sites by 466 rows, 1:2             62.91 x 125.82 um = 7,915 um2
   die with the core 1.08 um inside         65.07 x 127.98 um
   placed cells                             4,322 um2, 54.6% of the core

The synthesized area is measured (run record *Register file depth from the
first synthesis*), and the 16% growth is the one measured at ``ROWS = 8``
(24,879 placed cells from 21,562). The first placement at ``ROWS = 10`` filled
54.1% of the core (run 2 of the Runs table). The placement with stitched scan
chains has 26,189 cells and 1,400 tap cells in 4,322 um2, 17% above synthesis
(``make check-floorplan-tile``). The clock tree and the repair after routing
are still to come. The floorplan check allows 54% within 5 points, which
leaves them about 350 um2, or 9% of the synthesized area.

Tile pins
~~~~~~~~~

=====================================  ====
Ports                                  Pins
=====================================  ====
core_clk, core_rst_n, tile_column      6
bcast_valid, bcast_row, bcast_beat     9
bcast_taps                             140
bcast_credit                           1
cfg_weight, cfg_highlight_gain         50
drain_valid, drain_row, drain_pair     8
drain_data                             144
scan_en, scan_in, scan_out             15
Total                                  373
=====================================  ====

.. code-block:: text

   M3 tracks on the 65.07 um edge, 36 nm pitch    1,807
   M5 tracks on the 65.07 um edge, 48 nm pitch    1,355
   pin slots at every second track                1,580
   373 pins                                         24% of the slots

The pin placer puts pins no closer than every second track on either layer.
The placed tile has 230 pins on M3 and 143 on M5.

Top outline and spine
~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   width   8 tiles x 65.07 + 7 channels x 7.938 = 576.13 um, with 9.94 um margins    = 596 um
   height  2 tiles x 127.98 + spine of 39.96   = 295.92 um, with 1.89 and 2.19 um margins = 300 um
   die     596 x 300 um = 178,800 um2, within the 180,000 um2 goal, 1.99:1

The column pitch of 73.008 um is 169 steps of 0.432 um, the smallest step that
keeps a tile's M3 and M5 pins on the top's tracks in both orientations, so the
channel of 8 um comes out at 7.938 um. The spine is 148 rows of 0.27 um
high. Its cells have 140 rows from x = 1.08 to 594.92 um, the width of the
core, which stop 1.08 um short of the tiles on either side, so the spine has
22,447 um2 of rows (593.84 x 37.8 um).

The spine's height comes from two counts, the horizontal tracks that the long
wires need along it and the rows that the top's own cells need. The long wires
are counted at the busiest section, over tile pair 1 (x = 100 um), where pair
0's drain buses have joined, the broadcast runs to every pair, the
configuration comes from the west end to its registers in the middle and
goes back out to pairs 0 and 1, and the west tiles' scan wires run to their
pins:

.. code-block:: text

   broadcast taps, valid, row and beat                       149
   drain buses of pair 0, north and south                    288
   scan of tiles 2 to 7 (west pins), top chains' lanes       84 + 20
   ring chain, scan in and out (east pins)                     2
   configuration, to the middle and back out                  100
   credits, drain request, reset, scan enable                  26
   long wires                                                669

   M4 tracks a um (48 nm pitch) + M6 tracks a um (64 nm)     20.8 + 15.6 = 36.5
   long wires on at most half the tracks                     669 / 0.5 / 36.5 = 36.7 um

The other half stays for the spine's own logic and the ways down to the tile
pins. The top's own logic came out at 26,087 cells and 4,109 um2 at synthesis
of the frozen RTL (26,285 at the first synthesis), and the routed top of the
28 um spine held 52,825 cells and 7,571 um2. At the 40% that leaves room for
the repair after routing, that asks for 18,900 um2 of rows, or 31.9 um of rows
over their 593.84 um length, which is a spine of 34.0 um with the 1.08 um kept
from the tiles on either side. Both counts ask for 34 to 37 um, and the spine
is 40 um, which takes the long wires to 46% of the horizontal tracks (with
these pin sides a spine of 28 um would be at 65%, and with every scan pin on
the east edge it was at 72%) and keeps room for growth within the die goal.

.. code-block:: text

   M4 tracks across the 39.96 um spine, 48 nm pitch    832
   M6 tracks across the 39.96 um spine, 64 nm pitch    624
   horizontal tracks                                 1,456
   long wires at the busiest section                   669 (46%)

The top pins fit within the spine's y range:

.. code-block:: text

   pin slots at every second M4 and M6 track in 37.96 um   691
   west: clocks and resets 4, tap 162, ring 68, scan 112   = 346    50% of the slots
   east: pixel 62, scan 134, scan_en 1                     = 197    29% of the slots

Throughput
~~~~~~~~~~

At maximum blur every tap has radius 5, and a tile has ``81 x ROWS`` pairs a
block (810 at ``ROWS = 10``). An input row costs at least the largest of its
pairs divided by four, the pairs of its busiest output row, and its seven
beats:

.. code-block:: text

   input row    0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19
   pairs        1  8 17 26 35 46 55 64 73 80 80 73 64 55 46 35 26 17  8  1
   busiest row  1  7  9  9  9 11 11 11 11 11 11 11 11 11 11  9  9  9  7  1
   bound        7  7  9  9  9 12 14 16 19 20 20 19 16 14 12  9  9  9  7  7   sum 244

The scheduler's ranking meets each row's bound. Rows shorter than the reload
loop then wait for their buffer. The reference model counts the rows one by
one with the 14-cycle loop, and its test checks ``ROWS`` of 6, 8 and 10
against the limit:

======  =====  ===========  ==========  =======
ROWS    Pairs  Lower bound  Model       Allowed
======  =====  ===========  ==========  =======
6       486    162          184         192
8       648    202          224         256
10      810    244          266         320
======  =====  ===========  ==========  =======

At ``ROWS = 10`` the model gives 1,663 cycles per 1,000 output pixels, and the
bench run ``workload`` measures the same, against the specification's 2,000.
The margin is smallest at ``ROWS = 6`` (184 of 192).

Placed timing
~~~~~~~~~~~~~

Both levels meet 941 ps at SS after placement, with ideal clocks, scan flops,
the 5% derate and 28 ps of setup uncertainty:

=====  ===========  =====  ===========================  ======================
Level  Worst slack  TNS    Worst path                   Source
=====  ===========  =====  ===========================  ======================
Tile   +21.8 ps     0      tile_column to drain data    ``make place-tile``
Top    +61.4 ps     0      .                            ``make place-top``
=====  ===========  =====  ===========================  ======================

The tile's worst paths start at ``tile_column``, which has the static inputs'
budget of 470 ps and which the top ties to constants. The tile is timed with
its sign-off constraints for func, and the top with its layout flow's.

Measured and estimated figures
------------------------------

=========================================  ==================================  =============================================
Figure                                     Value                               Source
=========================================  ==================================  =============================================
Tile at synthesis, ``ROWS = 10``           23,924 cells, 4,746 flops,          run record *Register file depth from the
                                           3,684 um2                           first synthesis*
Top's own logic at synthesis               26,285 cells                        same record
All cells at synthesis                     409,069                             same record
Placed tile                                26,189 cells, 1,400 taps, 54.6%     ``make check-floorplan-tile``
Placed top's own logic                     31,521 cells, 5,158 um2, 23.4%      ``make place-top``, spine of 40 um
Placed design                              450,545 cells, 24,313 taps          sixteen tiles and the top
Setup slack, placed, ideal clocks          tile +21.8 ps, top +61.4 ps         ``make place-tile``, ``make place-top``
SLVT share, placed                         tile 12.1%, top 14.1% of logic      ``make check-floorplan-tile``, ``check-floorplan-top`` in the rebuild
                                           cells
Scan chain lengths                         678, 700 or 701, 341                ``make place-tile``, ``make place-top``
Throughput at maximum blur                 1,663 cycles per 1,000 pixels       bench run ``workload``
Throughput, model                          1,663 cycles per 1,000 pixels       reference model test
Clock insertion at SS                      about 500 ps                        routed top, from the port to its registers
Wire delay on M6                           70 ps per 100 um                    estimate
Update loop, cells only                    496 ps                              estimate
Wire left on the ``tap_ready`` path        131 ps (63 ps at 869 ps)            estimate
Routed tile                                4,606 um2 of cells and taps, 58.2%  ``make check-floorplan-tile-final``, run record *Rebuild of the release*
Tile setup and hold, signed off            +27.4 ps at SS, +9.2 ps at FF       run 42, run record *Leakage ECO of release 1.1*
                                           (release 1.0: +38.3, +9.3 ps)
Tile static IR drop and power              0.25% at 7.29 mW                    same record
                                           (release 1.0: 0.26% at 7.51 mW)
Routed top's own logic                     37,589 cells, 5,760 um2             run record *Rebuild of the release*;
                                                                               the ECO adds, moves and removes none
Top setup and hold, signed off             +20.1 ps at SS, +5.2 ps at FF       run 43, run record *Leakage ECO of release 1.1*
                                           (release 1.0: +24.5, +5.5 ps)
Flat setup and hold across the levels      +20.0 ps at SS, +5.3 ps at FF       ``make flat-timing``, same record
                                           (release 1.0: +31.1, +6.9 ps)
SLVT share, routed                         tile 3.9%, top 1.2%                 ``make leak-measure``, same record
                                           (release 1.0: 8.1%, 15.5%)
=========================================  ==================================  =============================================

Leakage and power of release 1.1
--------------------------------

Release 1.1 is release 1.0's routed layouts after the leakage ECO
(``make leak-tile``, ``make leak-top``), which moves cells in place from
SLVT to LVT and from LVT to RVT where setup at SS keeps at least 20 ps in
the swap's own session, and keeps a guard band of +15 ps of setup at SS and
+5 ps of hold at FF at both levels and in flat timing. The clock tree and
its gates keep their cells. At the top, registers with less than 15 ps of
hold slack at FF keep theirs too, the ports keep their slack, and paths
through the tiles' pins keep 30 ps, since flat timing reads them worse than
the tile's view does.

The swap (``flow/leakage/swap.tcl``) works in batches. Each batch takes the
cells whose worst path at SS has at least a given slack, from 400 ps down to
the 20 ps margin, and swaps them to the next flavour of the same function
and size. A swap that brings a path end below the margin, or a pin over its
slew or capacitance limit, is undone and not tried again. Only the masters
change, so nothing is added or moved and the wires stay as routed. The tile
goes first, and the top is then timed and swapped on the tile's new views.
Before the top's swap, every top register whose data inputs have less than
15 ps of hold slack at FF on the release layout is listed and kept
(``hold_keep.tcl``), because the swap times setup only. The top's swap and
checks time on an OpenROAD extraction of the routed DEF (``extract.tcl``),
which gives each cut layer the via resistance of the platform's RC settings
that the technology LEF leaves out. Its parasitics equal the sign-off's,
where the router's own extraction read up to 27 ps more setup slack on one
path (run record *Leakage ECO of release 1.1*). Each check
(``check.tcl``) times one mode at one corner in a session of its own. The
tile's views are written by the release's view script after the corner's
RVT cells are read (``write_views.tcl``).

Power and leakage at TT on the bench's workload, from the sign-off's power
check (runs 34 and 35 for release 1.0, 42 and 43 for release 1.1):

=======================  ===============  ===============  ==========================
Level                    Release 1.0      Release 1.1      Goal of release 1.1
=======================  ===============  ===============  ==========================
Tile, power              7.507 mW         7.286 mW         no more than release 1.0
Tile, leakage            0.0746 mW        0.0367 mW        at most half of release 1.0
Whole block, power       129.83 mW        125.90 mW        no more than release 1.0
Top's own cells,         0.1485 mW        0.0389 mW        at most half of release 1.0
leakage
=======================  ===============  ===============  ==========================

Leakage at each corner with the timing tool's default activity (``make
leak-measure``), in uW. The sign-off measures power at TT only, so power at
SS and FF is not given.

=======================  =========  =========  =========  =========  =========  =========
Level                    TT, 1.0    TT, 1.1    SS, 1.0    SS, 1.1    FF, 1.0    FF, 1.1
=======================  =========  =========  =========  =========  =========  =========
Tile                     66.6       32.0       540.7      270.9      39.1       19.1
Top's own cells          99.4       28.8       771.8      274.6      59.1       16.4
Whole block              1,164.6    541.2      9,423.3    4,609.0    684.1      322.1
=======================  =========  =========  =========  =========  =========  =========

Speed grade of 1.15 GHz
-----------------------

A second part runs the core at 1.15 GHz, a period of 869 ps at SS (0.63 V,
100 C) with OCV, and closes hold at FF as before. It is the frozen RTL at
``ROWS = 10`` with the same function, levels, instance names, modes, clocks
and ports, hardened a second time for the shorter period. It takes the same
slot of the SoC floorplan, so it keeps the part's outline. The 1.0625 GHz
releases stay as they are and must still rebuild byte for byte.

=====================================  ===================================  ==========================
Figure                                 1.0625 GHz part                      1.15 GHz grade
=====================================  ===================================  ==========================
Sign-off configurations                ``bkr_tile``, ``bkr_top``, and the   ``bkr_tile_1150``,
                                       ECOs ``bkr_tile_leak``,              ``bkr_top_1150``
                                       ``bkr_top_leak``
core_clk, func                         941 ps                               869 ps
core_clk and ring_clk, shift           10 ns                                same
ring_clk, func                         5 ns                                 same
Uncertainty, setup / hold              core 28 / 8 ps, ring 150 / 8 ps      same
Tap stream, each way                   610 ps                               same
Pixel port, each way                   375 ps                               same
Ring ports, ready signals included     2.5 ns each way                      same
Die, tile / top                        at most 8,400 / 180,000 um2          same outline
Tile utilization, placed               54%                                  same
Channels between tiles                 at most 12 um                        same
SLVT                                   at most 28% of each level's logic    same
                                       cells
Signal layers, tile / top              M5 / M7                              same
Static IR drop, tile / top             1.0% / 2.0%                          same
=====================================  ===================================  ==========================

The port budgets are delays outside the block: the fetcher's SRAM read and
the wire across the ISP for the tap stream, and the abutting stage for the
pixel port. A faster clock does not shorten them, so they stay at 610 and
375 ps, and the block's side of each port loses the whole 72 ps.

Release 1.0 signed off with +38.3 ps of setup in the tile, +24.5 ps at the
top and +31.1 ps in flat timing (runs 34 and 35, run record *Rebuild of the
release*). The same layouts timed at 869 ps would miss by 33.7, 47.5 and
40.9 ps, so the grade needs about 34 ps more in the tile, 48 ps more at the
top and 41 ps more across the levels. The shortfalls are taken from release
1.0, because the leakage ECO of release 1.1 gave slack away for leakage.

Budgets at 869 ps
~~~~~~~~~~~~~~~~~

The update loop keeps the cells of *Update loop*. The table there gives
521 ps with the 5% late derate, and the loads of its select, carry and
result nets add about 92 ps:

.. code-block:: text

                                                     table    with the loads
   cells after the flop, with the 5% late derate     521 ps   613 ps
   869 - 28 ps of setup uncertainty                  841 ps   841 ps
   left for wire and skew                            320 ps   228 ps
   at 941 ps                                         392 ps   300 ps

The grade plans with the smaller figure, so the wires inside the fenced
register file and the clock skew must fit in about 228 ps. Both figures are
estimates from the kit's tables without wire. The grade's tile timing is the
measure, and the grade's run record gives the loop's routed slack.

Port budgets count from the mean clock arrival at the registers, as in the
part, and the sign-off's clock check keeps every port register within 5% of
the period, now 43 ps, of that mean. In the rebuilt release these
registers lay within 10 ps in the tile and 13 ps at the top (run record
*Rebuild of the release*).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Inside, after uncertainty
     - At 941 ps
   * - tap_valid, tap_data
     - core_clk
     - 610 ps
     - 231 ps
     - 303 ps
   * - tap_ready
     - core_clk
     - 610 ps
     - 231 ps
     - 303 ps
   * - pix_valid, pix_data, pix_ready
     - core_clk
     - 375 ps
     - 466 ps
     - 538 ps
   * - ring_in_*, ring_out_*
     - ring_clk
     - 2.5 ns
     - 2.35 ns
     - same
   * - scan_in, scan_out
     - clock of the chain
     - 4 ns in shift, 100 ps in func
     - 5.97 ns in shift, 741 ps in func (core chains)
     - 813 ps in func
   * - tile bcast_*, drain_*, core_rst_n
     - core_clk
     - 540 ps in the top
     - 301 ps in the tile
     - 612 and 301 ps
   * - tile cfg_*, tile_column, scan_in, scan_out
     - core_clk
     - 435 ps in the top
     - 406 ps in the tile
     - 470 and 443 ps

The tap inputs keep 231 - 43 = 188 ps (256 ps at 941 ps) for the input
buffer, the wire and the setup of the first flop, which therefore stays at
the west pins. ``tap_ready`` keeps its flop at the west pins too:

.. code-block:: text

   869 - 610 - 28                                 231 ps from the mean clock arrival
   register up to 5% of the period late           -43
   path of 119 ps with the 5% late derate        -125
   left for the wire from the flop to the pin      63 ps    (131 ps at 941 ps)

The path is the one of *Port budgets*, 61 ps from the clock to the output of
the SDFHx1, 25 ps for the reset gate and 33 ps for the port buffer. At 70 ps
per 100 um, 63 ps is about 90 um of wire, so the flop must sit within about
90 um of the pin. The pixel port has 869 - 375 - 28 = 466 ps, of which
423 ps are left after the 43 ps window for the flops at the east pins and
their wires.

Broadcast, credit and drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The broadcast keeps its two register stages and the credit return its three,
and the RTL does not change, so the reload loop keeps its 14 cycles
(*Reload loop*). The throughput in cycles is the part's, 1,663 cycles per 1,000
pixels in bench run ``workload`` against 2,000. The longest broadcast hop is
the 515 um from the west register to the spine register of pair 7, about
360 ps of wire (*Broadcast and credit wires*). With the register's 61 ps and
the setup's 20 ps from *Update loop*, and the derate, it takes
(61 + 360 + 20) x 1.05, about 465 ps of the 841 ps, which leaves about 375 ps.
The credit return crosses the same distance the other way, so the AND of the
sixteen credit counts has about the same 375 ps.

The drain bus runs about 450 um from pair 0 to the drain register, about
315 ps of wire with its OR gates as the repeaters (*Port budgets*). With the
drain register's setup and the derate it takes about 350 ps of the top's
540 ps share of the tile's spine ports.

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile's path behind a spine port (port buffer, short wire, flop) does not
shorten with the period, so the tile keeps the part's 329 ps and the top's
hop gets the rest. The static inputs and the tile's scan ports carry no
register at the tile pin, so the period is again split in half between the
two levels. The top's share, the outside delay in the constraints, is half
the period within half a picosecond, 470 ps of 941 ps in the part and 435 ps
of 869 ps in the grade, and the tile keeps the rest:

============================  ======  ===============  ===========  =====================
Tile ports                    Period  Top (outside)    Tile         Tile after uncertainty
============================  ======  ===============  ===========  =====================
bcast_*, drain_*, core_rst_n  941 ps  612 ps (65%)     329 ps       301 ps
bcast_*, drain_*, core_rst_n  869 ps  540 ps (62%)     329 ps       301 ps
cfg_*, tile_column, scan      941 ps  470 ps           471 ps       443 ps
cfg_*, tile_column, scan      869 ps  435 ps           434 ps       406 ps
============================  ======  ===============  ===========  =====================

The top's 540 ps cover the hops that cross a tile pin. The broadcast hop of
about 465 ps from the west register to pair 7 stays inside the top and has
the whole 841 ps. The estimates below place the registers where release
1.0's routed top has them, measure the lengths along the spine, and take
70 ps per 100 um of wire, 61 ps from the clock to the output of a top
register, 20 ps of setup and the 5% derate:

.. list-table::
   :header-rows: 1

   * - Hop
     - Length
     - Top's share
     - Left of 540 ps
   * - Drain bus, tile pin to the drain register
     - about 450 um from pair 0
     - (315 + 20) x 1.05 = 352 ps
     - about 190 ps
   * - Drain request, pair register to the tile pin
     - up to about 140 um (pair 7's register at x = 447 um), and up to about
       450 um if pair 0's register stays in the east half
     - (61 + 98) x 1.05 = 167 ps, and at most (61 + 315) x 1.05 = 395 ps
     - about 375 ps, and at least 145 ps
   * - Broadcast, spine register to the tile pin
     - up to about 140 um (pair 7's registers at x = 445 to 454 um)
     - (61 + 98) x 1.05 = 167 ps
     - about 375 ps
   * - Credit, tile pin to the credit register
     - up to about 290 um (registers at x = 322 to 353 um)
     - (203 + 20) x 1.05 = 234 ps
     - about 305 ps
   * - Reset, pair register to the tile pin
     - up to about 185 um
     - (61 + 130) x 1.05 = 200 ps
     - about 340 ps

The drain bus takes the most. The pair registers of the drain request have no
guide, so a request register placed in the east half would leave pair 0 only
about 145 ps. The grade's run record gives the routed figures. At the top
every path through a tile's pins is timed on the tile's view against the whole
period, so it loses the whole 72 ps there. In the tile the split moves the
loss away from the ports. On release 1.0's routed tile every path had at least
+38.3 ps. A spine port's path keeps its slack, because its share stays 329 ps,
and a static input's path loses 37 ps and keeps at least +1.3 ps. Only the
paths between the tile's own registers lose the whole 72 ps.

Configuration and scan paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration registers in the middle of the spine (x = 278 to 318 um)
drive ``cfg_*`` of pairs 0 and 7 over up to about 310 um, about the 314 um
of tile 7's scan path, which the plan puts at about 220 ps. That leaves
about 215 ps of the top's 435 ps. The top ties ``tile_column`` to constants,
so only the tile's paths from it count. The placed tile's worst paths start
there with +21.8 ps at 941 ps (*Placed timing*). With 37 ps less, the same
placement would read about -15 ps, and the grade's placement must win it
back.

The top's share of a tile chain in func is the period less the 100 ps
outside the top and the tile's share, 869 - 100 - 434 = 335 ps
(941 - 100 - 471 = 370 ps at 941 ps). Tile 7 takes about 220 ps of it, which
leaves about 115 ps. Shift keeps its 10 ns period and budgets. ``scan_en``
stays static in func, and the layout flow times it with 100 ps outside as
before, which leaves 741 ps for its tree of about 500 ps.

Hold at FF
~~~~~~~~~~

The period does not enter hold, and the hold uncertainty stays 8 ps. Release
1.0 held +9.3 ps in the tile, +5.5 ps at the top and +6.9 ps in flat timing
at FF (run record *Rebuild of the release*), which is where the grade starts.
SLVT cells and upsized cells shorten the early paths as well, so the grade's
repairs keep the part's hold margins, and hold at FF must be met at both
levels and in flat timing. The grade's run record gives the figures.

SLVT share
~~~~~~~~~~

The share is counted among each level's logic cells, with taps, fill and
decap left out. At the routed cell counts of the release (run record
*Leakage ECO of release 1.1*, section *SLVT share*), 28% allows:

=====  ===========  =======================  ==============  =====
Level  Logic cells  SLVT in release 1.0      At most (28%)   Room
=====  ===========  =======================  ==============  =====
Tile   28,693       2,319 (8.1%)             8,034           5,715
Top    37,589       5,844 (15.5%)            10,524          4,680
=====  ===========  =======================  ==============  =====

The floorplan check (``make check-floorplan-tile``, ``make
check-floorplan-top``) counts the share as the sign-off's placed cell count
does. It divides the SLVT logic cells by the logic cells of
the level, leaves taps, fill, decap and the hardened tiles out of both
counts, prints both counts, and fails above 28%:

=====  ===========================  ===========================
Level  Release 1.0, placed          Release 1.0, routed
=====  ===========================  ===========================
Tile   3,171 of 26,189 (12.1%)      2,319 of 28,693 (8.1%)
Top    4,453 of 31,521 (14.1%)      5,844 of 37,589 (15.5%)
=====  ===========================  ===========================

The release's check divided every SLVT instance, taps and fill among them,
by every component (62,115 in the tile, 121,631 at the top), and read 7.7%
and 12.0% for the routed layouts. ``make check-floorplan-slvt-fault`` swaps
LVT cells of the routed tile to SLVT up to 35.0% of its logic cells, and
passes only when the check fails that copy on its SLVT line alone. The old
count read the same copy as 20.1% and passed it.

A cell whose worst path had less than 72 ps of slack at 941 ps is on a path
that fails at 869 ps. In release 1.0 that was about 3,300 cells of the tile
and about 4,100 of the top (run record *Leakage ECO of release 1.1*, section
*Slack*, the 50 to 75 ps band taken pro rata). With the cells already in SLVT
that is at most about 5,600 cells (20%) in the tile and 9,900 (26%) at the
top. Both counts overlap with the cells already in SLVT, so they are upper
bounds, but the top comes close to the limit and must lean on sizing as
well.

IR drop
~~~~~~~

Static IR drop follows the power at TT. Release 1.0's power is scaled by
1.15 / 1.0625 = 1.082, and the SLVT cells that the swaps add leak more. An
LVT logic cell of release 1.0 leaked about 1.39 nW at TT in the tile and
1.32 nW at the top, and an SLVT cell leaks about ten times as much (INVx2
at TT: 971 pW as LVT, 10,128 pW as SLVT). Filling the room in the SLVT table
adds about 13 nW a cell, 0.075 mW a tile and 0.058 mW at the top, or 1.26 mW
for the whole block (measured with the default activity, run record *Leakage
ECO of release 1.1*):

=====  =====================  ============  ====================  =====  =====
Level  Release 1.0            Scaled power  SLVT leakage          Drop   Share
=====  =====================  ============  ====================  =====  =====
Tile   0.26% at 7.51 mW       8.13 mW       +0.075 mW             0.28%  1.0%
Top    0.70% at 129.8 mW      140.5 mW      +1.26 mW, tiles too   0.76%  2.0%
Sum    0.96%                  .             .                     1.04%  3.0%
=====  =====================  ============  ====================  =====  =====

The release figures are those of runs 34 and 35 (run record *Rebuild of the
release*). The top's drop is taken with the whole block's power, tiles
included.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The outline is the part's: the tile die of 65.07 x 127.98 um (8,327.7 um2,
99% of its 8,400 um2) and the top die of 596 x 300 um (178,800 um2 of
180,000). The tile has little room for sizing. Its routed cells and taps
take 4,606 um2 of its 7,915 um2 of rows (58.2%, ``make
check-floorplan-tile-final``), and the floorplan check allows 54% within
5 points, that is 4,670 um2. That leaves about 64 um2, 1.4% of the cells,
where the release's repair from placement (4,322 um2) to routing took
284 um2. The top has room. Its own logic was placed at 23.4% of the spine
rows and routed at 5,760 um2, about 26% of the 22,447 um2 of rows, against
the 40% that the spine was sized for (*Top outline and spine*). That leaves
about 3,200 um2.

The part's global route overflows at the tile pin edges, where the 373 pins
of a tile sit on its 65 um edge and ask for up to 113% of the tracks (run
record *Spine of the top*). The grade need not keep that pin edge, and it
must route with no global route overflow at either level.

Means
~~~~~

The RTL does not change. The grade closes timing with these means, in this
order:

1. Swaps to SLVT up to the 28% share of each level's logic cells. A swap keeps
   the footprint, so it takes no area.
2. Sizing within the routed utilization that the floorplan check allows in
   the tile (about 64 um2), and within the spine's 40% at the top (about
   3,200 um2).
3. Placement and pin changes, a floorplan and a tile pin edge redesigned for
   the shorter period, within the outline.

A path that can only close with an RTL change, or outside the outline, is
reported in the grade's run record with its cause.

The flow's repairs and checks time on an extraction that agrees with the
sign-off's at both levels. In release 1.1 the router's own extraction read
up to 27 ps more slack at the top than the sign-off (run record *Leakage ECO
of release 1.1*), and the grade's run record compares the flow's last slack
with the sign-off's at each level.

Building the grade
~~~~~~~~~~~~~~~~~~

The grade builds with ``make GRADE=1150`` and the part's targets. Its
settings by stage are applied on top of the part's, and every mode file of
both levels reads its grade's constraints first:

==============================  ================================  =================================
Item                            Part                              Grade
==============================  ================================  =================================
Build folder                    ``build/``                        ``build/grade_1150/``
Constraints read first          ``constraints/part.sdc``          ``constraints/grade_1150.sdc``
Mode files (func, shift, flow)  ``bkr_tile.*.sdc``,               ``bkr_tile_1150.*.sdc``,
                                ``bkr_top.*.sdc``                 ``bkr_top_1150.*.sdc``
Tile settings                   ``flow/tile/config.mk``,          ``flow/grade_1150/tile.mk``,
                                ``flow/tile/route/config.mk``     ``flow/grade_1150/tile_route.mk``
Top settings                    ``flow/top/config.mk``,           ``flow/grade_1150/top.mk``,
                                ``flow/top/route/config.mk``      ``flow/grade_1150/top_route.mk``
Sign-off configurations         ``signoff/bkr_tile.toml``,        ``signoff/bkr_tile_1150.toml``,
                                ``signoff/bkr_top.toml``          ``signoff/bkr_top_1150.toml``
==============================  ================================  =================================

The grade's constraints give the periods and the tile's outside delays (540
and 435 ps). Each of the grade's sign-off configurations includes the grade's
locked limits and carries the part's crossings, power sources, modes and
inserted scan. The top's configuration reads the grade's tile views from
``build/grade_1150/bkr_tile/views/``.

The grade's plan and limits were reviewed before the build (*Shilka-BKR
design review*, section *Speed grade of 1.15 GHz*). The review covers the
port budgets, the SLVT count, the room in the outline, the update loop and
the ring ports, and its second reading the floorplan check's SLVT count, the
update loop's loads, the ``tap_ready`` path, the half split, the reload loop,
the hops through the tile pins and the spine rows. Each finding names the
check of the grade's run record that covers it.

Layout of the grade
~~~~~~~~~~~~~~~~~~~

The grade's layouts are the part's flow with these changes, each found on a
trial of the grade's run record and kept for its cause:

=====================================  ===============================================
Change                                 Cause
=====================================  ===============================================
Tile pins at least four tracks apart,  The pin placer packed pins at two tracks and
the clock pin fixed in the middle      the global route overflowed beside them
Each chain's scan ports in the middle  Six scan inputs were packed in the west
of its share of the edge, in chain     corner, and their wires overflowed along the
order                                  edge
Reserve of 0.15 on M2 in the tile;     Single edges one track over with free tracks
0.15 on M2 and 0.05 on M4 at the top
The top's clock nets into the tiles    The tree's wide rule needs three M5 tracks at
at the default rule                    a tile's clock pin, where the pins leave one
A guide for the tap port's registers   Spread over 315 um, they could not close
at the west pins                       setup and hold together on every end
A buffer on each bare data input port  Repairs left ``core_rst_n`` on the reset
before the tree and after the ECO      synchronizer's flops
The ECO times on an OpenROAD           The router's extraction read up to 11 ps more
extraction with the platform's via     slack than the sign-off's at the tap port
resistances, and ends with OpenROAD
rounds to 9 ps of hold
=====================================  ===============================================

The tap port is the grade's tightest interface. Its 231 ps inside the block
lose about 125 ps to the 5% derate on both sides of about 480 ps of clock
latency, because the budget's reference register and the capture register
share no clock path. The 9 ps of hold at the end of the ECO cover flat
timing, whose timer takes the reference register's early arrival.

RTL freeze
----------

The RTL is frozen at commit 8ed09ef, the RTL that the routed tile signed off
with. From here on, every RTL change names in its commit the sign-off
report, review finding or failing test that asks for it, and the bench's
coverage check runs in CI.

Verification
------------

The testbench (``tb/bkr_tb.sv``) drives the top's ports alone and compares
every output pixel with the reference model's, read from the cases that
``tests/gen_cases.py`` writes. Its nine runs are the maximum-blur workload,
images with the output held from the start, random input and output stalls
under two seeds, commits in mid-stream, a core reset and a ring reset in
mid-traffic, saturation with highlight gain, and forwarding. The sign-off
runs the same bench on each level, with the tile's mutants in
``u_tile_0``.

The workload and forwarding runs also hold the scheduler to its policy. The
case generator gives each input row's lower bound in every tile, and the
bench predicts the start of each row at the tap port from those bounds, the
seven beats of a row and the reload loop. It fits the loop's length and the
lag at the port, and fails when any row is off the fit, so that a stall
that the specification doesn't allow fails even where the throughput target
is met. The design fits with a loop of 13 cycles from the credit pulse, which
is the 14-cycle loop of *Reload loop*, and a lag of one row.

Invariants that no port shows, such as slice buffer 0 holding only even
input rows, are proved from reset by k-induction (``make prove``), and the
same checkers run in the bench with ``make bench-properties``
(``runs/mutants.rst``).

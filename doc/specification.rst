Shilka-BKR specification
========================

Shilka-BKR is the portrait-mode bokeh renderer of the camera ISP. It takes
blocks of pixels with their disparity from the tile fetcher, spreads every
input pixel over its circle of confusion into a near and a far layer,
normalizes both layers and blends the near layer over the far one. The design
is built on ASAP7 at 1.0625 GHz (941 ps) as sixteen hardened lane tiles
(``bkr_tile``) and a top level (``bkr_top``).

This document is the function. Ports, registers and the rules at the ports
are in the interface description (``doc/interface.rst``). The floorplan,
clocking and the derivation of sizes and margins are in the implementation
plan (``doc/plan.rst``).

Block format
------------

A block is 16 x ``ROWS`` output pixels. ``ROWS`` is set in the package
``bkr_pkg``. It is 10, the value that brings the synthesized tile nearest
its planned size of 28,000 cells. The input of a block is the
output area with a five-pixel apron on every side, so 26 columns by
``ROWS + 10`` rows. The fetcher sends it in raster order, seven beats per row
and four pixels per beat. Beat ``b`` of a row carries columns ``4b`` to
``4b + 3`` in lanes 0 to 3. Beat 6 carries columns 24 and 25 in lanes 0 and 1,
and lanes 2 and 3 of beat 6 are ignored. A block is exactly
``7 x (ROWS + 10)`` beats. Blocks follow each other with no header, so the
renderer counts beats from reset.

Output column ``c`` (0 to 15) is computed by tile ``c``. Its slice is input
columns ``c`` to ``c + 10``, and its destination pixel sits in slice column 5
(input column ``c + 5``). Output row ``j`` (0 to ``ROWS - 1``) is input row
``j + 5``.

The output is sent row by row, west to east, two pixels a beat: output row 0
columns 0 and 1, then columns 2 and 3, and so on, so a block is ``8 x ROWS``
output beats.

Circle of confusion
-------------------

For every input pixel with colour ``(R, G, B)`` and disparity ``d`` (10 bits
each), with the committed focus disparity ``f`` (10 bits), aperture gain
``g`` (8 bits), highlight threshold ``t`` (10 bits):

.. code-block:: text

   diff   = |d - f|                         10 bits
   radius = min(5, (diff * g) >> 6)         0 to 5
   near   = (d > f) and (radius >= 1)
   bright = max(R, G, B) >= t

A larger disparity is closer to the camera. A pixel of radius 0 always belongs
to the far layer. The tap that leaves the front end is 35 bits: ``R``, ``G``,
``B``, ``radius``, ``near`` and ``bright``.

Pairs and coverage
------------------

A tap at slice column ``x`` (0 to 10) of input row ``y`` reaches output row
``j`` when

.. code-block:: text

   dx = x - 5
   dy = y - (j + 5)
   dx*dx + dy*dy <= radius*radius

Each such (tap, output row) combination is a pair. At radius 5 a tap reaches
81 destinations, so at maximum blur a tile has ``81 x ROWS`` pairs a block
(810 at ``ROWS = 10``). A tap of radius 0 reaches only its own destination.

Tap weight and products
-----------------------

The per-radius table holds six 8-bit area weights ``W[0]`` to ``W[5]``. The
highlight gain ``h`` is a 2-bit code.

.. code-block:: text

   w  = W[radius] * (h + 1)   if bright       10 bits
   w  = W[radius]             otherwise
   pR = (R * w) >> 2                          18 bits, truncated
   pG = (G * w) >> 2
   pB = (B * w) >> 2

The layer of a pair is near when the tap's near flag is set, and far
otherwise. The pair is the destination's own pair when ``dx = 0`` and
``dy = 0``.

Accumulator entries
-------------------

Each tile holds ``ROWS x 2`` entries, one per output row and layer. An entry
has a valid bit, a lock bit, three 20-bit colour sums ``(SR, SG, SB)`` and a
12-bit weight sum ``SW``. An entry whose valid bit is 0 reads as zero sums and
no lock. A pair updates the entry of its output row and layer as follows, in
this order of rules:

.. code-block:: text

   if layer is far and own pair and radius == 0:      # in-focus destination
       entry = (valid 1, lock 1, pR, pG, pB, w)
   else if layer is far and entry.valid and entry.lock:
       entry unchanged                                 # far rejection
   else if not entry.valid:
       entry = (valid 1, lock 0, pR, pG, pB, w)
   else if entry.SW + w > 4095:
       entry unchanged                                 # entry saturation
   else:
       entry = (valid 1, entry.lock, SR + pR, SG + pG, SB + pB, SW + w)

The weight sum saturates for the entry as a whole: a pair whose weight would
take ``SW`` past 4095 is dropped from the entry, so a saturated highlight
keeps its hue. A colour sum can't pass its 20-bit range while ``SW`` stays
within 12 bits, because every product is at most ``1023 x w / 4``, so
``SR <= 1023 x 4095 / 4 < 2^20``. No colour sum therefore needs a clamp.

The far overwrite makes far rejection independent of the order of pairs: every
far tap except the destination's own is excluded from an in-focus
destination, whether it came before the overwrite or after it. Near taps
always count.

Entry saturation depends on the order in which pairs reach an entry. That
order is defined: pairs reach an entry in the raster order of their taps,
input row first, then slice column. The lane scheduler issues all pairs of
one input row before any pair of the next, and issues the pairs of one output
row in ascending slice column, so the order within a cycle and across output
rows is free and the result is not.

Lane scheduler
--------------

The scheduler works on one input row at a time, once all seven beats of the
row are in its slice buffer. Every cycle it issues up to four pairs, each to a
different output row, to ports 0 to 3:

1. Rows with no pair left, and rows that are waiting for the drain (see
   below), take no part.
2. The remaining rows are ranked by the number of pairs they have left in this
   input row, most first, the lower row index first among equals.
3. The row of rank ``p`` (``p`` < 4) goes to port ``p``, with its
   lowest-numbered slice column that is still pending.

When the last pair of the row has been issued, or the row has no pair at all,
its slice buffer is freed and the tile returns a credit. When the next row is
already loaded, its first pairs issue in the cycle after the last pair of the
previous row, with no idle cycle, so the forwarding pairs that only occur
across two rows (port 3 to port 0, for example) are reached. This policy meets
the lower bound of each row, the largest of its pairs divided by four and its
busiest output row.

Register file and forwarding
----------------------------

Each of the four ports reads its entry one cycle ahead into a registered read
value. In the update cycle it selects one of five values, the registered read
or the result that any of the four ports wrote in the previous cycle to the
same entry, applies the rules above and writes the entry and its own result
register. The four ports always target different output rows in one cycle, so
their writes never collide. Across two cycles, any port can forward to any
port, which gives sixteen source-to-destination pairs.

Drain
-----

Output row ``j`` is complete when every tile has issued all pairs of input
row ``j + 10`` and they have been written. A tile then marks its row ``j`` as
waiting for the drain, and issues no pair to that row until the drain has read
it. The drain controller reads complete rows in order, one tile pair a beat
from west to east (tiles ``2k`` and ``2k + 1`` in beat ``k``). A drain read
returns both layers of the row, each masked by its valid bit, and clears the
valid and lock bits of the row.

Normalize and composite
-----------------------

Each layer of each drained pixel is normalized on its own. For a weight sum
``SW`` and a colour sum ``S``:

.. code-block:: text

   s  = number of leading zeros of SW in 12 bits   (0 when SW == 0)
   Wn = SW << s                                     2048 to 4095
   q  = floor((2^23 - 1) / Wn)                      12 bits, 0 when SW == 0
   c  = (S * q) >> (21 - s)                         10 bits

``q`` is the truncated 12-bit quotient. It is computed by a pipelined radix-4
digit recurrence with quotient digits -2 to 2, a carry-save remainder,
on-the-fly conversion and a final correction step, after the pipelined SRT-4
reciprocal approximation unit described by He Jun and Wang Li (section 1, the
SRT-4 iteration, on-the-fly conversion and result processing), and it matches
the division above bit for bit. ``c`` never exceeds 1022, so it needs no clamp.

The blend factor ``a`` (0 to 256) comes from the two weight sums:

.. code-block:: text

   a = 256                  if SWfar == 0 and SWnear != 0
   a = min(SWnear, 256)     otherwise
   out = (a * near + (256 - a) * far) >> 8     per colour, 10 bits

A pixel with an empty far layer shows its near colour alone. A pixel with
both layers empty is black, which only zero entries in the weight table can
cause. The area weights are meant to be set so that a fully covered near
layer reaches 256, so that the blend factor is then 1.

Configuration
-------------

The ring node holds a staging set, a pending set and a committed set of the
configuration registers, all in the ring domain. A ring write changes the
staging set. Writing the commit bit copies the staging set into the pending
set in the same ring cycle. The pending set moves to the committed set as
soon as no transfer to the core is in progress. A later commit replaces a
pending set that has not moved yet. The committed set therefore changes only
to a set that was committed, and never during a transfer.

The ring node raises a level, new set, when the committed set changes, and
clears it when the core acknowledges a transfer. The core fetches the
committed set through a request and an acknowledge. New set, request and
acknowledge are levels that each cross through a two-flop synchronizer, and
the committed set is held stable while the acknowledge is high. It fetches
once after every core reset, before ``tap_ready`` first rises, and again after
each commit. For a commit, it first stops accepting the next block and waits
until the last pixel beat of every earlier block has been taken. It takes the
data when the synchronized acknowledge is high and keeps it only if the
acknowledge is still high three cycles later. Otherwise it fetches again. The core configuration is
static while blocks are in flight.

Resets
------

Each domain has one reset port. A core reset alone discards every block in
flight, keeps the ring registers, and is followed by a fetch of the committed
set. A ring reset alone restores the staging, pending and committed sets to
their defaults, drops the ring words held in the node, and leaves the core
running with the configuration that it holds until the next commit. A ring
reset in the middle of a transfer makes the core fetch again, and it then gets
the defaults. No port accepts or offers a transfer while the logic behind it
is in reset.

Throughput
----------

At maximum blur a block takes at most ``256 x ROWS / 8`` cycles, which is
2,000 cycles per 1,000 output pixels at any ``ROWS``.

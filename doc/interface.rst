Shilka-BKR interface
====================

This is what you see at the ports and registers of ``bkr_top`` and of the lane
tile ``bkr_tile``. The function behind them is in the specification
(``doc/specification.rst``). Bit fields are given low bit first.

Top ports
---------

=================  ===  =====  =========  ===============================================
Port               Dir  Width  Clock      Use
=================  ===  =====  =========  ===============================================
core_clk           in   1      .          core clock, 941 ps
ring_clk           in   1      .          register ring clock, 5 ns, asynchronous
core_rst_n         in   1      async      core reset, active low
ring_rst_n         in   1      async      ring reset, active low
tap_valid          in   1      core_clk   tap stream beat valid
tap_data           in   160    core_clk   four pixels, see below
tap_ready          out  1      core_clk   tap stream ready, from a flop
pix_valid          out  1      core_clk   output beat valid, from a flop
pix_data           out  60     core_clk   two pixels, see below
pix_ready          in   1      core_clk   output ready
ring_in_valid      in   1      ring_clk   ring word from the upstream node
ring_in_data       in   32     ring_clk   ring word
ring_in_ready      out  1      ring_clk   this node takes the word, from a flop
ring_out_valid     out  1      ring_clk   ring word to the downstream node, from a flop
ring_out_data      out  32     ring_clk   ring word, from a flop
ring_out_ready     in   1      ring_clk   the downstream node takes the word
scan_en            in   1      .          scan shift enable, 0 in functional mode
scan_in            in   123    .          scan chain inputs
scan_out           out  123    .          scan chain outputs
=================  ===  =====  =========  ===============================================

Scan chain ``7t + i`` is chain ``i`` of tile ``t`` (``t`` 0 to 15, ``i`` 0 to
6). Chains 112 to 121 are the top's own core chains and chain 122 is the ring
chain.

Pixel formats
-------------

Lane ``k`` of ``tap_data`` is bits ``40k + 39`` to ``40k``:

=====  ==========
Bits   Field
=====  ==========
9:0    red
19:10  green
29:20  blue
39:30  disparity
=====  ==========

``pix_data`` holds output column ``2k`` in bits 29:0 and column ``2k + 1`` in
bits 59:30, each as red 9:0, green 19:10 and blue 29:20 of its 30 bits.

Stream rules
------------

A beat transfers on a rising edge of ``core_clk`` where valid and ready are
both high. The sender must hold valid and data until the beat transfers, and
must not wait for ready before it raises valid. ``tap_ready`` and
``pix_valid`` come straight from flops, gated by the synchronized core reset.

The renderer counts tap beats from reset, so the fetcher must restart at a
block boundary after every core reset, and the consumer of ``pix_data`` must
take the first beat after a core reset as the first beat of a block.

``tap_ready`` stays low after a core reset until every tile has left reset
and the core holds a configuration. It also falls at a block boundary while
the core waits for a new configuration after a commit.

Register ring
-------------

The node is one stop on a daisy-chained ring. Every word that the node takes
on ``ring_in`` leaves on ``ring_out`` in the same order. Both sides use valid
and ready as the stream rules above say, on ``ring_clk``. A word addressed to
this node (node field equal to 4'hB) is carried out as it passes, and leaves
with the done bit set. A read returns the register value in the data field.
A write leaves with its data field unchanged. A word whose done bit is
already set, or that is addressed to another node, passes unchanged. The
node holds at most three words. A word leaves two ring cycles after it is
taken when the node is otherwise empty and ``ring_out_ready`` is high.

=====  ==========================================
Bits   Field
=====  ==========================================
15:0   data
21:16  reserved, passed on unchanged
22     done, set by the node that carried out the word
23     read (1) or write (0)
27:24  register
31:28  node
=====  ==========================================

Registers
---------

A write changes the staging set, except for ``CTRL``. A read returns the
staging value. Unused bits read as 0 and are ignored on a write. Registers
10 to 15 read as 0 and ignore writes.

====  ==========  ======  =======  ==========================================
Reg   Name        Bits    Default  Meaning
====  ==========  ======  =======  ==========================================
0     CTRL        0       0        write 1: commit the staging set
.     .           0       .        reads as 0
.     .           1       .        read: the pending set has not moved to
                                   the committed set yet
.     .           2       .        read: a transfer to the core is in
                                   progress, from the core's request, as
                                   the node sees it, until the acknowledge
                                   falls
1     FOCUS       9:0     512      focus disparity
2     APERTURE    7:0     32       aperture gain
3     HIGHLIGHT   9:0     1023     highlight threshold on max(R, G, B)
.     .           13:12   0        highlight gain code h, weight times h + 1
4-9   WEIGHT0-5   7:0     see      area weight for radius 0 to 5
====  ==========  ======  =======  ==========================================

The default area weights are 255, 52, 20, 9, 6 and 4, so that a fully covered
disc of each radius from 1 to 5 reaches a weight sum of at least 256.

Resets
------

Both resets are asserted asynchronously at the port, synchronized by two
flops in their own domain, and used synchronously. Hold each reset low for
at least two rising edges of its own clock. The six flops of the
three reset synchronizers (two for the core reset, one at each end of the
spine, and one for the ring reset) are on no scan chain, so both resets must be held inactive during scan
shift and capture.

A core reset alone discards every block in flight. ``tap_ready`` and
``pix_valid`` are low while it is asserted and until the core holds a
configuration again, which it fetches from the committed set after the reset
ends. The ring node is not affected.

A ring reset alone restores the staging, pending and committed sets to their
defaults and drops any ring word held in the node. ``ring_in_ready`` and
``ring_out_valid`` are low while the node is in reset. The core keeps
rendering with the configuration that it holds until the next commit.

Where requests meet
-------------------

=======================================  =====================================
Case                                     Outcome
=======================================  =====================================
Ring write during a transfer             changes the staging set only, the
                                         core gets the set committed before
Commit during a transfer                 the staging set is copied to the
                                         pending set at once, and moves to the
                                         committed set after the transfer
Commit while one is pending              replaces the pending set
Ring reset during a transfer             the core fetches again and gets the
                                         defaults
Ring reset after a commit                the core ends with one whole set. It
                                         keeps its own if it had not yet seen
                                         the commit. It fetches the defaults
                                         if it had not yet kept the committed
                                         set. It keeps the commit after that.
Drain of a row against an update of it   can't happen, a tile issues no pair
                                         to a row waiting for the drain
Two ports on one entry in one cycle      can't happen, the ports of one cycle
                                         target different output rows
Port on an entry written last cycle      the written result is forwarded, so
                                         both updates count
Far overwrite against other far taps     every far tap but the destination's
                                         own is excluded, in any order
Pair that would pass the weight maximum  dropped from the entry, in raster
                                         order of the taps
=======================================  =====================================

Lane tile ports
---------------

The tile is instantiated with no parameter override. Every input except
``core_clk``, ``tile_column``, ``cfg_*`` and ``scan_en`` is registered at the
pin, and every output comes from a flop.

==================  ===  =====  ==========================================
Port                Dir  Width  Use
==================  ===  =====  ==========================================
core_clk            in   1      core clock
core_rst_n          in   1      synchronous core reset, active low
tile_column         in   4      output column, tied at the top
bcast_valid         in   1      a beat of taps
bcast_row           in   5      input row of the beat, 0 to ROWS + 9
bcast_beat          in   3      beat within the row, 0 to 6
bcast_taps          in   140    four taps of 35 bits, lane k at 35k
bcast_credit        out  1      one-cycle pulse, a slice buffer was freed
cfg_weight          in   48     area weight of radius r at 8r
cfg_highlight_gain  in   2      highlight gain code
drain_valid         in   1      drain request
drain_row           in   4      output row to drain
drain_pair          in   3      tile pair to drain, column / 2
drain_data          out  144    far entry 71:0, near entry 143:72
scan_en             in   1      scan shift enable
scan_in             in   7      scan chain inputs
scan_out            out  7      scan chain outputs
==================  ===  =====  ==========================================

A tap is red 9:0, green 19:10, blue 29:20, radius 32:30, near 33 and
bright 34. An entry on ``drain_data`` is red sum 19:0, green sum 39:20, blue
sum 59:40 and weight sum 71:60, zero where the entry is not valid.

The top sends a row to the tiles only when every tile holds a credit. Each
tile starts with two credits after a core reset. A drain request that
reaches the tile's pins in cycle ``n`` puts the entry data on ``drain_data``
in cycle ``n + 2`` when ``drain_pair`` equals ``tile_column / 2``, and zero
otherwise, and clears the row's valid and lock bits.

A tile writes the last pair of an input row at most 6 cycles after its credit
pulse for that row leaves the tile. The top therefore starts the drain of
output row ``j`` no earlier than 8 cycles after the last credit for input row
``j + 10`` reached it. From the credit pulse for input row ``j + 10`` on, a
tile holds every pair for output row ``j`` back until the drain has read that
row from it.

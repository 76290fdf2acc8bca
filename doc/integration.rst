Shilka-BKR integration notes
============================

Shilka-BKR is one hard block, ``bkr_top``, of 596 x 288 um on ASAP7. It takes
tap blocks from the ISP's tile fetcher on its west edge, sends rendered pixels
to the next stage on its east edge, and is configured as one node of the
ISP's register ring. Inside it are sixteen hardened lane tiles
(``bkr_tile``), which you never touch directly. The ports, registers and
stream rules are in the Shilka-BKR interface description, and the floorplan
and budgets in the implementation plan.

What you get
------------

=============================  ===========  ============  =================================================
View                           ``bkr_top``  ``bkr_tile``  Target
=============================  ===========  ============  =================================================
GDS                            yes          yes           ``make gds-tile``, ``gds-top``
LEF abstract                   yes          yes           ``make views-tile``, ``views-top``
Liberty at SS, TT and FF       no           yes           ``make views-tile``, one session a corner
Synthesized netlist            yes          yes           ``make synth-tile``, ``synth-top``
Placed netlist and DEF         yes          yes           ``make place-tile``, ``place-top``
Routed netlist and SPEF        yes          yes           ``make views-tile``, ``views-top``
SDC, modes func and shift      yes          yes           ``constraints/``
=============================  ===========  ============  =================================================

Every view comes from the routed layout of each level, and
``make signoff`` rebuilds them all from a clean checkout. The tile's Liberty
is written from its routed database with extracted wires and its clock
tree, one corner a session, from an SDC without driving cells, so that the
fast view carries the fast clock-to-output.

The corners are the kit's SS, TT and FF, as the implementation plan gives
them (Clocks and modes). No Liberty view of the whole top is planned. You
time the block from its routed netlist and SPEF, with the tile's Liberty
standing in for the sixteen tiles. The SDC files count every port delay
from the mean clock arrival at the block's registers.

Clocks
------

``core_clk`` drives the tap stream, the pixel output and the whole core.
``ring_clk`` drives the register ring and is asynchronous to ``core_clk``.
Their periods in each mode are in the implementation plan (Clocks and modes).

The port budgets in the implementation plan (Port budgets) count from the mean
clock arrival at the block's port registers. Your clock tree must therefore
deliver ``core_clk`` to the fetcher's and the consumer's registers in step
with those registers, and ``ring_clk`` to the neighbouring ring nodes in the
same way. Take the block's insertion delay from the routed top's sign-off report
(``clock_arrival`` figures in ``build/signoff/bkr_top/report.json``) and
balance to it.

Keep ``ring_clk`` running whenever the core is to start. After every core
reset the core fetches its configuration from the ring domain, and
``tap_ready`` stays low until that fetch has finished.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous. You can
assert either one at any time, alone or together, and release them in any
order. The block synchronizes each one in its own domain and then uses it
synchronously, so the domain's clock must run while the reset is released.
A core reset alone discards every block in flight and keeps the ring
registers. A ring reset alone restores the default configuration in the ring
node and leaves the core rendering with the configuration that it holds.

After a core reset
------------------

The renderer counts tap beats from reset and sends no block header, so the
fetcher and the consumer must follow the block framing across every core
reset:

- The fetcher drops the block it was sending and starts again at beat 0 of a
  block. It can raise ``tap_valid`` at any time, and the first beat taken
  after the reset is beat 0.
- The consumer drops any partial block and takes the first ``pix_valid`` beat
  after the reset as beat 0 of a block.
- ``tap_ready`` stays low until every tile has left reset and the core holds
  its configuration. Blocks that were in flight are lost, so send them again
  if you need them.

Drive the fetcher's and the consumer's framing reset from the same source as
``core_rst_n``, so that neither can miss a reset of the block. Note that
``tap_ready`` also falls at a block boundary after every commit, while the
core waits for the earlier blocks to leave and fetches the new configuration.

Register ring
-------------

The node's number is the package constant ``RING_NODE_ID``, and no other
node on the ring may use it. Both sides use valid and ready on
``ring_clk``:

- ``ring_in_ready`` comes from a flop and is low while the node is in reset.
  The upstream node must hold its word until ``ring_in_ready`` is high.
- The node holds a word on ``ring_out_*`` until the downstream node raises
  ``ring_out_ready``.
- Every word leaves in the order it came in. A word for this node leaves with
  its done bit set, and a read carries the register value back in the data
  field.

To program the block, write the registers, which go to the staging set, and
then commit them through ``CTRL``, whose read bits show how far the commit
has got (interface description, Registers). The latency of a word through
the node is planned as a figure from the testbench.

Scan
----

=============  =====  ==========================================
Port           Width  Use
=============  =====  ==========================================
scan_en        1      0 in func, 1 in shift, never toggled in func
scan_in        123    chain inputs
scan_out       123    chain outputs
=============  =====  ==========================================

In ``shift`` both clocks run from their own ports at the shift period. The
chains are numbered as the interface description gives (Top ports):

==========  ========  ==============
Chains      Clock     Flops a chain
==========  ========  ==============
0 to 111    core_clk  678
112 to 121  core_clk  700 or 701
122         ring_clk  341
==========  ========  ==============

These lengths are those of the stitched placements, and the routed netlist
will carry the final chains. Your test access logic gets 40% of the 10 ns
shift period (4 ns) outside the block on every ``scan_in`` and ``scan_out``
port. The six flops of the three reset synchronizers are not on a chain, so
hold both resets high during shift and capture. Clock gates pass the clock
whenever ``scan_en`` is 1.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with no power switch. Its
supply pins are its M9 straps, 1.6 um wide on a 10.8 um pitch across the whole
block (the top's LEF will give the shapes).
The block keeps its static drop within the specification's limit on each
rail, from its own supply pins to every cell, shared between the top's grid
and the tiles as the implementation plan gives (Power grid). Your grid's
drop up to the block's pins comes on top of that. The power figure at TT
from the testbench's workload activity is planned.

Placement
---------

The SoC holds one instance. All signal pins are on M4 and M6 in the middle of
the west and east edges (y from 130.87 to 156.95 um), facing the block's
spine:

=====  =====================================================  ====
Edge   Ports                                                  Pins
=====  =====================================================  ====
West   tap stream, ring ports, core_clk, ring_clk, resets     234
East   pixel output, scan ports                               309
=====  =====================================================  ====

Place the block with its west edge toward the tile fetcher and the ring, and
its east edge against the next stage, because the pixel port's budget leaves
room only for a short route. R0 and MX keep the edges as described here. The
block routes signals on M2 to M7 and has power straps up to M9, so route no
chip wires across it.

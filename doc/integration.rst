Shilka-BKR integration notes
============================

Shilka-BKR is one hard block, ``bkr_top``, of 596 x 300 um on ASAP7. It takes
tap blocks from the ISP's tile fetcher on its west edge, sends rendered pixels
to the next stage on its east edge, and is configured as one node of the
ISP's register ring. Inside it are sixteen hardened lane tiles
(``bkr_tile``), which you never touch directly. The ports, registers and
stream rules are in the Shilka-BKR interface description, and the floorplan
and budgets in the implementation plan.

Every figure in these notes is listed once, with the run that it comes from,
in the table at the end (Figures).

Views
-----

``make handoff`` collects the views of both levels in ``build/handoff/``
from the routed databases of the leakage ECO that were signed off (release
1.1). It runs after ``make
signoff``, builds nothing of the layout flow again, and refuses a level
whose sign-off run did not pass on the same GDS. ``make check-handoff``
reads every Liberty file, and every SDC with its netlist and extraction,
back in sta.

==============================  =======  ==================================================
File                            Level    Contents
==============================  =======  ==================================================
``bkr_top.gds``                 top      layout with the sixteen tiles merged in
``bkr_tile.gds``                tile     layout of the tile
``bkr_top.lef``                 top      abstract: pins, and every used layer blocked
``bkr_tile.lef``                tile     abstract of the tile
``bkr_top_SS.lib`` (TT, FF)     top      timing model of the whole block, func mode,
                                         with its leakage at the corner
``bkr_tile_SS.lib`` (TT, FF)    tile     timing model of the tile, func mode, with
                                         its leakage at the corner
``bkr_top.v``                   top      routed netlist with scan, tiles as instances
``bkr_tile.v``                  tile     routed netlist with scan
``bkr_top_SS.spef`` (TT, FF)    top      sign-off extraction of the top, tiles as pins
``bkr_tile_SS.spef`` (TT, FF)   tile     sign-off extraction of the tile
``bkr_top.func.sdc``            top      constraints of mode func
``bkr_top.shift.sdc``           top      constraints of mode shift
``bkr_tile.func.sdc``           tile     constraints of mode func
``bkr_tile.shift.sdc``          tile     constraints of mode shift
``manifest.csv``                both     each file with its level, source, routed database,
                                         sign-off verdict, sha256 and commit
==============================  =======  ==================================================

The corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). Setup is closed at SS and hold at FF and SS.

You can time the block in either of two ways:

- With the timing model ``bkr_top_<corner>.lib`` alone. Each model was
  written in a session of its own corner, from the routed netlist with the
  tile's model of the same corner standing in for the tiles and the top's
  extraction, and from the func SDC without port drivers.
- With ``bkr_top.v``, ``bkr_top_<corner>.spef`` and ``bkr_tile_<corner>.lib``
  for the sixteen tiles, under ``bkr_top.func.sdc`` or
  ``bkr_top.shift.sdc``. That is how the block was signed off.

Note that ASAP7 has one set of extraction rules, so the SS, TT and FF
extractions of a level are one and the same file, and the models of every
corner read the same parasitics. Only the cells change between corners.

The SDC files stand alone. Every delay is a number in ps, nothing is
sourced, and the file says in its header which register its port delays
count from (see Port budgets). The driving cells of the input ports are set
only where ``::timing_view`` is not set. Set it before you read the SDC if
you write a timing model from it, because a model would otherwise count the
driver into every arc.

Placement and pins
------------------

The SoC holds one instance. Place it with its west edge toward the tile
fetcher and the ring, and its east edge against the next stage, because the
pixel port's budget leaves room only for a short route. R0 and MX keep the
edges as described here.

All signal pins are on M4 and M6, in the middle of the west and east edges
(y from 130.87 to 168.83 um), facing the block's spine:

=====  ==========================================================  ====
Edge   Ports                                                       Pins
=====  ==========================================================  ====
West   ``tap_*``, ``ring_*``, ``core_clk``, ``ring_clk``,          346
       ``core_rst_n``, ``ring_rst_n``, ``scan_in[0:55]``,
       ``scan_out[0:55]``
East   ``pix_*``, ``scan_in[56:122]``, ``scan_out[56:122]``,       197
       ``scan_en``
=====  ==========================================================  ====

``scan_in[0:55]`` and ``scan_out[0:55]`` are the chains of the western tiles
``u_tile_0`` to ``u_tile_7``, which end on the west edge. The chains of
``u_tile_8`` to ``u_tile_15``, the top's own chains 112 to 122 and
``scan_en`` end on the east edge.

The block routes signals on M2 to M7 and has power straps on M8 and M9, so
route no chip wires across it.

Clocks
------

``core_clk`` drives the tap stream, the pixel output and the whole core.
``ring_clk`` drives the register ring and is asynchronous to ``core_clk``.

========  =============  ================  ==========  =================  ================
Clock     Port           func              shift       Setup uncertainty  Hold uncertainty
========  =============  ================  ==========  =================  ================
core_clk  ``core_clk``   941 ps            10 ns       28 ps              8 ps
ring_clk  ``ring_clk``   5 ns              10 ns       150 ps             8 ps
========  =============  ================  ==========  =================  ================

The block has its own clock tree from each clock port. Their insertion
delay, from the port to the mean arrival at the top's own registers, is
given for SS, TT and FF in the Figures table, once from an ideal edge at the
pin and once with the ``BUFx2_ASAP7_75t_L`` that the SDC puts in front of
the pin. Balance your clock tree to it, so
that the fetcher's and the consumer's registers are clocked in step with the
block's port registers, and the neighbouring ring nodes with its ring node.

Keep ``ring_clk`` running whenever the core is to start. After every core
reset the core fetches its configuration from the ring domain, and
``tap_ready`` stays low until that fetch has finished.

You can stop ``core_clk`` while ``tap_ready`` is high and no block is in
flight. A commit made meanwhile reaches the core once the clock runs again.

Port budgets
------------

Every port delay counts from the mean clock arrival at the block's
registers, not from the clock port. In the SDC files this reference is the
register whose arrival lies nearest that mean at SS and at FF, named with
``-reference_pin`` and in the file's header. The budgets outside the block
are:

=================================  ========  ====================================  ==================
Ports                              Clock     Outside the block                     Edge
=================================  ========  ====================================  ==================
``tap_valid``, ``tap_data``        core_clk  610 ps                                west
``tap_ready``                      core_clk  610 ps                                west
``pix_valid``, ``pix_data``,       core_clk  375 ps                                east
``pix_ready``
``ring_in_*``, ``ring_out_*``      ring_clk  2.5 ns                                west
``scan_in``, ``scan_out``          chain's   4 ns in shift, 100 ps in func         west and east
``core_rst_n``, ``ring_rst_n``     own       settle within one period of the       west
                                             domain, no hold check
``scan_en``                        .         static in func, held by case          east
                                             analysis in both modes
=================================  ========  ====================================  ==================

Minimum delays are 0 at every port. The input ports are driven as by a
``BUFx2_ASAP7_75t_L`` and the outputs loaded with 3 fF.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous. You can
assert either one at any time, alone or together, and release them in any
order. Each one is synchronized by two flops in its own domain and then used
synchronously, so the domain's clock must run while the reset is released,
and each reset must be held low for at least two rising edges of its own
clock.

============  ==========  =========================================================
Domain        Reset port  Sequence after the port rises
============  ==========  =========================================================
core          core_rst_n  The synchronizers at the west end and at the pixel port
                          release on the second core clock edge. The top's logic
                          stays in reset eight cycles longer, the reset then runs
                          along the spine to every tile, and the core fetches its
                          configuration from the ring domain. ``tap_ready`` and
                          ``pix_valid`` stay low until every tile has left reset
                          and the core holds the configuration. With
                          ``ring_clk`` running and no commit or ring reset
                          meanwhile, ``tap_ready`` rises at most 24 core cycles
                          plus six ring cycles after ``core_rst_n`` rises.
ring          ring_rst_n  The synchronizer releases on the second ring clock edge.
                          ``ring_in_ready`` and ``ring_out_valid`` are low until
                          then, and the staging, pending and committed sets hold
                          their defaults.
============  ==========  =========================================================

A core reset alone discards every block in flight and keeps the ring
registers. A ring reset alone restores the default configuration in the ring
node and leaves the core rendering with the configuration that it holds.

The renderer counts tap beats from reset and sends no block header, so the
fetcher and the consumer must follow the block framing across every core
reset:

- The fetcher drops the block it was sending and starts again at beat 0 of a
  block. It can raise ``tap_valid`` at any time, and the first beat taken
  after the reset is beat 0.
- The consumer drops any partial block and takes the first ``pix_valid`` beat
  after the reset as beat 0 of a block.
- Blocks that were in flight are lost, so send them again if you need them.

Drive the fetcher's and the consumer's framing reset from the same source as
``core_rst_n``, so that neither can miss a reset of the block. Note that
``tap_ready`` also falls at a block boundary after every commit, while the
core waits until the last pixel beat of every earlier block has been taken
and fetches the new configuration.

Register ring
-------------

The node's number is the package constant ``RING_NODE_ID`` (4'hB), and no
other node on the ring may use it. Both sides use valid and ready on
``ring_clk``, with 2.5 ns outside the block in each direction:

===================  ===  ==========================================================
Port                 Dir  Behaviour
===================  ===  ==========================================================
``ring_in_valid``    in   a word from the upstream node is offered
``ring_in_data``     in   the word, held until ``ring_in_ready`` is high
``ring_in_ready``    out  this node takes the word, from a flop, low in ring reset
``ring_out_valid``   out  a word to the downstream node, from a flop, low in
                          ring reset
``ring_out_data``    out  the word, from a flop, held until ``ring_out_ready``
                          is high
``ring_out_ready``   in   the downstream node takes the word
===================  ===  ==========================================================

Every word leaves in the order it came in. A word for this node leaves with
its done bit set, and a read carries the register value back in the data
field. To program the block, write the registers, which go to the staging
set, and then commit them through ``CTRL`` (interface description,
Registers). ``CTRL`` does not show when the core has fetched the committed
set.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with no power switch. Its
supply pins are its M9 straps, 1.6 um wide across the whole height of the
block, each net on a 10.8 um pitch (``VDD`` at x = 6.68 + 10.8k um, ``VSS``
at x = 4.08 + 10.8k um, 55 straps each).

The specification allows a static drop of 3% on each rail inside the block,
shared between the levels: 1.0% in a tile from its own M5 pins, and 2.0% in
the top from its M9 pins down to the tiles' pins. Your grid's drop up to the
block's M9 pins comes on top of that.

The top's drop was taken with the supply fed at bumps, and your grid must
feed the block at least as well. Each rail has 16 um pads on a 50 um pitch in
both directions, with the ground bumps half a pitch east of the supply bumps:

========  =====================================  ==============
Rail      Pad centres, in the block's R0 frame   Feed
========  =====================================  ==============
``VDD``   x = 25 + 50i um, y = 25 + 50j um       M9 straps within 8 um of the
                                                 centre, every 2 um along them
``VSS``   x = 50 + 50i um, y = 25 + 50j um       the same
========  =====================================  ==============

The top's measured drop holds for this feed only, because M9 is thin and a
sparser feed spreads the current along the straps. Power and drop are taken
at TT on the bench's workload at the 941 ps clock.

Power and leakage
~~~~~~~~~~~~~~~~~

Release 1.1 is release 1.0's layout with its leakage recovered: cells
moved in place to a higher threshold flavour of the same function and size,
with no cell added, moved or removed and no net rerouted, so pins, outline,
abstract and wiring are those of release 1.0. Power on the bench's workload
at TT, from the sign-off (Figures):

=================================  ===========  ===========
Figure, TT, workload               Release 1.0  Release 1.1
=================================  ===========  ===========
Whole block, power                 129.8 mW     125.9 mW
One tile, power                    7.51 mW      7.29 mW
Top's own cells, leakage           0.149 mW     0.0389 mW
One tile, leakage                  0.0746 mW    0.0367 mW
=================================  ===========  ===========

Leakage at each corner, summed over the routed netlist with the default
switching activity, which reads a little less than the workload does. The
hand-off Liberty views carry these sums as ``cell_leakage_power``, the
top's with its sixteen tiles, so that your power tool sees the block's
leakage at every corner. Power on a workload is measured at TT only.

=================================  ==========  ==========  ==========
Leakage of release 1.1             SS          TT          FF
=================================  ==========  ==========  ==========
Whole block (``bkr_top_*.lib``)    4.61 mW     0.541 mW    0.322 mW
One tile (``bkr_tile_*.lib``)      0.271 mW    0.0320 mW   0.0191 mW
Whole block, release 1.0           9.42 mW     1.165 mW    0.684 mW
=================================  ==========  ==========  ==========

Scan
----

=============  =====  ==========================================
Port           Width  Use
=============  =====  ==========================================
scan_en        1      0 in func, 1 in shift, never toggled in func
scan_in        123    chain inputs
scan_out       123    chain outputs
=============  =====  ==========================================

Chain ``7t + i`` is chain ``i`` of tile ``t``. In ``shift`` both clocks run
from their own ports at 10 ns:

==========  ===============================  ========  ==============  =====
Chains      Where                            Clock     Flops a chain   Pins
==========  ===============================  ========  ==============  =====
0 to 55     ``u_tile_0`` to ``u_tile_7``     core_clk  678             west
56 to 111   ``u_tile_8`` to ``u_tile_15``    core_clk  678             east
112 to 121  top                              core_clk  700 or 701      east
122         top, ring node                   ring_clk  341             east
==========  ===============================  ========  ==============  =====

A chain never leaves its tile or its clock domain. The chains invert along
their length, because the kit's scan flops have only an inverted output, so
take your patterns from the routed netlist. ``scan_en`` is a plain buffered
net. Hold it at 0 in func and change it only between shift and capture. Clock
gates pass the clock whenever ``scan_en`` is 1. The six flops of the three
reset synchronizers are on no chain, so hold both resets high during shift
and capture.

1.15 GHz grade
--------------

A faster part of the same block runs the core clock at 1.15 GHz (869 ps at
SS with OCV, hold at FF). It has the same ports, pins on the same edges,
modes, resets, ring and scan as this part, and the same outline of
596 x 300 um, so it takes the same slot. Only the core clock's functional
period changes; the ring clock, the shift periods and every port budget
outside the block stay as above (tap stream 610 ps, pixel port 375 ps, ring
ports 2.5 ns each way), because they are delays outside the block.

The grade is hardened again from the same RTL. ``make GRADE=1150 handoff``
writes its views in ``build/grade_1150/handoff/`` with a manifest that names
the grade, and ``make GRADE=1150 check-handoff`` reads them back. Its SDC
files set the 869 ps period (``constraints/grade_1150.sdc``). Use them and
the grade's Liberty views together, never with this part's. Both levels of
the grade are signed off, with SIGNOFF PASS for the tile in run 68 and for
the top in run 70, and under the release bars in runs 72 and 73.

What was not checked
--------------------

- Flat timing across the levels was run in both modes at SS and FF and met
  (Figures). It is not part of the sign-off command, which times the tiles
  by their model.
- Both levels passed the release bars: the tile in run 41, on the same tile
  layout from an earlier clean run, and the top in run 44.
- Power on the workload was measured at TT only, the sign-off's power
  corner. Leakage is given at every corner, with the default switching
  activity.
- The tile's hand-off Liberty views were written from the router's
  extraction of the tile, which read less setup slack than the sign-off's;
  the top's extraction in the hand-off is the sign-off's.
- The timing models were not compared with the flat timing of the routed
  block, and they cover func mode only. Time scan shift with the netlist,
  SPEF and ``bkr_top.shift.sdc``. The models leave out the bounds between
  the two clocks, which lie inside the block.
- In shift, sta passes no clock edge through a clock gate whose test enable
  is held at 1, so a plain sta run of a shift SDC leaves the registers
  behind the gates untimed (Figures). Sign-off timed them.
- ``make check-handoff`` reads the SDC files at SS only.
- The extraction is one set of RC rules for every corner.
- The drop is static. Dynamic drop and electromigration were not analysed,
  and ASAP7 has no current limits or antenna rules.
- ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins, and the tiles only to their pins.
- The DRC deck ran on a sample of windows in each layout (Figures).

Figures
-------

The figures are those of release 1.1. They come from the clean rebuild by
``make signoff`` on commit 67ecb84 (runs 42 and 43 of the run table, run
record *Leakage ECO of release 1.1*), and from ``make handoff`` and ``make
check-handoff`` on its databases at commit 55ce461.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Outline of ``bkr_top``
     - 596 x 300 um
     - ``bkr_top.lef``
   * - Signal pins, west / east
     - 346 / 197
     - ``bkr_top.lef``
   * - Signal pins on M4 / M6, west
     - 199 / 147
     - ``bkr_top.lef``
   * - Signal pins on M4 / M6, east
     - 116 / 81
     - ``bkr_top.lef``
   * - core_clk insertion from an ideal edge at the pin, SS / TT / FF
     - 436.7 / 334.5 / 277.2 ps
     - ``make handoff``, model sessions
   * - core_clk mean arrival with a BUFx2 driving the pin, SS / TT / FF
     - 447.8 / 342.3 / 282.9 ps
     - top's sign-off, run 43
   * - ring_clk insertion from an ideal edge at the pin, SS / TT / FF
     - 159.0 / 123.8 / 103.6 ps
     - ``make handoff``, model sessions
   * - ring_clk mean arrival with a BUFx2 driving the pin, SS / TT / FF
     - 170.1 / 131.2 / 108.8 ps
     - top's sign-off, run 43
   * - Reference register of core_clk
     - ``u_front_end.g_lane[1].stage2_low[4]$_DFF_P_/CLK``
     - ``bkr_top.func.sdc``
   * - Reference register of ring_clk
     - ``u_ring_node.staging_weight[16]$_DFFE_PP_/CLK``
     - ``bkr_top.func.sdc``
   * - Clock skew over the top's own registers
     - 24 ps
     - top's sign-off, run 43
   * - Port registers from the mean arrival
     - at most 13 ps
     - top's sign-off, run 43
   * - Setup, func, SS: top / tile
     - +20.1 / +27.4 ps (release 1.0: +24.5 / +38.3 ps)
     - runs 43 and 42
   * - Hold, func, FF: top / tile
     - +5.2 / +9.2 ps (release 1.0: +5.5 / +9.3 ps)
     - runs 43 and 42
   * - Flat setup and hold across the levels, func
     - +20.0 ps at SS, +5.3 ps at FF
     - ``make flat-timing`` in the same run
   * - Clock to ``pix_valid`` in the top's model, SS / FF
     - 595.8 / 356.2 ps
     - ``make check-handoff``
   * - Power at TT on the workload, whole block
     - 125.9 mW, of which 116.6 mW in the tiles (release 1.0: 129.8 mW)
     - top's sign-off, run 43
   * - Power at TT on the workload, one tile
     - 7.29 mW (release 1.0: 7.51 mW)
     - tile's sign-off, run 42
   * - Leakage at TT on the workload: top's own cells / one tile
     - 0.0389 / 0.0367 mW (release 1.0: 0.149 / 0.0746 mW)
     - runs 43 and 42
   * - Leakage of the whole block, default activity, SS / TT / FF
     - 4.61 / 0.541 / 0.322 mW
     - ``bkr_top_*.lib``, ``make check-handoff``
   * - Static drop in the top, limit 2.0%
     - 0.69%, 4.84 mV
     - top's sign-off, run 43
   * - Static drop in a tile, limit 1.0%
     - 0.25%, 1.78 mV
     - tile's sign-off, run 42
   * - Flops a chain: tiles / top's core chains / ring chain
     - 678 / 700 or 701 / 341
     - routed netlists
   * - Endpoints untimed by sta in shift: top / tile
     - 14,943 / 6,051
     - ``make check-handoff``
   * - DRC windows checked: top / tile
     - 360 of 1,800 / 36 of 91
     - runs 43 and 42

Shilka-BKR design review
========================

The implementation plan was reviewed before design work started by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across the block boundary, the clock and power plans, and the
design's own hazards. Each row below is a failing case that the review could
show, with the fix that the plan and the specification now carry. Rows R12 to
R16 come from a second reading of the revised plan, and rows R17 to R23 from
a reading of the redesigned spine of the top (outline, guides, scan pin
sides, stitching and repair margins), given only the requirements and the
plan. The failing cases and
fixes keep the figures of the review, made at ``ROWS = 8``, and the
implementation plan gives the design as built.

A test or run marked planned has not yet been run on the design. The bench
runs named below pass at both levels.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 37 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Registered scan enable corrupts every tile chain. The ``scan_en`` flop
       shifts chain data itself, and the first 0 through it makes about 3,800
       flops of each tile capture functional data.
     - serious
     - ``scan_en`` is a buffered net that is never registered, held at 0 in
       ``func`` and timed at 10 ns in ``shift``.
     - Scan shift simulation through all 123 chains of the placed netlists
       (``make scan-sim-tile``, ``make scan-sim-top``).
   * - R2
     - Clock gates keep the synchronous reset from control state. A core reset
       at input row 9 reaches no register-file entry, so valid bits stay set
       and the next block adds onto discarded sums.
     - serious
     - Control state is never behind a clock gate. Gated registers hold data
       only.
     - Bench run core_reset (reset in mid-block). The four-state reset
       simulation (``make reset-sim``) is planned.
   * - R3
     - A core reset alone leaves the core without a configuration. Only a
       commit started a transfer, so ``tap_ready`` stayed low for good.
     - serious
     - The core fetches the committed set after every core reset, before
       ``tap_ready`` first rises.
     - Bench run core_reset, with a block sent in the first cycle that
       ``tap_ready`` is high and checked against the configuration committed
       before the reset.
   * - R4
     - A ring write during a transfer gives an uncommitted or torn
       configuration, because the core copied the staging registers some 48
       ring cycles after the commit.
     - serious
     - The core copies a committed set in the ring domain that changes only
       to a committed set and never during a transfer (see R13).
     - Bench run commit (staging writes during the transfer) and bench run
       ring_reset (ring reset in the middle of a transfer).
   * - R5
     - Block framing is lost after a core reset alone. A reset at beat 50 of
       126 shifts every later block, and a port still accepted a transfer for
       up to three cycles after the reset was asserted.
     - serious
     - The fetcher and the consumer restart at a block boundary after every
       core reset. ``tap_ready``, ``pix_valid``, ``ring_in_ready`` and
       ``ring_out_valid`` are gated after their flops by the synchronized
       reset, which falls as soon as the port falls.
     - Bench runs core_reset and ring_reset, which check that no transfer
       happens while a reset is active.
   * - R6
     - Stale sums and lock bits cross into the next block. A near entry that
       block 2 never writes keeps the weight and colours of block 1, and a
       stale lock drops every far tap of a background pixel.
     - serious
     - An entry whose valid bit is 0 reads as zero sums and no lock on every
       read path, and the drain clears both the valid and the lock bits.
     - Bench run images, with a near object and an in-focus pixel in one
       block followed by a background block.
   * - R7
     - Saturating each sum on its own shifts the hue of highlights. With a
       weight of 48 and highlight gain 2, 81 orange taps (1023, 512, 128)
       give (1023, 972, 243).
     - serious
     - The entry saturates as a whole. A pair that would take the weight sum
       past 4095 is dropped from the entry.
     - Bench run saturation, with highlight gain, against the model bit for
       bit.
   * - R8
     - Five scan chains a tile leave 5% room. A tile has about 3,800 flops at
       ``ROWS = 8`` and 4,100 at ``ROWS = 10``.
     - minor
     - Six chains a tile, about 630 flops each at ``ROWS = 8``.
     - Floorplan and scan check of the placed tile (``make
       check-floorplan-tile``, in CI) and top (``make check-floorplan-top``),
       which find seven chains of 678 flops a tile at ``ROWS = 10``.
   * - R9
     - The tile outline has no room for growth. 4,100 um2 of cells in a
       62 x 124 um tile fill 56% of the core before scan, tree and repair.
     - minor
     - The tile is 68 x 136 um, which gives 54% after 16% growth, and the top
       is 620 x 315 um.
     - Floorplan check of the placed tile (``make check-floorplan-tile``),
       54.6% of the core, and on the routed tile
       (``make check-floorplan-tile-final``), 58.2%.
   * - R10
     - The top's own logic is above its 17,000 cells. A drain shift chain
       alone took 4,600 cells.
     - minor
     - An OR-combined drain bus along the spine, fed by each tile's
       registered drain data. The estimate is about 20,000 cells until first
       synthesis.
     - Cell count at the top's first synthesis, 26,285 cells at
       ``ROWS = 10`` (run record *Register file depth from the first
       synthesis*).
   * - R11
     - The throughput estimate left out the row reload loop. A
       lowest-row-first scheduler takes 231 cycles at ``ROWS = 8`` and misses
       ``ROWS = 6`` (195 of 192).
     - minor
     - The scheduler ranks rows by the pairs they have left, most first. With
       the RTL's 14-cycle reload loop the estimate is 224 of 256 cycles, and
       184 of 192 at ``ROWS = 6``.
     - Bench run workload, 1,663 cycles per 1,000 pixels at ``ROWS = 10``
       (``cycles_per_kpixel``), and the model's throughput test at ``ROWS``
       of 6, 8 and 10 (184 of 192 cycles at ``ROWS = 6``).
   * - R12
     - An empty far layer is blended with black. A near-only pixel with a
       near weight sum below 256 is darkened by the missing far colour.
     - serious
     - The blend factor is 256 when the far weight sum is 0 and the near one
       is not (specification, Normalize and composite).
     - Bench run saturation (a block with an empty far layer) and the model's
       own test.
   * - R13
     - A commit that waits for a transfer copies staging that was written
       after it, so the core can get a set that was never committed.
     - serious
     - A commit copies the staging set into a pending set in the same ring
       cycle. The pending set moves to the committed set when no transfer is
       in progress, and a later commit replaces it.
     - Bench run commit, with a second commit and uncommitted staging writes
       during the transfer.
   * - R14
     - Entry saturation is said to depend on the scheduler's issue order, so
       an independent model could not match the design.
     - minor
     - No fix, because the case does not hold for this design. The order in
       which pairs reach an entry is defined as the raster order of their
       taps (input row, then slice column), whatever the ranking does, so an
       independent model matches without copying the scheduler. Only the
       weight sum can overflow, because a colour sum stays within
       1023 x 4095 / 4 < 2^20, so the update loop adds one 12-bit carry to
       the write select and not four overflow results. Clamping each sum on
       its own is not taken, because it shifts the hue of highlights (R7).
     - Bench run saturation, with an entry at 4,000 followed by taps of
       weight 60 and 80 from one input row, against the model.
   * - R15
     - The ``tap_ready`` budget leaves out the clock insertion delay. With
       610 ps outside and 28 ps of uncertainty, a flop at the end of a 300 ps
       tree leaves no time for the path to the pin.
     - serious
     - Not built yet, because the clock tree is a later step. The port
       budgets count from the mean clock arrival at the registers, so the
       insertion delay is balanced by the chip's tree, and the integration
       notes ask for that. The port registers stay on the balanced tree
       within 5% of the period of the mean. The plan derives what is left
       for the ``tap_ready`` path (941 - 610 - 28 = 303 ps, less that 5%,
       clock to output, reset gate and output buffer, which leaves 144 ps
       for the wire). An early clock branch for these flops would help only
       budgets counted at the clock pin, so it is not used.
     - Sign-off timing after the clock tree, port budgets and clock skew at
       the port registers (planned).
   * - R16
     - Ring words sent just after a ring reset are accepted and lost, because
       the ring ports had no ready signal.
     - serious
     - The ring ports have ready signals. ``ring_in_ready`` comes from a flop
       and is low while the node is in reset, ``ring_out_ready`` comes from
       the downstream node, and a sender holds its word until ready is high.
     - Bench run ring_reset, with a word offered in the first ring cycle
       after the reset ends.
   * - R17
     - The ECO runs only on the top's own timing. A path between the top and
       a tile that reaches the ECO at +5 ps, when flat timing reads the
       boundary 8.7 ps worse than the levels alone, misses flat by 3.7 ps
       and nothing repairs it.
     - serious
     - No flow change. Flat timing across both routed levels is one of the
       own checks of ``make signoff``, which fails on any miss, so such a
       path stops the sign-off. The 8.7 ps of the case came from the old
       spine, whose scan path ran the whole spine to an east pin.
     - ``make flat-timing`` in the release rebuild: func setup +31.1 ps at
       SS, hold +6.9 ps at FF.
   * - R18
     - The busiest section of the spine is over pair 1, not at the east
       block. There 669 long wires cross, 46% of the 1,456 tracks, which asks
       for 36.7 um of spine, not 33.8 um.
     - minor
     - The count in the plan is taken over pair 1. The 40 um spine covers it.
     - Global route of the release rebuild (one edge over, 1.5% of the die
       above 100%, at the tile pins of pair 6).
   * - R19
     - The ring chain's pins are on the east edge and its flops at the west
       end, so its scan input and output each run about 585 um of spine.
     - minor
     - Not changed in this layout, because shift runs at 10 ns and the
       ring chain's ports meet their budgets. Putting chain 122 on the west
       edge goes with the next change of the top's pins.
     - Sign-off of the top in shift mode; scan shift simulation of chain
       122.
   * - R20
     - The func budget of a tile chain's scan port is given twice: 100 ps
       outside the top and 470 ps in the top for the tile's pins, 100 ps
       more than the period leaves.
     - minor
     - The plan states the top's real share in func, 370 ps, which the
       farthest west tile takes about 220 ps of.
     - Flat timing in func, which times these paths across both levels.
   * - R21
     - The drain register strip lies west of pair 7 and most of pair 6, so
       576 drain wires, not 288, reach the strip through the east block.
     - minor
     - Not changed in this layout. The strip is filled to 30% for that, and
       the east block routes with no marker. The plan now says that pairs 6
       and 7 drain back west to it.
     - Detailed route of the release rebuild, 0 markers; routed setup +28.7
       ps before the ECO.
   * - R22
     - Hold on the 1,146 scan links between clock gates is seen only at
       sign-off, because the layout flow's timer passes no clock through a
       gate whose test enable is 1. A link in a 60 um bin could miss hold at
       SS by 21 ps.
     - minor
     - The layout flow's constraints leave ``scan_en`` free, so the gates
       pass the clock and the hold repair covers the scan input pins. The
       plan says so.
     - Sign-off of the top in shift mode at both corners.
   * - R23
     - Figures of the plan disagree: the measured figures table kept the old
       spine's placed top, SLVT share, clock insertion and flat timing.
     - minor
     - The table is brought to the release rebuild.
     - The plan's figures table.

Speed grade of 1.15 GHz
-----------------------

The section *Speed grade of 1.15 GHz* of the implementation plan and the
grade's locked limits were read before the grade's build, in the same way as
above. Each row is a failing case that the reading showed, with its fix. The
runs that cover the rows will be recorded in the grade's run record, so all
of them are planned.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 37 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The tap stream budget scaled with the period. Limits that kept the
       part's share of the period gave the constraints 564 ps of outside
       delay at 869 ps. The 610 ps is the fetcher's SRAM read and the wire
       across the ISP, which a faster clock does not shorten, so the block
       has 231 ps inside and not 277 ps, and sign-off would have hidden
       46 ps. The pixel port's budget was scaled to about 347 ps with no
       more basis.
     - serious
     - Both budgets stay 610 ps and 375 ps each way in the grade's limits.
     - The grade's top sign-off, timing of the tap and pixel ports
       (planned).
   * - G2
     - The floorplan check counted taps and fill in the SLVT share. It
       divided the SLVT instances, taps and fill among them, by every
       component, 62,115 in the routed tile, of which 28,693 are logic cells
       and 33,422 taps, fill and decap. A grade tile with 40% of its logic
       cells in SLVT would read 22.4% and pass.
     - serious
     - The share is counted among the logic cells, with taps, fill and decap
       left out.
     - ``make check-floorplan-slvt-fault``, which must see the floorplan
       check fail on its SLVT line alone on a copy of the routed tile with
       35% of its logic cells in SLVT, and the grade's floorplan check
       (planned).
   * - G3
     - The outline has almost no room for sizing. The tile's die is at 99%
       of its 8,400 um2 limit, and its routed cells and taps fill 58.2% of
       the rows, about 64 um2 (1.4%) below the floorplan check's ceiling of
       59%. The release's repair from placement to routing took 284 um2.
       The reading gave 106 um2, because it took the cell area without the
       41 um2 of taps, which the check counts.
     - serious
     - No change to the limits, because the grade keeps the outline of its
       slot. Swaps to SLVT, which keep the footprint, come first and sizing
       second, and a grade that cannot close within the outline is reported
       with its cause.
     - The grade's floorplan check of the routed tile and the die area in
       the grade's sign-off of both levels (planned).
   * - G4
     - The update loop's cells were summed as 495 ps, but the plan's own
       table gives 496 ps, 521 ps with the derate, and 320 ps for wire and
       skew at 869 ps.
     - minor
     - Corrected in the plan, at 941 ps as well (392 ps for wire).
     - The grade's tile sign-off timing (planned).
   * - G5
     - The ring ready signals had no bound in the locked limits.
       ``ring_in_ready`` is an output and ``ring_out_ready`` an input, and
       the part's configurations bound them, but the limits did not.
     - minor
     - The grade's limits give both ring interfaces 2.5 ns each way.
     - The grade's top sign-off timing of the ring ports (planned).

The same reading found these parts of the grade's plan sound:

- the rounding, and the shortfalls of 34 ps in the tile and 48 ps at the top
- the broadcast hop, about 465 of 841 ps
- the credit return
- the drain bus, about 315 ps of wire
- the configuration wires
- scan in func and in shift
- the window of the port registers, 43 ps at 5% of the period
- IR drop scaled by frequency, about 0.28% in the tile and 0.76% at the top
- the SLVT share by logic count, which reaches about 20% in the tile if
  every cell under 72 ps of slack moves to SLVT
- hold at FF

Second reading
~~~~~~~~~~~~~~

A second, independent reading, given only the requirements and the grade's
plan, reports here only the faults that it shows with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 37 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The plan showed the release's SLVT count (every SLVT instance, taps
       and fill among them, over every component) and never said that the
       check now counts otherwise. Under that count the tile would first
       read 28% at 52% of its logic cells and the top at 67%, so a real
       violation would pass the only check of the limit. The plan also gave
       the placed top as 11.9% in one place and 13.3% in another, both from
       the old count.
     - serious
     - The plan says that the floorplan check counts SLVT logic cells among
       logic cells, as the sign-off's placed cell count does, with taps,
       fill, decap and the hardened tiles left out, and fails above 28%. It
       gives the new readings, routed 2,319 of 28,693 (8.1%) in the tile
       and 5,844 of 37,589 (15.5%) at the top, placed 3,171 of 26,189
       (12.1%) and 4,453 of 31,521 (14.1%), and one placed figure for each
       level. The check prints both counts of each level.
     - ``make check-floorplan-slvt-fault``, which fails a copy of the routed
       tile at 35.0% of its logic cells on its SLVT line alone (the old
       count read 20.1% and passed). ``make check-floorplan-tile`` and
       ``make check-floorplan-top`` on the release layouts, and the grade's
       floorplan checks (planned).
   * - P2
     - The update loop's table takes 1.5 fF on every net and 20 fF on the
       carry, but the select bit drives 72 bits (about 36 fF), the carry 74
       pins (29 fF) and a result bit the write select of 20 entries
       (7.6 fF). With a BUFx6f after the select flop these cost about 51, 7
       and 30 ps more, 92 ps with the derate, which leaves about 228 ps for
       wire and skew at 869 ps, not 320 ps (about 300 ps at 941 ps).
     - minor
     - The recomputation agrees with the kit's tables. The plan names the
       table's loads and its limits, gives 228 ps beside the table's 320 ps
       and plans the grade with 228 ps. No figure is measured for it, and
       the grade's tile timing is the measure.
     - The grade's tile sign-off timing, with the loop's routed slack in the
       grade's run record (planned).
   * - P3
     - The ``tap_ready`` path took 48 ps for the SDFHx1's clock to output,
       where the plan uses 61 ps for the same cell elsewhere, and summed
       48 + 25 + 33 as 107. With 61 ps the path is
       (61 + 25 + 33) x 1.05 = 125 ps, which leaves 231 - 43 - 125 = 63 ps
       for the wire at 869 ps (about 90 um) and 131 ps at 941 ps, not 76 and
       144 ps.
     - minor
     - Corrected in the plan at both periods and in the figures table. The
       flop must sit within about 90 um of the pin in the grade.
     - The grade's top sign-off, timing of ``tap_ready`` (planned).
   * - P4
     - The plan says that the top's share of the half split is rounded up,
       but it is 470 ps of 941 ps and 435 ps of 869 ps. The top's scan share
       was taken with the tile's share at 941 ps (370 ps) and with the top's
       at 869 ps (334 ps), where the same formula gives 335 ps.
     - minor
     - The plan says that each share is half the period within half a
       picosecond, 470 and 435 ps as the constraints set them, and takes the
       top's scan share as the period less 100 ps and the tile's share
       (941 - 100 - 471 = 370 ps, 869 - 100 - 434 = 335 ps). The reading's
       fix of giving the top 471 ps at 941 ps is not taken, because it would
       change the part's constraints, which must rebuild byte for byte, for
       half a picosecond.
     - The grade's constraints (435 ps) and flat timing of the tile chains
       in func (planned).
   * - P5
     - The grade's section said that the reload loop stays 12 cycles long
       beside 1,663 cycles per 1,000 pixels, which is 266 cycles a block, but
       the bench's fit of the loop gives one cycle more.
     - minor
     - The extra register is the credit's west register. *Reload loop* lists
       the RTL's three credit registers and the scheduler's load cycle, 14
       cycles, and the grade keeps them and 1,663 cycles per 1,000 pixels,
       because the RTL does not change.
     - Bench run ``workload`` (1,663 cycles per 1,000 pixels), the bench's
       fit of the loop (13 cycles from the credit pulse), and the model's
       throughput test (266 cycles a block at ``ROWS = 10``).
   * - P6
     - The top's 540 ps were set against the 465 ps of the broadcast hop from
       the west register to pair 7, which stays inside the top, has the
       whole 841 ps and crosses no tile pin, so the 75 ps left meant
       nothing. The drain bus takes about 352 ps of the 540 ps and an
       unregistered drain request to pair 0 about 395 ps.
     - minor
     - The plan drops the 75 ps and lists the hops through the tile pins
       with release 1.0's register positions: the drain bus 352 ps (about
       190 ps left), the spine and request registers to the pins about
       167 ps, the credit about 234 ps and the reset about 200 ps. The drain
       request is registered at each pair, not driven from the east half,
       but its pair registers have no guide, so the plan keeps 395 ps
       (145 ps left) as the bound for pair 0's register left in the east
       half.
     - The grade's top sign-off timing through the tile pins, with the
       routed figures in the grade's run record (planned).
   * - P7
     - The plan gave the spine rows as 562 x 39.96 um. The east block's guide
       ends 4 um short of the rows at 590.9 um, so the rows are about
       593.8 um long, which the reading took to give 23,730 um2 of rows and
       about 3,730 um2 of room at 40%.
     - minor
     - The row length holds, but 23,730 um2 does not. The spine's 140 rows
       run the core's width from x = 1.08 to 594.92 um and stop 1.08 um
       short of the tiles on either side, so they cover 593.84 x 37.8 um,
       22,447 um2, as the floorplan check and the top's placement report
       give. The plan gives that breakdown and sizes the spine from it
       (31.9 um of rows, a spine of 34.0 um). The total, the 23.4% and 26%
       and the 3,200 um2 of room rest on 22,447 um2 and stand.
     - The floorplan check of the placed and routed top (22,447 um2 of
       rows) and the grade's placement report of the top.

The second reading found these parts of the grade's plan sound: the tile and
top pins, the spine broadcast and credit return, the drain bus, the
configuration and scan budgets, ``tile_column``, the tap stream, pixel and
ring ports, the clock crossings, the corners, the SLVT arithmetic, IR drop,
the outline, the release shortfalls and the throughput in cycles.

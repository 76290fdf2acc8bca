Spine of the top
================

The clean rebuild on commit 2985b8a signed off the top at +1.1 ps of setup,
but only through its ECO. Before the ECO the routed top stood at -96.6 ps
at 112 ends, -19.5 ps of hold and 309 pins over the slew limit, and global
route asked for up to 142% of the tracks near (468.5, 161.9) um, where the
drain buses met the normalizer's guide, a strip 28 um high and 200 um long
filled to half. The ECO rebuffered and rerouted 14,520 nets for 44 minutes.
Flat timing also missed setup by 8.7 ps at ``scan_out[4]``, whose chain in
u_tile_0 ran the whole spine to its pin on the east edge.

Causes
------

The global route's reports and its guides were read on the rebuilt top. The
first route overflowed 69 gcell edges along the middle of the spine, mostly
with clock nets and broadcast wires. After the repair at global route, the
overflow moved to the tile pins of pairs 5 and 6, where the drain data and
broadcast nets dropped into the normalizer's strip. At (411, 158) um the
normalizer's own nets held 45% of the guides, the scan wires of the west
tiles 18% and the drain data 13%. The spine had 1,023 horizontal tracks on M4
and M6, and 736 long wires crossed its busiest section.

The top had 11,900 hold buffers, 5,915 after the clock tree and 5,981 at
global route. Each was traced from its driver to its loads on the rebuilt
databases:

=========================================  ==========  ==============
Path class                                 After tree  At global route
=========================================  ==========  ==============
spine register to tile input               0           0
tile output to spine register              0           16
spine to spine                             821         2,194
input port to register                     926         1,092
register to output port                    26          26
scan link, register to register            3,925       7,371
scan port to or from a register            107         256
trees that reach several classes           115         945
total                                      5,920       11,900
=========================================  ==========  ==============

The tile pins asked for none, and the spine's clock arrived within 2 to 21
ps of the tiles' own registers at FF, so the tree was not the cause. Of the
2,355 scan links under the hold margin after the tree, 2,337 joined flops on
two different gated branches of the tree, a median 1.5 um apart, because
the chains were stitched by location alone. The second batch followed the
setup repair at global route, which started at -199.9 ps.

Trials
------

Every trial starts from the same synthesized top (26,087 cells) and the
tile views of the rebuild, runs to detailed route and is timed by the flow
on its own extraction (slack in ps, setup at SS, hold at FF). Overflow is
the first global route's, the hot spot that of its congestion report.

=====  ===================================================  ============  ======  =====  ====  =======  ========
Trial  Change                                               Global route  Setup   Hold   Slew  Hold     DRC
                                                            (edges, top)  routed  rout.  pins  buffers  markers
=====  ===================================================  ============  ======  =====  ====  =======  ========
.      rebuild of 2985b8a, spine of 28 um                   69, 132%      -96.6   -19.5  309   11,900   0
A      spine of 40 um, die 596 x 300 um, east block at      8, 114%       -6.8    -1.5   49    5,753    0
       60%, drain register at its west edge, west tiles'
       scan pins on the west edge
B      A, and the 5,278 nets longer than 60 um kept on      1, 114%       .       .      .     .        244,127
       M6 and M7
C      A, and the chains stitched by clock gate             1, 117%       +24.3   -1.8   38    4,181    0
D      A, and the east block at 50%                         1, 117%       +28.8   -6.0   .     6,853    0
E1     C, slew repair at global route, and the 5,198        1, 114%       .       .      .     .        129,696
       nets longer than 60 um kept on M4 to M7
E2     C, and slew and capacitance repair with a 10%        1, 117%       +14.5   +4.2   32    4,176    0
       margin at global route
E3     E2 again, from the same inputs                       1, 117%       +14.5   +4.2   32    4,176    0
F      E2, and the drain register strip at 30%              4, 116%       +6.4    +1.4   30    4,322    0
G      F, and the east block and placement density at 50%   2, 115%       -29.6   +1.3   0     4,335    0
H      F, and the router's noise buffering of nets into     4, 116%       +5.3    +4.6   1     4,274    0
       or over the tiles turned off
I      H, setup margin of 20 ps in the repairs before       3, 114%       +22.6   +4.3   0     4,107    0
       routing, ECO margin of 15 ps
J      I with a setup margin of 30 ps                       12, 115%      +35.7   +0.4   0     4,039    0
K      I again at eight threads in place of six             3, 114%       +22.6   +4.3   0     4,107    0
L      I, and the top's scan outputs buffered before the    1, 113%       +28.7   +6.9   0     4,112    0
       tree, the ECO repairing slews within 10% of the
       limit
M      L, and two more rows left empty along each tile      8, 115%       +7.5    +5.0   0     3,260    0
       edge of the spine
=====  ===================================================  ============  ======  =====  ====  =======  ========

The wider spine took the long wires from 72% to 42% of the horizontal
tracks and the first global route from 69 overflowing edges to 8 (trial A).
Routed setup before the ECO came within 7 ps of the period, and the scan
chains of the west tiles now end on the west edge.

Keeping long nets on the upper layers (trials B and E1) looked well at
global route but left the detailed router with 244,127 and 129,696 markers,
nearly all shorts and cut spacing on M6 next to the tile pins and the power
straps, where the nets had to drop to the tiles' M3 and M5 pins. Both were
stopped, and the router chooses the layers again.

Stitching each chain by clock gate within 60 um bins (trial C) left 1,150
links between gates on the top's eleven chains and cut the hold buffers from
5,753 to 4,181, at twice the scan wire (33,731 um against 17,074). A larger
east block (trial D) moved the hot spot elsewhere and added hold buffers, so
it was dropped.

The repair of slew and capacitance at global route (trial E2) buffered 7,852
nets, 7,386 of them because the router asks sharper edges on nets into or
over the tiles. That work was done by the ECO before, after routing. With it
done before detailed route, the routed top starts the ECO at +14.5 ps with 32
pins over the slew limit, and the ECO adds 84 buffers and 380 hold buffers
where trial C's added 1,915 and 509.

The repair at global route still buffered over 8,000 nets (trial F), nearly
all for the router's noise rule. Sign-off times no coupling, and no limit
asks for those buffers, so a hook in ``tools/`` turns the rule off at the
top's global route (trial H). The same repair then inserted 62 buffers, and
the top's own logic fell from 44,254 to 40,440 cells. A lower placement
density (trial G) lost 36 ps of routed setup and was dropped.

Without the noise buffers the routed top came to its ECO at +5.3 ps, and
the ECO resized 739 cells to reach its 30 ps margin, which took 8,529 nets
off their wires (trial H). The margin belongs before routing: with 20 ps
asked of the repairs after the tree and at global route (trial I), the
routed top reached the ECO at +22.6 ps with no pin over the slew limit, and
the ECO found nothing to repair. Its own margin drops to 15 ps, because
sign-off read setup 6 ps below the ECO's extraction in trial E2. A margin of
30 ps (trial J) left hold at +0.4 ps and was not taken.

A partial sign-off of trial I passed setup (+23.3 ps) and hold (+4.1 ps) but
failed two electrical items. Four ``scan_out`` ports of the top's own chains
met their last flop with no buffer, which earlier ECOs had supplied by
chance, and one pin read 0.3204 ns against the 0.32 ns limit, where the
ECO's extraction read 0.3175. Trial L buffers the top's outputs before the
tree, as the tile already did, and lets the ECO run when any slew comes
within 10% of its limit. Its partial sign-off passed both:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 256 s
   PASS  slack        42 of 42 items passed, 257 s
   figures: period_ns=0.941 setup_slack_ns=0.024488 hold_slack_ns=0.00548

Cells of the top's own logic by stage
-------------------------------------

Counted on each stage's database (tiles, taps and fillers aside), before on
the rebuild of 2985b8a and after on trial L, which the rebuild of fc3ceb5
repeats:

=================================================  ========  ========
Stage                                              Before    After
=================================================  ========  ========
synthesis                                          26,087    26,087
floorplan and scan flops (tie cells)               26,169    26,169
global placement with timing buffers, stitching    31,633    30,801
scan enable tree and placement repair              32,865    31,521
clock tree, with its hold and setup repair         39,234    33,498
global route with its repair                       51,297    37,589
ECO on the routed top                              52,825    37,589
=================================================  ========  ========

=================================================  ========  ========
Kind, after the ECO                                Before    After
=================================================  ========  ========
flops, clock gates, logic, inverters, ties         26,240    28,819
port buffers                                       167       264
scan enable tree                                   492       500
clock tree buffers and inverters                   794       453
setup buffers                                      9,736     2,684
slew, capacitance and length buffers               3,165     758
hold buffers and delay cells                       12,231    4,111
total                                              52,825    37,589
area of the cells (um2)                            7,571     5,760
=================================================  ========  ========

The hold buffers fell to a third, because the scan links now stay within a
gated branch and the spine to spine paths lost the setup buffering that the
crowded routes asked for. The setup buffers fell to less than a third for
the same reason, and the slew buffers to a quarter once the router's noise
rule was off. The clock tree halved, because the guides no longer stretch
the normalizer's registers over 200 um. The setup repair at global route added
2,527 inverters, which the first row counts.

Repeatability
-------------

Trials E2 and E3 ran the same inputs at five threads each, side by side,
and trials I and K the same inputs at six and at eight threads. Each pair
agrees in every figure above: the stitching, the global route, the routed
slack, the ECO and the final cell count. The thread count of the flow is
pinned by ``THREADS`` all the same.

Results and what is left open
-----------------------------

Trial L is the configuration of commit fc3ceb5, and the rebuild of that
commit from a clean checkout repeated it in every figure above at eight
threads (run record *Rebuild of the release*). Against the targets of this
work:

==============================================  ==============  ==================
Target                                          Rebuild before  Rebuild of fc3ceb5
==============================================  ==============  ==================
global route, gcell edges over the tracks       69              1
global route, hottest region                    132%            113%
routed setup before the ECO, at least -47 ps    -96.6 ps        +28.7 ps
routed hold before the ECO, at least -10 ps     -19.5 ps        +6.9 ps
pins over the slew limit before the ECO, < 50   309             0
nets that the ECO touches, < 1,000              14,520          0
flat timing, func setup at SS                   -8.7 ps         +31.1 ps
flat timing, hold at FF                         +3.0 ps         +6.9 ps
cells of the top's own logic                    52,825          37,589
hold buffers                                    11,900          4,112
==============================================  ==============  ==================

The ECO stage now finds nothing to repair: no failing end, and 13.9% of
slew headroom at the worst pin.

One target is not met. Global route still overflows one gcell edge, and
1.5% of the die asks for more than 100% of its tracks, up to 113% at
(488, 167) um, at the north tile pins of pair 6. Detailed routing closes
there with no marker. The hot spot sits at the tile pin edges in every
trial, and leaving two more rows empty along the tile edges of the spine
(trial M) moved it to the same pair's other pins and raised the share to
2.0%, so the crowding comes from the 373 tile pins on each 65 um tile edge
rather than from the spine's cells beside them. Spreading the tile's pins
over more of its edge is the next step, and it changes the tile.

Hold buffers on the tile's scan paths
=====================================

The tile signed off at commit 4bba876 carried 2,208 hold buffers (1,663
inserted after the clock tree, 305 at global route and 240 in the routed
ECO), and its routed cells filled 60.6% of the core against the 58% ceiling
of ``scripts/check_floorplan.tcl``. Most of them sat between a scan flop's
QN and the next flop's SI.

Cause
-----

The tile's clock tree was rebuilt in a side folder from the placed
database, and the shift-mode hold paths at FF were read before any repair
(``constraints/tile_shift.sdc``, clocks propagated, placement parasitics).
Of the 1,115 paths under the repair's 6 ps margin, 944 ended at a scan
input. Every one of them came from a flop on another leaf of the tree, and
919 from another branch, that is another frame slot's clock gate or
another buffer above the leaves::

    paths under 6 ps    944 into SI: 919 across branches, 17 on sibling leaves, 0 on one leaf
    one leaf            least slack 6.8 ps, most between 12 and 16 ps
    across branches     from -14 ps up, spread evenly

Neighbours on one leaf share the whole clock path but the leaf's own net,
so they keep about 14 ps over the 8 ps hold uncertainty. Neighbours on two
branches see the skew between the branches and the 5% derate on each
branch's own path, and that eats the short QN to SI step. The chains had
been stitched at global placement, before the tree existed, so their order
followed the rows alone.

A least-squares fit over the 4,385 scan paths of that tree gives the hold
slack of a step from flop A to flop B at FF as

  base + 1.15 x (early clock arrival at A - early clock arrival at B) + 0.5 ps/um x distance

with a base of 15.8 ps on one leaf, 12.3 ps on sibling leaves and 5.6 ps
across branches, and an error of 3.4 ps rms.

Fix
---

``flow/scan/reorder.tcl`` lays each chain again in the clock-tree stage,
before the repair. Each clock keeps its four chains, their ports and their
equal shares of the flops, dealt west to east. A chain starts at the flop
nearest the south edge and goes on to the nearest flop whose step the fit
puts at 9 ps or more (the margin and the fit's error). A step below that
counts as 20 um of extra wire, about what its buffers would cost. Grouping
the flops by leaf or by branch first was tried on the way, and cost more
wire for a similar count of short steps:

============================  ===========  ===================  ======================
Order                         scan inputs  flop-to-flop wire    global route
                              under 6 ps
============================  ===========  ===================  ======================
by rows (before)              944          6.9 mm               clean
leaf by leaf                  29           17.1 mm              one M4 edge one track over
branch by branch              72           15.2 mm              not routed
nearest step that keeps       41           12.0 mm              one M4 edge one track over
hold (kept)                                                     at 20%, clean at 15%
============================  ===========  ===================  ======================

The middle band, where the switch network drives the channel wires, is
short of horizontal M4 tracks, so ``flow/tile/route.tcl`` now keeps 15% of
M4 for the detailed router in place of a fifth. Detailed routing left no
violation.

After the fix, the func-mode hold paths under 6 ps at the tree are 212:
177 from input ports (128 of them ``frame_data``), 33 into scan inputs and
2 into data inputs. The input ports' hold budget starts at the mean clock
arrival (``-min 0``), and their registers need 10 to 30 ps behind a 10 ps
port buffer, so most of the remaining buffers stand there.

Utilisation
-----------

The remaining points over 58% were attacked in side builds, each judged at
global route (area there in um2, out of 6,039.9 um2 of core):

=================================================  ==========================  ===========
Change                                             hold buffers, tree + GR     area at GR
=================================================  ==========================  ===========
chains after the tree (kept)                       591 + 288                   3,545
no setup margin anywhere                           952 + 220                   3,574
no setup margin at global route only               591 + 291                   3,552
delay cells (HB1xp67 to HB4xp67) freed for hold    654 + 379                   3,555
power recovery after the hold repair (kept)        591 + 217                   3,521
recovery on the routed tile, as the ECO            97 more                     3,512 routed,
                                                                               setup -1.1 ps
=================================================  ==========================  ===========

The setup margin of 5 ps does not drive the upsizing. With or without it
the floorplan's repair meets -77 ps on the link outputs under wire-load
models and changes the same 680 cells (603 of them to SLVT, 78 upsized), and
global route's repair still finds failing ends on its pessimistic wires
without it. What the repairs size up beyond need is given back instead by a
power recovery after the hold repair (724 cells: 255 downsized, 241 to
LVT), which keeps the repair's margins. The recovery on the routed tile
reached 58.1%, but its rerouted nets then missed setup by 1.1 ps, so it was
not kept.

Result
------

========================================  ==============  ==============
Figure                                    before          after
========================================  ==============  ==============
hold buffers (tree, global route, ECO)    1,663/305/240   591/217/159
routed utilisation                        60.6%           58.5%
SLVT share of cells                       (not read)      4.6%
flow setup / hold at final (ps)           +80.5 / +6.0    +37.7 / +6.1
========================================  ==============  ==============

Sign-off figures of the new tile are in ``runs/signoff-runs.rst``. The
routed utilisation stays 0.5 points over the check's ceiling, and
``signoff/pending`` keeps the row with this figure and cause.

Further attempts
----------------

The hold buffers of the routed tile of the release were read by the
register pin that each chain of buffers feeds. Scan inputs took about 430
chains (257 in the shadow plane and 168 in the live plane), the frame input
registers 134 and the link input registers 32. Most of the scan chains'
buffers went in at global route, not after the tree: a step laid at 9 ps
by the tree's estimate lost 5 to 6 ps when the clock nets took global
route's wires. Each change below was built from the same placement in a
side folder and routed (area of cells in um2, out of 6,039.9 um2 of core):

=================================================  ===============  ===========  ===========
Change                                             hold buffers,    area at GR   area routed
                                                   tree + GR
=================================================  ===============  ===========  ===========
release layout (before)                            591 + 217        3,521        3,533
port registers moved to leaves one or two          421 + 325        3,521        (not routed)
buffers higher in the tree
step bases fitted on each tree                     528 + 291        3,526        3,526
fitted bases and 12 ps a step                      463 + 236        3,516        (not routed)
fitted bases and 15 ps a step (kept)               515 + 77         3,514        3,514
setup margin of -20 or -40 ps in the tree's        522 + 208        3,526        (not routed)
repair
power recovery after global route                  515 + 77         3,514        3,523
M5 straps 4.5 um apart, skew bound 30 ps (kept,    440 + 233        3,505        3,505
for the hot spots; ``runs/hot-spots.rst``)
=================================================  ===============  ===========  ===========

Moving the frame and link input registers to earlier leaves (a script that
hung a copy of each leaf buffer one or two buffers higher) cut their hold
buffers, but the frame bit lines then launched earlier into the shadow
plane, and 49 of those paths fell under the margin in their place. The
step model's bases, fitted once on an earlier tree, read 5.6 ps across
branches where the tree of a denser M5 grid gave 2.1 ps, so the chains
foretold 15 short steps and had 152. ``flow/scan/reorder.tcl`` now fits
the bases on the old order's steps of the tree it works on, and asks
15 ps of a step. Setup repair with a negative margin after the tree only
moved the upsizing to global route, and a power recovery after global
route gave back nothing once its repairs were legalised.

That tile held 673 hold buffers (60.2 um2, against 967 and 78.1 um2) and
3,505 um2 of cells, 58.03% of the core, still 0.03 points over the check's
ceiling.

Area given back on the routed tile
----------------------------------

The repairs before routing size cells on wires that are more pessimistic
than extraction: on that tile the flow's final setup read +39.4 ps and
sign-off +51.3 ps. ``flow/tile/eco.tcl`` now gives back size and threshold
on the routed tile, on its extracted wires, wherever setup keeps
``ECO_RECOVER_SETUP`` in hand and hold keeps the repair's 6 ps, and routes
the touched nets again. Release 1.0 had tried this with no setup in hand
and missed setup by 1.1 ps once the nets were routed again. Routed in side
folders:

======================  ==============  =============  ==========  =============
Setup kept by the       cells resized   flow setup /   cells       utilisation
recovery                (down, to LVT)  hold after     (um2)
======================  ==============  =============  ==========  =============
none (before)           0               +39.4 / +7.1   3,505       58.03%
20 ps                   612, 369        +14.0 / +6.7   3,483       57.67%
35 ps (kept)            583, 330        +20.0 / +6.5   3,484       57.68%
======================  ==============  =============  ==========  =============

The 2,063 nets routed again took about 15 ps of the setup that the
recovery kept, so 35 ps leaves about 20 ps on the flow's extraction for
nearly the same area. At sign-off the tile of release 1.1 keeps +36.9 ps of
setup and +5.4 ps of hold, draws 7.96 mW on the virus (8.30 mW before the
recovery), and passes the floorplan check at 57.68%
(``runs/signoff-runs.rst``).

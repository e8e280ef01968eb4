Release history
===============

Each release is named by its commit. The figures of each come from the
run records in this folder and from ``runs/runs.csv``. The RTL of both
levels has been frozen since commit 75532c8, and the sources of release 1.3
are those of every later release, with ECO 1 applied as patches from
``eco/``.

Toward release 1.6 (not released)
---------------------------------

The main branch builds the 983.04 MHz grade again with spare cells at both
levels (39 clusters at the top, 8 in the tile), takes the grade's tile back
under the release's 58% ceiling, and makes ECO 2 (``STATUS[2]`` reads
``FIRST_DROP[31]``) a metal-only change wired from the top's spare cells
(``fabric-983-eco2``). Release 1.4 is unchanged. Release 1.5's grade
layouts, which have no spares, stay buildable from commit b9ee4ee, and
their figures stay below. In the clean-clone ``make signoff`` at commit
61194ac (``runs/signoff-runs.rst``) both grade tops failed sign-off's slew
limit on the tiles' ``test_mode`` pins, so release 1.6 is not reached.

Release 1.5 (commit b9ee4ee)
----------------------------

Release 1.5 adds the 983.04 MHz speed grade (``tile-983``, ``fabric-983``)
beside release 1.4, whose sources, flow and figures are unchanged, and
closes the findings of release 1.4's review. On a clean clone of commit
dc1487c with an empty ``build/``, ``make signoff`` took 88 minutes and
``make release`` 73 minutes, and every configuration passed both
(``runs/signoff-runs.rst``).

Release 1.4 (commit 2184ffa)
----------------------------

Release 1.4 is release 1.3 with ECO 1, the ``FIRST_DROP`` register at
0x1C, applied as patches from ``eco/`` and as a scripted stage on the
released top's routed database (``runs/eco1.rst``). The top handed off is
the ECO's. In the project's folder at commit 4eb7d60 with an empty
``build/``, ``make signoff`` took 2,938 s and ``make release`` 2,651 s::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fabric: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS fabric-eco1: 31 passed; not applicable: antenna, rebuilt, record

The release bars passed for all three, and every own check on both tops.

Release 1.3 (commit 44b8627)
----------------------------

Release 1.3 differs from release 1.2 only in the bench. Its sweep steps
every code of each crossbar select field, which catches the tile's last
mutant survivor (``runs/signoff-runs.rst``). The RTL, the flow and the
layouts are unchanged.

On a replaced machine, in the project's folder laid anew at commit ab97cdd
(the sources, flow and sign-off configuration of ca0554a, which the release
commit keeps unchanged) with an empty ``build/``, ``make signoff`` rebuilt
both levels from synthesis to GDS and ran the whole sign-off of each level
and the project's own checks in 31 minutes, and ``make release`` ran the
release bars in 25 minutes::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fabric: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS tile (--release): 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fabric (--release): 31 passed; not applicable: frozen, antenna, rebuilt
    own: pass  scan-shift-tile, scan-shift-fabric, four-state, flat-timing, check-targets, ir-maps, ir-budget, hot-spots

The figures equal those of release 1.2 to the last digit, apart from the
bench's simulation time and the tile's mutant draw, now 30 of 30. CI on a
clean clone of ab97cdd with an empty ``HOME``: 23 steps passed in 441 s.

Release 1.2 (commit 6ee8c61)
----------------------------

Release 1.2 adds a routed ECO stage of the top, which gives LVT back to
every SLVT cell whose paths keep 35 ps of setup, the margin of the tile's
own ECO. The top's SLVT share fell from 24.0% to 3.8%, its leakage by
half, and its setup slack from +59.9 to +35.2 ps. The tile and the RTL
are unchanged.

From a clean checkout of commit 09035ae, whose sources, flow and sign-off
configuration the release commit keeps unchanged, ``make signoff`` rebuilt
both levels to GDS and ran the whole sign-off of each level and the own
checks in 60 minutes, and ``make release`` ran the release bars in 47
minutes::

    SIGNOFF PASS tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fabric: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
    SIGNOFF PASS tile (--release): 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fabric (--release): 30 passed; not applicable: lock, frozen, antenna, rebuilt
    own: pass  scan-shift-tile, scan-shift-fabric, four-state, flat-timing, check-targets, ir-maps, ir-budget, hot-spots

The lock check reads not applicable in a clean checkout, because the
locked limits are kept outside the repository. In the project's folder,
where it passes, the whole sign-off of the top on the same layout passed
30 checks.

Release 1.1 (commit a1e0ca3)
----------------------------

Release 1.1 clears the two own checks that release 1.0 left open. The
tile's M5 straps stand 4.5 um apart, which took its drop from 0.570% to
0.272% and left no hot window, and the top's M8 and M9 straps are as wide
as the kit allows, which brought every tile's pins under the top's clock
threshold (``runs/hot-spots.rst``). The tile's routed utilisation fell from
58.5% to 57.68%, within the floorplan check's 58%, by chain steps fitted on
each clock tree and an area recovery in the routed ECO
(``runs/scan-hold.rst``).

From a clean checkout of the release commit, ``make signoff`` rebuilt both
levels to GDS and ran the whole sign-off of each level and the own checks
in 63 minutes, and ``make release`` ran the release bars in 57 minutes::

    SIGNOFF PASS tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fabric: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
    SIGNOFF PASS tile (--release): 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fabric (--release): 30 passed; not applicable: lock, frozen, antenna, rebuilt
    own: pass  scan-shift-tile, scan-shift-fabric, four-state, flat-timing, check-targets, ir-maps, ir-budget, hot-spots

The same layouts, first built in the project's folder from commit 708ac43,
passed the lock check as well. Commit 30ae6bb records the clean-checkout
run.

Release 1.0 (commit 7bcbea5)
----------------------------

Release 1.0 carries the layouts and runs of commit 362e32f, which differs
from it only in documents and run records. From a clean checkout of
362e32f with an empty ``build/``, ``make signoff`` gave::

    SIGNOFF PASS tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fabric: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
    own: pass  scan-shift-tile, scan-shift-fabric, four-state, flat-timing, ir-maps, ir-budget
    own: FAIL  check-targets, hot-spots

The design as a whole was not signed off, because two own checks failed
and stood in ``signoff/pending``: the routed tile filled 58.5% of its core
against the floorplan check's 58%, and the tile kept 42 grid windows above
half its drop limit while five tiles stood up to 0.8 mV above the top's
clock threshold. The release bars were not run.

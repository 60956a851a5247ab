t14: detailed routing cost and the incremental repair stage
===========================================================

Trial t14 worked on copies of run r12's databases, built from a clean clone of commit 0d9629d:
4_2_place.odb, 6_1_grt.odb, 6_2_route.odb and 6_2_route.spef. It did not run the flow from the
netlist, and no sign-off check was run on its results. Every session had its thread count
pinned (1 or 4, as stated) and ran under a memory bound beside run r12.

Where the first iteration's markers lie
---------------------------------------

Run r12's detailed routing stage took 99 minutes (5,949 s) on 14 threads, of which 24 minutes
went to the first iteration, and peaked at 39.1 GB. The first iteration (iteration 0) left 29,316
markers, and iteration 7 none::

    [INFO DRT-0199]   Number of violations = 29316.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5 ...
    EOL                  0   1120      0    309      0    273      0      2
    Metal Spacing       80    518      0   4101      0    290      0     53
    Recheck             11   4664      0   3290      0    892      0    128
    Short                0   1732     44    919     62    459     37    160
    eolKeepOut           0   7053      0    957      0   1448      0     24
    [INFO DRT-0267] cpu time = 04:55:47, elapsed time = 00:23:50, memory = 3153.59 (MB), peak = 38174.23 (MB)

Windows of 20 x 20 um were cut out of r12's globally routed database with runs/t14_window.tcl:
cells outside a window removed, nets cut at its edge, supply wires clipped, rows filled as the
flow does, global routing redone inside the window with the flow's layer adjustments, then
``detailed_route -droute_end_iter 0``. A window loses the traffic that crosses its edge, so its
counts are a little low. Each ran on 1 thread in about 4 minutes and peaked at 1.3 GB.

.. list-table::
   :header-rows: 1

   * - Window
     - Place (um)
     - Cells
     - Markers
     - On M2
     - On M3
     - Per um2
   * - s0, logic under the doubled M5 straps
     - 130 to 150, 40 to 60
     - 1,433
     - 529
     - 321
     - 172
     - 1.33
   * - c0, logic under single M5 straps
     - 60 to 80, 40 to 60
     - 1,697
     - 213
     - 136
     - 57
     - 0.53

Window s0 holds fewer cells than c0 and has 2.5 times its markers. Most of them are line-end
rules (``Lef58EolKeepOut``, ``Lef58SpacingEndOfLine``) and recheck markers on M2, where the
router reaches the M1 pins: 185 and 107 of s0's markers against 75 and 37 of c0's.

The M3 pads of the power grid
-----------------------------

flow/pdn.tcl connects the M2 rails to every M5 strap with a stack of vias, and each stack carries
an M3 pad 90 nm wide (a separate shape of the grid, with the vias' own enclosures inside it). The
pads are centred on the straps, and the straps are not on the M3 tracks: a VSS pad is centred
1 nm and a VDD pad 13 nm off a track, so a wire on the next track stands 17 nm or 5 nm from the
pad, against 18 nm::

    violation type: Metal Spacing
        srcs: net:_050959_ net:VSS
        bbox = (130.9150, 58.6060) - (130.9320, 58.6070) on Layer M3

Under the doubled straps a rail meets a strap of its net every 1.08 um, so these tracks are
lost twice as often as under single straps. Two changes to the grid were tried on the windows,
by editing the window's supply shapes before routing:

- shifted: every M5 strap moved, with its vias and pads, so that its centre lies on an M3 track
  (VSS by 1 nm, VDD by 13 nm). In the flow this is an M5 spacing of 0.096 um in place of
  0.072 um, with the offset 1 nm lower, which puts both nets' pads 216 nm (six tracks) apart
  and on tracks.
- thinned: the stacks from M2 to M5, with their pads, removed under the straps that the dense
  span adds, so that the rails there meet a stack every 2.16 um as elsewhere. The added straps
  and their vias to M6 stay.

.. list-table:: First iteration on r12's globally routed database, 1 thread
   :header-rows: 1

   * - Window and grid
     - Markers
     - On M2
     - On M3
     - M3 spacing to a supply pad
   * - s0 as built
     - 529
     - 321
     - 172
     - 68
   * - s0 shifted
     - 451
     - 331
     - 90
     - 9
   * - s0 thinned
     - 476
     - 331
     - 114
     - 33
   * - c0 as built
     - 213
     - 136
     - 57
     - 21
   * - c0 shifted
     - 172
     - 119
     - 34
     - 3

Pads on tracks clear almost every M3 spacing marker against the grid and about half of the M3
markers, and thinning clears a third of them. Neither lowers the M2 markers, which are the larger
part and set the difference between s0 and c0. The same windows cut from r12's placement (before
the clock tree, 4 threads) gave 472, 469 and 435 markers for s0 as built, shifted and thinned,
and 205 and 188 for c0.

Routed to the end, the shifted grid took longer, not shorter:

.. list-table:: Window s0 routed until clean
   :header-rows: 1

   * - Database and grid
     - Iterations
     - Router time
     - Peak
   * - r12 placement, as built (4 threads)
     - 5
     - 93 s
     - 1.6 GB
   * - r12 placement, shifted (4 threads)
     - 14
     - 193 s
     - 2.7 GB
   * - r12 global route, as built (1 thread)
     - 4
     - 642 s
     - 1.6 GB
   * - r12 global route, shifted (1 thread)
     - 6
     - 754 s
     - 2.4 GB

The grid is therefore not what makes the first iteration long. Its pads cost M3 tracks and
markers, and an M5 spacing of 0.096 um would give the tracks back, but that change was not made
to flow/pdn.tcl: it needs the grid, placement and every later stage rebuilt, and the windows do
not show a shorter route from it. The markers follow the pin density of the dense logic on M2.

Layer adjustments
-----------------

An earlier trial raised the global router's reserve on the low layers and lowered it on the high
ones (0.75, 0.55, 0.35, 0.15, 0.10 and 0.10 on M2 to M7, against the flow's 0.50, 0.30, 0.20,
0.20, 0.15 and 0.15). On run r11's windows it took 20 to 36% of the first iteration's markers out
of logic under single straps and none out of the doubled straps, and it was never routed in
detail on the whole die. It is not in the flow, and r12 used the flow's values. To try it on a
window, set ``WINDOW_ADJUSTMENTS`` for runs/t14_window.tcl.

The incremental repair stage
----------------------------

The detailed router keeps the wires of the nets that have them, but its first iteration builds
and checks every worker of the die, and its memory follows the area that it routes, not the
number of nets without wires. A repair on the whole routed die therefore costs a full first
iteration (r09's trial of the old stage reached 33 GB after 7 minutes). Trial t14 therefore
routed only around what the repair changed, with a version of the stage kept in
``t14_eco_trial.diff`` (against commit b2fc4d2):

- flow/eco.tcl reads the routed database with its extraction, repairs slew and capacitance
  misses, hold with at most 0.3% buffers, and setup on the worst paths by sizing and
  threshold-voltage swaps (10 passes of 20 moves). It legalizes the changed cells with every
  other cell locked, takes the wires off every net whose pins or cells changed, and routes those
  nets globally between ``global_route -start_incremental`` and ``-end_incremental``. The flow's
  present flow/eco.tcl is this repair step.
- the trial's flow/eco_route.tcl groups those nets into windows (each net's guides and cells with
  6 um of margin, merged while a window stays under 2,000 um2), and routes each window in a
  session of its own on a cut of the database with a 2.5 um ring. Nets that cross the window's
  edge are fixed special wires there, so they never change. The new wires, and those of other
  nets inside the window that the router moved, are copied back into the whole database.
- the trial's ``make eco`` then extracts the result and times it at SS and FF in flow/eco.tcl's
  own report, which fails when a net with two pins or more has no wire.

The windowed routing is not in the flow. The flow's routing step after repair routes the whole
die (runs/r12_closure.rst, "The ECO stage").

Run on r12
~~~~~~~~~~

The stage ran on copies of r12's 6_2_route.odb and 6_2_route.spef, on 4 threads, each session
under a bound of 9 GB (repair) or 11.5 GB (windows) of address space. The repair took 645 s and
peaked at 4.3 GB::

    eco: routed setup WNS -11.9 ps TNS -43.4 ps at SS, hold WNS -3.9 ps TNS -14.7 ps at FF
    eco: 11 endpoints within 5 ps of setup at SS, 26 within 5 ps of hold at FF
    eco: repaired on estimates setup WNS -3.5 ps TNS -3.5 ps at SS, hold WNS 5.3 ps TNS 0.0 ps at FF
    eco: 22 cells added, resized or moved, 45 of their nets to route (0 of them lost their wires here)
    eco: 67 wires that repair took off unchanged nets put back, 0 more nets to route, 45 nets to route
    eco: 45 nets without wires, 45 expected

Repair added 17 cells for hold and sized cells up for setup, 22 cells in all that changed place
or footprint. 24 more cells changed threshold voltage only, which keeps their wires.
repair_timing had taken the wires off 67 nets whose pins and cells it left as they were. The
first run of the stage routed those too and stopped at the window bound on one of them, a net
joining two SRAMs. Their wires are now copied back from the routed input.

.. list-table:: Timing in flow/eco.tcl's report, r12
   :header-rows: 1

   * - Database
     - Setup WNS, TNS at SS (ps)
     - Hold WNS, TNS at FF (ps)
   * - routed (6_2_route, extracted)
     - -11.9, -43.4
     - -3.9, -14.7
   * - repaired, changed nets on placement estimates
     - -3.5, -3.5
     - +5.3, 0.0
   * - rerouted (6_3_eco, extracted)
     - not measured
     - not measured

.. list-table:: Stage on r12, 4 threads
   :header-rows: 1

   * - Step
     - Time
     - Peak
     - Result
   * - repair and incremental global route
     - 645 s
     - 4.3 GB
     - 45 nets to route, 67 wires put back
   * - window routing
     - stopped
     - 4.8 GB (first window)
     - 6 windows, the first at 102 markers after 3 iterations
   * - first window alone, 2 iterations
     - 400 s
     - 4.9 GB
     - 5 changed and 16 other nets rerouted, 99 markers between unchanged nets
   * - extraction and check
     - not run
     - not run
     - not run

The windows were not routed to the end. With the bound of 2,000 um2 the 45 nets fell into 6
windows covering 16.1% of the die. The first (25.8 x 56.4 um cut at the east edge, 11,605 cells,
3,248 nets inside the window and 2,750 crossing its edge) took 96 s for pin access and left 123,
102 and 102 markers after iterations 0, 1 and 2, about 2.5 minutes each on 4 threads, with a peak
of 4.8 GB::

    [INFO DRT-0199]   Number of violations = 102.
    Viol/Layer          M2     M3
    EOL                  3      5
    Metal Spacing        1      0
    eolKeepOut          72     21

At that pace the six windows needed more than the time left, and the run was stopped in its
fourth iteration. The first window was then routed alone with ``ECO_ROUTE_ITERATIONS=1`` (400 s,
4.9 GB): its 5 changed nets and 16 other nets inside it were rerouted, and every one of the 99
markers left lies between two nets that the router did not change, most of them line-end rules
on M2 and M3::

    violation type: Lef58EolKeepOut
        srcs: net:net7439 net:_079148_
        bbox = (228.9290, 64.1340) - (228.9550, 64.1520) on Layer M2

r12's routed database had no marker, so these come from the cut: most nets in a window this
narrow cross its edge and become special wires there, and the router checks the line-end rules
of those rectangles afresh but cannot move them. The router then spends all 30 iterations on
markers that it cannot clear. The rerouted nets' count for the whole stage, its final markers
and the timing after it on its own extraction are therefore not known.

What failed or was not run
--------------------------

- The stage did not complete on r12 (above). Before that, a window session was killed twice by
  the kernel when the machine ran out of memory, while it held 2.7 and 7.8 GB itself, and once a
  window of 4,000 um2 stopped at 5.4 GB of a 9 GB bound of address space with jemalloc preloaded,
  as ``make eco`` runs it. The later runs used the recipe's commands one by one on the repaired
  database, without jemalloc, under 11.5 GB, not ``make eco``, whose stamp would have run the
  repair again.
- The stage must tell the markers of the cut from those of the rerouted nets, and stop when only
  the first kind is left. Counting a window's markers by their nets, fewer iterations, or keeping
  the crossing nets as regular wires with their ends fixed were not tried.
- Checks seen to fail on a bad input: the bound on the windows' share of the die (63.8% against
  25%, on the routed window of r12's placement), the area bound on a single net (on r12's
  database, and on that window with a bound of 1 um2), and a net list naming a net that is not in
  the database. The final wiring check after extraction (``make eco-bad``) was not run, since no
  repaired and rerouted database was made. Not seen to fail: the count of unguided
  nets after the incremental global route, the count of unwired nets against the nets to route,
  a window's own check for nets left without wires, and the check for a via made in a window.
- A window's router cannot clear a marker against a net that crosses the window's edge, since
  that net is fixed there: the routed window of r12's placement kept 4 such markers on M2 after
  469 nets were rerouted in one window (7 min, 2.0 GB, 4 threads).
- The grid change (M5 spacing 0.096 um, offset 1 nm lower) was tried on windows only. It was not
  built into flow/pdn.tcl, and its effect on IR drop and on the whole route was not measured.
- The earlier layer adjustments were not routed on r12.
- No sign-off check, antenna check or finishing stage was run on the repaired database.

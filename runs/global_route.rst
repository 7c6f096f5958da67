Global route at eight engines
=============================

The eight-engine netlist (make synth with the normalize recoding of dbe291f, 94,173 cells, the same byte for byte
when made again after the last change of the RTL) was taken to global route on 4 threads, each run from synthesis
or from the last stage that its change left alone. A run is judged by the global router's overflow against its
adjusted capacity after the flow's repair at global route, the tightest gcell as a share of what detailed routing
can fill, the wire of the first route, and setup (slow corner) and hold (fast corner) from the flow's global-route
report under the flow constraints. The runs continue the numbering of the global routes in the run record of the
clock tree and routing.

Outline and pocket
------------------

grt9 is the last outline computed from the netlist, widened to 1.64:1 for the macro row. grt10 has the outline
fixed at 1.6:1 (Die and core in the specification). The overflow stayed at 1 track and the die shrank from 59,613
to 59,213 um2. grt11 opened the area east of the macro row to placement, which drew read-data registers into it
and lengthened the wire by 3.1%, so the area stays blocked (Macro row in the specification).

Cause
-----

In grt10 the congestion lies in the middle of the logic band, from about x 60 to 220 um and y 20 to 90 um, and the
overflow is horizontal, on M2, M4 and M6 at once. The vertical layers are lightly used: over the whole die the
route fills 30% of M3, 22% of M5 and 25% of M7 against 47% of M4 and 39% of M6. In a window of x 80 to 170 um and
y 20 to 90 um, 27% of the horizontal wire belongs to nets of the shrink unit (``u_core.u_pool.u_shrink``), 17% to
the eight engines, 8% to the clock tree and 37% to nets between repair and hold buffers::

    violation type: Horizontal congestion
        srcs: net:clknet_leaf_17_u_core_u_pool__10015_ ... net:u_core.u_pool._37512_ net:u_core.u_pool.engine\[2\].u_engine._0151_
        comment: capacity:15 usage:16 congestion:1
        bbox = (152.1900, 78.6600) - (152.7600, 79.2300) on Layer -

Of the 13 overflowing gcells reported in grt9, grt10, grt12 and grt13, 12 lie in the columns at x 108.87, 119.70,
141.36 and 152.19 um. The east edge of each of these columns falls between the two straps of an M5 pair (for
example at 109.44 um, between straps at 109.380 and 109.572 um), where the grid's via stacks from M2 to M5 put an
M4 pad of 0.104 x 0.024 um on every rail, and the router counts the tracks under the pads as blocked on that edge. The 0.57 um gcells meet
a strap pair that way every second strap pitch, so such a column recurs every 10.8 um across the band, and the
overflow appears where it crosses the busiest part of the band. The channel mouths are not over: the tightest
gcell of grt10 (94%) is at the pin edge of PS6, inside the last channel, which a placement blockage below the
mouth would not change, so no soft blockage was added there.

The pins of grt10 also showed that the 32 scan_out pins stood together at x 152.1 to 155.1 um on the south edge. The
chains' scan-out buffers are made after the first placement and were still unplaced when the pins were placed,
so the pin placer took them at the core's centre, and 32 nets ran along the bottom of the band to the middle.

Fixes
-----

Before placing the pins, the pin step now puts every unplaced cell of a port net on the cell that drives it (41
cells, the 32 scan-out buffers among them). The scan_out pins then spread from 24.8 to 303.3 um, the pins' wire
fell from 20,948 to 18,018 um, and the route's from 1,450,622 to 1,441,695 um (grt13). The overflow of grt13 (4
tracks) again sat on the strap columns.

The global route then keeps a reserve of 15% instead of the platform's 25% on M4 and M6 (a hook before global
route). These layers hold no cell pins, and the pads that cost them tracks at the strap columns are already
counted as blockage. M2 and M3, on which the cells' pins are reached, keep 25%. With the same reserve on M4 to M7
(grt12, the first trial, before the pin change, and grt15 after it) more vertical routes went down the last
channel and its pin edge became the tightest gcell (98% and 93%), while M4 and M6 alone leave the tightest gcell in
the band at 91% (grt14). Overflow is counted against the adjusted capacity, so part of the gain is the smaller
reserve itself. The tightest gcell, a share of all the tracks, stayed at 91 to 92%, and detailed routing ended
clean (Confirmation).

.. list-table:: Global routes at eight engines (overflow in tracks against the adjusted capacity)
   :header-rows: 1

   * - run
     - settings
     - overflow first / end of route / after repair
     - tightest gcell
     - wire of the first route (um)
     - setup WNS (ps)
     - hold WNS (ps)
     - utilization at floorplan / design area at global route
     - die (um)
   * - grt9
     - outline from the netlist, 11.5 um channels, area east of the row blocked, density 0.62, one site of
       padding, routability aim 0.7, 25% reserve on M2 to M7
     - 14,282 / 4 / 1
     - 91% at (241.7, 114.0) um
     - 1,465,713
     - +22.9
     - +15.0
     - 53.6% / 34,875 um2
     - 311.850 x 191.160
   * - grt10
     - fixed outline, otherwise as grt9
     - 16,292 / 4 / 1
     - 94% at (241.7, 109.4) um
     - 1,450,622
     - +14.3
     - +14.0
     - 54.0% / 34,814 um2
     - 307.152 x 192.780
   * - grt11
     - grt10 with the area east of the row open
     - 12,423 / 5 / 2
     - 92% at (119.7, 53.6) um
     - 1,495,644
     - +12.0
     - +15.0
     - 54.0% / 34,896 um2
     - 307.152 x 192.780
   * - grt12
     - grt10's placement, 15% reserve on M4 to M7
     - 9,641 / 2 / 1
     - 98% at (241.7, 109.4) um
     - 1,449,173
     - +24.8
     - +15.0
     - 54.0% / 34,870 um2
     - 307.152 x 192.780
   * - grt13
     - grt10 with the scan-out buffers placed before the pins
     - 15,101 / 4 / 4
     - 92% at (241.7, 108.3) um
     - 1,441,695
     - +19.0
     - +15.0
     - 54.0% / 34,927 um2
     - 307.152 x 192.780
   * - grt14 (final)
     - grt13's placement, 15% reserve on M4 and M6
     - 10,284 / 0 / 0
     - 91% at (107.2, 50.2) um
     - 1,440,307
     - +13.8
     - +15.0
     - 54.0% / 34,972 um2
     - 307.152 x 192.780
   * - grt15
     - grt13's placement, 15% reserve on M4 to M7
     - 8,731 / 0 / 0
     - 93% at (239.4, 108.3) um
     - 1,440,401
     - +12.9
     - +15.0
     - 54.0% / 34,906 um2
     - 307.152 x 192.780
   * - grt16
     - grt14's settings from synthesis, in a second build folder
     - 10,284 / 0 / 0
     - 91% at (107.2, 50.2) um
     - 1,440,307
     - +13.8
     - +15.0
     - 54.0% / 34,972 um2
     - 307.152 x 192.780
   * - grt17
     - grt14's settings, placer seed 3
     - 9,360 / 0 / 0
     - 92% at (241.7, 114.0) um
     - 1,436,278
     - +23.9
     - +15.0
     - 54.0% / 34,818 um2
     - 307.152 x 192.780

Utilization at floorplan is the specification's measure (cells, taps and macros over the core less the
keep-out), with the taps as placed; the design area at global route is the flow's, with the scan flops, the clock
tree and the repair and hold buffers, 60% of the core in every run. Setup moves by up to 10 ps between runs
that share a placement (grt10 and grt12), from the repair at global route.

.. figure:: global_route_grt10.png

   Congestion of grt10, before the fixes.

.. figure:: global_route_grt14.png

   Congestion of grt14, the final settings (drawn from the routes of grt16, which are the same).

Each picture shows, for tiles of 4 x 4 gcells (2.28 um), the fullest gcell's routed tracks over its free tracks
at the run's reserve, the larger of the horizontal and vertical share: dark blue up to 50%, light blue to 70%,
green to 80%, yellow to 90%, orange to 100% and red above. ``scripts/congestion_map.py`` made them from the routes
that the flow writes at the end of global route and the DEF of the same stage. It estimates the free tracks from
the layers' pitches, the grid's straps and via pads, the macros and the keep-out, and counts no cell pins, so it
reads some gcells fuller than the router does: the red column at x 242.8 um in grt14 is the gcell that straddles
the pin edge of PS6, where the router found no edge over its capacity.

Confirmation
------------

grt14 was routed in detail: the router reached no violation in its 5th iteration and ended after the 7th, with
1,206,900 um of wire and 1,259,601 vias (39 s for the routing stage on 4 threads). grt16 repeated grt14 from
synthesis in another folder and wrote the same routes, and grt17, a second placement draw of the final settings,
also ended global route with no overflow. The floorplan and placement checks of the project (make check-floorplan,
make check-placed) passed on grt16.

The same settings on 8 threads gave the same global route: 10,284 tracks on the first routes, the router's own
iterations ending on a line of 1 track, and the final congestion report with none, 1,440,307 um of wire. The
flow now runs placement and routing on four threads whatever THREADS is given, so that every layout repeats the
run it was judged on. The commit that pinned the count read the router's last iteration line as the final
overflow and says wrongly that eight threads left a track over.

Not run or not working
----------------------

A second placement draw of grt10's settings (placer seed 2) stopped in the hook after the clock tree, where the
delay buffers of rst_n are inserted: after repair the two reset pins of the clk synchronizer were on different
nets, and the buffer insertion refused them. The hook now inserts the buffers ahead of each net of those pins,
which was checked on a placement with the two pins split, but no second draw of those settings was run again. Timing at global route is the flow's report under the flow
constraints alone. grt17 was not routed in detail, and no sign-off was run on these layouts.

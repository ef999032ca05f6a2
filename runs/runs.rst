====
Runs
====

One row for each layout run that decided something. Setup WNS and TNS are at SS, hold WNS at FF,
from the flow's own timing up to global route and from sign-off on the routed design. Area is the
core's; utilization counts cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC count
     - area
     - utilization
   * - 02
     - a91cbb6
     - placement
     - +5.3 ps
     - 0
     - repaired with ideal clocks
     - 0.099 (placement)
     - not run
     - 78,798 um2
     - 55.3%
   * - 10
     - 0420f9b
     - placement
     - +64.2 ps
     - 0
     - -44.7 ps (ideal clocks, left to the tree)
     - not run
     - not run
     - 87,340 um2
     - 49.1%
   * - 11, first tree
     - b17fb6a, draft
     - clock tree
     - -18.3 ps
     - not read
     - -339.5 ps
     - not run
     - not run
     - 87,340 um2
     - 50.2%
   * - 11
     - b17fb6a
     - clock tree
     - +7.6 ps
     - 0
     - +10.0 ps
     - not run
     - not run
     - 87,340 um2
     - 49.7%
   * - 12, global route
     - 66a5b79, draft
     - global route
     - +35.4 ps
     - 0
     - +10.0 ps
     - 0
     - not run
     - 87,340 um2
     - 50.0%
   * - 12
     - 66a5b79, bede89e
     - final GDS
     - +115.3 ps (global route)
     - 0
     - +10.0 ps (global route)
     - 0
     - 0 (router)
     - 87,340 um2
     - 50.5%
   * - 13
     - 373c507, 0491729
     - final GDS, sign-off timing
     - +47.6 ps (sign-off)
     - 0
     - +4.5 ps (sign-off)
     - 0
     - 0 (router)
     - 87,340 um2
     - 50.5%
   * - 14
     - 5aee131, 3f264ed
     - final GDS, sign-off drop
     - +88.7 ps (sign-off)
     - 0
     - +0.6 ps (sign-off)
     - 23 tracks on 23 gcell edges
     - 0 (router)
     - 87,340 um2
     - 50.2%
   * - 15
     - 3f264ed
     - final GDS, sign-off layout and decks
     - +88.7 ps (sign-off)
     - 0
     - +0.6 ps (sign-off)
     - 23 tracks on 23 gcell edges
     - 0 (router and sign-off drc)
     - 87,340 um2
     - 50.1%
   * - 16
     - 6aef72f
     - final GDS, full sign-off
     - +52.3 ps (sign-off)
     - 0
     - +1.5 ps (sign-off)
     - 5 tracks on 5 gcell edges
     - 0 (router and sign-off drc)
     - 87,340 um2
     - 50.2%
   * - 17, attempt 1
     - e0ba3f2
     - final GDS, sign-off drop
     - +121.4 ps (global route)
     - 0
     - +10.0 ps (global route)
     - 3 tracks on 3 gcell edges
     - 0 (router)
     - 87,340 um2
     - 50.4%
   * - 17
     - e0ba3f2, a29f48f
     - final GDS, sign-off drop
     - +69.3 ps (global route)
     - 0
     - +10.0 ps (global route)
     - 3 tracks on 3 gcell edges
     - 0 (router)
     - 87,340 um2
     - 50.3%
   * - 20
     - bee90a0
     - final GDS before the ECO stage
     - +107.7 ps (router's extraction)
     - 0
     - +8.5 ps (router's extraction)
     - 1 track on 1 gcell edge
     - 0 (router)
     - 87,340 um2
     - 50.0%
   * - 21
     - f6e5624
     - final GDS with the ECO stage, sign-off slack, electrical, clocks
     - +119.6 ps (sign-off)
     - 0
     - +9.1 ps (sign-off)
     - 1 track on 1 gcell edge
     - 0 (router)
     - 87,340 um2
     - 50.0%
   * - 23
     - d4fd01e
     - final GDS, sign-off slack
     - +81.5 ps (sign-off)
     - 0
     - +2.4 ps (sign-off)
     - 3 tracks on 3 gcell edges
     - 0 (router)
     - 87,340 um2
     - 50.2%
   * - 30
     - c8c6bdd
     - final GDS, full sign-off, SIGNOFF PASS
     - +110.9 ps (sign-off)
     - 0
     - +10.0 ps (sign-off)
     - 1 track on 1 gcell edge
     - 0 (router and sign-off drc)
     - 87,340 um2
     - 50.2%
   * - 31
     - 7ce4b50
     - final GDS, full sign-off with the release bars, SIGNOFF PASS
     - +110.9 ps (sign-off)
     - 0
     - +10.0 ps (sign-off)
     - 1 track on 1 gcell edge
     - 0 (router and sign-off drc)
     - 87,340 um2
     - 50.2%
   * - 33
     - 23c5bc9
     - final GDS, sign-off slack and electrical
     - +36.8 ps (sign-off)
     - 0
     - +5.8 ps (sign-off)
     - not read
     - 0 (router)
     - 87,340 um2
     - 52.1%
   * - 34
     - 0b407aa
     - ECO stage again on run 33, sign-off slack
     - +36.8 ps (sign-off)
     - 0
     - +10.5 ps (sign-off)
     - not read
     - 0 (router)
     - 87,340 um2
     - 52.1%
   * - 35
     - febb05e
     - final GDS, sign-off slack and electrical
     - +68.6 ps (sign-off)
     - 0
     - +9.9 ps (sign-off)
     - 15 tracks on 15 gcell edges
     - 0 (router)
     - 87,340 um2
     - 52.5%
   * - 36
     - 60fba7a
     - final GDS, full sign-off from a fresh clone, SIGNOFF PASS
     - +68.6 ps (sign-off)
     - 0
     - +9.9 ps (sign-off)
     - 15 tracks on 15 gcell edges
     - 0 (router and sign-off drc)
     - 87,340 um2
     - 52.3%
   * - 37
     - e71617d
     - final GDS, full sign-off from a fresh clone with the release bars, SIGNOFF PASS
     - +68.6 ps (sign-off)
     - 0
     - +9.9 ps (sign-off)
     - 15 tracks on 15 gcell edges
     - 0 (router and sign-off drc)
     - 87,340 um2
     - 52.3%
   * - 38
     - a0bdb6a
     - ECO 1 on release 1.1's final database, flow extraction
     - +32.0 ps (flow)
     - 0
     - +10.1 ps (flow)
     - none in the ECO's incremental routes
     - 0 (router)
     - 87,340 um2
     - 52.3%
   * - 39
     - a0bdb6a
     - ECO 1's sign-off configuration in full with --record, SIGNOFF PASS
     - +45.5 ps (sign-off)
     - 0
     - +8.1 ps (sign-off)
     - none in the ECO's incremental routes
     - 0 (router and sign-off drc)
     - 87,340 um2
     - 52.3%
   * - 40
     - a01bb30
     - release 1.2: release 1.1 rebuilt, ECO 1, full sign-off from a fresh clone with the release bars, SIGNOFF PASS
     - +45.5 ps (sign-off)
     - 0
     - +8.1 ps (sign-off)
     - none in the ECO's incremental routes
     - 0 (router and sign-off drc)
     - 87,340 um2
     - 52.3%
   * - 41
     - 9416d2b with the spare inserter of 1433eb6, without its setup margin
     - first full sign-off on a layout with spares, SIGNOFF FAIL (lvs wells, record)
     - +28.7 ps (sign-off)
     - 0
     - +9.8 ps (sign-off)
     - not kept (its global route log was written over by the next layout)
     - 0 (router and sign-off drc)
     - 87,340 um2
     - 52.5%
   * - 42
     - c64ff8e
     - release 1.3's layout, full sign-off with --record, SIGNOFF PASS
     - +85.1 ps (sign-off)
     - 0
     - +9.9 ps (sign-off)
     - 7 tracks on 7 gcell edges over the adjusted capacity, all with free tracks
     - 0 (router and sign-off drc)
     - 87,340 um2
     - 52.5%
   * - 43
     - ae0d75e
     - metal-only rehearsal on a copy of run 42's database, --only logic and --only drc pass
     - +44.2 ps (flow, unchanged)
     - 0
     - +10.2 ps (flow, unchanged)
     - 32 nets routed again, no violation
     - 0 (router and sign-off drc, sampled)
     - 87,340 um2
     - 52.5%
   * - 44
     - df94f79
     - release 1.3 from a fresh clone with the release bars, SIGNOFF PASS (30 passed), own checks pass; hand-off check 77 of 79 (one SS view arc)
     - +85.1 ps (sign-off)
     - 0
     - +9.9 ps (sign-off)
     - 7 tracks on 7 gcell edges over the adjusted capacity, all with free tracks
     - 0 (router and sign-off drc)
     - 87,340 um2
     - 52.5%
   * - 45
     - 5e87309, 0ce825c
     - hand-off views of release 1.3's layout (run 44's build): arcs the view writer gets wrong found and written again; hand-off check 98 of 98, also on the rehearsal's database
     - +85.1 ps (sign-off, run 44's layout)
     - 0
     - +9.9 ps (sign-off, run 44's layout)
     - unchanged
     - unchanged
     - 87,340 um2
     - 52.5%
   * - 46
     - 0ce825c
     - release 1.3.1 from a fresh clone with the release bars, SIGNOFF PASS (30 passed), hand-off check 98 of 98 inside make signoff, own checks pass; same DEF, GDS layers, netlist, LEF and SPEF as release 1.3
     - +85.1 ps (sign-off)
     - 0
     - +9.9 ps (sign-off)
     - 7 tracks on 7 gcell edges over the adjusted capacity, all with free tracks
     - 0 (router and sign-off drc)
     - 87,340 um2
     - 52.5%
   * - 47
     - d021152
     - release 1.4's new layout from the mended RTL, full sign-off with --record, SIGNOFF PASS (29 passed); hand-off check 98 of 98
     - +87.5 ps (sign-off)
     - 0
     - +10.5 ps (sign-off)
     - not read
     - 0 (router and sign-off drc)
     - 87,340 um2
     - 52.5%
   * - 48
     - f1c71e3
     - release 1.4 from a fresh clone with the release bars, SIGNOFF PASS (29 passed; lock compared in a run of its own, 2 of 2), hand-off check 98 of 98 inside make signoff, own checks pass; same DEF and hand-off as run 47
     - +87.5 ps (sign-off)
     - 0
     - +10.5 ps (sign-off)
     - not read
     - 0 (router and sign-off drc)
     - 87,340 um2
     - 52.5%
   * - 49
     - a94bfb1
     - release 1.5's new layout from the mended RTL; size, placement, slack, constrained, exceptions, routing and power with --record, all passed
     - +64.6 ps (sign-off)
     - 0
     - +10.5 ps (sign-off)
     - not read
     - 0 (router); sign-off drc not run
     - 87,340 um2
     - 52.7%
   * - 50
     - bf19b77
     - release 1.5 from a fresh clone with the release bars, SIGNOFF PASS (30 passed, lock compared in the run), hand-off check 98 of 98 inside make signoff, own checks pass; same DEF and hand-off as run 49
     - +64.6 ps (sign-off)
     - 0
     - +10.5 ps (sign-off)
     - not read
     - 0 (router and sign-off drc)
     - 87,340 um2
     - 52.7%
   * - 51
     - 59e89bd
     - release 1.6's new layout from the mended parser; size, placement, slack, constrained, exceptions, routing and power with --record, all passed
     - +54.5 ps (sign-off)
     - 0
     - +10.1 ps (sign-off)
     - not read
     - 0 (router); sign-off drc not run
     - 87,340 um2
     - 52.7%
   * - 52
     - a007b37
     - release 1.6 from a fresh clone with the release bars, SIGNOFF PASS (30 passed, lock compared in the run); the make stopped at the hand-off check's scan-input walk (bound of eight buffers, nine on scan_in[15]), mended in c2d8f13, after which the hand-off check passed 98 of 98 and the own checks passed in the same clone; same DEF as run 51
     - +54.5 ps (sign-off)
     - 0
     - +10.1 ps (sign-off)
     - not read
     - 0 (router and sign-off drc)
     - 87,340 um2
     - 52.7%

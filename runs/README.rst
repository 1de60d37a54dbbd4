Runs
====

One row a run that decided something. Slacks are at the SS corner with 5%
OCV and the specification's uncertainty; a dash is a figure that the run
does not give. Each row names its record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - synth-tile-32
     - af0cb4c
     - tile, ``LANES`` = 32
     - synthesis
     - +10 (estimate)
     - -
     - -
     - -
     - -
     - 48,392
     - first_synthesis.rst
   * - synth-tile-16
     - af0cb4c
     - tile, ``LANES`` = 16
     - synthesis
     - +9 (estimate)
     - -
     - -
     - -
     - -
     - 35,290
     - first_synthesis.rst
   * - synth-top-16
     - 21d9bb9
     - top, ``LANES`` = 16
     - synthesis
     - -7 (estimate)
     - -
     - -
     - -
     - -
     - 71,270
     - first_synthesis.rst
   * - top-place-0
     - eecf8fe
     - top, ``LANES`` = 16
     - placement
     - -44.5
     - -115.0
     - -
     - -
     - -
     - 86,931
     - top_placement.rst
   * - top-route-0
     - eecf8fe
     - top, ``LANES`` = 16
     - global route
     - -37.3
     - -966.1
     - -
     - 108 (37 in the spine)
     - -
     - 86,931
     - top_placement.rst
   * - top-route-2
     - 176f0f8
     - top, ``LANES`` = 16
     - global route
     - -30.9
     - -228.3
     - -
     - 134 (117 in the spine)
     - -
     - -
     - top_placement.rst
   * - top-place-5
     - ecc46bf
     - top, ``LANES`` = 16
     - placement
     - +28.4
     - 0
     - -
     - -
     - -
     - 89,254
     - top_placement.rst
   * - top-route-5
     - ecc46bf
     - top, ``LANES`` = 16
     - global route
     - +11.9
     - 0
     - -
     - 40 (24 in the spine)
     - -
     - 89,254
     - top_placement.rst
   * - tile-backend-1
     - f9ab20c
     - tile
     - ECO, sign-off
     - +21.2 (sign-off)
     - 0
     - -9.9 (shift, FF)
     - 12 tracks
     - 0
     - 38,939
     - tile_backend.rst
   * - tile-backend-2
     - a8c8801
     - tile
     - ECO, sign-off
     - +15.8 (sign-off)
     - 0
     - +8.1 (FF)
     - 8 tracks
     - 0
     - 40,192
     - tile_backend.rst
   * - tile-backend-3
     - 179ffb3
     - tile
     - ECO, sign-off
     - +15.8 (sign-off)
     - 0
     - +8.1 (FF)
     - 8 tracks
     - 0
     - 40,192
     - tile_backend.rst (same layout as tile-backend-2)
   * - top-backend-0
     - 9b3b222
     - top, clock on M4 and M5
     - detailed route
     - -131.9
     - -32,153
     - -1.2 (FF)
     - 875 over the derated capacity
     - 3
     - -
     - top_backend.rst
   * - top-backend-1
     - 053d714
     - top, clock on M6 and M7
     - ECO
     - -66.3
     - -7,506
     - +3.9 (FF)
     - 675 over the derated capacity
     - 3
     - -
     - top_backend.rst
   * - top-backend-2
     - 179ffb3
     - top, gaps between SRAM groups
     - ECO, sign-off
     - -68.2 (sign-off)
     - -33,150 (sign-off)
     - met (sign-off)
     - 567 over the derated capacity
     - 0
     - 88,837
     - top_backend.rst
   * - top-backend-3
     - 11a20b3
     - top, second pass (repairs on routes, interface column members, dense M8/M9)
     - ECO, sign-off
     - +3.3 (sign-off)
     - 0 (sign-off)
     - +9.9 (sign-off)
     - 235 over the derated capacity
     - 0
     - 91,132
     - top_backend.rst
   * - top-closure-A3
     - 36e94ef
     - top, 1.6:1 from the wider tile, slew margin, SRAM lead trim
     - ECO, sign-off slack and electrical
     - +10.1 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 40 spine, 192 elsewhere (first global route)
     - 0
     - -
     - top_closure.rst
   * - top-closure-D
     - 4d91189 and later edits
     - top, tile repaired 45 ps inside the clock, stage trim
     - ECO, flat checks
     - +8.6 (flow)
     - 0
     - +10.5 (flow)
     - -
     - 0
     - -
     - top_closure.rst
   * - top-closure-G
     - f2a5038
     - top, SRAM leads kept deepest in the window
     - ECO, whole sign-off (stopped before its end)
     - +8.9 (flow)
     - 0
     - +10.2 (flow)
     - -
     - 0
     - 92,817
     - top_closure.rst
   * - release-trial
     - 8b7f6fa
     - both levels, port registers trimmed
     - ECO, release sign-off
     - +9.3 (sign-off)
     - 0
     - +5.9 (sign-off)
     - -
     - 0
     - 94,507
     - top_closure.rst
   * - top-closure-I
     - 12c53c6
     - top, clock buffers join the interface column in place
     - ECO, sign-off clocks, slack, electrical
     - +5.8 (sign-off)
     - 0
     - +6.9 (sign-off)
     - -
     - -
     - -
     - top_closure.rst
   * - release-1.0
     - ee88c78
     - both levels, SRAM leads trimmed again in the ECO
     - ECO, release sign-off
     - +8.3 (sign-off)
     - 0
     - +7.0 (sign-off)
     - -
     - 0
     - 92,540 (netlist)
     - top_closure.rst
   * - rebuild-1.0
     - 4a57a02
     - both levels, release 1.0 rebuilt for the area and power table
     - ECO, sign-off power and IR
     - +3.0 (flow)
     - 0
     - +10.3 (flow)
     - -
     - 0
     - 92,561 (placed)
     - area_power.rst
   * - area-trial-1
     - 635d03a
     - top, capture gates, fill write entries, rotation gates
     - ECO
     - +17.4 (flow)
     - 0
     - +10.1 (flow)
     - -
     - -
     - 59,708 (synthesis)
     - area_power.rst
   * - area-trial-2
     - c021e46
     - top, all RTL changes with the macro clock gates
     - ECO, sign-off power and IR
     - +15.4 (flow)
     - 0
     - +10.0 (flow)
     - -
     - 0
     - 53,638 (synthesis)
     - area_power.rst
   * - area-trial-3
     - d19b222, earlier ECO tap rule
     - top, M7 straps every 5.4 um
     - ECO, sign-off power and IR
     - +15.1 (flow)
     - 0
     - +10.5 (flow)
     - -
     - 0
     - 53,638 (synthesis)
     - area_power.rst
   * - record-1.1
     - eae97f9
     - both levels, final flow and RTL
     - ECO, sign-off record subset
     - +15.5 (sign-off)
     - 0
     - +10.3 (sign-off)
     - -
     - 0
     - 53,617 (sign-off count)
     - area_power.rst
   * - release-1.1
     - a823d00
     - both levels, ``make release`` from a clean clone
     - release sign-off (tile PASS, top FAIL on slew), own checks pass
     - +15.5 (sign-off)
     - 0
     - +10.3 (sign-off)
     - -
     - 0
     - 74,467 (placed)
     - area_power.rst
   * - slew-eco
     - 297a462
     - top ECO on the eae97f9 layouts, test enables repaired with the case analysis lifted
     - ECO, sign-off electrical, slack, clocks
     - +15.5 (sign-off)
     - 0
     - +10.3 (sign-off)
     - -
     - 0
     - 74,473 (placed)
     - area_power.rst
   * - release-1.1b
     - 297a462
     - both levels, ``make release`` from a clean clone
     - release sign-off (tile PASS, top PASS), own checks pass
     - +15.5 (sign-off)
     - 0
     - +10.3 (sign-off)
     - -
     - 0
     - 74,473 (placed)
     - area_power.rst
   * - signoff-1.1
     - f2b26fe (layouts of 297a462)
     - both levels, ``make signoff`` from a clean clone
     - whole sign-off (tile PASS, top PASS), own checks pass
     - +15.5 (sign-off)
     - 0
     - +10.3 (sign-off)
     - -
     - 0
     - 74,473 (placed)
     - area_power.rst
   * - lead-trial
     - 297a462 with a gate-resize lead trim (not in the main line)
     - top from the floorplan
     - ECO, sign-off electrical, slack, clocks; clock-tree check
     - +10.3 (sign-off)
     - 0
     - +9.0 (sign-off)
     - -
     - 0
     - -
     - area_power.rst
   * - lead-trial-eco
     - 297a462 with a gate resize in the ECO's lead trim (not in the main line)
     - top, layout up to the route as released
     - ECO; clock-tree check FAIL (one SRAM lead 35.3 ps)
     - +15.0 (flow)
     - 0
     - +10.5 (flow)
     - -
     - 0
     - -
     - area_power.rst
   * - rebuild-1.1
     - 3db033a, 16 lanes
     - both levels from synthesis, with the derivative's scripts
     - GDS and views; sign-off with the release bars (tile PASS, 28 checks; top PASS, 30 checks)
     - +15.5 (sign-off, top)
     - 0
     - +10.3 (sign-off, top)
     - -
     - 0
     - routed DEFs equal release 1.1's
     - derivative_first_pass.rst
   * - l32-pass1
     - c2f4112, 32 lanes
     - tile and top from synthesis
     - ECO, GDS; tile sign-off (electrical FAIL, slew of scan_en); clock-tree check (4 SRAM leads 1.3 to 11.4 ps)
     - +45.3 tile, +12.7 top (flow)
     - 0
     - +8.0 tile, +10.1 top (flow)
     - 0 real
     - 0
     - 48,392 / 55,494
     - derivative_first_pass.rst
   * - l32-pass3
     - 3db033a, 32 lanes
     - tile and top from synthesis
     - whole sign-off (tile PASS; top 28 passed, clocks FAIL on TT slew); own checks (stage offsets FAIL)
     - +53.6 tile, +2.7 top (sign-off)
     - 0
     - +7.5 tile, +9.5 top (sign-off)
     - 0 real
     - 0
     - 55,399 / 84,731 (placed)
     - derivative_first_pass.rst
   * - handoff-first
     - 63af9bb, 16 lanes; 463a008, 32 lanes
     - both tops from synthesis with the derated SRAM checks; tiles unchanged
     - 16 lanes: whole sign-off (top FAIL on clock-pin slew at TT, 145 pins at up to 74.5 ps); 32 lanes: ECO at -1.3 ps, closing stage to +8.2 ps
     - +12.6 (sign-off, top); +8.2 (flow, 32-lane top)
     - 0
     - +8.3 (sign-off, top)
     - -
     - 0
     - 73,803 (placed, top)
     - handoff_constraints.rst
   * - release-1.2
     - 05ecec5, 16 lanes
     - both levels from synthesis in an empty folder, slew-bounded clock trims
     - whole sign-off with the record (tile PASS, 27 checks; top PASS, 29 checks); release bars: tile PASS (28 checks), top PASS (30 checks, record 23 of 23)
     - +18.0 (sign-off, top)
     - 0
     - +9.9 (sign-off, top)
     - -
     - 0
     - 74,124 (placed, top)
     - handoff_constraints.rst
   * - l32-pass4
     - 8c87aa6, 32 lanes
     - top from synthesis with the release 1.2 constraints and trims; tile unchanged
     - whole sign-off (tile PASS, 27 checks; top: 26 checks passed, then out of memory before DRC); own checks (three SRAM leads short, flat setup -1.1 ps)
     - +53.6 tile (sign-off), +4.2 top (flow)
     - 0
     - +7.5 tile (sign-off), +10.1 top (flow)
     - -
     - 0
     - 55,399 / 81,933 (placed)
     - handoff_constraints.rst

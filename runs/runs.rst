Runs
====

Each run that decided something has a record of its own in this folder. Timing is at SS from the flow's
own report, or from sign-off in its own row, and hold is the worst of all corners. Overflow is that of the
global route after repair, the DRC count is the detailed router's, and area counts cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area (um2)
   * - ``first_synthesis``
     - ``d7baf16``
     - synthesis
     - -53 ps (``fab_clk`` estimate)
     - not recorded
     - not timed
     - none
     - none
     - 13,086 (cells)
   * - ``first_layout``, first route
     - ``e188acd`` and working tree
     - detailed route, stopped at extraction
     - -197.6 ps (global route)
     - -382.7 ps
     - met at global route
     - 16
     - 547
     - not recorded
   * - ``first_layout``
     - ``e188acd`` and working tree
     - GDS
     - -176.2 ps
     - -340.1 ps
     - +9.9 ps
     - 7
     - 0
     - 15,867
   * - ``first_signoff``
     - ``e188acd`` and working tree
     - full sign-off
     - -172.2 ps
     - -332.0 ps
     - -118.4 ps (shift removal)
     - 7
     - 0
     - 15,867
   * - ``second_layout``
     - ``e188acd`` and working tree
     - GDS
     - -177.2 ps
     - -340.9 ps
     - -29.8 ps (shift removal)
     - 16
     - 0
     - 15,983
   * - ``second_layout``, sign-off of slack and electrical
     - ``e188acd`` and working tree
     - sign-off, two checks
     - -175.8 ps
     - -337.9 ps
     - -28.5 ps (shift removal)
     - 16
     - 0
     - 15,983
   * - ``third_layout``
     - ``cb780be`` and working tree
     - GDS
     - +54.3 ps
     - 0
     - +12.7 ps (``func``)
     - 16
     - 0
     - 16,006
   * - ``third_layout``, sign-off of power, IR drop, routing and DRC
     - ``cb780be`` and working tree
     - sign-off, four checks in two runs (IR drop 2.27% on VDD, 1.25% on VSS)
     - not run
     - not run
     - not run
     - 16
     - 0
     - 16,006
   * - ``second_layout``, sign-off of slack and electrical, reset pins timed from their edge
     - layout of ``e188acd``, constraints of ``2f6e7ed``
     - sign-off, two checks
     - +46.3 ps
     - 0
     - -28.5 ps (shift removal)
     - 16
     - 0
     - 15,983
   * - ``ci_clean``, ``make ci`` on a clean clone
     - ``cb780be``
     - detailed placement, equivalence, early sign-off
     - +104.9 ps (``tl_clk``), +76.8 ps (``fab_clk``), ideal clocks
     - 0
     - not timed
     - none
     - none
     - 13,249 (cells)
   * - ``fourth_layout``, full sign-off of a clean rebuild
     - ``91f6987``
     - full sign-off
     - +34.9 ps
     - 0
     - -45.3 ps (shift removal)
     - not recorded
     - 0
     - 15,864
   * - ``fourth_layout``, with port buffers and tap balancing
     - ``91f6987`` with the flow of ``a8debff``
     - sign-off, two checks
     - +31.1 ps
     - 0
     - +4.2 ps
     - not recorded
     - not recorded
     - not recorded
   * - ``second_signoff``, old outline
     - ``1b0dca2``
     - sign-off, stopped after crossings
     - not timed
     - not timed
     - not timed
     - not recorded
     - 0
     - not recorded
   * - ``second_signoff``, new outline, centered macro rows
     - ``1763b34``
     - detailed route, stopped at extraction
     - not timed
     - not timed
     - not timed
     - 4, then 0
     - 155
     - not recorded
   * - ``second_signoff``, macro rows on the track phase
     - ``56df4d7``
     - sign-off through ``rtl``
     - met (+67.9 ps in the flow)
     - 0
     - -43.4 ps (shift, 263 endpoints)
     - 4, then 0
     - 0
     - not recorded
   * - ``second_signoff``, shift hold repaired after global routing
     - ``56df4d7`` with the hook of ``8334496``
     - sign-off, two checks
     - -572.8 ps
     - not recorded
     - +10.0 ps
     - not recorded
     - 0
     - not recorded
   * - ``second_signoff``, full sign-off
     - ``8ba6139``
     - full sign-off
     - -28.0 ps
     - -79.4 ps
     - +10.8 ps
     - not recorded
     - 0
     - 17,410
   * - ``second_signoff``, ``scan_clk`` balanced
     - ``5587c31``
     - sign-off, two checks
     - +58.5 ps
     - 0
     - +3.5 ps
     - not recorded
     - 0
     - not recorded
   * - ``third_signoff``, full sign-off
     - ``4ad280d``
     - full sign-off
     - +58.5 ps
     - 0
     - +3.5 ps
     - not recorded
     - 0
     - 17,445
   * - ``third_signoff``, full sign-off
     - ``126f5c9``
     - full sign-off
     - +23.3 ps
     - 0
     - +1.2 ps
     - not recorded
     - 0
     - 17,375
   * - ``fourth_signoff``, layout A (tree skew bound 25 ps)
     - ``126f5c9`` and working tree
     - GDS, sign-off slack group
     - +23.3 ps
     - 0
     - +1.2 ps
     - not recorded
     - 0
     - not recorded
   * - ``fourth_signoff``, layout B (free tree aimed 14 ps later)
     - ``126f5c9`` and working tree
     - GDS, sign-off slack group
     - +37.4 ps
     - 0
     - +2.3 ps
     - not recorded
     - 0
     - not recorded
   * - ``fourth_signoff``, layout C (B and 25 ps shift hold margin)
     - ``126f5c9`` and working tree
     - GDS, sign-off slack group
     - +15.9 ps
     - 0
     - +9.5 ps
     - not recorded
     - 0
     - not recorded
   * - ``fourth_signoff``, full sign-off
     - ``bfed410``
     - full sign-off, ``SIGNOFF PASS``
     - +44.7 ps
     - 0
     - +9.8 ps
     - not recorded
     - 0
     - 17,462
   * - ``fifth_signoff``, full sign-off (``make`` stopped at the target check)
     - ``838dcd6``
     - full sign-off, ``SIGNOFF PASS``
     - +44.7 ps
     - 0
     - +9.8 ps
     - not recorded
     - 0
     - 17,462
   * - ``fifth_signoff``, full sign-off
     - ``9adf241``
     - full sign-off, ``SIGNOFF PASS``
     - +44.7 ps
     - 0
     - +9.8 ps
     - not recorded
     - 0
     - 17,462
   * - ``fifth_signoff``, release run
     - ``9adf241``
     - release run, ``SIGNOFF PASS``
     - +44.7 ps
     - 0
     - +9.8 ps
     - not recorded
     - 0
     - 17,462
   * - ``sixth_signoff``, attempt 1
     - working tree on ``46f0500``
     - clock tree stage
     - not timed
     - not timed
     - not timed
     - not recorded
     - none
     - not recorded
   * - ``sixth_signoff``, attempt 2
     - ``a70aa6b``
     - sign-off, slack and electrical checks
     - +56.0 ps
     - 0
     - +1.8 ps
     - not recorded
     - 0
     - not recorded
   * - ``sixth_signoff``, release netlist as routed
     - ``b25af15``
     - sign-off, slack and electrical checks
     - +64.2 ps
     - 0
     - +4.4 ps
     - not recorded
     - 0
     - not recorded
   * - ``sixth_signoff``, input hold 10 ps
     - ``f018342`` and working tree
     - sign-off, slack check
     - +67.8 ps
     - 0
     - +7.9 ps
     - not recorded
     - 0
     - not recorded
   * - ``sixth_signoff``, input hold 20 ps
     - ``63e2871``
     - sign-off, slack check
     - +60.7 ps
     - 0
     - +11.7 ps
     - not recorded
     - 0
     - not recorded
   * - ``sixth_signoff``, full sign-off
     - ``887e5c3``
     - full sign-off, ``SIGNOFF PASS``
     - +60.7 ps
     - 0
     - +11.7 ps
     - not recorded
     - 0
     - 17,538
   * - ``sixth_signoff``, release run
     - ``d4241a7``
     - release run, ``SIGNOFF PASS``
     - +60.7 ps
     - 0
     - +11.7 ps
     - not recorded
     - 0
     - 17,538
   * - ``eco_first_trial``, release 1.2 ECO
     - ``69e12ff``
     - sign-off, layout checks
     - +62.1 ps
     - 0
     - +11.7 ps
     - not recorded
     - 0
     - not recorded
   * - ``eco_final_rtl``, release 1.2 ECO, cones of undecided endpoints copied
     - ``7956665``
     - ECO repair, stage timing
     - -107.4 ps
     - not recorded
     - +11.4 ps
     - not recorded
     - 0
     - not recorded
   * - ``eco_final_rtl``, release 1.2 ECO
     - ``7ff6566``
     - sign-off, frozen, equiv (undecided), crossings, slack, clocks and electrical checks
     - +60.0 ps
     - 0
     - +11.6 ps
     - not recorded
     - 0
     - not recorded
   * - ``eco_equivalence``, 674 points copied, reused nets
     - working tree of ``3ab5d58``
     - ECO repair, stage timing
     - -300.9 ps
     - not recorded
     - +11.6 ps
     - not recorded
     - not recorded
     - not recorded
   * - ``eco_equivalence``, relaxed seeds
     - working tree of ``3ab5d58``
     - ECO repair, stage timing
     - -100.8 ps
     - not recorded
     - +11.1 ps
     - not recorded
     - not recorded
     - not recorded
   * - ``eco_equivalence``, high-effort repair
     - ``adb6100``
     - sign-off, frozen, equiv (406 undecided), crossings, slack, clocks and electrical checks
     - +39.9 ps
     - 0
     - +11.2 ps
     - not recorded
     - 0
     - not recorded
   * - ``eco_equivalence``, 27 buses copied whole
     - ``3b7878f``
     - ECO repair (final step stopped in extraction), sign-off equiv passed
     - -109.4 ps
     - not recorded
     - +11.2 ps
     - not recorded
     - 120
     - not recorded
   * - ``eco_equivalence``, 726 points copied whole
     - ``2b59be4``
     - sign-off, equiv and slack checks
     - +20.0 ps
     - 0
     - +11.6 ps
     - not recorded
     - 0
     - not recorded
   * - ``seventh_signoff``, full sign-off of release 1.2, base's parity trees kept
     - ``6fc6702``
     - sign-off, ``SIGNOFF OPEN`` (equiv)
     - +60.0 ps
     - 0
     - +11.6 ps
     - not recorded
     - 0
     - 15,068 (cells)
   * - ``release_1_3_layout``, RTL of release 1.2, first core margin
     - ``60b4401`` with the flow of ``167b6d9``
     - GDS
     - +45.6 ps
     - 0
     - +12.7 ps
     - not recorded
     - 0
     - not recorded
   * - ``release_1_3_layout``, same netlist, 0.54 um core margin
     - ``968496f``
     - GDS, sign-off placement, macros, grid, routing, IR and slack checks
     - +43.9 ps (sign-off)
     - 0
     - +10.1 ps (sign-off)
     - not recorded
     - 0
     - 17,640
   * - ``release_1_3_layout``, fixes of faults 1, 2, 5, 6, 8 and 10, part of 7
     - ``b2a2575``
     - GDS
     - +41.2 ps
     - 0
     - +9.2 ps
     - not recorded
     - 0
     - not recorded
   * - ``release_1_3_layout``, release 1.3 RTL, 0.27 um core margin
     - ``232c219``
     - GDS and views
     - +44.0 ps
     - 0
     - +11.6 ps
     - 1 edge over its adjusted capacity by 1 track, with free tracks
     - 0
     - 17,743
   * - ``release_1_3_layout``, eighth sign-off, full sign-off of release 1.3
     - ``232c219``
     - sign-off, ``SIGNOFF PASS``
     - +44.5 ps
     - 0
     - +11.2 ps
     - not recorded
     - 0
     - 14,999.6 (cells)
   * - ``release_1_4_layout``, release 1.4 RTL, core filling the die
     - ``dbff1e0``
     - GDS and views
     - +44.5 ps
     - 0
     - +12.3 ps
     - 4 edges over their adjusted capacity by 4 tracks, with free tracks
     - 0
     - 17,918
   * - ``release_1_4_layout``, ninth sign-off, full sign-off of release 1.4
     - ``ba22447``
     - sign-off, ``SIGNOFF PASS``
     - +44.6 ps
     - 0
     - +10.4 ps
     - not recorded
     - 0
     - 15,175 (cells)
   * - ``release_1_4_layout``, same netlist, 27 nm core margin
     - ``dbff1e0`` with the outline changed in the working tree
     - detailed routing, stopped
     - not reached
     - not reached
     - not reached
     - 2 edges over their adjusted capacity by 2 tracks, with free tracks
     - 2 to 11, not converging
     - not recorded
   * - ``release_1_4_layout``, release run of the sign-off command
     - ``ba22447``
     - sign-off ``--release``, ``SIGNOFF PASS``
     - +44.6 ps
     - 0
     - +10.4 ps
     - not recorded
     - 0
     - 15,175 (cells)
   * - ``address_and_reset_cases``, fault check on the testbench of ``6b4e5d1``
     - ``6b4e5d1`` with the ``[[fault]]`` entries of ``5d4a2ef``
     - fault check, 0 of 2 caught
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not recorded
   * - ``address_and_reset_cases``, tenth sign-off, full sign-off with the new cases
     - ``5d4a2ef``
     - sign-off, ``SIGNOFF PASS``
     - +44.6 ps
     - 0
     - +10.4 ps
     - not recorded
     - 0
     - 15,175 (cells)
   * - ``address_and_reset_cases``, release run of the sign-off command
     - ``5d4a2ef``
     - sign-off ``--release``, ``SIGNOFF PASS``
     - +44.6 ps
     - 0
     - +10.4 ps
     - not recorded
     - 0
     - 15,175 (cells)

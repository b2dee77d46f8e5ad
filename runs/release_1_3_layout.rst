Release 1.3 layout
==================

Release 1.3 fixes eleven faults seen at the ports, and is laid out anew instead of as an ECO on the layout
of release 1.1. The ECO of release 1.2 had reached an equivalence pass only by copying whole the cones of
726 ECC registers and macro inputs, at 40.7 ps of setup lost (``runs/eco_equivalence.rst``). A new layout of
the RTL with the flow of release 1.1 takes about 15 minutes on 8 threads, and needs none of that.

The outline
-----------

The die is fixed at 145.368 x 188.460 um, because the die-area goal (at most 27,400 um2) leaves no room to
widen it. The floorplan check wants the synthesized cells and macros to start within 1% of 54% of the core.
The RTL of release 1.2 alone already started outside it, and the fixes of release 1.3 add cells. The core
margin was therefore narrowed from 1.08 um (four rows) to 0.54 um (two rows) on every side, and the core
grid's strap offsets grew by the same 0.54 um, so that every strap stays where it was on the die and under
the bump points of the sign-off configuration. The M5 and M7 straps of both final DEFs have the same x
positions.

The trial layouts below ran the flow of release 1.1, 8 threads (6 for the second and fourth), from synthesis
to GDS. None had a router violation. Setup and hold are the flow's final report at SS. The second
trial also ran ``signoff run --only placement,macros,grid,routing,ir,slack``, which passed all six groups.

.. list-table::
   :header-rows: 1

   * - Trial
     - Core
     - Start (floorplan stage)
     - Setup, hold
     - IR drop, VDD and VSS
   * - RTL of release 1.2 (``60b4401``), first margin
     - 143.208 x 186.300 um
     - 55.4%
     - +45.6 ps, +12.7 ps
     - not run
   * - Same netlist, 0.54 um margin
     - 144.288 x 187.380 um
     - 54.7%
     - +46.6 ps, +10.9 ps (sign-off: +43.9 ps, +10.1 ps)
     - 2.28%, 1.49% (sign-off)
   * - Fixes of faults 1, 2, 5, 6, 8 and 10 and part of 7 (``b2a2575``)
     - 144.288 x 187.380 um
     - 54.8%
     - +41.2 ps, +9.2 ps
     - not run
   * - Release 1.3 RTL (``33f4308``), 0.27 um margin
     - 144.828 x 187.920 um
     - 55.0%
     - +44.0 ps, +11.6 ps
     - not run

The synthesized netlist of the first trial started at 55.27% of the old core and 54.54% of the new one
(12,122.5 um2 of cells and 2,621.7 um2 of macros), and that of the third at 54.60% (12,141.7 um2). The
completion matching of faults 3, 4, 9 and 11 then added about 200 um2, and the discard of fault 7 another
40 flops. On the merged RTL synthesis kept its medium-effort build (FLOW-047), with 12,307.0 um2 of cells,
which starts at 55.21% of the 0.54 um core, outside the floorplan target. Taking area as synthesis's goal did
not change the build that stood on this RTL (``tools/README.rst``), so the margin was narrowed once more, to
0.27 um (one row), where the same netlist starts at 54.85%. The fourth trial is that floorplan, and its final
DEF (MD5 ``6de41db4ced1e8727593e411ed1e769c``) is the one that the working tree at 8 threads and the clean
clone of the sign-off below produced as well.

The sign-off
------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of ``232c219`` with 8 layout threads and an
empty home folder, in 80 minutes (01:00 to 02:20 UTC). The clone rebuilt the layout with the final DEF
above, wrote the views, which matched the committed ones, and ran every check:

::

   PASS  rebuilt      5 of 5 items passed, 12 s
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed, 1872 s
   PASS  rtl          7 of 7 items passed, 2311 s
   PASS  clocks       13 of 13 items passed, 3814 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS natron_tl: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Every other group passed too: placement, size, structure, grid, design, crossings, bench, macros,
coverage, parasitics, electrical, corners, slack, lvs, drc, routing, power, exceptions, constrained, sdc
and goals. The gate-level bench ran the twelve runs, with every case of release 1.3, on the synthesized
and the routed netlists from three random starts and from all ones. The project's checks that follow
passed: clock and layout targets 18 of 18 in ``func`` at SS and 9, 10 and 10 at the other mode and corner
pairs, gate enables 8 of 8 in each of the four, the latency report, and the abstract check 110 of 110, each
bad case failing as it must. The lock check had nothing to compare in the clone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``887e5c3``)
     - Release 1.3 (``232c219``)
   * - Cells at synthesis, starting utilization
     - 80,591, 54.97%
     - 81,558, 54.85%
   * - Setup, hold at sign-off
     - +60.7 ps, +11.7 ps
     - +44.5 ps (``dl_rx_valid`` to the receive skid), +11.2 ps (FF, both modes)
   * - Latest ``tl_clk`` and ``fab_clk`` sink, ``func`` at SS
     - 281.8 ps, 270.8 ps
     - 276.8 ps, 265.9 ps
   * - Skew, ``tl_clk`` and ``fab_clk``
     - 31.7 ps, 30.9 ps
     - 38.1 ps, 32.8 ps
   * - Spread of the ``dl_rx`` interface registers
     - 5.6 ps
     - 23.2 ps (limit 30 ps)
   * - IR drop, VDD and VSS
     - 2.21%, 1.60%
     - 2.26%, 1.29%
   * - Line and branch coverage
     - 96.5%, 93.9%
     - 97.0%, 94.5%
   * - Mutants, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20

Setup lost 16.2 ps against release 1.1. The worst path now starts at the ``dl_rx_valid`` input, and its
budget counts from the mean clock arrival at the port registers, so the wider spread of the ``dl_rx``
registers costs it directly. It is within the limit and was not repaired further. The release run of the
sign-off command (``--release``) was not run on this commit.

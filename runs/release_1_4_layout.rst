Release 1.4 layout
==================

Release 1.4 fixes three faults that the release 1.3 fixes left, and is laid out anew with the flow of
release 1.1, as release 1.3 was. The ECO scripts of release 1.2 stay in ``eco/`` and run at ``60b4401``.

The outline
-----------

Synthesized each on its own over the release 1.3 RTL, the fix of the first fault added 18.1 um2 of cells
and the fixes of the other two 28.9 um2. The merged RTL, with the engine's fence, synthesized to 12,422.8 um2
(synthesis kept its effort-4 area build, FLOW-047), 115.8 um2 more than release 1.3, and would start at
55.28% of the release 1.3 core, outside the 1% that the floorplan check allows around 54%. The die stays fixed by the die-area goal (at most
27,400 um2), so the core margin of one row was taken out and the core now fills the die. The core grid's
strap offsets grew by the same 0.27 um, so every strap stays where it was on the die and under the bump
points of the sign-off configuration. The macro rows move 0.27 um out to the new core edges, and their x
positions, which snap to the track period, are unchanged.

.. list-table::
   :header-rows: 1

   * - Trial
     - Core
     - Start
     - Setup, hold (flow, SS)
     - Router violations
   * - Release 1.4 RTL (``dbff1e0``), core filling the die, 8 threads
     - 145.368 x 188.460 um
     - 54.92% (floorplan check 54.9%, flow's floorplan stage 55.1%)
     - +44.5 ps, +12.3 ps
     - 0
   * - Same netlist, 27 nm margin, die 145.314 x 188.514 um, 8 threads
     - 145.260 x 188.460 um
     - 54.96%
     - not reached
     - 2 to 11 after 35 iterations, stopped

With no margin, shapes of the edge rows stand beyond the die: the threshold-voltage implant by 23 nm and
the half rails and the ends of the M9 straps by 9 nm on the north and south edges, and the LEF abstract carries
the rail and strap ends on every edge as supply pin shapes. A second trial (below) tried to keep them inside
with a 27 nm margin, on a die of 145.314 x 188.514 um (27,394 um2, one site narrower and 54 nm taller), where
the netlist starts at 54.96%. It placed and built the clock trees, but the detailed router went from 7,179
violations to 20 in five iterations and then moved between 2 and 11 for thirty more, on M4, V4 and M5, with two
V4 cut-spacing faults at (59.7, 18.1) in the report of the last pass. It was stopped after about 18 minutes
of detailed routing, and the flow was left as in ``dbff1e0``.

The first trial ran from synthesis to GDS in 6.5 minutes on 8 threads. Global routing after repair left 4 gcell
edges over their adjusted capacity by 4 tracks, all with free tracks, and inserted 977 hold buffers. Its
final DEF (MD5 ``038d7ce153e44542e95ce8c03c3dcb39``) is the one that the clean clone of the sign-off below
rebuilt.

The sign-off
------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of ``ba22447`` with 8 layout threads and an
empty home folder, in 74 minutes. The clone rebuilt the layout with the final DEF above, wrote the views,
which matched the committed ones, and ran every check:

::

   PASS  rebuilt      5 of 5 items passed, 15 s
   PASS  crossings    19 of 19 items passed, 457 s
   PASS  slack        39 of 39 items passed, 888 s
   PASS  gatesim      24 of 24 items passed, 1870 s
   PASS  mutants      2 of 2 items passed, 2044 s
   PASS  ir           2 of 2 items passed, 2334 s
   PASS  clocks       13 of 13 items passed, 3529 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS natron_tl: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Every other group passed too. The gate-level bench ran the twelve runs, with the cases of release 1.4, on
the synthesized and the routed netlists from three random starts and from all ones. The project's checks
that follow passed: clock and layout targets 18 of 18 in ``func`` at SS and 9, 10 and 10 at the other mode
and corner pairs, gate enables 8 of 8 in each of the four, the latency report, and the abstract check 110 of
110, each bad case failing as it must. The lock check had nothing to compare in the clone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``232c219``)
     - Release 1.4 (``ba22447``)
   * - Cells at synthesis, starting utilization
     - 81,558, 54.85%
     - 82,729, 54.92%
   * - Setup, hold at sign-off
     - +44.5 ps, +11.2 ps
     - +44.6 ps (``dl_fc_data[3]`` to the flow-control sampler), +10.4 ps (``shift`` at FF)
   * - Latest ``tl_clk`` and ``fab_clk`` sink, ``func`` at SS
     - 276.8 ps, 265.9 ps
     - 283.6 ps, 258.8 ps
   * - Skew, ``tl_clk`` and ``fab_clk``
     - 38.1 ps, 32.8 ps
     - 53.0 ps, 17.7 ps
   * - Spread of the ``dl_rx`` interface registers
     - 23.2 ps
     - 21.7 ps (limit 30 ps)
   * - IR drop, VDD and VSS
     - 2.26%, 1.29%
     - 2.21%, 1.47%
   * - Power on the workload
     - 85.2 mW
     - 85.4 mW
   * - Line and branch coverage
     - 97.0%, 94.5%
     - 97.1%, 94.5%
   * - Mutants, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 15 of 20

The ``tl_clk`` skew grew from 38.1 to 53.0 ps, between a receive payload macro's write clock at 210.7 ps
and a receive header pointer synchronizer at 263.7 ps, within the 80 ps limit.

The release run of the sign-off command, ``signoff run signoff/natron_tl.toml --release``, then ran in the
same clone on the same build, at a lower scheduling priority beside a CI run, in 66 minutes:

::

   PASS  rtl          7 of 7 items passed, 2858 s
   PASS  clocks       13 of 13 items passed, 3964 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS natron_tl: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Its record check compared the run's figures with ``runs/signoff.csv`` as written by the run above.

Cases at a deeper queue
-----------------------

The testbench and the netlists are built at ``CPU_QUEUE_DEPTH`` 2, where at most two CPU requests are live,
both in the engine's head slots, and a read of 96 bytes cannot wait in the completion queue. The
``ordering`` and ``errors`` runs were therefore also built once with the simulator at ``CPU_QUEUE_DEPTH``
8, from a copy of the working tree with the default of ``natron_tl`` and of the reference model changed,
which is not committed. Each ran once with ``+keep_going``:

.. list-table::
   :header-rows: 1

   * - Run at depth 8
     - RTL of ``aee4997``
     - RTL of release 1.4
   * - ``ordering``
     - 13 checks failed: ``ordering_posted_pass_np`` stops at 112 MWr and ``ordering_reads_between_writes``
       at 244, and the writes behind them get no response
     - passes
   * - ``errors``
     - 13 checks failed: ``cpl_before_request`` returns 0xDEADBEEF before the MRd leaves, then the run
       stops at its watchdog before ``cpl_timeout_window``
     - 8 checks failed, all in two older cases that assume two live reads (reads timing out behind spent
       credit, reads behind a stalled ``dl_tx``), as on the old RTL; ``cpl_before_request`` and every lead of
       ``cpl_timeout_window`` pass

So the stall of the old RTL at depth 8 was not seen in ``cpl_timeout_window`` itself, because the run
stopped before it. The two older cases that fail at depth 8 on both RTLs are written for the bench's depth
of 2.

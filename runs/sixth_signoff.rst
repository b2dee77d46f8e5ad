Sixth sign-off
==============

This record covers release 1.1: the clock structure that brings every ``scan_clk`` sink in ``shift`` under
the 350 ps insertion limit, SEC-DED injection at every column of every queue, the gate wake bounds, and the
full sign-off and release run of the result. Release 1.0 (``9adf241``) is the reference of every
before-and-after figure.

What the clock tree stage measured
----------------------------------

On a clean rebuild of ``9adf241`` the clock tree stage printed tap arrivals of about 310 ps and ``tl_clk``
leaves of 503 to 548 ps, where the latency report of the signed-off layout gave 106 ps and at most 344 ps.
The stage's report read each pin's ``arrival_max_rise``, which takes the latest arrival over every scene of
every mode loaded. Once the post-tree step had loaded the shift constraints for its hold repair, that was
``scan_clk`` in ``shift`` at SS, on placement estimates. Timing one tap with ``report_arrival -scene`` in
each scene gave the func and shift figures apart. The report now reads each mode in its own scene, as the
clock target check does, and counts the sinks over the 330 ps aim in each.

Where the insertion went
------------------------

On the layout of ``9adf241`` at SS, in ``func``: the ``tl_clk`` mux (AO22x2) took 37 ps, the trunk 72 ps,
the regional gate 20 ps and the local trees four LVT levels of 40 to 52 ps each, so the leaves lay 302 to
344 ps after the pin. The ``fab_clk`` tree carried 92 ps of balancing delay to reach the same leaf target.
``scan_clk`` entered at the south-west corner and joined the ``tl_clk`` mux about 120 ps and the ``fab_clk``
mux about 104 ps after the functional clocks, which put every sink of both trees over 350 ps in ``shift``
(470.7 ps at worst). A what-if on the same layout with every clock cell swapped to SLVT moved the worst
``tl_clk`` leaf from 343.6 to 294.2 ps and the worst ``fab_clk`` leaf from 332.8 to 285.2 ps.

Attempts
--------

Each attempt was judged at the clock tree stage on the netlist of release 1.0, with the report above.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 12 12 12

   * - Layout
     - Change
     - ``tl_clk``, ``func``
     - ``fab_clk``, ``func``
     - ``tl_clk``, ``shift``
     - ``fab_clk``, ``shift``
   * - Release 1.0, routed (target check)
     - south ``scan_clk`` pin, LVT clock cells, fabric mux at the west edge
     - 343.6 ps
     - 332.8 ps
     - 470.7 ps
     - 443.7 ps
   * - Attempt 1, clock tree stage
     - SLVT clock cells; ``scan_clk`` on the east edge behind an LVT BUFx4 port buffer, with a scan trunk to
       the fabric mux; fabric mux at the west mouth of the fence gap (x 54.9 um), fed by a fabric trunk
     - 242 to 272 ps
     - 242 to 287 ps
     - 292 to 321 ps
     - 286 to 331 ps
   * - Attempt 2, clock tree stage
     - as attempt 1, with a BUFx12f SLVT port buffer and the fabric mux 6 um west of the taps (x 66.14 um)
     - 242.3 to 271.5 ps
     - 233.8 to 282.3 ps
     - 262.5 to 291.7 ps
     - 250.3 to 298.8 ps
   * - Attempt 2, routed (target check)
     - as above
     - 262.9 ps
     - 272.0 ps
     - 283.5 ps
     - 289.2 ps

In attempt 1 ``scan_clk`` joined the trees 49.7 ps (``tl_clk``) and 44.7 ps (``fab_clk``) after the
functional clocks, because the weak port buffer drove both the mux beside it and the scan trunk, and the
fabric mux stood about 36 um further from the scan pin than from the west pin (13 um in attempt 2). The sinks of ``fab_clk`` in
``shift`` missed the 330 ps aim by 1 ps. Attempt 2 took the offsets to 20.3 and 16.8 ps, and shift balancing
needed no delay buffer. Routed, attempt 2 passed all 47 items of the clock target check in the four sessions
(trunk 89.1 to 89.5 ps against the planned 90 ps, ``dl_rx`` within 8.6 ps), all 32 gate enable items, and
the sign-off command's slack check, with setup at +56.0 ps and hold at +1.8 ps (``shift`` SS, ``dl_fc_hdr[2]``
to the flow-control sampler on ``rb_free``). The latency plan was written from attempt 2 before the release
layout was built.

A repair margin of 25 ps for the whole ``shift`` hold repair was tried on attempt 2 to win back the hold
margin. It found 16,241 endpoints and inserted 14,013 hold buffers, most of them on the scan chains, and was
stopped before routing.

SEC-DED at every column
-----------------------

The ``ecc`` run swept every row bit of the payload queues and every data bit of the header queues through
the register-file models, but reached the header check bits, the transmit header tags and the MMIO write,
CPU-read completion and UR completion queues, which are held in flops, only through data bits 0 and 1 of
``PCR_ECC_INJECT``. The run was first extended to arm a single-bit error at each flop-held column and
double-bit errors that pair check bits with data, tag and meta bits, and failed its readback of the
register's new fields on the RTL of release 1.0 (``9e66b45``). ``PCR_ECC_INJECT`` then gained a column field
and a span field, which each queue decodes over its stored word (``50b7b8a``). The double-bit errors in the
meta word of the CPU-read completion queue then left the waiting read without a response until its
completion timeout. The queue now reports a lost beat to the CPU slave, which ends every read waiting for
completion data with SLVERR at once (``295a46a``). The interface specification gives the columns each queue
reaches, the outcome of single and double-bit errors in each queue and their logging.

The ``ecc`` run of ``8c721ce`` in the simulator passed with seed 1 in 29,461 ``tl_clk`` cycles: 217, 113 and
162 single-bit columns of the MMIO write, UR completion and CPU-read completion queues, 11 and 19 flop-held
columns of the receive and transmit header queues, 12, 11 and 18 double-bit pairs in the first three queues,
and pairs across data, check and tag bits of both header queues, each with its outcome and AER log. The new logic cost 1,240 cells and 256 um2 at
the default synthesis effort, which put the starting utilization at 55.4% of the fixed core, outside the
floorplan target of 54% within 1%. Synthesis now runs at its highest effort, which brings the same RTL to
80,591 cells and 54.97%.

Gate wake bounds
----------------

The clocking document now states how soon each regional gate opens after its region has work (the next
cycle) and how soon it closes after the region goes idle (2 cycles for ``rg_rx`` and ``rg_tx``, 3 for
``rg_oce_p`` and 5 for ``rg_oce_s``). ``make gate-wake`` binds assertions of both bounds into the RTL from
the testbench and runs the twelve bench runs in the simulator, and ``make gate-wake-bad`` must see them fire
on a receive gate that closes one cycle late. Both passed on the merge commit ``f018342`` and in the CI run
of ``887e5c3``. The sign-off command's design check refuses a bench that binds into the design, so the
assertions stay out of the sign-off bench, and its mutant check still leaves the gate-wake mutants as
survivors. The RTL changes of this release moved the draw: in the full sign-off of ``887e5c3`` the samples
caught 26 of 30 and 16 of 20, and the gate-wake survivors are all 13 (``rg_oce_s`` open whenever it is out
of reset) and all 28 (``busy_d1`` stuck at 1 in the wake of ``rg_oce_p``). All 28, applied to the RTL by
hand, fails the ``latency`` run of ``make gate-wake``: ``rg_oce_p`` stayed open after 3 idle cycles in 892
cycles and ``rg_oce_s`` after 5 in 758. All 13 was not tried by hand.

The ``resets`` run dropped its fixed ``+verilator+seed+5``. The sign-off command puts its seed ahead of a
run's plusargs and its start options after them, and the simulator takes the last of a repeated plusarg. In
the full sign-off of ``887e5c3`` the gate-level command lines of the ``resets`` run end with
``+verilator+rand+reset+1`` (the start from all ones) or ``+verilator+rand+reset+2 +verilator+seed+N``
(random starts 1 to 3), after the run's own ``+verilator+rand+reset+2``, so each gate-level run starts as the
sign-off command sets it. The RTL run starts from random values of the sign-off command's seed (1).

Release layout
--------------

The release layout is built from the merged RTL of this release (SEC-DED columns and gate wake checks) at
the highest synthesis effort, with the clock structure of attempt 2. At the clock tree stage its leaves lay
253.9 to 289.3 ps (``tl_clk``) and 249.4 to 281.7 ps (``fab_clk``) in ``func`` and 274.1 to 309.5 ps and
266.3 to 298.6 ps in ``shift``, with no sink over the 330 ps aim. Shift balancing again needed no delay buffer
(offsets 20.3 and 17.2 ps).

Routed as it came, it kept setup at +64.2 ps but hold only at +4.4 ps (``shift`` FF, ``scan_in[1]`` to the
first flop of chain 1) and +5.3 ps (``func`` FF, the same path), against +9.8 ps on release 1.0. The next
worst were all ``dl_fc_*`` inputs to the flow-control sampler, whose registers sit on ``rb_free``, the latest
of the trees. The flow's hold repair after the tree leaves its 15 ps margin on placement estimates, and on
these input paths routing took most of it. The repair now asks more hold of the link-side inputs than their
budgets give, in both modes, and only in that repair. With 10 ps more the worst hold rose to +7.9 ps (``shift``
FF) and +8.8 ps (``func`` FF), still at ``dl_fc_data`` inputs. With 20 ps
(``63e2871``) it rose to +11.7 ps (``shift`` FF) and +12.4 ps (``func`` FF), and setup fell from +67.8 to
+60.7 ps, at ``dl_fc_type[0]`` to the sampler through the new hold buffers. The repair at 20 ps inserted 8,422
hold buffers in ``func`` and 1,218 in ``shift``. That layout is the release layout.

Sign-off slack check (``signoff run signoff/natron_tl.toml --only slack``) of each layout, worst over both
modes and corners:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup
     - Hold
     - Worst hold path
   * - Release 1.0 (``9adf241``)
     - +44.7 ps
     - +9.8 ps
     - ``shift`` FF
   * - Attempt 2, netlist of release 1.0
     - +56.0 ps
     - +1.8 ps
     - ``shift`` SS, ``dl_fc_hdr[2]`` to the sampler
   * - Release netlist, as routed (``b25af15``)
     - +64.2 ps
     - +4.4 ps
     - ``shift`` FF, ``scan_in[1]`` to chain 1
   * - Inputs asked 10 ps more hold
     - +67.8 ps
     - +7.9 ps
     - ``shift`` FF, ``dl_fc_data[1]`` to the sampler
   * - Inputs asked 20 ps more hold (``63e2871``)
     - +60.7 ps
     - +11.7 ps
     - ``shift`` FF, ``dl_fc_data[1]`` to the sampler

The shorter trees won setup: with SLVT trees about 60 ps shorter, less of each clock path is derated, and the worst
setup path moved from ``dl_link_up`` to the ``dl_fc_*`` inputs.

Sign-off of 887e5c3
-------------------

``make signoff LAYOUT_THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of ``887e5c3`` and ended without
error in 105 minutes, 87 of them in the sign-off command, with a CI run of the same commit beside it for its
first 20 minutes. The rebuilt final DEF had the same checksum as the release
layout built in the working tree (``cbdd8cf4...``), and the committed views equalled the rebuilt ones::

   PASS  rebuilt      5 of 5 items passed, 11 s
   PASS  bench        17 of 17 items passed, 326 s
   PASS  gatesim      24 of 24 items passed, 1235 s
   PASS  slack        39 of 39 items passed, 751 s
   PASS  mutants      2 of 2 items passed, 1710 s
   PASS  ir           2 of 2 items passed, 1760 s
   PASS  sdc          24 of 24 items passed, 5224 s
   SIGNOFF PASS natron_tl: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   Clock and layout targets: 18 passed, 0 failed
   Clock targets, shift at SS: 10 passed, 0 failed
   gate enables func SS: 8 passed, 0 failed
   clock latency shift SS: 0 failed
   abstract check: 110 passed, 0 failed

The run wrote its figures to ``runs/signoff.csv`` (``d4241a7``). Every bad case of the project's checks
failed as it must. The mutant draw changed with the RTL (see Gate wake bounds above).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``9adf241``)
     - Release 1.1 (``887e5c3``)
   * - Latest sink, ``func`` SS (``tl_clk``, ``fab_clk``)
     - 343.6, 332.8 ps
     - 281.8, 270.8 ps
   * - Latest sink, ``shift`` SS (below each mux)
     - 470.7, 443.7 ps
     - 302.0, 287.6 ps
   * - Latest sink, ``func`` FF
     - 205.4, 199.9 ps
     - 173.6, 171.0 ps
   * - Latest sink, ``shift`` FF
     - 273.8, 261.3 ps
     - 185.9, 182.0 ps
   * - Trunk arrival, ``func`` SS (plan)
     - 105.9 to 106.1 ps (120 ps)
     - 89.4 to 89.7 ps (90 ps)
   * - Skew, ``tl_clk`` and ``fab_clk``; ``scan_clk`` over both trees
     - 38.2, 55.6; 79.0 ps
     - 31.7, 30.9; 43.1 ps
   * - ``dl_rx`` registers
     - within 18.4 ps
     - within 5.6 ps
   * - Setup (sign-off)
     - +44.7 ps
     - +60.7 ps
   * - Hold (sign-off)
     - +9.8 ps
     - +11.7 ps
   * - Gate enables, worst setup and hold
     - +683.5, +164.4 ps
     - +684.1, +163.3 ps
   * - SLVT share
     - 0.9%
     - 2.6%
   * - Synthesized cells (size check); starting utilization
     - 80,280; 54.4%
     - 80,581; 54.97%
   * - Cell area; wire length
     - 14,840.8 um2; 519,752 um
     - 14,916.6 um2; 540,040 um
   * - Power (TT, workload)
     - 84.5 mW
     - 84.8 mW
   * - IR drop, VDD and VSS
     - 2.19%, 1.31%
     - 2.21%, 1.60%
   * - Mutants caught, all and control
     - 26 of 30, 15 of 20
     - 26 of 30, 16 of 20
   * - Line and branch coverage
     - 96.4%, 93.7%
     - 96.5%, 93.9%

Release run
-----------

The release run of the sign-off command (``signoff run signoff/natron_tl.toml --release``) ran on a clean
clone of ``d4241a7``, which adds only records, documents and the recorded figures to ``887e5c3``. That clone
first built the layout and views with ``make final gds views LAYOUT_THREADS=8`` in 15 minutes, to the same
final DEF checksum and views. The run took 86 minutes and ended::

   PASS  rebuilt      5 of 5 items passed, 14 s
   PASS  sdc          24 of 24 items passed, 5149 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS natron_tl: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The clone stood outside the project's workspace, so the lock check found no locked limits to compare and
was not applicable. ``signoff lock`` in the working tree of the same commit compared them and ended
``LOCK PASS``. Release 1.1 is ``887e5c3``.

What was not checked
--------------------

* The setup and hold figures of attempt 1 were not taken, because it missed the clock tree stage's aim.
* All 13 was not applied to the RTL by hand, so only all 28 is shown to fail the gate wake check.
* The latency report does not time TT; the integration guide takes the TT means from the sign-off clocks
  check.

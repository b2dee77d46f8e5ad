Clocks, resets and scan
=======================

The block has two functional clocks, ``tl_clk`` for the link side and ``fab_clk`` for the fabric side, which
are asynchronous to each other, and ``scan_clk`` for scan shift. Every crossing between ``tl_clk`` and
``fab_clk`` goes through a wrapper in ``rtl/common`` (a two-flop synchronizer, a Gray-coded counter, a toggle
pulse crossing or a reset synchronizer) or through a queue whose pointers cross in Gray code.

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 22 22

   * - Clock
     - Period
     - Enters
     - Setup uncertainty
     - Hold uncertainty
   * - ``tl_clk``
     - 1176.4 ps
     - middle of the east edge
     - 35.3 ps (3%)
     - 8 ps
   * - ``fab_clk``
     - 1000 ps
     - middle of the west edge
     - 30 ps (3%)
     - 8 ps
   * - ``scan_clk``
     - 10 ns
     - east edge, 1.2 um south of ``tl_clk``, shift only
     - 300 ps (3%)
     - 8 ps

The two modes are ``func`` (``scan_mode`` and ``scan_en`` held at 0 by case analysis) and ``shift`` (both
held at 1). Setup is checked at the slow corner and hold at the slow and fast corners, with a derate of 5% on
cells and nets and 10% on the register files, whose view is typical only. Figures that rest on the register
file views are therefore estimates.


Link clock and its regional gates
---------------------------------

``tl_clk`` passes through a clock mux at its pin, which selects ``scan_clk`` while ``scan_mode`` is 1. A trunk
of three placed BUFx12f buffers then runs west along the gap between the two engine fences and ends at five
taps: four regional gates and one ungated branch buffer. The last trunk buffer stands 8 um inside the gap's
east mouth and drives all five taps within 10 um, so the receive and transmit gates stand at the gap's east
mouth, three rows north and south of the centre line, and their trees run from there into their regions.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Tap
     - Clocks
     - Place
   * - ``rg_rx``
     - ``rx_checker``, the tl ends of the receive queues, the write end of the CPU-read completion queue and
       of the UR completion queue
     - east mouth of the fence gap, north side
   * - ``rg_tx``
     - ``tx_framer``, the tl ends of the transmit queues and of the MMIO write queue
     - east mouth of the fence gap, south side
   * - ``rg_oce_p``
     - ``u_oce_primary``
     - north side of the fence gap
   * - ``rg_oce_s``
     - ``u_oce_shadow`` and the shadow's input delay line
     - south side of the fence gap
   * - ``rb_free``
     - synchronizers, reset synchronizers, the gates' enable flops, the flow-control sampler, the compare
       and commit registers, and the holding registers of pulse inputs
     - middle of the fence gap

At least 90% of the ``tl_clk`` flops sit behind a regional gate. The clock tree tool builds only the local
trees below the five taps and below the fabric mux, all to the same leaf target, and the trunks are built by
the clock trunk script. Every cell on a clock path is SLVT: the muxes, the trunk buffers, the gates,
``rb_free``, the tree buffers and the register-file clock buffers. At SS an SLVT stage is about a sixth
faster than an LVT one, which takes about 50 ps off the deepest leaf for 0.7% more SLVT cells. The delay
buffers that the post-tree step adds to balance the trees stay LVT.

Where the insertion goes
~~~~~~~~~~~~~~~~~~~~~~~~

On the layout of release 1.0 the ``tl_clk`` leaves lay 302 to 344 ps after the pin at SS. About 40 ps of
that was the mux, 72 ps the trunk and 20 ps the gate, and the trees below the gates took the rest in four
levels of LVT buffers of 40 to 52 ps each. The ``fab_clk`` tree is shallower, and the post-tree step
delayed it by 92 ps to the same target. ``scan_clk`` entered at the south-west corner and joined the ``tl_clk``
mux about 120 ps and the ``fab_clk`` mux about 104 ps after the functional clocks, so in shift every sink lay
above 350 ps, the latest at 470.7 ps. The two muxes stand 140 um apart, at opposite edges, so no pin can be
near both.

The structure therefore changes in three ways:

* Every clock cell is SLVT, as above.
* ``scan_clk`` enters on the east edge beside ``tl_clk``. A BUFx12f port buffer beside the pin feeds the
  ``tl_clk`` mux at once, and a scan trunk of three BUFx12f along the row below the link trunk, through the
  fence gap, to the fabric mux.
* The fabric mux stands in the fence gap, 6 um west of the taps, near the middle of the fabric sinks, and
  ``fab_clk`` reaches it from the west pin along a fabric trunk of three BUFx12f on the centre row. The two
  feeds of the fabric mux are then about equally long, so ``scan_clk`` joins both trees about as long after
  the functional clock as its port buffer takes. The fabric trunk uses delay that the post-tree step would
  otherwise add as buffers.

In shift, the post-tree step brings the two offsets (the arrival of ``scan_clk`` at a mux output less that
of the mux's functional clock) within 8 ps of each other with delay buffers ahead of one mux's scan input,
so that both trees shift together. Their leaves then lie one offset later than in ``func``.

.. _latency-plan:

Latency plan
~~~~~~~~~~~~

The trunk arrival is the delay from the clock pin (``tl_clk`` in ``func``, ``scan_clk`` in ``shift``) to the
tap's clock input, taken midway between early and late arrival, and the leaf insertion is the late arrival,
with the late derate, at the clock pins of the flops and register files below the tap. All figures are on the
rising edge. The measured trunk arrival must lie within 20 ps of the plan in both modes at both corners, and
every leaf must be within the limit of 350 ps in both modes at both corners. The clock tree stage aims at
330 ps for every sink in both modes, because routing adds up to about 14 ps to the large trees. The
insertion at a register file's clock pin is timed through the clock tree's own cells, so it does not rest on
the register files' typical-only view.

The planned figures at SS in ``func`` follow from the clock tree stage of a trial layout of the same netlist,
on placement wire estimates, where the trunk arrival was 93 ps and the leaves lay 242 to 272 ps
(``tl_clk``) and 234 to 282 ps (``fab_clk``). The figures for ``shift`` and for FF follow from that trial
layout once routed, timed on its extracted parasitics (Runs, Sixth sign-off). The measured columns come
from ``make latency-report`` on the layout of release 1.3 (Runs, Release 1.3 layout).

.. list-table::
   :header-rows: 1
   :widths: 14 15 15 15 21 20

   * - Tap
     - Planned trunk arrival
     - Measured trunk arrival
     - Planned leaf insertion
     - Measured leaf insertion
     - Leaves (register file pins)
   * - ``rg_rx``
     - 90 ps
     - 88.7 ps
     - 270 ps
     - 235.7 to 270.7 ps
     - 3,497 (5)
   * - ``rg_tx``
     - 90 ps
     - 88.6 ps
     - 270 ps
     - 247.7 to 263.5 ps
     - 5,199 (5)
   * - ``rg_oce_p``
     - 90 ps
     - 88.9 ps
     - 270 ps
     - 255.2 to 259.2 ps
     - 373 (0)
   * - ``rg_oce_s``
     - 90 ps
     - 88.9 ps
     - 270 ps
     - 246.0 to 251.0 ps
     - 1,063 (0)
   * - ``rb_free``
     - 90 ps
     - 88.8 ps
     - 284 ps
     - 273.3 to 276.8 ps
     - 494 (0)

Every tap has the same planned arrival, so the local trees all build to one leaf target and the skew between
gated and ungated flops stays within the 80 ps limit. The post-tree step delays the smaller trees to the
median leaf of the largest. The free tree aims 14 ps later than the others, because routing adds that much
more to the large gated trees, so its planned leaf is 284 ps. The registers of each ``dl_*`` interface sit on
leaves within 30 ps of each other, because the port budgets count from their mean arrival. The receive
interface has registers on ``rg_rx`` and on ``rb_free``, and the clock target check holds them to 30 ps.

``fab_clk`` reaches its mux along its own trunk, and the mux output is the root of one tree, built to the same
leaf target.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock and mode
     - Planned arrival at the mux output
     - Measured arrival at the mux output
     - Measured leaf insertion
   * - ``fab_clk``, ``func``
     - 75 ps
     - 72.9 ps
     - 228.5 to 265.9 ps

In ``shift`` both muxes select ``scan_clk``. It joins both trees about 20 ps after the functional clocks, the
delay of its port buffer, so every leaf lies about 20 ps later than in ``func``, at most about 300 ps.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Tap in ``shift``
     - Planned trunk arrival, shift SS
     - Measured trunk arrival
     - Measured leaf insertion
   * - ``rg_rx``
     - 108 ps
     - 107.4 ps
     - 256.2 to 291.2 ps
   * - ``rg_tx``
     - 108 ps
     - 107.4 ps
     - 268.1 to 284.0 ps
   * - ``rg_oce_p``
     - 108 ps
     - 107.7 ps
     - 275.7 to 279.6 ps
   * - ``rg_oce_s``
     - 108 ps
     - 107.7 ps
     - 266.5 to 271.4 ps
   * - ``rb_free``
     - 108 ps
     - 107.6 ps
     - 293.7 to 297.3 ps
   * - fabric mux
     - 90 ps
     - 89.7 ps
     - 245.9 to 283.3 ps

At FF every stage is faster, and the plan holds the trunk arrival there too.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Tap
     - Planned trunk arrival, func FF
     - Measured, ``func`` FF
     - Planned trunk arrival, shift FF
     - Measured, ``shift`` FF
   * - ``rg_rx``
     - 57 ps
     - 56.3 ps
     - 68 ps
     - 68.0 ps
   * - ``rg_tx``
     - 57 ps
     - 56.3 ps
     - 68 ps
     - 68.0 ps
   * - ``rg_oce_p``
     - 57 ps
     - 56.7 ps
     - 68 ps
     - 68.4 ps
   * - ``rg_oce_s``
     - 57 ps
     - 56.6 ps
     - 68 ps
     - 68.3 ps
   * - ``rb_free``
     - 57 ps
     - 56.5 ps
     - 68 ps
     - 68.2 ps

Gate enables
~~~~~~~~~~~~

Each regional gate is an ICG behind ``natron_region_gate``, whose enable flop sits on ``rb_free`` beside the
gate. The enable flop launches at the free tree's leaf insertion (284 ps) and the gate captures high on the
trunk (90 ps), so the enable path loses 194 ps of its cycle. With the setup uncertainty that leaves
1176 - 194 - 35 = 947 ps before the ICG's own setup, about 910 ps in all.

``make check-gate-enables`` times every enable pin in both modes at both corners, one session each, on the
final layout's parasitics. On the layout of release 1.3 (Runs, Release 1.3 layout) the worst figures are:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Gate
     - Setup, ``func`` SS
     - Hold, ``func`` FF
     - Setup, ``shift`` SS
     - Hold, ``shift`` FF
   * - ``rg_rx``
     - 662.7 ps
     - 204.6 ps
     - 9221.6 ps
     - 204.6 ps
   * - ``rg_tx``
     - 811.8 ps
     - 137.7 ps
     - 9370.7 ps
     - 137.7 ps
   * - ``rg_oce_p``
     - 773.2 ps
     - 153.7 ps
     - 9332.1 ps
     - 153.7 ps
   * - ``rg_oce_s``
     - 791.6 ps
     - 147.1 ps
     - 9350.5 ps
     - 147.1 ps

Setup is worst at SS and hold at FF in both modes; the other corner of each has more slack. In ``shift``
``scan_en`` holds every gate open through its test enable, and the enable path keeps its check.

You compute each region's wake one cycle early, from registered state of the region and its pending inputs,
and keep it at 1 for at least one cycle after the region goes idle. The enable flop registers it, so the
region gets a clock edge at the end of cycle k only if its wake was 1 in cycle k - 1. The rules are:

* The wake is ORed with the region's synchronized reset, so a gated region is clocked through its reset.
* Every valid or ready output of a gated region that goes to another region is ANDed with the region's clock
  enable, so no handshake completes at an edge that one side does not see.
* Every input of a gated region is held until the region takes it, or is a level or a counter. A pulse input
  is first captured by a holding register on ``rb_free``.
* Both engine gates stay open while any transmit class head or receive pending head is valid.
* ``rg_tx`` is opened by the compare cycle of a transmit pick (``tx_commit_wake``), so that the commit of the
  next cycle meets an open gate.
* The primary's clock enable travels down the delay line with its inputs, and the shadow loads its state
  only in cycles whose delayed primary enable is 1. The shadow gate stays open in every cycle in which the
  primary gate is open and in the two cycles after, so that the delay line shifts each clocked primary cycle
  through. The two engines then see exactly the same sequence of clocked cycles, two cycles apart.

The last three rules come from the pipeline model (see the specification, Model results).

Wake bounds
~~~~~~~~~~~

The gates exist to save power, so each one must open no later than its region needs it and must close soon
after its region goes idle. A region has work in a cycle when any of its work terms in the table is 1, and it
is idle in a cycle with none of them at 1 and its reset released. The bounds count ``tl_clk`` cycles at the
enable flop's output (``en_q``), which is 1 in exactly the cycles whose closing edge the gate passes.

.. list-table::
   :header-rows: 1
   :widths: 14 44 14 14 14

   * - Gate
     - Work terms
     - Open after the first cycle with work
     - Open idle cycles, at most
     - Held open by
   * - ``rg_rx``
     - ``dl_rx_valid``, a beat in the skid, the checker, header or payload queue busy, an injection request,
       the CPU completion queue busy
     - 1 cycle
     - 2
     - ``wake_hold``, ``idle_tail``
   * - ``rg_tx``
     - a pending framer, MMIO, header, payload or UR completion queue, an ECC event, ``tx_commit_wake``
     - 1 cycle
     - 2
     - ``activity_seen``
   * - ``rg_oce_p``
     - ``primary_busy``, ``fc_update``, ``inject_pending``
     - 1 cycle
     - 3
     - ``busy_d1``, ``busy_d2``
   * - ``rg_oce_s``
     - those of ``rg_oce_p``
     - 1 cycle
     - 5
     - the primary's enable and its delayed copy

A gate is therefore closed from idle cycle 3 (``rg_rx``, ``rg_tx``), 4 (``rg_oce_p``) or 6 (``rg_oce_s``) on.
The longest stays occur after work of the primary engine. When ``fc_update`` or ``inject_pending`` was the
last work, ``rg_oce_p`` is open in no idle cycle. Two more cycles must have the gate open in any case:
``rg_tx`` in every cycle with ``commit_valid``, and ``rg_oce_s`` in every cycle in which ``rg_oce_p`` is open and
in the two after. The bounds hold in ``func`` outside reset. Each gate is open throughout its reset and
for at most the same number of idle cycles after it, and in ``shift`` ``scan_en`` holds every gate open.

``make gate-wake`` runs every testbench run in the simulator with these bounds asserted at each gate
(``tb/natron_gate_sva.sv``), and fails if any run is open longer, closed early or not watched.
``make gate-wake-bad`` runs the same check on a receive path whose gate closes one cycle late, which must
fire. Because the assertions reach inside the block, they are not part of the sign-off bench, so the
sign-off mutant runs do not see them.

Fabric clock
------------

``fab_clk`` reaches its own clock mux in the fence gap along the fabric trunk and feeds one tree with at most
80 ps of skew and at most 350 ps of insertion. The clock pins of the register files are hung on the register tree of
their side, not on a separate macro tree, so that their interface registers see the same arrival.


Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Path
     - Budget at SS
   * - ``dl_*`` input to its first register
     - 1176 - 765 - 35 = 376 ps, setup included
   * - Register to ``dl_*`` output
     - 376 ps, clock to output included
   * - AXI input to register, register to AXI output, register to ``irq_*``
     - 1000 - 450 - 30 = 520 ps
   * - Any input to any output
     - None. Every handshake goes through a registered skid buffer.
   * - Regional gate enable
     - about 910 ps
   * - Register file read to register
     - 218 ps clock to output, plus 10% derate. ECC is decoded in the next stage.

Port budgets count from the mean clock arrival at the port registers. Minimum input and output delays are
0 ps. In ``shift`` every port is held to 40% of the ``scan_clk`` period. Crossings between the two clocks and
the asynchronous reset paths are bounded by ``set_max_delay -ignore_clock_latency`` of at most 1.0 ns, with
``set_false_path -hold``.


Resets
------

Each domain has a reset synchronizer with asynchronous assertion and release on the second clock edge. Every
other flop resets synchronously, because no ASAP7 scan flop has an asynchronous reset. Each reset must be
held for at least 4 cycles of its own clock. Every ready and valid output is ANDed with the inverse of its
domain's asynchronously asserted reset, so no port completes a handshake at the edge that starts a reset.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Synchronized reset
     - Clock
     - Resets
   * - ``tl_rst_n`` (from ``tl_rst_n``)
     - ``tl_clk``
     - Every link-side flop, including the lockstep error and the flow-control limits
   * - ``fab_rst_n`` (from ``fab_rst_n``)
     - ``fab_clk``
     - Every fabric-side flop, including the configuration space and port control registers
   * - ``fab_rst_tl_n`` (from ``fab_rst_n``)
     - ``tl_clk``
     - The tl end of every crossing queue, the engine's transmit class counts, and the regional gates'
       reset term
   * - ``tl_rst_fab_n`` (from ``tl_rst_n``)
     - ``fab_clk``
     - The fabric end of every crossing queue, and the fabric side's link-down behaviour

Each reset reaches the other domain through a two-flop synchronizer on that domain's clock, so it asserts
and releases on that clock's edges and every flop of a live queue end clears at the same edge. The far
domain applies it to its queue ends only when no transfer that it started from them is still in progress.
The link side finishes a TLP already on ``dl_tx``, and the one TLP that may already have started into its
output stage while ``dl_tx_ready`` holds that TLP, and starts no other. The fabric side issues no new write
address, except that of the one write whose address was already waiting in the output buffer, which may
still be issued (both bursts when it meets a 4 KB boundary), and finishes every write burst whose address was
issued. The applied reset is synchronized back as an acknowledge.
A domain's own reset reaches its own queue ends only with that acknowledge, so their
Gray pointers keep their value until the far end is in reset and never jump to zero while it reads them. The
domain stays in reset until its queue ends have been reset and the acknowledge has been released again, and
only then accepts traffic. The discarded entries' credits are returned. What each reset alone does at the
ports is given in the Natron-TL interface specification, Reset of one domain.

In ``shift`` the synchronized resets are held inactive by ``scan_mode``.


Scan
----

Scan uses eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0 to 4 hold ``tl_clk`` flops and
chains 5 to 7 hold ``fab_clk`` flops, balanced by count within each domain, and no chain mixes domains. The
scan flops are swapped in after the floorplan and the chains are stitched by location after global
placement. The reset synchronizers' flops have asynchronous resets and stay outside the chains, and no chain
ends on the first stage of a synchronizer.

``scan_en`` drives the scan enable of every scan flop and the test enable of every regional gate, so that
every gate passes the clock during shift. ``scan_mode`` selects ``scan_clk`` in both clock muxes, holds the
synchronized resets inactive and opens the AND gate on each ``scan_out``, which is 0 in ``func``. The ASAP7
scan flop has only a QN output, so each chain inverts its data at every stage. A pattern shifted through a
chain of n flops comes out inverted when n is odd.

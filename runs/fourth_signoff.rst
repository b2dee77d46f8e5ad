Fourth sign-off
===============

This record covers the closure work after the third sign-off: the causes of the margins that the layout of
``126f5c9`` lost, the flow change that followed, the RTL fixes for the review cases C1 to C4 with the mutant
samples, and the full sign-off of the result from a clean clone.

Margins of the layout of 126f5c9
--------------------------------

Between the layouts of ``4ad280d`` and ``126f5c9`` the worst setup slack fell from +58.5 to +23.3 ps and the
``dl_rx`` interface registers spread from 5.4 to 27.3 ps of their 30 ps limit. The flow was the same for both,
and the RTL differed only on the fabric side. The worst path of ``126f5c9`` was::

   Startpoint: dl_rx_valid (input port clocked by tl_clk)
   Endpoint: u_rx_path.u_skid.out_valid$_DFF_P_
     1.1060 v input1053/Y (BUFx3_ASAP7_75t_SL)
     1.1386 v hold16571/Y (BUFx2_ASAP7_75t_L)
     1.1684 v hold16572/Y (BUFx4_ASAP7_75t_L)
     ...
     1.3353 v hold7773/Y (BUFx2_ASAP7_75t_L)
     1.3563 v hold16508/Y (BUFx2_ASAP7_75t_L)
     1.3774 v hold16509/Y (BUFx2_ASAP7_75t_L)
     1.4478 ^ u_rx_path.u_skid.out_valid$_DFF_P_/CLK
     0.0233   slack (MET)

Five hold buffers, about 125 ps at SS, stood on the path, where the layout of ``4ad280d`` had one. Two of
them sit on the net that also feeds ``u_rx_path.wake_hold``, whose short path needs them; the other three
feed only the skid. They were placed by the hold repair after the clock trees, one in ``func`` and four in
``shift``, on placement estimates. Timed again on the routed parasitics, the path had 53.2 ps of hold slack
in ``shift`` at FF, 68.4 ps in ``func`` at FF and 140.3 ps in ``func`` at SS, so most of that padding was
not needed after routing.

The spread of the ``dl_rx`` registers came from the clock taps. ``wake_hold`` hangs on ``rb_free`` and the
skid on ``rg_rx``. The post-tree step had delayed the ``rb_free`` tree to 5.7 ps under the common median
target (308.6 against 314.3 ps) and the ``rg_rx`` tree to 7.7 ps over it (322.0 ps), and routing then added
14 ps more to the large receive tree than to the free tree, so ``wake_hold`` ended 27.3 ps ahead of the
latest skid register. On ``4ad280d`` the same step had left ``rb_free`` 5.5 ps over and ``rg_rx`` on target,
and the spread was 5.4 ps.

Three changes were tried on the netlist of ``126f5c9``, each from the clock tree stage on:

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - ``dl_rx`` spread
     - ``tl_clk`` skew
     - Worst ``tl_clk`` setup
     - Hold, ``func`` FF
     - Hold, ``shift`` FF
   * - ``126f5c9``
     - none
     - 27.3 ps
     - 43.5 ps
     - +23.3 ps
     - +13.1 ps
     - +1.2 ps
   * - A
     - tree skew bound 25 ps in place of 40 ps
     - 27.3 ps
     - 43.5 ps
     - as before
     - as before
     - as before
   * - B
     - ``rb_free`` aims 14 ps after the target; a delay step that overshoots is removed
     - 12.0 ps
     - 31.6 ps
     - +37.4 ps
     - +13.0 ps
     - +2.3 ps
   * - C
     - B, and a 25 ps hold margin for the ``shift`` repair
     - 11.9 ps
     - 31.4 ps
     - +15.9 ps
     - +19.7 ps
     - +9.5 ps

Layout A came out identical, because the tool had already built every tree within 9 to 17 ps before routing,
so the bound did not bind. Layout B moved the free tree after the gated ones by what routing takes back, and
both the spread and the setup slack recovered. Layout C raised the thin ``shift`` hold slack at the fabric
inputs (``m_axi_rdata`` to the R skid, where the fabric leaves arrive about 50 ps after the mean of all
``scan_clk`` registers that the budgets count from), but its extra buffers landed on the same ``dl_rx``
input paths and cost 21 ps of setup, so it was not taken. The flow keeps the change of B
(``flow/cts_repair.tcl``). Setup and hold in this table come from the sign-off command's slack reports of
each layout, and the spread and skew from the project's clock target check.

RTL of e8a03cd
--------------

The RTL changed for the four review cases, each with a test that failed on the old RTL
(``doc/design_review.rst``, Closure review):

* C1: a CPU read that times out while its request is still queued is now dropped unsent, and its tag is
  held until the link side reports the request sent or dropped.
* C2: completions of DMA reads received before a link-down are dropped, whenever their AXI reads end.
* C3: a TLP received beyond the advertised credits sets Receiver Overflow in AER.
* C4: the Gray step, publish pointer and staging index assertions wait for their domain's reset, and the
  ``resets`` run starts from random register values.

The ``ecc`` run now sweeps a single-bit error over every row bit of both payload queues and every data bit of
both header queues, and pairs each check bit with a data bit in both payload queues, through the register
file models. Synthesis grew from 79,912 to 80,290 cells, which raises the starting utilization in the fixed
outline from 54.2% to 54.4% (the floorplan check of the CI run of ``bfed410``).

The mutant samples of the sign-off run caught 26 of 30 over all modules and 15 of 20 in control logic. The
survivors, each run against the bench cycle for cycle where that could show a difference:

* all 13, the shadow engine gate's wake during reset, and all 26, the primary engine gate held awake: they
  only open a gate in more cycles. A decision of 26 can reach ``dl_rxfc_*`` up to one cycle earlier, which
  the interface specification leaves free, and the transmit latency stays 5 cycles.
* all 16, the W skid's ``live`` flag stuck at 1: it differs only in reset and the first cycle after, when the
  W producer, on the same reset, offers no beat.
* all 29 and control 108, the scan output gate and the reset bridge's scan term: both act only with
  ``scan_mode`` at 1, and the RTL ties the chain outputs to 0, since the chains exist in the layout only.
* control 90: it changes R data only outside a beat's bytes or in SLVERR beats, which the specification
  leaves undefined.
* control 101: a term of the receive gate's wake that another term always covers, since the skid holds a
  beat only after a cycle of ``dl_rx_valid`` or while the checker is busy.
* control 105: the MMIO queue's pending flag held at 1 keeps ``rg_tx`` open, so entries load one cycle
  earlier, which the specification leaves free; the latency stays 5 cycles.
* control 110: the flow-control sampler's ``link_up`` follows ``dl_link_up`` during its own reset, while the
  engine still sees the transmit queues in reset and the status registers hide the link.

Sign-off of bfed410
-------------------

A clean clone of ``bfed410`` was built with ``make signoff LAYOUT_THREADS=8 SIGNOFF_FLAGS=--record``. It
rebuilt synthesis, the layout and the views in 15 minutes, and the sign-off run took 97 minutes, with a CI
run of the same commit on the machine for its first 17 minutes. The run ended::

   figures: bench_dma_write_cycles=17 bench_dma_read_cycles=17 bench_tx_latency_cycles=5 synth_cells=80280
     die_area_um2=27396 core_area_um2=26680 cell_area_um2=14841 wire_length_um=5.1975e+05 power_mw=84.475
     period_ns=1.1764 setup_slack_ns=0.044665 hold_slack_ns=0.009775 ...
   SIGNOFF PASS natron_tl: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check passed, among them ``rebuilt``, which found the committed LEF abstract and timing models equal to
the ones that the clean clone wrote. The project's checks that ``make signoff`` runs afterwards passed, except
the timing abstract check, so ``make`` ended with an error:

* clock and layout targets: 18 of 18, and their bad case failed on every fault it holds;
* gate enables: 32 of 32 (four gates, setup and hold, both modes, both corners), and the bad case failed on
  all four gates;
* latency report: every tap and leaf timed in both modes;
* timing abstracts: 108 of 110 items, and both bad cases failed on every fault they hold. The hold constraint
  of ``m_axi_arready`` in the ``func`` model is 13.2 ps (SS) and 7.4 ps (FF) above the flat block's, which
  stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``126f5c9`` (third sign-off)
     - ``bfed410``
   * - Setup, ``func`` SS
     - +23.3 ps
     - +44.7 ps (``dl_link_up`` to the flow-control sampler)
   * - Hold, worst mode and corner
     - +1.2 ps (``shift`` FF)
     - +9.8 ps (``shift`` FF), +12.7 ps in ``func`` FF
   * - ``dl_rx`` register spread
     - 27.3 ps
     - 18.4 ps
   * - Insertion, ``tl_clk`` and ``fab_clk``
     - 333.7 and 332.9 ps
     - 343.6 and 332.8 ps
   * - Skew, ``tl_clk`` and ``fab_clk``
     - 43.5 and 45.8 ps
     - 38.2 and 55.6 ps
   * - Gate enables, worst setup (``func`` SS) and hold (FF)
     - not reported
     - +683.5 ps and +164.4 ps
   * - IR drop, VDD and VSS
     - 2.31% and 1.39%
     - 2.19% and 1.31%
   * - Mutants, all and control
     - 25 of 30 and 14 of 20
     - 26 of 30 and 15 of 20
   * - Coverage, lines and branches
     - 96.0% and 93.2%
     - 96.4% and 93.7%
   * - Synthesized cells
     - 79,912
     - 80,280
   * - Power at the workload, TT
     - 84.4 mW
     - 84.5 mW

The ``dl_rx`` spread is wider than on layout B of the old netlist (12.0 ps), because the closure fixes moved
cells of the receive path, and it stays within its 30 ps limit. The ``tl_clk`` insertion of 343.6 ps at a
receive header register is the narrowest margin of the layout (6.4 ps under the limit). Not checked by any
script: the insertion of ``scan_clk`` in ``shift``, which reaches 429 to 471 ps at SS because it enters on the
south edge and joins both trees at their muxes (Clocks, resets and scan, Latency plan).

The release run (``signoff run signoff/natron_tl.toml --release``) was started in the same clone on the same
build after the sign-off run had passed its layout checks. It took 129 minutes and ended::

   SIGNOFF PASS natron_tl: 30 passed; not applicable: frozen, antenna, levels, faults



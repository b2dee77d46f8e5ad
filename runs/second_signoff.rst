Second sign-off
===============

This is the first layout of the RTL that fixes the later review cases R1, R2, R3 and R5. The completion
staging buffer and the reset bridges raised synthesis from 72,202 to 79,648 cells (19,669 registers), and the
layouts below took the flow from a clean clone of each commit with ``make signoff``.

.. image:: second_signoff.png
   :alt: Routed layout of natron_tl at commit 8ba6139

Old outline
-----------

On the outline of the earlier RTL (commit ``1b0dca2``) the start was 59.4%, which the floorplan check of
``make ci`` fails against its 54% target. The run was stopped after the crossings check, which failed only
because the synchronizers' clears now come from the reset bridges' registers::

   fail synchroniser/g_event_sync[*].u_*_event.toggle: ... logic between stage 1 and stage 2 takes
     u_fab_rst_bridge.u_ack_sync.stage2, u_tl_rst_bridge.applied (a clear or an enable goes under gated_by)

Those registers are now listed as ``gated_by``, and ``make outline`` sized a new core of 143.208 x 186.300 um
(commit ``1763b34``).

Macro pin access
----------------

The new core moved the centered macro rows by 3.186 um, half an M3 pitch off their earlier place against the
vertical tracks. Detailed routing then ended with 155 faults, all at x = 59.4 um along the pin face of the
transmit row, and extraction refused the shorts::

   [WARNING DRT-9910] 155 violations are left after 4 rounds; this layout does not close.
   [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

The rows now start on the same phase of the 1.728 um period of the site and the vertical pitches as the first
rows (commit ``56df4d7``), and routing ended with 0 violations.

Scan shift hold
---------------

The full sign-off of ``56df4d7`` passed every check that it reached except slack (it was stopped by the
machine's memory limit after ``rtl``, before ``exceptions``, ``constrained``, ``clocks``, ``sdc`` and
``goals``)::

   fail hold/shift/SS: -0.043397 ns (at least 0), dl_tx_ready to u_tx_path.u_framer.skid_data[75]$_DFFE_PP_/D;
     263 of 39945 endpoints miss, by 4.138 ns in all

The post-tree repair had fixed shift hold, but the repair after global routing times the functional mode
only. It removed 115 buffers and shrank others, and the shift paths from the link-side inputs lost their
hold margin. Two changes were tried on that layout's tree, each followed by ``signoff run --only
slack,electrical``.

.. list-table::
   :header-rows: 1

   * - Change
     - Setup, ``func``, SS
     - Hold, worst mode
   * - none (commit ``56df4d7``)
     - met
     - -43.4 ps, 263 endpoints (``shift``)
   * - shift hold repaired again after global routing
     - -572.8 ps, 1,945 endpoints
     - +10.0 ps
   * - post-tree hold buffers kept dont_touch (commit ``8ba6139``)
     - -28.0 ps, 6 endpoints
     - +10.8 ps

The second repair inserted 11,326 buffers on paths whose functional setup it could not see, so it was
dropped. With the buffers kept, six functional paths from ``dl_rx_valid`` miss by up to 28 ps, and the worst
of them carries eight hold buffers in a 376 ps input budget. The clock report of the post-tree stage shows
why shift needs so much: in shift ``scan_clk`` reaches the ``tl_clk`` leaves at 498 to 531 ps and the
``fab_clk`` leaves at 440 to 483 ps (``4_clock_arrivals_repaired.txt`` of ``8ba6139``), because its pin on
the south edge lies nearer the fabric mux. The input
budgets count from a register near the mean of both, so every link-side input gains up to 50 ps of hold
requirement in shift. The fix that follows from this is to balance ``scan_clk`` at the two clock muxes, which
was not done in this run.

Full sign-off of 8ba6139
------------------------

``make signoff`` on a clean clone of ``8ba6139`` built the layout (routing ended with 0 violations, and the
flow's final report read setup -42.2 ps and TNS -171.3 ps), and ``signoff run --record`` then ran alone, since three sign-off
runs at once had used up the machine's memory and one of them was stopped. It ended ``SIGNOFF FAIL`` on two
checks::

   fail setup/func/SS: -0.028039 ns (at least 0), dl_rx_valid to u_rx_path.u_skid.count[1]$_DFF_P_/D;
     6 of 39958 endpoints miss, by 0.07935 ns in all
   fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
   fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

The all sample was listed in ``signoff/pending``, and the control sample had been taken off the list in the
belief that a new case of the resets run caught its survivor in the flow-control sampler. That case caught a
wider copy of the mutant but not the one the check draws, so the row is back. Every other check that the run
reached passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, coverage
     - 12 of 12 runs; 96.0% of lines and 93.1% of branches
   * - crossings, equiv, rtl, lvs, gatesim
     - pass (gate-level bench 24 of 24)
   * - electrical, corners, parasitics
     - pass
   * - drc, routing
     - pass, 0 router violations
   * - power, ir
     - pass, static IR drop 2.26% on VDD and 1.37% on VSS
   * - project targets
     - insertion 325.8 and 328.8 ps, skew 30.9 and 38.6 ps, trunk 103.9 to 104.2 ps against 120 ps, 95.8% of
       ``tl_clk`` flops gated, ``dl_rx`` registers within 6.3 ps, 65.3% utilization, 2.9% SLVT

The setup misses are the shift-hold buffers of the earlier section. Commit ``5587c31`` balances ``scan_clk``
at the two muxes with three BUFx2 ahead of the fabric mux, and on the placement of ``8ba6139`` the same two
checks then passed::

   figures: period_ns=1.1764 setup_slack_ns=0.05848 hold_slack_ns=0.003514

No full sign-off of ``5587c31`` was run in this record, so it is the next run.

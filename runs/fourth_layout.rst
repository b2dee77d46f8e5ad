Fourth layout
=============

A full sign-off of a clean rebuild of commit ``91f6987`` (``make signoff``, 19 minutes of layout and 80 of
sign-off) ended ``SIGNOFF FAIL`` with 21 checks passed. The ``rtl`` and ``goals`` checks failed only
because their pending rows had gone stale. The open items were these::

   fail removal/shift/SS: -0.045333 ns (at least 0), tl_rst_n to u_tl_rst_sync.stage2$_DFF_PN0_/RESETN
   fail port_buffers: 4 ports meet logic with no buffer or pad between: dl_fc_data[2], dl_fc_hdr[0],
     dl_fc_hdr[2], tl_rst_n
   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_fab_bridge.u_cfg_space.cfg_mps_256
   fail all: 80 % (at least 85), 24 of 30 caught

The project's own target check also failed one item::

   FAIL interface_dl_rx: 275 registers within 39.2 ps, limit 30 ps

Causes
------

Port buffers. The input buffers were still in place after the clock-tree stage, where hold repair had put
its own buffers on the ports. The timing repair of global routing then removed those buffers where that
helped setup, so four inputs reached logic directly.

Receive interface. The registers that launch ``dl_rx_ready`` include the ``rg_rx`` enable flop and a wake
flop on ``rb_free``, at 248 ps, while the receive skid behind ``rg_rx`` sat at 278 to 288 ps. The tap
balancing stopped once a tap was within half a buffer step (about 17 ps) of the slowest tap, and routing
added more delay to the large gated trees than to the small free tree.

Shift removal. The raw resets were timed against ``scan_clk`` in shift like any other input. In shift,
``scan_mode`` masks the reset synchronizers' outputs and the synchronizer flops stay outside the chains, so
their release timing has no effect.

Changes
-------

* ``flow/port_buffers.tcl`` runs before global routing. It buffers every input that meets logic directly
  and marks the buffer on each port dont_touch, so the repair keeps it.
* ``flow/cts_repair.tcl`` balances each tap to within 8 ps of the slowest, with BUFx2 for the last steps.
* ``constraints/natron_tl.shift.sdc`` holds both resets at 1 by case analysis in shift.
* ``signoff/natron_tl.toml`` lists ``cfg_mps_256`` with the other single-register levels.

Results
-------

The same RTL was routed again with these changes in the working tree, and ``signoff run --only
slack,electrical`` was run on each result.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rebuild of ``91f6987``
     - With port buffers
     - With port buffers and balancing
   * - Setup WNS, all modes and corners
     - +34.9 ps
     - +52.3 ps
     - +31.1 ps
   * - Worst hold or removal
     - -45.3 ps (shift removal)
     - +4.6 ps
     - +4.2 ps
   * - Ports without a buffer
     - 4
     - 0
     - 0
   * - ``dl_rx`` register spread
     - 39.2 ps
     - 40.1 ps
     - 22.3 ps
   * - ``tl_clk`` skew
     - 40.5 ps
     - 41.1 ps
     - 32.5 ps

The crossings entry and the mutant bar were not re-run on these layouts. A layout of the RTL that fixes
the later review cases followed, and its sign-off is recorded in the runs table.

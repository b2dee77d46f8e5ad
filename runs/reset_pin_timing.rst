Reset pin timing
================

The first sign-off (``runs/first_signoff.rst``) missed setup in ``func`` by 172 ps at SS on two paths
only, from ``tl_rst_n`` to ``dl_rx_ready`` and ``dl_tx_valid``. Both outputs are ANDed with the
asynchronously asserted reset, so that no port handshakes at the edge that starts a reset. The reset's
input delay was taken from the mean clock arrival at the registers, which after the tree adds about 326 ps
of latency to the launch, while the 765 ps output budget stayed. No register launches this path.

The reset pins now carry an input delay of 0 from the clock edge at the pin. Their 1000 ps bound and the
hold false path are unchanged. ``signoff run --only slack,electrical`` on the second layout with the new
constraints (commit ``2f6e7ed``) then read::

   figures: period_ns=1.1764 setup_slack_ns=0.046265 hold_slack_ns=-0.028454
   fail removal/shift/SS: -0.028454 ns (at least 0), fab_rst_n to u_fab_rst_tl_sync.stage1$_DFF_PN0_/RESETN
   fail hold/shift/SS: -0.001873 ns (at least 0), dl_fc_hdr[1] to u_engine.u_fc_sampler.limit_hdr[1]$_DFFE_PP_/D
   fail port_buffers: 1 ports meet logic with no buffer or pad between: dl_fc_hdr[1]

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS, ``func``, SS
     - -175.8 ps
     - +46.3 ps
   * - Setup TNS, ``func``, SS
     - -337.9 ps
     - 0
   * - Worst hold or removal, any mode
     - -28.5 ps
     - -28.5 ps

The shift-mode removal into ``u_fab_rst_tl_sync`` and the lost port buffer on ``dl_fc_hdr[1]`` remain
open. Neither was re-checked on the third layout.

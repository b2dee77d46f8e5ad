First synthesis and queue depth
===============================

The first synthesis of the full RTL was run at each allowed value of
``CPU_QUEUE_DEPTH`` on commit ``d7baf16``, with the flow's synthesis script at the
SS corner in LVT (``make synth`` with ``CPU_QUEUE_DEPTH`` set in the environment).

.. list-table::
   :header-rows: 1

   * - CPU_QUEUE_DEPTH
     - cells
     - registers
     - cell area (um2)
     - fab_clk estimate
   * - 2
     - 71,460
     - 17,445
     - 13,086
     - missed by 53 ps
   * - 4
     - 74,496
     - 18,289
     - 13,566
     - missed by 61 ps
   * - 8
     - 80,677
     - 19,957
     - 14,517
     - missed by 54 ps

Each entry of the MMIO write and CPU-read completion queues costs about 1,500
cells, close to the 1,300 of the plan. Depth 2 comes nearest the planned 50,000
cells, so it is the default of ``natron_tl``. The design is still about 43% over
the plan at depth 2. By unit, the standalone syntheses gave about 15,000 cells for
the receive path, 25,100 for the transmit path, 26,800 for the fabric bridge and
5,400 for the engine, against 7,000, 10,000, 13,000 and 7,000 planned. Most of
the excess lies in the SEC-DED encoders and decoders of every queue, the header
check-bit flops and the registered skid buffers on every AXI channel. No logic was
removed to reach the plan, and the outline follows the measured area at 54%.

The synthesis timing estimate misses the 1000 ps fab_clk period by 53 to 61 ps;
placement with repair closed both clocks (see the run table).

Natron-TL specification
=======================

Natron-TL carries transaction layer packets (TLPs) between the SoC fabric and one PCI Express Gen4 x4 link.
CPU requests arrive on an AXI4 slave and leave as memory, configuration and message TLPs. Device requests
arrive from the data link layer and become DMA reads and writes on an AXI4 master, and their completions go
back to the link. Both AXI ports have 128-bit data and 64-bit addresses and run on ``fab_clk`` (1.0 GHz).
The link side runs on ``tl_clk`` (850 MHz), which is asynchronous to ``fab_clk``. Every queue that holds a
TLP is protected by SEC-DED, and the ordering and credit engine runs twice, with its shadow two cycles behind
the primary and compared every cycle.

Three rules hold in every cycle, and the testbench checks each of them:

* No TLP leaves without credit by the modular rule of the PCI Express Base Specification (Flow Control).
* Nothing passes a posted write unless relaxed ordering allows it.
* No ordering or credit decision commits before the lockstep compare has passed it.

What is seen at the ports and registers is specified in the Natron-TL interface specification. Clocks, resets
and scan are given in Clocks, resets and scan, and the layout in Floorplan and power grid.


Units
-----

The block has four subsystems below the top. Each is one SystemVerilog module with the ports that the top
connects, in its own folder under ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 16 10 50 12

   * - Subsystem and units
     - Clock
     - Function
     - Cells at first synthesis
   * - ``rx_path``: ``rx_checker``, receive queues
     - tl, fab
     - Decodes headers, drops malformed and unsupported TLPs, answers unsupported requests, packs payload
       into rows, encodes ECC and hands posted and non-posted requests to the fabric side.
     - 15,000 with its queues
   * - ``tx_path``: ``tx_header_gen``, ``tx_framer``, transmit queues
     - fab, tl
     - Builds MWr, MRd and configuration headers from CPU requests and completions from DMA read data,
       splitting completions only where the address or Max_Payload_Size forces it. Frames committed TLPs
       onto ``dl_tx_*``.
     - 25,100 with its queues
   * - ``engine``: ``u_oce_primary``, ``u_oce_shadow``, ``u_lockstep``, ``fc_sampler``
     - tl
     - Transmit pick with the credit check, receive release behind posted writes, receive credit return,
       delay lines, compare and commit.
     - 5,400
   * - ``fab_bridge``: ``axi_slave``, ``axi_master``, ``cfg_space``, ``cpu_cpl_queue``
     - fab
     - AXI channel handling, address decode, DMA dispatch, posted-write retirement, Type 1 configuration
       space and the port control registers.
     - 26,800 with ``cpu_cpl_queue``
   * - queues, ECC and synchronizers
     - both
     - See Memories and queues.
     - in their subsystems
   * - clock, reset and scan wrappers
     - all
     - Clock muxes, regional gates, reset synchronizers, scan output gates.
     - in the total only

The counts in the table come from synthesizing each subsystem alone in the first synthesis, in which the whole
block came to 71,460 cells at ``CPU_QUEUE_DEPTH`` 2. Most of the size lies in the SEC-DED encoders and
decoders of every queue, the header check-bit flops and the registered skid buffers on every AXI channel. The
estimate made before the RTL was about 50,000 cells. The RTL of ``126f5c9``, which adds the completion staging
buffer and the reset bridges (Design review, R1 and R3), synthesizes to 79,912 cells, 19,677 of them
registers, with 11,788 um2 of standard cells. The outline is sized from the synthesis (see Floorplan and power
grid, Outline).

``CPU_QUEUE_DEPTH`` sizes the MMIO write queue and the CPU-read completion queue and adds about 1,500 cells
per entry. It may be 2, 4 or 8, and the default is 2, the smallest.

SRAMs, clock gates, clock muxes, reset synchronizers and synchronizers are reached only through the wrappers
in ``rtl/common``. The SEC-DED encoder and decoder are one Hsiao module pair, used by every queue.


Data flow
---------

Receive traffic crosses the north half of the block from east to west, and transmit traffic crosses the
south half from west to east.

A received TLP is registered at the port, decoded by ``rx_checker`` and written into the receive queues on
``tl_clk``. Posted TLPs (memory writes and messages) go to the posted region of the receive header RAM with
their payload packed into the payload RAM. Memory reads from the device go to the non-posted region.
Completions for CPU reads go to the CPU-read completion queue. Every other non-posted request is answered with
an Unsupported Request completion through the UR completion queue. On ``fab_clk``, ``axi_master`` turns each
posted write into AXI write bursts, rotating each row from TLP order to the byte lanes of its address, and
turns each released read into AXI read bursts whose data returns through the transmit path as completions.

A CPU write beat becomes one MWr TLP, or two (one per 64-bit half) when its strobes are not contiguous. A CPU
read is split into MRd TLPs of at most ``CPU_QUEUE_DEPTH`` beats and is sent only after space for its whole
completion is reserved in the CPU-read completion queue, because the port advertises infinite completion
credits. Configuration requests follow the ECAM window. ``tx_header_gen`` writes every header into the
transmit queues on ``fab_clk``, and ``tx_framer`` sends each TLP on ``tl_clk`` once the engine has committed
it.

Each direction moves one 128-bit beat per ``tl_clk`` cycle. A 256-byte write with a 3DW header is 17 beats
and the next TLP may start in the cycle after the last beat, so both directions sustain 17 cycles per
256 bytes.


Memories and queues
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 26 14 16

   * - Queue
     - Storage
     - Size
     - Write / read clock
     - Check bits
   * - Receive posted payload
     - 3 x ``fakeregfile_128x64``
     - 128 rows of 128 data bits, 9 check bits and beat tags (2 KB)
     - tl / fab
     - in the row
   * - Receive headers
     - 2 x ``fakeregfile_64x64``
     - 64 headers of 128 bits, rows 0 to 31 posted, 32 to 63 non-posted
     - tl / fab
     - 9 per header, in tl flops
   * - Transmit completion payload
     - 3 x ``fakeregfile_128x64``
     - 128 rows (2 KB)
     - fab / tl
     - in the row
   * - Transmit headers
     - 2 x ``fakeregfile_64x64``
     - 64 headers, rows 0 to 31 non-posted, 32 to 63 completions
     - fab / tl
     - 9 per header, in fab flops
   * - MMIO write
     - flops
     - ``CPU_QUEUE_DEPTH`` beats (address, byte enables, 128 data bits, non-posted count)
     - fab / tl
     - per entry
   * - CPU-read completion
     - flops
     - ``CPU_QUEUE_DEPTH`` beats
     - tl / fab
     - per entry
   * - UR completion
     - flops
     - 2 headers
     - tl / tl
     - per entry

Posted payload is stored packed in TLP order from the first data bit of a row, so a TLP of Length L DW takes
ceil(L/4) rows, which is exactly its data credit count. Completion payload is stored the same way. The
fabric side rotates posted data to the address lanes, and ``tx_framer`` shifts completion data by one DW
behind the 3DW header.

Each header region has its own pointers. The tl end of every transmit class keeps two prefetched,
corrected heads in flops, so the engine sees every class head in the same cycle and a completion can pass a
blocked non-posted request. Completion payload rows are read ahead, corrected and held in a staging buffer
at the tl end, which holds one maximum-size completion (16 rows) plus the rows that back-to-back completions
need to keep one beat per cycle. A completion with data may start on ``dl_tx`` only when its last row is in
the buffer, so every row has been checked before its header leaves.
The two-clock queues cross with Gray-coded pointers through two-flop synchronizers. The header check-bit
flops are read across the clock boundary through a mux selected by the reader's own pointer, which is a
qualified crossing because the pointer only reaches a row after the row is stable.

A payload row fills the three macros of its queue in order. Row bits 0 to 127 hold the data, 128 to 136 the
check bits and 137 the end-of-TLP tag, and the rest is 0. A header fills its two macros with bits 0 to 63
and 64 to 127.

The kit ships no usable model for the register files, so ``tb/models`` holds behavioural models with the
LEF's pins.

Error correction
~~~~~~~~~~~~~~~~

A single-bit error is corrected and counted as a corrected internal error. A double-bit error is handled by
the queue it is found in.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Queue
     - Outcome of a double-bit error
   * - Receive or transmit header
     - The TLP is dropped, its payload rows are skipped by the end-of-TLP tag (which the row's check bits
       cover), its credits are returned and an uncorrectable internal error is logged.
   * - Transmit completion payload
     - The TLP is sent poisoned (EP = 1).
   * - Receive posted payload
     - The beat is written with WSTRB 0 and the error is logged.
   * - CPU-read completion
     - The read returns SLVERR.
   * - MMIO write
     - The entry is dropped and logged.
   * - UR completion
     - The completion is dropped and logged. The request's header credit has already been returned, and its
       data credits, if any, return once no UR completion is left in the block.

A completion is poisoned when a double-bit error is found in any of its payload rows, because all of its
rows are in the staging buffer before its header leaves.


Ordering, credits and lockstep
------------------------------

Transmit pick
~~~~~~~~~~~~~

The engine picks among four transmit classes: posted MMIO writes (P), non-posted CPU reads and
configuration requests (NP), completions for DMA reads (CPL) and UR completions (UR). UR uses completion
credits. Each class presents two heads and the running index of the first (``tx_head_seq``). The engine
counts the heads it has picked in each class, so its candidate is the first head when its count equals the
index, the second when it is one more, and none otherwise.

A candidate is eligible when both of these hold:

* Its credits pass the rule ``(limit - (consumed + required)) mod 2^N <= 2^(N-1)``, with N = 8 for header
  credits (one per TLP) and N = 12 for data credits. A type that InitFC made infinite always passes.
* It is a P head, or it has ``ordered`` = 0 (relaxed ordering), or every posted entry enqueued before it has
  been picked.

A P head carries in bit 0 of its posted tag whether it is the last TLP of its MMIO entry, and the engine
counts an entry as picked when that TLP is picked. A split beat is therefore one entry for ordering. Every NP
and CPL header stores the number of MMIO entries enqueued before it, and a UR completion stores the number
visible on the link side when it was written. The engine grants one eligible class per cycle, round robin
from the class after the last grant in the order P, NP, CPL, UR, so a blocked non-posted request never holds
up a completion. Pick, credit check and the consumed-count update fit in one cycle, because each pick feeds
the next. The pick reads the partner's limits straight from the ungated registers that sample ``dl_fc_*``.

The posted entry count is 8 bits wide and read over half its range, so a head that waits for credit while 128
later entries are picked would read as not yet passed. The engine therefore keeps for each head of the NP, CPL
and UR classes a mark that its ordering has been met. The mark moves with the head to the first slot and is
dropped when the head starts.

Entries behind the two heads are compared only when they become heads, so for non-posted requests the MMIO
entries carry a second count. The fabric side counts non-posted requests as they take their posted stamp, and
each MMIO entry stores in its coded word the count when it is enqueued. A request taken in the same cycle is
stamped behind the entry and is not included. The count is reset with the queue pointers, so it follows the
engine's NP pick count. Every request below the count of a picked entry has met its ordering. The engine keeps
the number of such requests from its NP candidate on in ``np_met_ahead``. A picked entry whose count is
further ahead loads it, each NP pick lowers it by one, and an NP head within that number of the candidate is
ordered. A request enqueued after the last picked entry has a stamp at most a few entries ahead of the posted
count, so its own stamp test is exact. The count of an entry dropped for a double-bit error is not used. A dropped
request is picked without its ordering, so it can pass MMIO entries that still wait, and their counts then lie
behind the NP pick count. From the pick of such a request on, the engine loads no count until every MMIO entry
stamped before that request has been picked. The differences are then no larger than the 35 non-posted requests
that can be queued, well within half their range. MMIO writes never wait for a CPU read or configuration
request.

A posted request may wait for a completion (PCI Express Base Specification, Transaction Ordering), so for
completions the engine holds P picks while the second head of the CPL or UR class has a stamp 112 or more
entries behind the posted count. The stamps of the completions behind it are no older, and the margin of 16
covers the picks made while an entry moves up to the heads.

The engine's pick counts and posted entry count follow the transmit queues, whose head indices and stored
tags they are compared with, so they are reset only when those queues are reset (by ``tl_rst_n`` or a fabric
reset). A link-down leaves them as they are. Instead, every TLP queued for the link when ``dl_link_up``
falls, and every one queued while it stays 0, is discarded through the pick: the engine picks the eligible
heads by the ordering rules without a credit check and commits each with ``commit_discard`` = 1, and
``tx_framer`` pops the head and its payload rows without driving ``dl_tx``. The pick counts, the head indices
and the posted entry count therefore stay consistent with the queues.

The link may be up again before the engine has reached every such TLP, so each one is marked as dropped
before the rise. While the link is down, or its fall has not yet been taken by the transmit region, every
transmit head is marked and each queue records its write pointer as seen on the link side. Entries read
ahead of that pointer carry the mark through the read pipeline into their heads. A marked head of any class
is picked like a dropped non-posted head, without the credit and ordering checks, and spends no credit. The
fall event is held until both the primary engine and ``clk_tx`` have been clocked with it, and the engine
discards every pick until then, so no head is picked for sending before it is marked. A pick that waits in
the framer's pick FIFO while the link is down is discarded too, and so is a TLP whose first beat waits in the
framer's skid register behind a held ``dl_tx_ready``, because it has not reached ``dl_tx``. A pick made while
the link is down stays a discard even if the link is up again when it commits. The partner's limits, the
infinite flags and the consumed counts are cleared at the fall, before any InitFC value is taken, and the
receive side's ``received`` counts restart at 0 (Credit return).

The pick discards only what is queued for the link before the rise, so the fabric side drops the completions of
DMA reads that the link lost before they are queued. While ``dl_link_up``, synchronized into the fabric
domain, is 0, ``axi_master`` marks every read burst it has issued and drops every read that waits in its
decode stage without issuing it. A read leaves that stage only when no AR waits on ``m_axi``, so none is held
behind an AR that the fabric has not taken. ``axi_master`` also clears ``irq_intx`` then, and the INTx
messages that the posted region, the decode stage and the retire FIFO hold at that time retire without
effect. The marked data still goes to ``tx_header_gen``, which holds the completion contexts in order. At the
first marked beat of a read it rewinds the payload rows of the completion in progress, writes no header and
drains the rest of the read.

A non-posted request that must not be sent leaves through the pick as well. Its head is marked as dropped
when its header had a double-bit error, or when the fabric side has flagged its tag because the read or
configuration request behind it has timed out. The flags reach the link side through a two-flop synchronizer
on the free clock, because a head that waits for credit does not keep ``clk_tx`` running, and the head's tag
selects its flag. A dropped head is eligible without the credit and ordering checks, spends no credit and is
committed with ``commit_discard`` = 1. Every non-posted header therefore leaves through a start, in queue
order. ``tx_framer`` counts these starts and keeps a flag per start that says whether the request was sent.
The count crosses to the fabric side in Gray code, and the fabric side reads each flag through its own index
once the count has passed it, so it knows when a tag can be granted again (Natron-TL interface
specification, CPU slave, Reads).

A fabric reset empties the transmit queues, and with them every TLP that was picked but has not started.
The engine must take the credits of those picks back out of its consumed counts, so that the counts equal
the credits of the TLPs actually sent. Otherwise each such reset loses up to two TLPs' worth of
credit per class until the next link-down. A dropped pick spent no credit, and because a non-posted head can
be marked as dropped after its pick, the engine keeps for each waiting pick the mark it was picked with.
While ``dl_tx_ready`` holds a TLP on ``dl_tx``, ``tx_framer`` may already have started the next TLP into its
output stage. That one TLP is still sent whole after the reset, with its credit counted, and no other TLP
starts once the reset is seen.

Receive release
~~~~~~~~~~~~~~~

``rx_path`` counts the posted TLPs it writes into the posted region and stamps each non-posted request and
each completion with that count. ``axi_master`` counts posted TLPs as they retire: a write when its last
AXI write response returns, a message when it takes effect, and a header dropped for a double-bit error when
it is dropped. The engine releases the oldest unreleased non-posted request and CPU-read completion when
they have ``ordered`` = 0 or every posted TLP before them has retired. Only released entries are published to
the fabric side.

A message (Assert_INTx, Deassert_INTx, ERR_COR, ERR_NONFATAL, ERR_FATAL) makes no AXI write. It takes effect
on ``irq_*`` and in the root error registers when every earlier posted write has its response, and it retires
at that moment.

Running counts are 8 bits wide and are compared over half their range, so no more than 127 posted TLPs may
be between receipt and retirement. ``axi_master`` tracks at most 8 posted TLPs between leaving the posted
region and retiring, so with the 32 headers of the region at most 40 are in flight. The transmit side keeps
its count within range with the ordering marks, the non-posted counts of the MMIO entries and the posted hold
for completions of Transmit pick.

Credit return
~~~~~~~~~~~~~

The engine advertises ``allocated = received + capacity - occupancy`` for each receive credit type (PH 32,
PD 128, NPH 32, NPD 2). ``received`` counts the credits of every TLP that arrived, and ``occupancy`` counts
the credits still held in the receive queues. A TLP that leaves the receive path by any route (freed by the
fabric side, dropped as malformed or poisoned, answered with UR, discarded by a reset or dropped for a
double-bit error) no longer counts in ``occupancy``, so its credits return. The one exception is the data of
a non-posted request answered with UR (IOWr, CfgWr, AtomicOp): the receive checker counts those data credits
in ``rx_ur_npd`` when the request ends, and the engine keeps them in ``occupancy`` until no UR completion is
left in the block, when it copies ``rx_ur_npd`` into its decision field ``npd_freed``. Both copies of the
engine hold ``npd_freed``, the lockstep compares it with the other decisions, and the receive checker tests a
request's data credits against the committed value, so the check and ``dl_rxfc_npd`` always agree.
Completion credits are infinite.
When ``dl_link_up`` falls, ``received`` restarts at 0, so ``allocated`` reads ``capacity - occupancy`` and
matches the counts that the partner starts again from 0. TLPs accepted before the fall still leave for the
fabric side and return their credits as they leave, and the DMA reads among them are dropped there. A
non-posted head released while the link is lost carries the committed flag ``rel_np_lost`` into the
receive header queue, and the fabric side drops such a head, and every non-posted head that it holds while
it sees the link down, without an AXI read.

Lockstep
~~~~~~~~

The shadow engine receives every input of the primary, and the primary's clock enable, through a two-stage
delay line, so it runs the same cycles two cycles later. The primary's outputs pass through their own
two-stage delay, and both are compared every cycle. A decision (a pick with its credit consumption, a receive
release or a credit return) leaves the engine only from the commit register, which loads only what the
compare has passed.

A mismatch sets a sticky lockstep error, logs an uncorrectable internal error and raises ``irq_err``. No
decision commits after it. The fabric side then behaves as with the link down, and only ``tl_rst_n`` clears
the error. ``PCR_LOCKSTEP_INJECT`` inverts bit 0 of the shadow's copy of the received posted header count for
one cycle that the primary is clocked in. The allocated credit output depends on that bit in every cycle, so
exactly one mismatch results whatever traffic is running.

Synthesis keeps the shadow and both delay lines, which are equal to the primary from reset and would
otherwise be merged with it.

.. _transmit-latency:

Transmit latency
~~~~~~~~~~~~~~~~

Cycle 0 is the first ``tl_clk`` cycle after the sampling of the flow-control update that frees a header
blocked at its queue head, from an idle port with every regional gate closed except the two engine gates,
which stay open while any class head is valid.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 0
     - The primary picks with the new limit and consumes credit.
   * - 1
     - The primary decision is registered, and the delay lines advance.
   * - 2
     - The shadow picks with its inputs from cycle 0.
   * - 3
     - The delayed primary decision and the shadow decision are compared, and the ``rg_tx`` enable is set.
   * - 4
     - The commit register selects the prefetched head, and for a completion its staged rows, in
       ``tx_framer``.
   * - 5
     - The first beat is valid on ``dl_tx_*``.

The limit is 7 cycles. No register of the transmit path stands in the gap between the engine fences other
than the compare and commit registers. The gates' enable flops also sit in the gap, each beside its gate.


Verification
------------

The testbench in ``tb/`` is self-checking and written from this specification. It drives a link-partner
model on ``dl_*``, a CPU master on ``s_axi``, and a memory with an interrupt observer on ``m_axi``, and it
checks the three rules above in every cycle, together with the handshake rules of every port. From the first
cycle on, every ready and valid output must be 0 at each edge while its domain's reset input is low and at
the first three edges after it rises, and ``dl_rxfc_*``, ``irq_intx`` and ``irq_err`` must hold their reset
values once two edges of the reset have passed, up to the second edge after it. Each run is selected with
``+test``, and the ``resets`` run starts from random register values.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Checks
   * - ``workload``
     - Streams of 256-byte posted writes at offsets 0 and 4 and aligned 256-byte DMA reads, with the
       throughput figures
   * - ``latency``
     - Transmit latency per class from closed gates and from a busy port
   * - ``cpu``
     - MMIO writes with sparse strobes, reads, configuration type 0 and 1, DECERR, queue limits
   * - ``dma``
     - DMA writes at odd offsets, reads at RCB 64 and 128 B with the completion count per request. A
       4-byte write and read at each of 92 addresses that set one address bit alone, in 3DW and 4DW headers
   * - ``ordering``
     - Writes, then a message, then a read, with the write responses held
   * - ``credits``
     - Credit return for UR'd and discarded TLPs, a fabric reset with rows queued, counter wrap. A posted
       write and a read beyond the header credits and a write beyond the data credits, each dropped with
       the partner's credit unchanged and reported as receiver overflow (fatal, non-fatal and masked)
   * - ``errors``
     - Malformed, unsupported, unexpected and poisoned TLPs and their AER bits. Four CPU reads with a
       timeout of one unit behind spent non-posted credit, each ending with SLVERR within its bound, then
       the queued requests sent as credit returns and their late completions discarded
   * - ``ecc``
     - Single and double-bit injections in every queue, with the outcome of each queue, a single-bit error
       in every column of the queues held in register files, double-bit errors across data and check bits
       of both payload queues, and a double-bit error in rows 4 and 15 of a 256-byte completion, which must
       leave with EP = 1
   * - ``lockstep``
     - An injected mismatch with a CPU read in flight and the MMIO queue full, then recovery by ``tl_rst_n``
   * - ``resets``
     - Each reset alone in mid-traffic at several phases, and an access in the first cycle after release.
       ``fab_rst_n`` at beat 5 of a 17-beat completion and ``tl_rst_n`` after 5 of 16 W beats, each finished
       with its real data. Each reset at 16 phases of the other clock while TLPs stream. The receive gate
       closing after each fabric reset, and ``PCR_STATUS`` and MMIO writes while a link-side reset waits for
       a held DMA write burst. Every writable register written with the complement of its reset value, then
       read at its reset value after ``fab_rst_n`` before any write
   * - ``linkdown``
     - Every class queued behind spent credits and posted writes held in the receive queue, then the link
       down for 600 cycles: nothing queued is sent, SLVERR while down (for two outstanding CPU reads as
       well), ``dl_rxfc_*`` read capacity minus occupancy, and the new limits count from 0. DMA reads with
       their R data held on ``m_axi`` through link-down and retraining: nothing for them is sent, unissued
       ones are never issued, and later reads complete with their own data
   * - ``mixed``
     - All traffic kinds together with random credits, delays and back-pressure from a seed

The register-file models flip chosen row bits on the reads of one queue's macros, which they find by their
instance names, so the ``ecc`` run reaches every column that the register files hold. Each of the 138 row
bits of the receive and transmit payload queues and each of the 128 bits of the receive and transmit header
queues is flipped on its own read, and the data must arrive corrected with ``PCR_ECC_CORRECTED`` counting
every flip. Each of the 9 check bits of a payload row is also flipped together with one data bit, and each
such row must take the double-bit outcome of its queue. The check bits of the headers, the tags of the
transmit headers, the MMIO write queue, the CPU-read completion queue and the UR completion queue are held
in flops, which only ``PCR_ECC_INJECT`` reaches, at data bits 0 and 1 of a word.

Three figures are printed by the workload and latency runs.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Measured as
     - Limit
   * - ``dma_write_cycles``
     - Mean ``tl_clk`` cycles per 256-byte posted write accepted on ``dl_rx``, offsets 0 and 4, over at least
       64 TLPs after the first 8
     - 17
   * - ``dma_read_cycles``
     - Mean ``tl_clk`` cycles per 256 bytes of completion data sent on ``dl_tx``, aligned reads with
       Max_Payload_Size 256 B, over at least 64 TLPs after the first 8
     - 17
   * - ``tx_latency_cycles``
     - Worst case over P, NP and CPL of the cycles in Transmit latency, from closed gates and from a busy
       port, with completions made finite by the link partner
     - 7

Every finding of the design review has a test or run, listed in the Design review.

Models
~~~~~~

Two Murphi models in ``model/`` check the protocol at the smallest size at which requests collide. You run
them with ``make -C model`` (Rumur, four threads). They are not part of CI.

``natron_ordering.m`` follows posted writes, non-posted requests and completions through both paths and the
AXI side. It has two CPU writes (each may split into two TLPs), one CPU read, and from the device two DMA
writes, one message, one DMA read (with or without relaxed ordering) and one unsupported request. Queues are
one or two entries deep, the partner has one posted, one non-posted and one completion header buffer, and
its non-posted buffer starts held by an earlier request, so the CPU read can wait for credit while writes pass
it. Credit counters are cut to 2 bits so that they wrap within a run, and posted counts to 3 bits. A TLP
kind that a receiver does not expect in its state is an error. It checks the credit rule at both ends, that no buffer overruns, that reads return
the data of every write acknowledged before them, that nothing passes a posted write, that every credit is
back at the end, and that no state is stuck short of the end.

``natron_pipeline.m`` runs the engine cycle by cycle with the primary, the shadow, both delay lines, the
compare and commit registers, the three regional gates and their enable flops, the framer's pick FIFO and a
link partner. Each cycle chooses which class gets a new entry, which partner buffer frees (and so which
UpdateFC is sampled), whether ``dl_tx_ready`` is high and whether a mismatch is injected. It checks that every
commit meets an open transmit gate, that each commit names a head that exists, that no TLP leaves without
credit or passes a posted entry, that the shadow is clocked in exactly the cycles the primary was, that an
injection is seen within 8 cycles and stops every later commit, that an uncontended TLP reaches ``dl_tx``
in cycle 5 and any TLP by cycle 7, and that the pick FIFO never overflows.

.. list-table::
   :header-rows: 1
   :widths: 25 20 15 40

   * - Model
     - States
     - Time
     - Verdict
   * - ``natron_ordering.m``
     - 28,900,676
     - 138 s
     - no error, no deadlock
   * - ``natron_ordering.m``, non-posted data variant
     - 11,114,110
     - 46 s
     - no error, no deadlock
   * - ``natron_ordering.m``, posted counts of 2 bits and two CPU reads
     - 13,252,772
     - 65 s
     - no error, no deadlock
   * - ``natron_pipeline.m``
     - 8,400,719
     - 197 s
     - no error, no deadlock

The non-posted data variant, which ``make -C model`` builds from the ordering model, lets both unsupported
requests carry data on a port that advertises one non-posted data credit, with one write each way to keep the
run short. The port holds the data credit until no UR completion is left and asserts that no request ever
arrives beyond it. ``make -C model npd-stuck`` runs the same variant with the credit never freed and must end
in a deadlock. ``make -C model wrap`` runs the ordering model with the posted counts cut to 2 bits, so that
two later writes take a waiting request half the count range behind (Model results). Every figure is from
``make -C model`` and ``make -C model wrap`` with 4 threads at commit 0b56657, with the ordering marks and the
non-posted counts of Transmit pick.

Both models leave out resets, link-down, ECC errors, configuration requests, data credits of posted TLPs (the
same rule as header credits) and TLPs longer than one beat. The pipeline model has three
classes (UR takes the completion credits and the same ordering rule as CPL) and header credits only. The
ordering model applies each transmit pick in one step, because the pipeline model covers its timing.

Model results
~~~~~~~~~~~~~

The models settled these points, which the RTL must follow.

* The framer's pick FIFO needs 8 entries. Each class can have two picks outstanding before the framer
  starts them, and with four classes and ``dl_tx_ready`` held low that is eight commits.
* The primary's clock enable travels down the delay line with its inputs, and the shadow's state and output
  register load only in cycles whose delayed enable is 1. The shadow's gate is kept open in every cycle in
  which the primary gate is open and in the two cycles after, so that the delay line shifts every clocked
  primary cycle through. A wake made only of the shadow's own pending work, computed from its delayed inputs,
  leaves the gate closed in a cycle that the primary was clocked in, and a false lockstep error follows
  within 7 cycles.
* A registered primary decision must be followed by an open engine gate, or the free-running delay line
  copies it twice. This holds because a pick needs a valid head and a valid head keeps the gate open.
* An injected mismatch must ride on a cycle in which the primary is clocked. A flip applied in the cycle of
  the request, while the primary gate is still closed, is lost and no error follows.
* A transmit pick in cycle 3 must set the ``rg_tx`` enable (``tx_commit_wake``), or the commit of cycle 4 can
  meet a closed gate.
* A message retires in the same posted count as writes, at the moment it takes effect.
* An ordered request keeps its ordering once every MMIO entry before it has been picked. With the test of
  ``(posted_picked - tag) mod 256`` alone, a request that waits for credit while half the count range of
  later entries is picked reads as not yet passed, and a CPU waiting for that read writes no more, so the port
  stops. A waiting non-posted request must not hold MMIO writes back either, because the partner may keep
  its non-posted buffer until those writes arrive. The heads therefore keep marks, and a non-posted entry
  behind them is let go by ``np_met_ahead`` rather than kept in range by a posted hold (Transmit pick).
  ``make -C model wrap`` cuts the posted counts to 2 bits and queues two CPU reads, the second behind the
  non-posted head, while the partner keeps its non-posted buffer until every queued MMIO write has arrived.
  Run at commit 0b56657, it ended with no error and no deadlock in 13,252,772 states (65 s with 4
  threads). The same target then runs two altered copies, and each must end in a deadlock. The first holds
  posted picks while the read behind the head is 112 of 256 counts behind (1 of 4 at 2 bits), so the
  second MMIO write waits for the reads and the reads wait for that write. The second never raises
  ``np_met_ahead``, so the second read reaches the head two counts behind and never goes. The run has one
  non-posted head where the RTL has two, one DMA write and no message. It leaves out the posted hold that
  the RTL keeps for DMA read and UR completions, because their queues hold one entry each in the model.

Each pipeline point was found by running the pipeline model without it and reading the shortest
counterexample. The ordering rules were checked the same way. With any one of the release, pick order,
credit, UR credit return or message rules removed, the ordering model gives a counterexample within 34
steps. The traces below
are written so that each can become a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Sequence and expected outcome
   * - Pick FIFO depth
     - Hold ``dl_tx_ready`` low after the first TLP starts. Offer two MMIO writes, two CPU reads, two DMA
       read completions and two UR completions, with credits for all. Every TLP must leave in commit order once ready rises, with
       none lost or repeated.
   * - DMA read behind a DMA write
     - Device sends MWr then MRd (RO = 0) to the same address. Hold the AXI write response. No ``m_axi`` AR
       may appear before the B, and the completion carries the written data.
   * - CPU read completion behind a DMA write
     - CPU issues a read. Device sends MWr and then the CplD for the read. Hold the B. ``s_axi_rvalid`` must
       stay low until the B has returned.
   * - Interrupt behind its data
     - Device sends MWr then Assert_INTA. Hold the B. ``irq_intx[0]`` must rise only after the B.
   * - MRd behind MMIO writes
     - CPU writes twice (one beat with WSTRB 16'h0F0F), then reads the same address. The MRd must follow the
       three MWr TLPs on ``dl_tx`` and the read must return the written data.
   * - DMA completion behind an MMIO write
     - CPU write and a DMA read completion (RO = 0) queued together. The CplD must follow the MWr on
       ``dl_tx``.
   * - Credit wrap
     - Partner advertises 1 posted header credit and frees it after each TLP. Send more than 256 MWr TLPs.
       No TLP may leave without credit as the counters wrap.
   * - Lockstep injection while idle
     - Inject with no traffic and every gate closed. Exactly one lockstep error must follow, and no commit
       after it.

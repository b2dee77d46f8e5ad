Natron-TL interface specification
=================================

This document gives everything that is seen at the ports of ``natron_tl``: the signals, the TLPs that cross
the data link layer interface, the AXI transactions, the address map, the configuration space and the port
control registers. It also gives the outcome wherever two requests meet on one address or resource, and what
each reset does on its own. You can build a testbench from it without reading the RTL.

The block has one parameter, ``CPU_QUEUE_DEPTH`` (2, 4 or 8, default 2), which sets the depth of the MMIO
write queue and the CPU-read completion queue and the largest read TLP the CPU side sends.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Port
     - Dir
     - Function
   * - ``tl_clk``
     - in
     - Link-side clock, 850 MHz. Every ``dl_*`` port is synchronous to it.
   * - ``tl_rst_n``
     - in
     - Link-side reset, active low, asynchronous assertion. Hold it low for at least 4 ``tl_clk`` cycles.
   * - ``fab_clk``
     - in
     - Fabric clock, 1.0 GHz, asynchronous to ``tl_clk``. Every ``s_axi_*``, ``m_axi_*`` and ``irq_*`` port is
       synchronous to it.
   * - ``fab_rst_n``
     - in
     - Fabric reset, active low, asynchronous assertion. Hold it low for at least 4 ``fab_clk`` cycles.
   * - ``scan_clk``
     - in
     - Scan shift clock, 100 MHz. Used only while ``scan_mode`` is 1.
   * - ``scan_mode``
     - in
     - 1 selects ``scan_clk`` for both domains, holds the synchronized resets inactive and opens the scan
       outputs. Tie to 0 in functional mode.
   * - ``scan_en``
     - in
     - Scan shift enable for the scan flops and the regional gates' test enables. Tie to 0 in functional mode.
   * - ``scan_in[7:0]``
     - in
     - Chain inputs. Chains 0 to 4 hold ``tl_clk`` flops and chains 5 to 7 hold ``fab_clk`` flops.
   * - ``scan_out[7:0]``
     - out
     - Chain outputs. Held at 0 while ``scan_mode`` is 0.

The inverted chain polarity, the chain lengths and the shift procedure are given in Clocks, resets and scan.


Data link layer interface
-------------------------

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``dl_rx_valid``
     - in
     - 1
     - A receive beat is offered.
   * - ``dl_rx_ready``
     - out
     - 1
     - The block takes the beat at this edge if ``dl_rx_valid`` is 1. Registered, with no path from any input.
   * - ``dl_rx_data``
     - in
     - 128
     - DW0 to DW3 of the beat, DWn in bits [32n+31:32n].
   * - ``dl_rx_sop``
     - in
     - 1
     - First beat of a TLP.
   * - ``dl_rx_eop``
     - in
     - 1
     - Last beat of a TLP.
   * - ``dl_rx_keep``
     - in
     - 4
     - ``keep[n]`` marks DWn valid. 4'b1111 on every beat but the last, and contiguous from DW0 on the last.
   * - ``dl_tx_valid``
     - out
     - 1
     - A transmit beat is offered. Registered.
   * - ``dl_tx_ready``
     - in
     - 1
     - The data link layer takes the beat at this edge if ``dl_tx_valid`` is 1.
   * - ``dl_tx_data``
     - out
     - 128
     - DW0 to DW3 of the beat, as on the receive side.
   * - ``dl_tx_sop``
     - out
     - 1
     - First beat of a TLP.
   * - ``dl_tx_eop``
     - out
     - 1
     - Last beat of a TLP.
   * - ``dl_tx_keep``
     - out
     - 4
     - Valid DWs, as on the receive side.
   * - ``dl_fc_valid``
     - in
     - 1
     - One-cycle pulse carrying a flow-control value from the link partner.
   * - ``dl_fc_type``
     - in
     - 2
     - 0 posted, 1 non-posted, 2 completion, 3 reserved (the pulse is ignored).
   * - ``dl_fc_hdr``
     - in
     - 8
     - Header credit value.
   * - ``dl_fc_data``
     - in
     - 12
     - Data credit value, in units of 16 bytes.
   * - ``dl_link_up``
     - in
     - 1
     - Level. 0 while the link is being trained or is down.
   * - ``dl_rxfc_ph``
     - out
     - 8
     - Posted header credits allocated by the port (CREDITS_ALLOCATED), for the data link layer's UpdateFC.
   * - ``dl_rxfc_pd``
     - out
     - 12
     - Posted data credits allocated.
   * - ``dl_rxfc_nph``
     - out
     - 8
     - Non-posted header credits allocated.
   * - ``dl_rxfc_npd``
     - out
     - 12
     - Non-posted data credits allocated.

A beat moves at every ``tl_clk`` edge at which valid and ready are both 1. Once ``dl_tx_valid`` is 1, it and
the beat stay unchanged until the beat is taken. The block needs the same from the data link layer on
``dl_rx``. Every ``dl_*`` input goes straight into a register and every output comes from one.

TLP format on the bus
~~~~~~~~~~~~~~~~~~~~~

A header DW holds its fields at the bit positions of the PCI Express Base Specification (Transaction Layer
Protocol), so bit 31 of DW0 is Fmt[2] and Length is DW0[9:0]. A payload DW holds its bytes little-endian, so
the byte at the lowest address is in bits [7:0]. With a 3DW header the payload starts at DW3 of the first
beat. With a 4DW header the first beat holds only the header and the payload starts at DW0 of the second
beat. A received TLP with TD = 1 carries one digest DW after the payload, which is accepted and discarded
without an ECRC check. The block sends no digest (TD = 0).

A 256-byte MWr with a 3DW header is 17 beats. The block takes such writes back to back at one beat per cycle,
and sends completions back to back with the next TLP starting in the cycle after the last beat of the one
before.

Received TLPs
~~~~~~~~~~~~~

Every received TLP takes exactly one of the outcomes below. "Credits return" means that the TLP's credits
reappear in ``dl_rxfc_*`` without any action by the fabric side.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Received TLP
     - Outcome
   * - MWr, 32- or 64-bit address, Bus Master Enable 1
     - Queued as posted. Written on ``m_axi`` as INCR bursts of 16-byte beats at the TLP's address, with
       WSTRB from the byte enables. Credits return when the header and rows are freed.
   * - MWr with Bus Master Enable 0
     - Dropped, unsupported request logged, credits return.
   * - MWr with EP = 1
     - Dropped, poisoned TLP logged, credits return.
   * - MRd, Bus Master Enable 1
     - Queued as non-posted and released behind earlier posted writes. Read on ``m_axi`` and answered with
       CplD TLPs.
   * - MRd with Bus Master Enable 0
     - Answered with a Cpl of status UR with the fields given below for unsupported requests (Byte Count 4,
       Lower Address 0), unsupported request logged, credits return.
   * - Assert_INTA to Assert_INTD, Deassert_INTA to Deassert_INTD
     - Queued as posted. Sets or clears ``irq_intx[n]`` when every earlier posted write has its response.
   * - ERR_COR, ERR_NONFATAL, ERR_FATAL
     - Queued as posted. Sets the matching Root Error Status bit and records the requester ID in Error
       Source Identification when every earlier posted write has its response.
   * - Vendor-defined message type 1
     - Discarded without a log, credits return.
   * - Any other message
     - Discarded, unsupported request logged, credits return.
   * - CplD or Cpl for an outstanding CPU read or configuration request
     - Written into the CPU-read completion queue and returned on ``s_axi`` when every earlier posted write
       has its response (unless the completion has RO set).
   * - Completion with an unknown Requester ID or tag, or more data than the request
     - Dropped whole, unexpected completion logged. A completion is judged whole when it arrives, against the
       request then outstanding with its tag, so a wrong one never ends a request or becomes its data. A request
       is outstanding from the start of its first beat on ``dl_tx``, so a completion that arrives while the
       request still waits to be sent is unexpected.
   * - IORd, IOWr, CfgRd0/1, CfgWr0/1, any other non-posted request
     - Answered with a Cpl of status UR (completer ID 16'h0000, the request's requester ID, tag, TC and
       attributes, Byte Count 4, Lower Address 0), unsupported request logged, credits return. The block
       stops taking beats while the UR completion queue is full.
   * - Malformed TLP
     - Dropped whole, malformed TLP logged, credits return.
   * - MWr, message or MRd that would be queued when its receive queue has no room, or IOWr, CfgWr or
       AtomicOp whose data credits exceed the non-posted data credits left
     - Dropped whole, receiver overflow logged, credits counted as received. No UR completion is sent for
       a dropped non-posted request. Only a partner that sends beyond the advertised credits can cause this.

A TLP is malformed when any of these holds: the payload DW count differs from Length (a TD digest DW is
allowed), Length exceeds Max_Payload_Size (128 B, or 256 B when Device Control selects 256 B) on a TLP with
data, Fmt and Type are reserved, an MRd or MWr crosses a 4 KB boundary, Length is 1 and Last DW BE is not 0,
Length is more than 1 and either byte enable is 0, or a new ``sop`` arrives before ``eop``. In that last
case the TLP cut off is dropped as malformed with the credits that its header gives, and the TLP that starts
at the new ``sop`` is received as usual.

A receiver overflow is found against the room left in the receive queues when the TLP ends, which is the room
that ``dl_rxfc_*`` offer at that moment. A posted TLP that finds no free header or too few free payload rows,
or an MRd that finds no free non-posted header, is dropped. The rows already written for a dropped MWr are
freed with it. The TLP's credits count as received and it takes no room, so the credit that the partner has
left is the same as before the TLP.

Non-posted data credits are checked in the same way, against the 2 credits less those still occupied (see
Flow control) when the request ends, as the receiver overflow check of the PCI Express Base Specification
(Flow Control Rules) requires. A request whose data credits exceed that is dropped without a UR completion
and its credits count as received.

A TLP beyond the value that the data link layer last sent in an UpdateFC is accepted without a log if the
block has freed enough room since, because the block does not see which value was sent. The block stops
taking beats while its UR completion holding stage is full, so a non-posted request within its credits is
never dropped for want of room for its UR completion.

Transmitted TLPs
~~~~~~~~~~~~~~~~

Every transmitted TLP has TC 0, TD 0, EP 0 unless stated, AT 0 and TH 0. The requester and completer ID of
the port is 16'h0000.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - TLP
     - Fields
   * - MWr
     - 3DW below 4 GB, 4DW at or above. One per AXI write beat with enabled bytes, or two (one per 64-bit
       half, lower half first) when the strobes are not contiguous. Length and First/Last DW BE cover exactly
       the enabled bytes, and the data is DW-aligned. Attr 0, tag 0.
   * - MRd
     - 3DW below 4 GB, 4DW at or above. At most ``CPU_QUEUE_DEPTH`` x 16 bytes, never across 4 KB. Tag from
       0 to 7. Attr 0.
   * - CfgRd0, CfgWr0, CfgRd1, CfgWr1
     - Length 1, Last DW BE 0, First DW BE from the AXI strobes or size, bus, device, function and register
       from the ECAM address. Tag from 0 to 7.
   * - CplD for a DMA read
     - As large as Max_Payload_Size allows, split only where the request's start address or Max_Payload_Size
       forces it, at an address aligned to the Read Completion Boundary (64 B, or 128 B when Link Control
       sets RCB). Byte Count and Lower Address per the PCI Express Base Specification. The request's
       requester ID, tag, TC and attributes. EP = 1 when a double-bit error is found in any of its payload
       rows, all of which are checked before its first beat leaves.
   * - Cpl with status CA
     - Sent when the AXI read for a DMA read returns SLVERR or DECERR. It ends the request, and no CplD for
       that request follows it.
   * - Cpl with status UR
     - As in Received TLPs.

Flow control
~~~~~~~~~~~~

While ``dl_link_up`` is 0, a ``dl_fc_valid`` pulse is an InitFC value for its type. A field of 0 makes that
credit type infinite, and any other value is the initial limit. An InitFC pulse is taken in any cycle while
``dl_link_up`` is 0 from the second ``tl_clk`` edge after ``tl_rst_n`` rises. A pulse while ``tl_rst_n`` is
low, or at the first edge after it rises, is lost. Once ``dl_link_up`` is 1, a pulse is an
UpdateFC and gives the new limit for its type. An UpdateFC for an infinite type is ignored. When
``dl_link_up`` falls, every limit is cleared and the consumed counts restart at 0, so nothing is sent until
the next InitFC. No TLP is sent while ``dl_link_up`` is 0. Every TLP queued for the link when ``dl_link_up``
falls (MMIO writes, CPU reads, configuration requests, completions and UR completions), and every one queued
while it stays 0, is discarded in order and never appears on ``dl_tx``, however short the link-down. A TLP
whose first beat was already on ``dl_tx`` when the link went down is finished, and the data link layer must
keep taking its beats and discard it. DMA master, Reads gives what happens to DMA reads received before the
fall. After the next InitFC values and the rise of ``dl_link_up``, the port sends only new TLPs, checked
against the new limits from consumed counts of 0.

A TLP of a type is sent only when ``(limit - (consumed + required)) mod 2^N <= 2^(N-1)`` for its header and
for its data, with N = 8 for headers and N = 12 for data. A TLP needs one header credit, and ceil(bytes/16)
data credits. Configuration writes need one NP data credit. UR and CA completions need one completion
header credit and no data credit.

``dl_rxfc_*`` carry ``received + capacity - occupancy`` for each type, modulo 2^8 for headers and 2^12 for
data. The capacities are 32 posted headers, 128 posted data credits, 32 non-posted headers and 2 non-posted
data credits. Completion credits are advertised as infinite, which the data link layer does by sending 0 at
InitFC. Non-posted requests with data (IOWr, CfgWr, AtomicOp) are answered with UR and their data is
dropped, but their data credits count as occupied until no UR completion is left in the block (sent or
discarded), so two of them are the most that can wait for their UR completions. After ``tl_rst_n`` each output equals its capacity. When ``dl_link_up`` falls, ``received`` restarts at
0, so each output then reads ``capacity - occupancy`` and rises as the TLPs still held leave. TLPs accepted
before the fall are delivered to the fabric as usual, except DMA reads (DMA master, Reads). The outputs
change only through the lockstep commit register, a few cycles after the queue change, so a testbench
compares them once traffic has been idle for 16 cycles.


CPU slave
---------

Ports
~~~~~

The CPU slave is AXI4 with 4-bit IDs, 64-bit addresses and 128-bit data.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``s_axi_awid``
     - in
     - 4
     - Write ID, returned on ``s_axi_bid``.
   * - ``s_axi_awaddr``
     - in
     - 64
     - Write address.
   * - ``s_axi_awlen``
     - in
     - 8
     - Beats minus one.
   * - ``s_axi_awsize``
     - in
     - 3
     - Bytes per beat, 1 to 16.
   * - ``s_axi_awburst``
     - in
     - 2
     - FIXED, INCR or WRAP.
   * - ``s_axi_awlock``
     - in
     - 1
     - Ignored. An exclusive write is a normal write and never gets EXOKAY.
   * - ``s_axi_awcache``
     - in
     - 4
     - Ignored.
   * - ``s_axi_awprot``
     - in
     - 3
     - Ignored.
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - Write address handshake.
   * - ``s_axi_wdata``
     - in
     - 128
     - Write data.
   * - ``s_axi_wstrb``
     - in
     - 16
     - Byte strobes. A beat with WSTRB 0 makes no TLP.
   * - ``s_axi_wlast``
     - in
     - 1
     - Last beat of the burst.
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - Write data handshake.
   * - ``s_axi_bid``
     - out
     - 4
     - Write response ID.
   * - ``s_axi_bresp``
     - out
     - 2
     - Write response, see Responses.
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - Write response handshake.
   * - ``s_axi_arid`` to ``s_axi_arprot``
     - in
     - as AW
     - Read address, with the same meaning as the write address signals.
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - Read address handshake.
   * - ``s_axi_rid``
     - out
     - 4
     - Read data ID.
   * - ``s_axi_rdata``
     - out
     - 128
     - Read data on the byte lanes of each beat's address. Lanes outside the beat's bytes carry no defined
       value.
   * - ``s_axi_rresp``
     - out
     - 2
     - Read response, per beat.
   * - ``s_axi_rlast``
     - out
     - 1
     - Last beat of the burst.
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - Read data handshake.

Every channel passes through a registered skid buffer, so no output depends combinationally on an input.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Address
     - Target
   * - 0x0000_0000_0000_0000 to 0x0000_0000_0000_0FFF
     - Port control registers.
   * - 0x0000_0000_1000_0000 to 0x0000_0000_1FFF_FFFF
     - Configuration (ECAM) window. addr[27:20] bus, [19:15] device, [14:12] function, [11:2] register DW.
   * - Inside the memory window (Memory Base to Memory Limit), or the prefetchable window (Prefetchable Base
       to Prefetchable Limit with their upper 32 bits), with Memory Space Enable set
     - Memory TLPs to the link.
   * - Any other address
     - DECERR. Reads return zeros.

The windows have 1 MB granularity. The port control registers and the ECAM window take precedence over the
memory windows. Inside the ECAM window, the target depends on the bus number.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - ECAM access
     - Target
   * - Bus 0, device 0, function 0
     - The port's own Type 1 configuration space, served locally without a TLP.
   * - Bus 0, any other device or function
     - Reads return all ones, writes are dropped, response OKAY.
   * - Bus = Secondary Bus Number, device 0
     - CfgRd0 or CfgWr0 on the link.
   * - Bus = Secondary Bus Number, device 1 to 31
     - Reads return all ones, writes are dropped, response OKAY.
   * - Secondary Bus Number < bus <= Subordinate Bus Number
     - CfgRd1 or CfgWr1 on the link.
   * - Any other bus
     - Reads return all ones, writes are dropped, response OKAY.

A configuration or port control register access must be a single beat of 4 bytes or less, aligned to its
size. Any other access there ends with SLVERR and has no effect.

Writes
~~~~~~

Every beat with at least one strobe set becomes an MWr TLP (two when its strobes are not contiguous) covering
the beat's enabled bytes at the beat's address. The beats of a burst enter the MMIO write queue in order, and
B is returned once the last TLP of the burst has been accepted into that queue. That is posted semantics, so
an OKAY response means that the data will reach the link, not that it has.

Reads
~~~~~

A read burst in the memory windows is split into MRd TLPs of at most ``CPU_QUEUE_DEPTH`` beats, none of
which crosses 4 KB. A WRAP or FIXED burst is sent as one MRd per beat. Each MRd is sent only after space
for its whole completion has been reserved in the CPU-read completion queue. At most 8 reads and
configuration requests are outstanding on the link (tags 0 to 7). R beats are returned in the order the read
bursts were accepted, whatever their IDs, and each beat carries its own response.

Each outstanding read has a completion timer of ``PCR_CPL_TIMEOUT`` x 1024 ``fab_clk`` cycles. The timer
starts when the read's request is queued for the link, also while credit holds it back, and it expires
between ``PCR_CPL_TIMEOUT`` x 1024 and (``PCR_CPL_TIMEOUT`` + 1) x 1024 cycles later. When it expires the read
ends with SLVERR, also when its R beats are queued behind an earlier read, and the completion timeout status
bit is set. Its reserved space is released about 12 ``fab_clk`` cycles later, once the link side has stopped
taking its completions. A completion of the read that arrives up to then, or that arrived earlier but has not
been returned on ``s_axi``, is discarded and logged as an unexpected completion, and it keeps its space in the
queue until it has been discarded. A read that waits for
completion space is queued for the link as soon as the space is released and a tag is free, and its timer then
runs as for any other read.

A tag is never granted again while a request that holds it can still be sent. A request whose timer expires
before the request has been picked for the link is dropped from the transmit queue, so it is never sent and
uses no non-posted credit, and its tag is free as soon as it has been dropped. This holds for configuration
requests as well. A request that was sent, or that had already been picked when its timer expired and is
therefore still sent, keeps its tag until its late completions have been discarded or until one timeout
period has passed after the later of its timeout and its sending. Its late completions are done when they
have carried all of the read's remaining data, or when one of them ends the read with a status other than
Successful Completion, so the rest of a split completion never becomes data of the tag's next read. Note that a tag is also kept from a new
read until every R beat of the read that last held it has left, and for about 12 ``fab_clk`` cycles after that
read ended, until the link side has stopped taking its completions. Tags of requests that a link-down or a
lockstep error ends are held as after a completion timeout.

A fabric reset alone does not free a tag whose request may still be answered. Every tag that is held by an
outstanding read or configuration request, or kept after a timeout, when ``fab_rst_n`` is asserted leaves
the reset still held, as if its read had timed out at the release. It is granted again only after its late
completions have been discarded as unexpected, as for a timeout, or one timeout period (at the reset value of
``PCR_CPL_TIMEOUT`` unless it is written again) after the release, so a late completion of a read sent before
the reset never returns as the data of a new read (PCI Express Base Specification, Transaction Descriptor,
and Completion Timeout Mechanism). A further fabric reset restarts the period. Tags whose read had already
ended are free after the reset. A link-side reset frees every tag, since it ends every read on the link.

A read or configuration request that needs a tag while every tag is held waits for one. Once no tag has been
free for between ``PCR_CPL_TIMEOUT`` x 1024 and (``PCR_CPL_TIMEOUT`` + 1) x 1024 cycles while a request
waits, every waiting request ends with SLVERR without being sent, and no status bit is set. Tags stay held
that long only when requests cannot leave, for example while the data link layer holds ``dl_tx_ready`` low
inside a TLP. While a tag is held after a timeout or a fabric reset and its request has left, the wait is not
counted, because that tag frees within one timeout period, so a request then waits and gets it.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - BRESP
     - RRESP
   * - Accepted into the MMIO write queue, or read completed successfully
     - OKAY
     - OKAY
   * - Port control register or own configuration space access
     - OKAY
     - OKAY
   * - ECAM access with no target (see Address map)
     - OKAY, dropped
     - OKAY, all ones
   * - Configuration access wider than 4 bytes, more than one beat, or across a DW
     - SLVERR
     - SLVERR
   * - Address outside every window, or Memory Space Enable 0
     - DECERR
     - DECERR, data 0
   * - Link not usable (``PCR_STATUS[3]`` = 0) for a request that needs the link
     - SLVERR
     - SLVERR
   * - Completion with status UR or CA, poisoned completion data, or a double-bit error in the CPU-read
       completion queue
     - SLVERR (configuration write)
     - SLVERR
   * - Completion timeout
     - SLVERR (configuration write)
     - SLVERR
   * - No tag free for a timeout period (see Reads)
     - SLVERR (configuration write)
     - SLVERR

A configuration write to the link waits for its completion before B is returned. A completion with
Configuration Request Retry Status ends the request with SLVERR and is not retried.

A write burst to a memory window gets SLVERR while the link is not usable, also when all its strobes are 0.
Beats of an MMIO write burst that a link-down or link-side reset cut are sent when they are taken once the
link is usable again, and the burst still ends with SLVERR. The link state is judged when a read reaches the
front of the read path, after the reads accepted before it. A CPU read that needs the link and finds it
unusable, or that is outstanding when the link becomes unusable, ends with SLVERR within 64 ``fab_clk``
cycles.


DMA master
----------

Ports
~~~~~

The DMA master is AXI4 with 4-bit IDs, 64-bit addresses and 128-bit data. Its signals have the usual AXI4
meanings. The fixed values are listed here.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Value
   * - ``m_axi_awid``, ``m_axi_arid``
     - 0 for every request
   * - ``m_axi_awsize``, ``m_axi_arsize``
     - 4 (16-byte beats)
   * - ``m_axi_awburst``, ``m_axi_arburst``
     - INCR
   * - ``m_axi_awlock``, ``m_axi_arlock``
     - 0
   * - ``m_axi_awcache``, ``m_axi_arcache``
     - 4'b0011 (bufferable, modifiable)
   * - ``m_axi_awprot``, ``m_axi_arprot``
     - 3'b010 (unprivileged, non-secure, data)
   * - ``m_axi_bready``, ``m_axi_rready``
     - Registered. The block may hold them low.

Writes
~~~~~~

A posted MWr becomes one INCR burst of 16-byte beats, or two when it meets a 4 KB boundary. The first beat
is at the TLP's address rounded down to 16 bytes, and WSTRB enables exactly the bytes that the TLP's Length and
byte enables cover. A zero-length write (Length 1, First DW BE 0) is written as one beat with WSTRB 0.
Writes are issued without waiting for earlier responses. A write retires when the
response to its last burst returns. BRESP is not checked. Every write uses ID 0, so the fabric must make same-ID writes observable in
issue order, also when they go to different targets.

Reads
~~~~~

A released MRd becomes one INCR burst, or two when it meets a 4 KB boundary. Its data returns to the link as
completions in request order. Between the ARs of two reads, ``m_axi_arvalid`` is low for at least one cycle.
A read whose data comes back with SLVERR or DECERR is ended with a Cpl of status CA.

When ``dl_link_up`` falls, the device forgets every read that it sent before the fall, so the port sends
no completion for such a read after the fall, whatever the read waits on (PCI Express Base Specification,
Transaction Layer Behavior in DL_Down Status). A read whose AR was issued before the fall reaches the fabric
side, within 6 ``fab_clk`` cycles, runs to its end on ``m_axi`` however long that takes, and its R beats are
taken and dropped. A completion whose first beat was already on ``dl_tx`` is finished as Flow control
states, and no later completion of that read follows. Every other read received before the fall is dropped
without an AXI read, also one that still waits behind an earlier posted write that has no write response
yet: the fall releases it from that wait at once, and it is dropped. The posted writes themselves are still
written and retire as usual. Completions that left before the fall are not affected, and reads received
after the rise are served normally. A read released from its wait by the fall is never issued, however short
the link-down. Every other read received before the fall is dropped when the link-down lasts at least 512
``tl_clk`` cycles, also when it waits on the fabric side behind an earlier read across the whole link-down.
This holds for any number of link-downs in a row.

The block never issues an AR for a non-posted request, and never returns CPU read data, until every posted
write received before it has its response, unless the request has RO set.


Interrupts
----------

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Port
     - Dir
     - Function
   * - ``irq_intx[3:0]``
     - out
     - Level per INTx line. Set by Assert_INTx and cleared by Deassert_INTx, each taking effect when every
       earlier posted write has its response. Cleared when the fabric side applies the link-side reset, once
       write bursts already issued on ``m_axi`` have ended, by ``fab_rst_n``, and within 8 ``fab_clk`` cycles
       of a fall of ``dl_link_up``. INTx messages received before the fall change nothing when the link-down
       lasts at least 512 ``tl_clk`` cycles, and those received after the rise apply as usual.
   * - ``irq_err``
     - out
     - Level. 1 while Root Error Status has a reporting bit set whose enable is set in Root Error Command,
       or while the lockstep error is set.


Configuration space
-------------------

The port's own Type 1 configuration space is reached through the ECAM window at bus 0, device 0, function 0.
Every register resets with ``fab_rst_n``, and a field without a stated reset value resets to 0. Registers not
listed read 0 and ignore writes. RW1C bits clear where a 1 is written.

Type 1 header
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 48

   * - Offset
     - Register
     - Access
     - Contents
   * - 0x00
     - Vendor ID, Device ID
     - RO
     - 0x1E5C, 0x7201
   * - 0x04
     - Command, Status
     - RW, RO
     - Command [1] Memory Space Enable, [2] Bus Master Enable, [6] Parity Error Response, [8] SERR# Enable,
       [10] Interrupt Disable, reset 0. Status reads 0x0010 (Capabilities List).
   * - 0x08
     - Revision ID, Class Code
     - RO
     - 0x00, 0x060400
   * - 0x0C
     - Cache Line Size, Header Type
     - RW, RO
     - Cache Line Size is stored and has no effect. Header Type 0x01.
   * - 0x18
     - Primary, Secondary, Subordinate Bus Number
     - RW
     - Bytes 0 to 2. Secondary Latency Timer reads 0.
   * - 0x1C
     - I/O Base and Limit, Secondary Status
     - RO, RW1C
     - I/O window not implemented, reads 0. Secondary Status [15:12] error bits are RW1C.
   * - 0x20
     - Memory Base, Memory Limit
     - RW
     - Bits [15:4] of each hold address bits [31:20].
   * - 0x24
     - Prefetchable Memory Base and Limit
     - RW
     - Bits [15:4] of each hold address bits [31:20]. Bits [3:0] read 1 (64-bit addressing).
   * - 0x28, 0x2C
     - Prefetchable Base and Limit Upper 32 Bits
     - RW
     - Address bits [63:32].
   * - 0x34
     - Capabilities Pointer
     - RO
     - 0x40
   * - 0x3C
     - Interrupt Line, Interrupt Pin, Bridge Control
     - RW
     - Interrupt Line is stored. Interrupt Pin reads 0. Bridge Control bits [0], [1] and [6] are stored
       and have no effect.

No BARs are implemented. A memory window is open when its base is at or below its limit.

PCI Express capability
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 48

   * - Offset
     - Register
     - Access
     - Contents
   * - 0x40
     - Capability ID, Next, PCI Express Capabilities
     - RO
     - ID 0x10, next 0x00, version 2, device/port type Root Port (4)
   * - 0x44
     - Device Capabilities
     - RO
     - Max_Payload_Size Supported 256 B, Role-Based Error Reporting 1
   * - 0x48
     - Device Control, Device Status
     - RW, RW1C
     - Control [7:5] Max_Payload_Size (000 128 B, 001 256 B, larger values act as 256 B), [4] Enable Relaxed
       Ordering, [11] Enable No Snoop, [14:12] Max_Read_Request_Size, reset 0x2810. [3:0] and [8] are
       stored and have no effect. Status [3:0] error detected bits, set whatever the AER mask registers
       hold, RW1C.
   * - 0x4C
     - Link Capabilities
     - RO
     - 0x0010_0044: Max Link Speed 16 GT/s, Max Link Width x4, Data Link Layer Link Active Reporting
   * - 0x50
     - Link Control, Link Status
     - RW, RO
     - Control [3] Read Completion Boundary (0 64 B, 1 128 B), with [4], [6] and [7] stored. Status [3:0]
       Current Link Speed reads 4 (16 GT/s), [9:4] Negotiated Link Width reads 4 while the link is up and 0
       while it is down, and [13] Data Link Layer Link Active follows ``dl_link_up``.
   * - 0x5C
     - Root Control
     - RW
     - [0] System Error on Correctable, [1] on Non-Fatal, [2] on Fatal. [3] is stored and has no effect.
   * - 0x6C
     - Link Capabilities 2
     - RO
     - 0x0000_001E: Supported Link Speeds 2.5 to 16 GT/s
   * - 0x70
     - Link Control 2
     - RW
     - [3:0] Target Link Speed, reset 4 (16 GT/s), stored for the data link layer

AER extended capability
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 48

   * - Offset
     - Register
     - Access
     - Contents
   * - 0x100
     - Extended capability header
     - RO
     - ID 0x0001, version 2, next 0x000
   * - 0x104
     - Uncorrectable Error Status
     - RW1C
     - [12] poisoned TLP, [14] completion timeout, [16] unexpected completion, [17] receiver overflow, [18]
       malformed TLP, [20] unsupported request, [22] uncorrectable internal error
   * - 0x108
     - Uncorrectable Error Mask
     - RW
     - Same bits, reset 0x0040_0000 (internal error masked). A masked error is not reported but still sets
       its status bit.
   * - 0x10C
     - Uncorrectable Error Severity
     - RW
     - Same bits, 1 is fatal. Reset 0x0046_0000 (receiver overflow, malformed TLP and internal error fatal).
   * - 0x110
     - Correctable Error Status
     - RW1C
     - [14] corrected internal error
   * - 0x114
     - Correctable Error Mask
     - RW
     - Same bit, reset 0x0000_4000 (corrected internal error masked).
   * - 0x118
     - Advanced Error Capabilities and Control
     - RO
     - First Error Pointer
   * - 0x11C to 0x128
     - Header Log
     - RO
     - Reads 0.
   * - 0x12C
     - Root Error Command
     - RW
     - [0] correctable, [1] non-fatal, [2] fatal reporting enables
   * - 0x130
     - Root Error Status
     - RW1C
     - [0] ERR_COR received, [1] multiple, [2] ERR_FATAL/NONFATAL received, [3] multiple, [4] first
       uncorrectable fatal, [5] non-fatal received, [6] fatal received
   * - 0x134
     - Error Source Identification
     - RO
     - [15:0] ERR_COR source, [31:16] ERR_FATAL/NONFATAL source

Errors that the block finds itself (a malformed or unsupported TLP, a receiver overflow, an unexpected
completion, a poisoned TLP, a completion timeout, an ECC error or a lockstep mismatch) set their status bit in
AER and, when unmasked, the matching Root Error Status bit with source ID 16'h0000, as a root port reports its
own errors.


Port control registers
----------------------

The registers are 32 bits wide, little-endian, on ``fab_clk``, and reset with ``fab_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 8 22 8 62

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x000
     - ``PCR_ID``
     - RO
     - 32'h4E54_4C01
   * - 0x004
     - ``PCR_STATUS``
     - RO
     - [0] link up (``dl_link_up`` synchronized, and the link side out of reset), [1] link-side reset active,
       [2] lockstep error, [3] link usable (link up, no lockstep error, link side out of reset). The link
       side counts as in reset from the cycle in which ``tl_rst_n`` is seen in the fabric domain until its
       reset handshake has ended, even while write bursts already issued on ``m_axi`` are finished.
   * - 0x010
     - ``PCR_ECC_INJECT``
     - RW
     - [2:0] queue (0 receive payload, 1 receive header, 2 transmit payload, 3 transmit header, 4 MMIO
       write, 5 CPU-read completion, 6 UR completion), [8] 1 double-bit, 0 single-bit, [23:16] column,
       [30:24] span, [31] arm. Writing 1 to [31] arms one injection, and the bit clears itself when the
       injection is applied to the next word written into that queue. A single-bit injection flips the
       column, and a double-bit injection also flips the column span + 1 further on. All fields reset to 0,
       so data bits 0 and 1 are flipped unless you set a column. See ECC injection and outcomes.
   * - 0x014
     - ``PCR_LOCKSTEP_INJECT``
     - RW
     - [0] Writing 1 inverts one bit of the shadow engine's input for one cycle, which causes exactly one
       mismatch. Clears itself.
   * - 0x018
     - ``PCR_ECC_CORRECTED``
     - RO
     - [15:0] corrected single-bit errors, saturating
   * - 0x01C
     - ``PCR_ECC_UNCORRECTED``
     - RO
     - [15:0] double-bit errors, saturating
   * - 0x020
     - ``PCR_CPL_TIMEOUT``
     - RW
     - [15:0] completion timeout in units of 1024 ``fab_clk`` cycles. Reset 1000 (about 1 ms). 0 disables
       the timeout. A new value applies to reads already outstanding.

Other offsets below 0x1000 read 0 and ignore writes.

ECC injection and outcomes
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every queue stores each word with SEC-DED check bits. ``PCR_ECC_INJECT`` numbers the columns of the stored
word from the first data bit up, with any tag or meta fields after the data and the check bits last. The
table gives the columns that the register reaches in each queue. A column that a queue holds in a register
file is reached only at data bits 0 and 1, and a column number that the queue does not reach flips nothing.

.. list-table::
   :header-rows: 1
   :widths: 6 22 72

   * - Queue
     - Name
     - Columns
   * - 0
     - Receive payload
     - 0 and 1 (data bits 0 and 1 of a row)
   * - 1
     - Receive header
     - 0 and 1 (header bits 0 and 1), 128 to 136 (check bits)
   * - 2
     - Transmit payload
     - 0 and 1 (data bits 0 and 1 of a row)
   * - 3
     - Transmit header
     - 0 and 1 (header bits 0 and 1), 128 to 135 (tag), 136 to 144 (check bits)
   * - 4
     - MMIO write
     - 0 to 127 (data), 128 to 143 (byte enables), 144 to 207 (address), 208 to 215 (non-posted count),
       216 to 224 (check bits)
   * - 5
     - CPU-read completion
     - 0 to 127 (data), 128 to 136 (data check bits), 137 to 155 (meta word: tag 137 to 144, status 145
       to 147, poisoned 148, first 149, last 150, DW count 151 to 154, end of request 155), 156 to 161 (meta
       check bits)
   * - 6
     - UR completion
     - 0 to 95 (header), 96 to 103 (posted-write stamp), 104 to 112 (check bits)

The CPU-read completion queue has two codes, one over the data and one over the meta word, so a pair with
one column in each is two single-bit errors, and the beat counts once in ``PCR_ECC_CORRECTED``.

Queues 2, 3 and 4 are written on ``fab_clk`` and take the injection in the write to ``PCR_ECC_INJECT``, so
the first word that such a queue takes after the write's response carries it. Queues 0, 1, 5 and 6 are
written on ``tl_clk``. The arm reaches them through a two-flop synchronizer as a toggle, and each of these
queues samples the queue, double, column and span fields only in the cycle in which it sees the toggle
change. A word written on ``tl_clk`` more than 8 cycles after the write's response carries the injection.
In both cases you must leave ``PCR_ECC_INJECT`` unchanged until the injection has been applied, which
``PCR_ECC_CORRECTED`` or ``PCR_ECC_UNCORRECTED`` confirms once the word has been read.

A single-bit error is corrected when the word is read. It sets Correctable Error Status [14] and adds one
to ``PCR_ECC_CORRECTED``. A double-bit error sets Uncorrectable Error Status [22] (masked at reset) and adds
one to ``PCR_ECC_UNCORRECTED``, and the word takes the outcome of its queue.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Queue
     - Outcome of a double-bit error
   * - Receive payload
     - The row's beat is written on ``m_axi`` with WSTRB 0, and the rest of the write is written as usual.
   * - Receive header
     - The TLP is dropped, its payload rows are skipped and its credits return.
   * - Transmit payload
     - The completion that holds the row is sent with EP = 1.
   * - Transmit header
     - The TLP is dropped unsent. A DMA read whose completion header is dropped gets no completion. A CPU
       read or configuration request whose header is dropped ends by its completion timeout.
   * - MMIO write
     - The entry is dropped unsent. Its write has already had its response.
   * - CPU-read completion, data columns
     - The beat whose data was lost returns SLVERR, and the other beats their own response.
   * - CPU-read completion, meta columns
     - The beat's tag is lost, so every CPU read and configuration request that holds a tag ends with
       SLVERR at once. Their tags are held as after a completion timeout, and completions
       that arrive for them later are discarded and logged as unexpected completions. The completion
       timeout status is not set.
   * - UR completion
     - The completion is dropped unsent. The request's header credit has already returned, and its data
       credits, if any, return once no UR completion is left in the block.

A few flags that the queues keep beside their coded words are not covered by any code: the payload flag of
each transmit completion header, the has-data flag of each received posted header, the posted-write stamp
and ordering flag of each received non-posted request and CPU-read completion beat, and the link-side end
flag and the tag copy that counts the space of each CPU-read completion beat. An error in one of them is
neither corrected nor counted, and the register does not reach them.


Where requests meet
-------------------

Ordinary ordering follows the PCI Express Base Specification (Transaction Ordering). Within the block, the
cases below are where two requests can meet on one address, queue, counter or cycle. Each row gives the
outcome, or says that the order is free, in which case the testbench must accept either.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Meeting
     - Outcome
   * - CPU write and CPU read to the same device address, read issued after the write's B
     - The MRd leaves after the MWr TLPs of that write, and the read returns the written data.
   * - CPU write and CPU read to the same address, read issued before the write's B
     - The order is free, as on AXI.
   * - CPU write beats of one burst with non-contiguous strobes
     - The lower-half TLP leaves before the upper-half TLP, and both before any later beat.
   * - DMA write and DMA read to the same host address, read received after the write
     - The AR is issued only after the write's B, and the completion carries the written data (unless the
       read has RO set, when the order is free).
   * - DMA write, then a completion for a CPU read
     - R data is returned only after the write's B (unless the completion has RO set).
   * - DMA write, then Assert_INTx or ERR_* message
     - ``irq_intx`` or Root Error Status changes only after the write's B.
   * - A DMA read completion (or UR completion) and an MMIO write queued together
     - The completion leaves after every MMIO write enqueued before it (unless RO is set on the completion).
   * - A non-posted request blocked on credit and a completion ready to go
     - The completion passes the non-posted request.
   * - An MMIO write and a blocked non-posted request or completion
     - The write passes them, and it never waits for a CPU read or configuration request. Once 112 MMIO
       entries have been sent after the second oldest waiting completion of one kind (DMA read completion or
       UR completion) was queued, later MMIO writes wait until that completion has left.
   * - A flow-control update offered in the same cycle that the engine picks a TLP of that type
     - A pick uses the limit registered at the edge before it, so that pick uses the old limit and the next
       one uses the new limit.
   * - Two classes eligible in the same cycle
     - Round robin from the class after the last one picked, in the order P, NP, CPL, UR.
   * - A CPU read and a DMA read completion arriving on the fabric side in the same cycle
     - The order is free. They use different queues.
   * - A late completion for a read that timed out
     - Dropped and logged as an unexpected completion, and the tag is reused only afterwards.
   * - A late completion for a read sent before a fabric reset, and a new read after the release
     - The new read gets another tag, or waits. The late completion is dropped and logged as unexpected.
   * - A DMA read waiting behind a posted write, and a fall of ``dl_link_up``
     - The read is released from its wait at the fall and dropped, and it is never issued on ``m_axi``. No
       completion of it is sent, also when the link is up again before the write's response.
   * - A read's timeout and the pick of its request for the link
     - The order is free. A request picked first is sent after the read has ended with SLVERR, and one
       picked afterwards is dropped unsent.
   * - ``PCR_ECC_INJECT`` armed while words are being written into the chosen queue
     - The injection applies to exactly one word. Which word, among those written in the 8 cycles of the
       queue's write clock after the register write, is free.
   * - ``PCR_ECC_INJECT`` or ``PCR_LOCKSTEP_INJECT`` written again within 16 ``fab_clk`` cycles
     - The two requests may cancel. Write once, then confirm with ``PCR_ECC_CORRECTED``,
       ``PCR_ECC_UNCORRECTED`` or ``PCR_STATUS[2]``.
   * - UR completion queue full while another unsupported request arrives
     - ``dl_rx_ready`` stays 0 until an entry frees, and no TLP is dropped.
   * - A queue full on one side while the other side enters reset
     - The queue's contents are discarded at both ends, their credits return, and each end accepts again
       only after both resets are released.
   * - A DMA request on ``dl_rx`` and a Command write that changes Bus Master Enable
     - A request that ends on ``dl_rx`` within 50 ``fab_clk`` cycles of the write's response may take either
       setting. So may a request that ended earlier but still waits for its receive check behind an
       unsupported request while the UR completion queue is full, which empties only as UR completions
       leave on ``dl_tx``.

Reset of one domain
-------------------

Both resets assert asynchronously and release synchronously to their own clock. In the edge at which a reset
asserts, no port of that domain completes a handshake, because every ready and valid output is ANDed with the
asynchronously asserted reset. Each reset is also brought into the other domain through a synchronizer on that
domain's clock, where it resets the far end of every crossing queue once the far domain has finished any
transfer that it had started from that queue. The domain in reset stays closed until its own queue ends have
been reset after the far end, and the far end has released again, so its ports accept nothing until a few
cycles of both clocks after its reset input rises. ``PCR_STATUS[1]`` and ``PCR_STATUS[3]`` show when the link
side is usable again. The tables give what each reset alone does while the other domain keeps running.

Link-side reset (``tl_rst_n`` low, ``fab_rst_n`` high)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Port or state
     - Behaviour
   * - ``dl_rx_ready``, ``dl_tx_valid``
     - 0 from the asserting edge until the link side is out of reset. A TLP on ``dl_tx`` is cut off, and
       the data link layer must discard it.
   * - ``dl_rxfc_*``
     - Equal to the capacities.
   * - Flow-control limits, lockstep error
     - Cleared.
   * - ``s_axi``
     - Stays live. Every request that needs the link ends with SLVERR, including outstanding reads, whose
       reserved space is released. Port control registers and the configuration space stay accessible.
       ``PCR_STATUS[1]`` reads 1 and ``PCR_STATUS[3]`` reads 0 from the cycle in which the reset is seen in
       the fabric domain, also while ``m_axi`` write bursts are still being finished, until the link side
       is usable again. An MMIO write that is given OKAY in that time would be lost, so it gets SLVERR.
   * - MMIO writes already acknowledged
     - Discarded.
   * - ``m_axi``
     - Stays live. No new write address is issued once the reset is seen, except that of the one write
       whose address was already waiting in the output buffer, which may still be issued (both bursts when it
       meets a 4 KB boundary). Every write burst whose address was already issued is finished with its real
       data and WLAST. Responses are taken and not counted. DMA reads received before the reset are handled
       as at a fall of ``dl_link_up`` (DMA master, Reads).
   * - ``irq_intx``
     - Cleared.

Fabric reset (``fab_rst_n`` low, ``tl_rst_n`` high)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Port or state
     - Behaviour
   * - ``s_axi`` and ``m_axi`` ready and valid outputs
     - 0 from the asserting edge until the fabric side is out of reset.
   * - ``irq_intx``, ``irq_err``
     - 0.
   * - Configuration space and port control registers
     - Reset, so Memory Space Enable and Bus Master Enable are 0 after release.
   * - ``dl_rx``
     - Keeps taking beats. Every received TLP is dropped and its credits return, so the link never stalls.
       Non-posted requests are not answered.
   * - ``dl_tx``
     - A TLP already started is finished with its real data and its EP bit, because a completion's rows
       are all staged before its first beat. While ``dl_tx_ready`` holds a TLP on ``dl_tx``, the next TLP
       may already have started into the output stage, and this one TLP may still be sent whole after the
       reset, with its credit counted. No other TLP starts once the reset is seen. Queued TLPs are discarded
       and nothing new is sent until the fabric side is out of reset.
   * - ``dl_rxfc_*``
     - Return to the capacities once the discarded queue contents are counted out.
   * - Transmit credits
     - None is lost. After release the port can send as many TLPs as the partner's limits allow, including
       the credits of TLPs that were picked but discarded before they started.
   * - Lockstep error, flow-control limits
     - Kept.
   * - Tags of CPU reads and configuration requests
     - A tag held at the assertion stays held after the release until its late completion is discarded or
       one timeout period has passed (CPU slave, Reads).

Once a domain is out of reset, an access in its first cycle gets the outcome of the normal tables above. A CPU
request that needs the link gets SLVERR until ``PCR_STATUS[3]`` reads 1.

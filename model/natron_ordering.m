-- Natron-TL transaction ordering and credits

const
  -- Requests made by each side
  CPU_WRITES      : 2;
  CPU_READS       : 1;
  DMA_WRITES      : 2;
  DMA_READS       : 1;
  DMA_MESSAGES    : 1;
  DMA_UNSUPPORTED : 1;

  -- Unsupported requests with data, on in the non-posted data variant of this model only
  DATA_REQUESTS : 0;

  -- Running posted counts, 8 bits in the design and 3 bits here, compared over half their range
  COUNT_MOD     : 8;
  COUNT_HALF    : 4;
  TX_COUNT_MOD  : 8;
  TX_COUNT_HALF : 4;

  -- Non-posted partner buffers still held by an earlier request at the start
  PARTNER_NP_HELD : 1;

  -- Credit counters, cut to 2 bits so that they wrap within a run
  CREDIT_MOD  : 4;
  CREDIT_HALF : 2;

  -- Link partner receive buffers
  PARTNER_PH   : 1;
  PARTNER_NPH  : 1;
  PARTNER_CPLH : 1;
  PARTNER_CPLD : 2;

  -- Port receive capacities
  -- Non-posted data has one credit here, so that two requests with data collide on it.
  PORT_PH  : 2;
  PORT_NPH : 1;
  PORT_NPD : 1;

  -- Queue depths at the smallest size where requests collide
  MMIO_DEPTH      : 2;
  TX_NP_DEPTH     : 1;
  TX_CPL_DEPTH    : 1;
  UR_DEPTH        : 1;
  CPL_QUEUE_BEATS : 1;
  AXI_WRITES      : 2;

  -- Data credits of one DMA read completion
  DMA_CPL_CREDITS : 2;

type
  Count       : 0..COUNT_MOD-1;
  TxCount     : 0..TX_COUNT_MOD-1;
  Credit      : 0..CREDIT_MOD-1;
  DeviceValue : 0..CPU_WRITES;
  HostValue   : 0..DMA_WRITES;
  PostedIndex : 0..DMA_WRITES+DMA_MESSAGES;
  EntryIndex  : 0..CPU_WRITES;
  NpIndex     : 0..CPU_READS;

  CreditType : enum { PH, NPH, CPLH, CPLD };
  RxType     : enum { RX_PH, RX_NPH, RX_NPD };
  RxKind     : enum { RX_MWR, RX_MSG, RX_MRD, RX_UNSUP, RX_CPLD };

  -- Device memory as two 64-bit halves, so that a split write is seen
  DeviceWord : record
    low  : DeviceValue;
    high : DeviceValue;
  end;

  MmioEntry : record
    value    : DeviceValue;
    split    : boolean;
    tlps_out : 0..1;
    np_mark  : NpIndex;
  end;

  -- A head keeps passed once every MMIO entry before it has been picked. The model has one non-posted head.
  TxNpEntry : record
    posted_tag : TxCount;
    passed     : boolean;
    ghost_mmio : EntryIndex;
    min_value  : DeviceValue;
  end;

  TxCplEntry : record
    value      : HostValue;
    min_value  : HostValue;
    posted_tag : TxCount;
    passed     : boolean;
    ordered    : boolean;
    ghost_mmio : EntryIndex;
  end;

  UrEntry : record
    posted_tag : TxCount;
    passed     : boolean;
    ghost_mmio : EntryIndex;
  end;

  RxTlp : record
    kind      : RxKind;
    host      : HostValue;
    device    : DeviceWord;
    relaxed   : boolean;
    min_value : HostValue;
    index     : PostedIndex;
    has_data  : boolean;
  end;

  RxPostedEntry : record
    kind  : RxKind;
    value : HostValue;
    index : PostedIndex;
  end;

  RxNpEntry : record
    relaxed      : boolean;
    posted_tag   : Count;
    ghost_posted : PostedIndex;
    min_value    : HostValue;
    released     : boolean;
  end;

  CpuCplEntry : record
    data         : DeviceWord;
    posted_tag   : Count;
    ghost_posted : PostedIndex;
    released     : boolean;
  end;

  AxiWrite : record
    value : HostValue;
    index : PostedIndex;
  end;

  AxiRead : record
    relaxed      : boolean;
    min_value    : HostValue;
    ghost_posted : PostedIndex;
  end;

var
  -- CPU on the AXI slave
  cpu_writes_issued : 0..CPU_WRITES;
  cpu_reads_issued  : 0..CPU_READS;
  cpu_reads_done    : 0..CPU_READS;
  cpu_acked_value   : DeviceValue;
  cpu_reserved      : 0..CPL_QUEUE_BEATS;

  -- Transmit queues
  mmio         : array [0..MMIO_DEPTH-1] of MmioEntry;
  mmio_used    : 0..MMIO_DEPTH;
  mmio_enqueued : TxCount;
  mmio_entries  : EntryIndex;
  tx_np        : array [0..TX_NP_DEPTH-1] of TxNpEntry;
  tx_np_used   : 0..TX_NP_DEPTH;
  np_enqueued  : NpIndex;
  tx_cpl       : array [0..TX_CPL_DEPTH-1] of TxCplEntry;
  tx_cpl_used  : 0..TX_CPL_DEPTH;
  ur_queue     : array [0..UR_DEPTH-1] of UrEntry;
  ur_used      : 0..UR_DEPTH;

  -- Transmit pick state of the engine
  posted_picked : TxCount;
  np_picked     : NpIndex;
  np_met_ahead  : 0..TX_NP_DEPTH;
  tx_limit      : array [CreditType] of Credit;
  tx_consumed   : array [CreditType] of Credit;

  -- Link partner
  partner_memory         : DeviceWord;
  partner_received       : array [CreditType] of Credit;
  partner_occupied       : array [CreditType] of 0..2;
  partner_entries        : EntryIndex;
  partner_read_pending   : boolean;
  partner_read_min       : DeviceValue;
  partner_cpl_out        : boolean;
  partner_cpl_data       : DeviceWord;
  partner_dma_writes     : 0..DMA_WRITES;
  partner_messages       : 0..DMA_MESSAGES;
  partner_dma_reads      : 0..DMA_READS;
  partner_unsupported    : 0..DMA_UNSUPPORTED;
  partner_reads_done     : 0..DMA_READS;
  partner_urs_done       : 0..DMA_UNSUPPORTED;
  partner_posted_sent    : PostedIndex;
  partner_rx_consumed    : array [RxType] of Credit;
  partner_np_held        : 0..PARTNER_NP_HELD;

  -- Port receive path
  rx_in          : RxTlp;
  rx_received    : array [RxType] of Credit;
  rx_occupied    : array [RxType] of 0..2;
  rx_posted_count : Count;
  rx_posted_ghost : PostedIndex;
  rx_posted      : array [0..PORT_PH-1] of RxPostedEntry;
  rx_posted_used : 0..PORT_PH;
  rx_np          : array [0..PORT_NPH-1] of RxNpEntry;
  rx_np_used     : 0..PORT_NPH;
  cpu_cpl        : array [0..CPL_QUEUE_BEATS-1] of CpuCplEntry;
  cpu_cpl_used   : 0..CPL_QUEUE_BEATS;

  -- AXI master and host memory
  axi_writes      : array [0..AXI_WRITES-1] of AxiWrite;
  axi_writes_used : 0..AXI_WRITES;
  axi_read        : AxiRead;
  axi_read_valid  : boolean;
  host_memory     : HostValue;
  posted_retired  : Count;
  retired_ghost   : PostedIndex;
  irq_intx        : boolean;

-- Modular credit rule of the engine and of the partner
function credit_ok(limit : Credit; consumed : Credit; required : Credit) : boolean;
begin
  return (limit + 2 * CREDIT_MOD - consumed - required) % CREDIT_MOD <= CREDIT_HALF;
end;

function count_passed(count : Count; tag : Count) : boolean;
begin
  return (count + COUNT_MOD - tag) % COUNT_MOD < COUNT_HALF;
end;

function tx_passed(count : TxCount; tag : TxCount) : boolean;
begin
  return (count + TX_COUNT_MOD - tag) % TX_COUNT_MOD < TX_COUNT_HALF;
end;

function partner_capacity(t : CreditType) : Credit;
begin
  switch t
  case PH:   return PARTNER_PH;
  case NPH:  return PARTNER_NPH;
  case CPLH: return PARTNER_CPLH;
  case CPLD: return PARTNER_CPLD;
  end;
end;

function partner_allocated(t : CreditType) : Credit;
begin
  return (partner_received[t] + partner_capacity(t) - partner_occupied[t]) % CREDIT_MOD;
end;

function port_capacity(t : RxType) : Credit;
begin
  switch t
  case RX_PH:  return PORT_PH;
  case RX_NPH: return PORT_NPH;
  case RX_NPD: return PORT_NPD;
  end;
end;

function port_allocated(t : RxType) : Credit;
begin
  return (rx_received[t] + port_capacity(t) - rx_occupied[t]) % CREDIT_MOD;
end;

function device_at_least(word : DeviceWord; value : DeviceValue) : boolean;
begin
  return word.low >= value & word.high >= value;
end;

-- Consume transmit credits and hand them to the partner buffer
procedure send_credits(t : CreditType; amount : Credit);
begin
  tx_consumed[t] := (tx_consumed[t] + amount) % CREDIT_MOD;
  partner_received[t] := (partner_received[t] + amount) % CREDIT_MOD;
  assert partner_occupied[t] + amount <= partner_capacity(t) "partner buffer overrun";
  partner_occupied[t] := partner_occupied[t] + amount;
end;

procedure pop_mmio();
begin
  for i : 0..MMIO_DEPTH-2 do
    mmio[i] := mmio[i+1];
  end;
  undefine mmio[MMIO_DEPTH-1];
  mmio_used := mmio_used - 1;
end;

procedure pop_tx_np();
begin
  for i : 0..TX_NP_DEPTH-1 do
    if i < TX_NP_DEPTH-1 then
      tx_np[i] := tx_np[i+1];
    end;
  end;
  undefine tx_np[TX_NP_DEPTH-1];
  tx_np_used := tx_np_used - 1;
end;

procedure pop_cpu_cpl();
begin
  for i : 0..CPL_QUEUE_BEATS-1 do
    if i < CPL_QUEUE_BEATS-1 then
      cpu_cpl[i] := cpu_cpl[i+1];
    end;
  end;
  undefine cpu_cpl[CPL_QUEUE_BEATS-1];
  cpu_cpl_used := cpu_cpl_used - 1;
end;

procedure pop_rx_posted();
begin
  for i : 0..PORT_PH-2 do
    rx_posted[i] := rx_posted[i+1];
  end;
  undefine rx_posted[PORT_PH-1];
  rx_posted_used := rx_posted_used - 1;
  rx_occupied[RX_PH] := rx_occupied[RX_PH] - 1;
end;

procedure pop_axi_write();
begin
  for i : 0..AXI_WRITES-2 do
    axi_writes[i] := axi_writes[i+1];
  end;
  undefine axi_writes[AXI_WRITES-1];
  axi_writes_used := axi_writes_used - 1;
end;

procedure retire_posted();
begin
  posted_retired := (posted_retired + 1) % COUNT_MOD;
  retired_ghost := retired_ghost + 1;
end;

-- Mark the ordered entries that every MMIO entry before them has now passed
procedure mark_passed();
begin
  if tx_np_used > 0 then
    if tx_passed(posted_picked, tx_np[0].posted_tag) then
      tx_np[0].passed := true;
    end;
  end;
  if tx_cpl_used > 0 then
    if tx_passed(posted_picked, tx_cpl[0].posted_tag) then
      tx_cpl[0].passed := true;
    end;
  end;
  if ur_used > 0 then
    if tx_passed(posted_picked, ur_queue[0].posted_tag) then
      ur_queue[0].passed := true;
    end;
  end;
end;

------------------------------------------------------------------------
-- CPU requests on the AXI slave

ruleset split : boolean do
  rule "cpu write"
    cpu_writes_issued < CPU_WRITES & mmio_used < MMIO_DEPTH
  ==>
  begin
    cpu_writes_issued := cpu_writes_issued + 1;
    mmio[mmio_used].value := cpu_writes_issued;
    mmio[mmio_used].split := split;
    mmio[mmio_used].tlps_out := 0;
    mmio[mmio_used].np_mark := np_enqueued;
    mmio_used := mmio_used + 1;
    mmio_enqueued := (mmio_enqueued + 1) % TX_COUNT_MOD;
    mmio_entries := mmio_entries + 1;

    -- B leaves once the beat is in the MMIO write queue
    cpu_acked_value := cpu_writes_issued;
  end;
end;

rule "cpu read"
  cpu_reads_issued < CPU_READS & cpu_reserved < CPL_QUEUE_BEATS & tx_np_used < TX_NP_DEPTH
==>
begin
  cpu_reads_issued := cpu_reads_issued + 1;
  cpu_reserved := cpu_reserved + 1;
  tx_np[tx_np_used].posted_tag := mmio_enqueued;
  if tx_np_used = 0 then
    tx_np[0].passed := tx_passed(posted_picked, mmio_enqueued);
  end;
  tx_np[tx_np_used].ghost_mmio := mmio_entries;
  tx_np[tx_np_used].min_value := cpu_acked_value;
  tx_np_used := tx_np_used + 1;
  np_enqueued := np_enqueued + 1;
end;

------------------------------------------------------------------------
-- Transmit pick: credits by the modular rule, nothing passes a posted write

rule "pick posted"
  mmio_used > 0 & credit_ok(tx_limit[PH], tx_consumed[PH], 1)
==>
var
  last : boolean;
begin
  send_credits(PH, 1);
  last := !mmio[0].split | mmio[0].tlps_out = 1;

  -- Write the halves the TLP covers
  if mmio[0].split & mmio[0].tlps_out = 0 then
    partner_memory.low := mmio[0].value;
  elsif mmio[0].split then
    partner_memory.high := mmio[0].value;
  else
    partner_memory.low := mmio[0].value;
    partner_memory.high := mmio[0].value;
  end;

  if last then
    posted_picked := (posted_picked + 1) % TX_COUNT_MOD;
    partner_entries := partner_entries + 1;

    -- Every non-posted entry queued before this one has now met its ordering
    if mmio[0].np_mark > np_picked + np_met_ahead then
      np_met_ahead := mmio[0].np_mark - np_picked;
    end;
    pop_mmio();
    mark_passed();
  else
    mmio[0].tlps_out := 1;
  end;
end;

-- The head's index equals np_picked, so it is inside the met entries whenever np_met_ahead > 0
rule "pick non-posted"
  tx_np_used > 0
  & (tx_np[0].passed | np_met_ahead > 0)
  & credit_ok(tx_limit[NPH], tx_consumed[NPH], 1)
==>
begin
  assert partner_entries >= tx_np[0].ghost_mmio "CPU read passed an MMIO write";
  send_credits(NPH, 1);
  assert !partner_read_pending "partner holds a second read";
  partner_read_pending := true;
  partner_read_min := tx_np[0].min_value;
  pop_tx_np();
  np_picked := np_picked + 1;
  if np_met_ahead > 0 then
    np_met_ahead := np_met_ahead - 1;
  end;

  -- Test the stamp of the new head
  if tx_np_used > 0 then
    tx_np[0].passed := tx_passed(posted_picked, tx_np[0].posted_tag);
  end;
end;

rule "pick completion"
  tx_cpl_used > 0
  & (!tx_cpl[0].ordered | tx_cpl[0].passed)
  & credit_ok(tx_limit[CPLH], tx_consumed[CPLH], 1)
  & credit_ok(tx_limit[CPLD], tx_consumed[CPLD], DMA_CPL_CREDITS)
==>
begin
  if tx_cpl[0].ordered then
    assert partner_entries >= tx_cpl[0].ghost_mmio "DMA completion passed an MMIO write";
    assert tx_cpl[0].value >= tx_cpl[0].min_value "DMA read passed an earlier DMA write";
  end;
  assert partner_dma_reads > partner_reads_done "completion for no DMA read";
  send_credits(CPLH, 1);
  send_credits(CPLD, DMA_CPL_CREDITS);
  partner_reads_done := partner_reads_done + 1;
  undefine tx_cpl[0];
  tx_cpl_used := 0;
end;

rule "pick unsupported-request completion"
  ur_used > 0
  & ur_queue[0].passed
  & credit_ok(tx_limit[CPLH], tx_consumed[CPLH], 1)
==>
begin
  assert partner_entries >= ur_queue[0].ghost_mmio "UR completion passed an MMIO write";
  assert partner_unsupported > partner_urs_done "UR completion for no request";
  send_credits(CPLH, 1);
  partner_urs_done := partner_urs_done + 1;
  undefine ur_queue[0];
  ur_used := 0;
end;

------------------------------------------------------------------------
-- Link partner: drain, answer reads, return credits

rule "partner frees posted"
  partner_occupied[PH] > 0
==>
begin
  partner_occupied[PH] := partner_occupied[PH] - 1;
end;

rule "partner frees completion"
  partner_occupied[CPLH] > 0
==>
begin
  partner_occupied[CPLH] := partner_occupied[CPLH] - 1;
  partner_occupied[CPLD] := 0;
end;

-- The earlier request completes only once every queued MMIO write has arrived, as when the partner waits
-- for a flag that those writes set. Posted writes must pass the reads that wait for its buffer.
rule "partner frees an earlier request"
  partner_np_held > 0 & mmio_used = 0
==>
begin
  partner_np_held := partner_np_held - 1;
  partner_occupied[NPH] := partner_occupied[NPH] - 1;
end;

rule "partner answers read"
  partner_read_pending & !partner_cpl_out
==>
begin
  assert device_at_least(partner_memory, partner_read_min) "CPU read missed its own acknowledged write";
  partner_read_pending := false;
  undefine partner_read_min;
  partner_occupied[NPH] := partner_occupied[NPH] - 1;
  partner_cpl_out := true;
  partner_cpl_data := partner_memory;
end;

ruleset t : CreditType do
  rule "update flow control"
    tx_limit[t] != partner_allocated(t)
  ==>
  begin
    tx_limit[t] := partner_allocated(t);
  end;
end;

------------------------------------------------------------------------
-- Link partner requests, sent only with the credits the port advertises

rule "partner DMA write"
  isundefined(rx_in.kind) & partner_dma_writes < DMA_WRITES
  & credit_ok(port_allocated(RX_PH), partner_rx_consumed[RX_PH], 1)
==>
begin
  partner_rx_consumed[RX_PH] := (partner_rx_consumed[RX_PH] + 1) % CREDIT_MOD;
  partner_dma_writes := partner_dma_writes + 1;
  partner_posted_sent := partner_posted_sent + 1;
  rx_in.kind := RX_MWR;
  rx_in.host := partner_dma_writes;
  rx_in.index := partner_posted_sent;
end;

rule "partner message"
  isundefined(rx_in.kind) & partner_messages < DMA_MESSAGES
  & credit_ok(port_allocated(RX_PH), partner_rx_consumed[RX_PH], 1)
==>
begin
  partner_rx_consumed[RX_PH] := (partner_rx_consumed[RX_PH] + 1) % CREDIT_MOD;
  partner_messages := partner_messages + 1;
  partner_posted_sent := partner_posted_sent + 1;
  rx_in.kind := RX_MSG;
  rx_in.host := partner_dma_writes;
  rx_in.index := partner_posted_sent;
end;

ruleset relaxed : boolean do
  rule "partner DMA read"
    isundefined(rx_in.kind) & partner_dma_reads < DMA_READS
    & credit_ok(port_allocated(RX_NPH), partner_rx_consumed[RX_NPH], 1)
  ==>
  begin
    partner_rx_consumed[RX_NPH] := (partner_rx_consumed[RX_NPH] + 1) % CREDIT_MOD;
    partner_dma_reads := partner_dma_reads + 1;
    rx_in.kind := RX_MRD;
    rx_in.relaxed := relaxed;
    rx_in.min_value := partner_dma_writes;
  end;
end;

-- A request with data (IOWr, CfgWr) also needs a non-posted data credit
ruleset has_data : boolean do
  rule "partner unsupported request"
    isundefined(rx_in.kind) & partner_unsupported < DMA_UNSUPPORTED
    & credit_ok(port_allocated(RX_NPH), partner_rx_consumed[RX_NPH], 1)
    & (!has_data | (DATA_REQUESTS > 0 & credit_ok(port_allocated(RX_NPD), partner_rx_consumed[RX_NPD], 1)))
  ==>
  begin
    partner_rx_consumed[RX_NPH] := (partner_rx_consumed[RX_NPH] + 1) % CREDIT_MOD;
    if has_data then
      partner_rx_consumed[RX_NPD] := (partner_rx_consumed[RX_NPD] + 1) % CREDIT_MOD;
    end;
    partner_unsupported := partner_unsupported + 1;
    rx_in.kind := RX_UNSUP;
    rx_in.has_data := has_data;
  end;
end;

-- Completions need no credit because the port advertises infinite completion credits
rule "partner completion"
  isundefined(rx_in.kind) & partner_cpl_out
==>
begin
  partner_cpl_out := false;
  rx_in.kind := RX_CPLD;
  rx_in.device := partner_cpl_data;
  undefine partner_cpl_data;
end;

------------------------------------------------------------------------
-- Receive path: classify, queue, count credits

rule "receive TLP"
  !isundefined(rx_in.kind)
  & (rx_in.kind != RX_UNSUP | ur_used < UR_DEPTH)
==>
begin
  switch rx_in.kind
  case RX_MWR, RX_MSG:
    assert rx_posted_used < PORT_PH "posted region overrun";
    rx_posted[rx_posted_used].kind := rx_in.kind;
    rx_posted[rx_posted_used].value := rx_in.host;
    rx_posted[rx_posted_used].index := rx_in.index;
    rx_posted_used := rx_posted_used + 1;
    rx_received[RX_PH] := (rx_received[RX_PH] + 1) % CREDIT_MOD;
    rx_occupied[RX_PH] := rx_occupied[RX_PH] + 1;
    rx_posted_count := (rx_posted_count + 1) % COUNT_MOD;
    rx_posted_ghost := rx_posted_ghost + 1;

  case RX_MRD:
    assert rx_np_used < PORT_NPH "non-posted region overrun";
    rx_np[rx_np_used].relaxed := rx_in.relaxed;
    rx_np[rx_np_used].posted_tag := rx_posted_count;
    rx_np[rx_np_used].ghost_posted := rx_posted_ghost;
    rx_np[rx_np_used].min_value := rx_in.min_value;
    rx_np[rx_np_used].released := false;
    rx_np_used := rx_np_used + 1;
    rx_received[RX_NPH] := (rx_received[RX_NPH] + 1) % CREDIT_MOD;
    rx_occupied[RX_NPH] := rx_occupied[RX_NPH] + 1;

  case RX_UNSUP:
    -- Answered at once, so the header credit returns without occupying the region. A data credit stays
    -- occupied until no UR completion is left, and one beyond the credits is a receiver overflow.
    ur_queue[ur_used].posted_tag := mmio_enqueued;
    ur_queue[ur_used].passed := tx_passed(posted_picked, mmio_enqueued);
    ur_queue[ur_used].ghost_mmio := mmio_entries;
    ur_used := ur_used + 1;
    rx_received[RX_NPH] := (rx_received[RX_NPH] + 1) % CREDIT_MOD;
    if rx_in.has_data then
      assert rx_occupied[RX_NPD] < PORT_NPD "receiver overflow on non-posted data";
      rx_received[RX_NPD] := (rx_received[RX_NPD] + 1) % CREDIT_MOD;
      rx_occupied[RX_NPD] := rx_occupied[RX_NPD] + 1;
    end;

  case RX_CPLD:
    if cpu_cpl_used >= cpu_reserved then
      error "completion without reserved space";
    end;
    cpu_cpl[cpu_cpl_used].data := rx_in.device;
    cpu_cpl[cpu_cpl_used].posted_tag := rx_posted_count;
    cpu_cpl[cpu_cpl_used].ghost_posted := rx_posted_ghost;
    cpu_cpl[cpu_cpl_used].released := false;
    cpu_cpl_used := cpu_cpl_used + 1;

  else
    error "unexpected TLP kind";
  end;
  undefine rx_in;
end;

------------------------------------------------------------------------
-- Fabric side of the posted region

rule "issue DMA write"
  rx_posted_used > 0 & rx_posted[0].kind = RX_MWR & axi_writes_used < AXI_WRITES
==>
begin
  axi_writes[axi_writes_used].value := rx_posted[0].value;
  axi_writes[axi_writes_used].index := rx_posted[0].index;
  axi_writes_used := axi_writes_used + 1;
  pop_rx_posted();
end;

-- A message takes effect only after every earlier posted write has its response
rule "message takes effect"
  rx_posted_used > 0 & rx_posted[0].kind = RX_MSG
  & retired_ghost + 1 = rx_posted[0].index
==>
begin
  assert host_memory >= rx_posted[0].value "interrupt before its DMA data";
  irq_intx := true;
  retire_posted();
  pop_rx_posted();
end;

-- Same-ID writes respond in issue order
rule "write response"
  axi_writes_used > 0
==>
begin
  host_memory := axi_writes[0].value;
  assert retired_ghost + 1 = axi_writes[0].index "posted writes retired out of order";
  retire_posted();
  pop_axi_write();
end;

------------------------------------------------------------------------
-- Release behind posted writes, DMA reads, CPU-read completions

rule "release non-posted"
  rx_np_used > 0 & !rx_np[0].released
  & (rx_np[0].relaxed | count_passed(posted_retired, rx_np[0].posted_tag))
==>
begin
  rx_np[0].released := true;
end;

rule "issue DMA read"
  rx_np_used > 0 & rx_np[0].released & !axi_read_valid
==>
begin
  if !rx_np[0].relaxed then
    assert retired_ghost >= rx_np[0].ghost_posted "DMA read issued ahead of a posted write";
  end;
  axi_read.relaxed := rx_np[0].relaxed;
  axi_read.min_value := rx_np[0].min_value;
  axi_read.ghost_posted := rx_np[0].ghost_posted;
  axi_read_valid := true;
  undefine rx_np[0];
  rx_np_used := 0;
  rx_occupied[RX_NPH] := rx_occupied[RX_NPH] - 1;
end;

rule "read data"
  axi_read_valid & tx_cpl_used < TX_CPL_DEPTH
==>
begin
  tx_cpl[0].value := host_memory;
  tx_cpl[0].min_value := axi_read.min_value;
  tx_cpl[0].ordered := !axi_read.relaxed;
  tx_cpl[0].posted_tag := mmio_enqueued;
  tx_cpl[0].passed := tx_passed(posted_picked, mmio_enqueued);
  tx_cpl[0].ghost_mmio := mmio_entries;
  if axi_read.relaxed then
    tx_cpl[0].min_value := 0;
  end;
  tx_cpl_used := 1;
  undefine axi_read;
  axi_read_valid := false;
end;

function cpu_cpl_unreleased() : 0..CPL_QUEUE_BEATS;
begin
  for i : 0..CPL_QUEUE_BEATS-1 do
    if i < cpu_cpl_used & !cpu_cpl[i].released then
      return i;
    end;
  end;
  return CPL_QUEUE_BEATS;
end;

rule "release CPU-read completion"
  cpu_cpl_unreleased() < cpu_cpl_used
  & count_passed(posted_retired, cpu_cpl[cpu_cpl_unreleased()].posted_tag)
==>
begin
  cpu_cpl[cpu_cpl_unreleased()].released := true;
end;

rule "CPU read data"
  cpu_cpl_used > 0 & cpu_cpl[0].released
==>
begin
  assert retired_ghost >= cpu_cpl[0].ghost_posted "CPU read data passed a DMA write";
  assert cpu_reads_done < cpu_reads_issued "read data for no CPU read";
  cpu_reads_done := cpu_reads_done + 1;
  cpu_reserved := cpu_reserved - 1;
  pop_cpu_cpl();
end;

-- Free the non-posted data credits once no UR completion is left
rule "free non-posted data credits"
  rx_occupied[RX_NPD] > 0 & ur_used = 0
==>
begin
  rx_occupied[RX_NPD] := 0;
end;

------------------------------------------------------------------------
-- End of the run

function all_done() : boolean;
begin
  return cpu_writes_issued = CPU_WRITES & cpu_reads_done = CPU_READS
    & partner_dma_writes = DMA_WRITES & partner_messages = DMA_MESSAGES
    & partner_reads_done = DMA_READS & partner_urs_done = DMA_UNSUPPORTED
    & mmio_used = 0 & rx_posted_used = 0 & axi_writes_used = 0 & rx_np_used = 0
    & isundefined(rx_in.kind) & !partner_read_pending & !partner_cpl_out
    & partner_np_held = 0 & rx_occupied[RX_NPD] = 0;
end;

rule "quiescent"
  all_done()
==>
begin
end;

invariant "credits never exceed receive capacity"
  rx_occupied[RX_PH] <= PORT_PH & rx_occupied[RX_NPH] <= PORT_NPH & rx_occupied[RX_NPD] <= PORT_NPD;

invariant "every credit returns at the end"
  all_done() ->
    (port_allocated(RX_PH) = (partner_rx_consumed[RX_PH] + PORT_PH) % CREDIT_MOD
     & port_allocated(RX_NPH) = (partner_rx_consumed[RX_NPH] + PORT_NPH) % CREDIT_MOD
     & port_allocated(RX_NPD) = (partner_rx_consumed[RX_NPD] + PORT_NPD) % CREDIT_MOD
     & irq_intx = (DMA_MESSAGES > 0) & host_memory = DMA_WRITES);

startstate "link up, queues empty"
begin
  undefine mmio;
  undefine tx_np;
  undefine tx_cpl;
  undefine ur_queue;
  undefine rx_in;
  undefine rx_posted;
  undefine rx_np;
  undefine cpu_cpl;
  undefine axi_writes;
  undefine axi_read;
  undefine partner_cpl_data;
  undefine partner_read_min;

  cpu_writes_issued := 0;
  cpu_reads_issued := 0;
  cpu_reads_done := 0;
  cpu_acked_value := 0;
  cpu_reserved := 0;

  mmio_used := 0;
  mmio_enqueued := 0;
  mmio_entries := 0;
  tx_np_used := 0;
  np_enqueued := 0;
  tx_cpl_used := 0;
  ur_used := 0;

  -- InitFC values are the partner capacities
  posted_picked := 0;
  np_picked := 0;
  np_met_ahead := 0;
  for t : CreditType do
    tx_limit[t] := partner_capacity(t);
    tx_consumed[t] := 0;
    partner_received[t] := 0;
    partner_occupied[t] := 0;
  end;
  partner_np_held := PARTNER_NP_HELD;
  tx_consumed[NPH] := PARTNER_NP_HELD;
  partner_received[NPH] := PARTNER_NP_HELD;
  partner_occupied[NPH] := PARTNER_NP_HELD;

  partner_memory.low := 0;
  partner_memory.high := 0;
  partner_entries := 0;
  partner_read_pending := false;
  partner_cpl_out := false;
  partner_dma_writes := 0;
  partner_messages := 0;
  partner_dma_reads := 0;
  partner_unsupported := 0;
  partner_reads_done := 0;
  partner_urs_done := 0;
  partner_posted_sent := 0;

  for t : RxType do
    partner_rx_consumed[t] := 0;
    rx_received[t] := 0;
    rx_occupied[t] := 0;
  end;
  rx_posted_count := 0;
  rx_posted_ghost := 0;
  rx_posted_used := 0;
  rx_np_used := 0;
  cpu_cpl_used := 0;

  axi_writes_used := 0;
  axi_read_valid := false;
  host_memory := 0;
  posted_retired := 0;
  retired_ghost := 0;
  irq_intx := false;
end;

-- Natron-TL engine pipeline, cycle by cycle

const
  -- TLPs that the transmit queues offer in one run, per class
  TLP_BUDGET : 2;

  -- Credit counters, cut to 2 bits so that they wrap within a run
  CREDIT_MOD  : 4;
  CREDIT_HALF : 2;
  PARTNER_CAPACITY : 2;

  -- Head and pick counts, cut to 2 bits
  SEQ_MOD : 4;

  -- Posted entry counts
  COUNT_MOD  : 8;
  COUNT_HALF : 4;

  -- Commits that the framer can hold before it starts them
  PICK_FIFO_DEPTH : 8;

  -- Cycles from the sampled credit update to the first beat
  LATENCY_LIMIT : 7;

type
  Class      : enum { P, NP, CPL };
  Choice     : 0..3;
  Credit     : 0..CREDIT_MOD-1;
  Seq        : 0..SEQ_MOD-1;
  Count      : 0..COUNT_MOD-1;
  Budget     : 0..TLP_BUDGET;
  FifoIndex  : 0..PICK_FIFO_DEPTH-1;
  FifoCount  : 0..PICK_FIFO_DEPTH;
  Age        : 0..LATENCY_LIMIT+1;

  Head : record
    valid      : boolean;
    posted_tag : Count;
  end;

  -- The credit bit stands for the allocated-credit outputs, which the compare sees in every cycle
  Decision : record
    valid  : boolean;
    class  : Class;
    credit_echo : boolean;
  end;

  -- Every input of an engine, as the delay line carries it
  EngineInput : record
    enable : boolean;
    flip   : boolean;
    heads  : array [Class] of array [0..1] of Head;
    seq    : array [Class] of Seq;
    limit  : array [Class] of Credit;
  end;

  EngineState : record
    picked        : array [Class] of Seq;
    consumed      : array [Class] of Credit;
    posted_picked : Count;
    last_class    : Class;
  end;

  QueueEntry : record
    posted_tag : Count;
  end;

var
  -- Transmit queues and their presented heads (rg_tx region)
  queue          : array [Class] of array [0..TLP_BUDGET-1] of QueueEntry;
  queue_used     : array [Class] of Budget;
  visible        : array [Class] of Budget;
  offered        : array [Class] of Budget;
  posted_entries : Count;
  heads          : array [Class] of array [0..1] of Head;
  head_seq       : array [Class] of Seq;

  -- Flow-control sampler on the free branch
  limit : array [Class] of Credit;

  -- Engines and lockstep
  primary        : EngineState;
  shadow         : EngineState;
  primary_out_q  : Decision;
  primary_out_d1 : Decision;
  primary_out_d2 : Decision;
  shadow_out_q   : Decision;
  shadow_in_d1   : EngineInput;
  shadow_in_d2   : EngineInput;
  commit         : Decision;
  lockstep_err   : boolean;
  injected       : boolean;
  inject_pending : boolean;
  inject_age     : 0..9;

  -- Regional gate enable flops
  oce_p_en : boolean;
  oce_s_en : boolean;
  oce_p_en_d1 : boolean;
  tx_en    : boolean;

  -- Framer
  fifo       : array [FifoIndex] of Class;
  fifo_used  : FifoCount;
  tx_valid   : boolean;
  tx_class   : Class;
  tx_tag     : Count;

  -- Link partner
  partner_occupied : array [Class] of 0..PARTNER_CAPACITY;
  partner_received : array [Class] of Credit;
  partner_posted   : Count;

  -- Latency of a TLP freed by a credit update
  watch_valid : boolean;
  watch_class : Class;
  watch_age   : Age;
  watch_alone : boolean;
  done_marker : boolean;

function credit_ok(lim : Credit; consumed : Credit) : boolean;
begin
  return (lim + 2 * CREDIT_MOD - consumed - 1) % CREDIT_MOD <= CREDIT_HALF;
end;

function count_passed(count : Count; tag : Count) : boolean;
begin
  return (count + COUNT_MOD - tag) % COUNT_MOD < COUNT_HALF;
end;

function next_class(c : Class) : Class;
begin
  switch c
  case P:   return NP;
  case NP:  return CPL;
  case CPL: return P;
  end;
end;

-- The head that the engine would send next in class c, if any
function candidate(s : EngineState; input : EngineInput; c : Class) : boolean;
var
  index : 0..SEQ_MOD-1;
begin
  index := (s.picked[c] + SEQ_MOD - input.seq[c]) % SEQ_MOD;
  if index > 1 then
    return false;
  end;
  if !input.heads[c][index].valid then
    return false;
  end;
  if c != P & !count_passed(s.posted_picked, input.heads[c][index].posted_tag) then
    return false;
  end;
  return credit_ok(input.limit[c], s.consumed[c]);
end;

-- One pick a cycle, round robin from the class after the last one picked
function decide(s : EngineState; input : EngineInput) : Decision;
var
  d : Decision;
  c : Class;
begin
  d.valid := false;
  d.class := P;
  d.credit_echo := input.flip;
  c := next_class(s.last_class);
  for i : 0..2 do
    if !d.valid & candidate(s, input, c) then
      d.valid := true;
      d.class := c;
    end;
    c := next_class(c);
  end;
  if !input.enable then
    d.valid := false;
  end;
  return d;
end;

procedure advance(var s : EngineState; d : Decision);
begin
  if d.valid then
    s.picked[d.class] := (s.picked[d.class] + 1) % SEQ_MOD;
    s.consumed[d.class] := (s.consumed[d.class] + 1) % CREDIT_MOD;
    s.last_class := d.class;
    if d.class = P then
      s.posted_picked := (s.posted_picked + 1) % COUNT_MOD;
    end;
  end;
end;

-- Wake terms computed from registered state and pending inputs
function engine_busy(input : EngineInput) : boolean;
var
  busy : boolean;
begin
  busy := false;
  for c : Class do
    busy := busy | input.heads[c][0].valid;
  end;
  return busy;
end;

function primary_input() : EngineInput;
var
  input : EngineInput;
begin
  input.enable := oce_p_en;
  input.flip := false;
  input.heads := heads;
  input.seq := head_seq;
  input.limit := limit;
  return input;
end;

function all_done() : boolean;
var
  done : boolean;
begin
  done := fifo_used = 0 & !tx_valid & !commit.valid & !primary_out_q.valid
    & !primary_out_d1.valid & !primary_out_d2.valid & !shadow_out_q.valid;
  for c : Class do
    done := done & offered[c] = TLP_BUDGET & queue_used[c] = 0 & partner_occupied[c] = 0;
  end;
  return done;
end;

function choice_class(x : Choice) : Class;
begin
  switch x
  case 1:  return P;
  case 2:  return NP;
  else     return CPL;
  end;
end;

-- End the run once a mismatch has stopped every commit
function halted() : boolean;
begin
  return lockstep_err;
end;

------------------------------------------------------------------------
-- One tl_clk cycle, with this cycle's inputs chosen by the ruleset

ruleset arrive : Choice; release : Choice; ready : boolean; inject : boolean do
  rule "cycle"
    (arrive = 0 | offered[choice_class(arrive)] < TLP_BUDGET)
    & (release = 0 | partner_occupied[choice_class(release)] > 0)
    & (!inject | !injected)
    & !all_done() & !halted()
  ==>
  var
    p_in        : EngineInput;
    p_decision  : Decision;
    s_in        : EngineInput;
    s_decision  : Decision;
    matched     : boolean;
    commit_next : Decision;
    oce_p_wake  : boolean;
    oce_s_wake  : boolean;
    tx_wake     : boolean;
    started     : boolean;
    c           : Class;
    watch_start : boolean;
  begin
    -- Primary picks with this cycle's inputs
    p_in := primary_input();
    p_decision := decide(primary, p_in);

    -- Shadow picks with the inputs of two cycles ago, clocked only where the primary was
    s_in := shadow_in_d2;
    if s_in.enable | shadow_in_d1.enable | oce_p_en then
      assert oce_s_en "shadow gate closed in a cycle that the primary was clocked";
    end;
    s_decision := decide(shadow, s_in);

    -- Compare the delayed primary decision with the shadow decision
    matched := primary_out_d2 = shadow_out_q;
    commit_next.valid := primary_out_d2.valid & matched & !lockstep_err;
    commit_next.class := primary_out_d2.class;
    commit_next.credit_echo := false;
    if !commit_next.valid then
      undefine commit_next.class;
    end;

    -- A commit must meet an open transmit gate
    if commit.valid then
      assert tx_en "commit reached a closed transmit gate";
    end;

    -- Wake terms for the next cycle
    oce_p_wake := engine_busy(p_in) | primary_out_q.valid | inject_pending | inject;
    oce_s_wake := oce_p_wake | oce_p_en | oce_p_en_d1;
    tx_wake := tx_valid | fifo_used > 0 | commit.valid | commit_next.valid
      | visible[P] != queue_used[P] | visible[NP] != queue_used[NP]
      | visible[CPL] != queue_used[CPL] | arrive != 0;

    ------------------------------------------------------------------
    -- Clock edge

    -- Link partner takes a beat
    if tx_valid & ready then
      assert partner_occupied[tx_class] < PARTNER_CAPACITY "TLP sent without credit";
      if tx_class != P then
        assert count_passed(partner_posted, tx_tag) "TLP passed an earlier posted write";
      end;
      partner_occupied[tx_class] := partner_occupied[tx_class] + 1;
      partner_received[tx_class] := (partner_received[tx_class] + 1) % CREDIT_MOD;
      if tx_class = P then
        partner_posted := (partner_posted + 1) % COUNT_MOD;
      end;
      if watch_valid & watch_class = tx_class then
        if watch_alone then
          assert watch_age <= 5 "uncontended TLP missed the five-cycle plan";
        end;
        watch_valid := false;
        undefine watch_class;
        watch_age := 0;
        watch_alone := false;
      end;
    end;

    -- Latency watch advances before a new one starts
    if watch_valid then
      if !ready then
        watch_valid := false;
        undefine watch_class;
        watch_age := 0;
        watch_alone := false;
      else
        assert watch_age < LATENCY_LIMIT "first beat later than the latency limit";
        watch_age := watch_age + 1;
      end;
    end;

    -- Partner frees a buffer, the sampler takes its UpdateFC
    if release != 0 then
      c := choice_class(release);
      partner_occupied[c] := partner_occupied[c] - 1;
      watch_start := !watch_valid & !lockstep_err & !injected & heads[c][0].valid
        & (primary.picked[c] = head_seq[c])
        & !credit_ok(limit[c], primary.consumed[c])
        & fifo_used = 0 & !tx_valid & !commit.valid & !primary_out_q.valid
        & !primary_out_d1.valid & !primary_out_d2.valid
        & (c = P | count_passed(primary.posted_picked, heads[c][0].posted_tag));
      limit[c] := (partner_received[c] + PARTNER_CAPACITY - partner_occupied[c]) % CREDIT_MOD;
      if watch_start then
        watch_valid := true;
        watch_class := c;
        watch_age := 0;
        watch_alone := true;
        for k : Class do
          if k != c & heads[k][0].valid then
            watch_alone := false;
          end;
        end;
      end;
    end;

    -- New entries cross from the fabric side
    if arrive != 0 then
      c := choice_class(arrive);
      queue[c][queue_used[c]].posted_tag := posted_entries;
      queue_used[c] := queue_used[c] + 1;
      offered[c] := offered[c] + 1;
      if c = P then
        posted_entries := (posted_entries + 1) % COUNT_MOD;
      end;
    end;

    -- Framer: finish the beat, start the next committed TLP, pop its head
    if tx_en then
      if tx_valid & ready then
        tx_valid := false;
        undefine tx_class;
        undefine tx_tag;
      end;
      started := false;
      if !tx_valid & (fifo_used > 0 | commit.valid) then
        if fifo_used > 0 then
          c := fifo[0];
          for i : 0..PICK_FIFO_DEPTH-2 do
            if i + 1 < fifo_used then
              fifo[i] := fifo[i+1];
            end;
          end;
          undefine fifo[fifo_used - 1];
          fifo_used := fifo_used - 1;
        else
          c := commit.class;
          started := true;
        end;
        assert heads[c][0].valid "commit for a head that is not there";
        tx_valid := true;
        tx_class := c;
        tx_tag := heads[c][0].posted_tag;
        if c = P then
          undefine tx_tag;
        end;
        head_seq[c] := (head_seq[c] + 1) % SEQ_MOD;
        for i : 0..TLP_BUDGET-2 do
          if i + 1 < queue_used[c] then
            queue[c][i] := queue[c][i+1];
          end;
        end;
        undefine queue[c][queue_used[c] - 1];
        queue_used[c] := queue_used[c] - 1;
        visible[c] := visible[c] - 1;
      end;
      if commit.valid & !started then
        assert fifo_used < PICK_FIFO_DEPTH "pick FIFO overflow";
        fifo[fifo_used] := commit.class;
        fifo_used := fifo_used + 1;
      end;

      -- Prefetch the two heads of every class from the entries already visible
      for k : Class do
        for i : 0..1 do
          if i < visible[k] then
            heads[k][i].valid := true;
            heads[k][i].posted_tag := queue[k][i].posted_tag;
          else
            heads[k][i].valid := false;
            undefine heads[k][i].posted_tag;
          end;
        end;
        visible[k] := queue_used[k];
      end;
    end;

    -- Lockstep registers on the free branch
    if !matched then
      lockstep_err := true;
    end;
    if lockstep_err | !commit_next.valid then
      commit.valid := false;
      undefine commit.class;
    else
      commit := commit_next;
    end;

    -- Delay the primary decision on the free branch
    assert !primary_out_q.valid | oce_p_en "a held decision would enter the delay line twice";
    primary_out_d2 := primary_out_d1;
    primary_out_d1 := primary_out_q;

    -- Engines advance under their own gates
    if oce_p_en then
      advance(primary, p_decision);
      primary_out_q := p_decision;
    end;
    if oce_s_en & s_in.enable then
      advance(shadow, s_decision);
      shadow_out_q := s_decision;
    end;

    -- Delay line under the shadow gate, with the injected flip riding on a clocked cycle
    if oce_s_en then
      shadow_in_d2 := shadow_in_d1;
      shadow_in_d1 := p_in;
    end;
    if inject then
      inject_pending := true;
      injected := true;
      inject_age := 0;
    end;
    if inject_pending & p_in.enable & !inject then
      shadow_in_d1.flip := true;
      inject_pending := false;
    end;
    if injected & !lockstep_err then
      assert inject_age < 8 "injected mismatch was not seen";
      inject_age := inject_age + 1;
    end;

    -- Enable flops
    oce_p_en_d1 := oce_p_en;
    oce_p_en := oce_p_wake;
    oce_s_en := oce_s_wake;
    tx_en := tx_wake;
  end;
end;

-- Toggle a marker in the final state, so that the deadlock check tells it from a stall
rule "finished"
  all_done() | halted()
==>
begin
  done_marker := !done_marker;
end;

invariant "lockstep error only after an injection"
  lockstep_err -> injected;

startstate "after reset"
begin
  undefine queue;
  undefine heads;
  undefine fifo;
  undefine tx_class;
  undefine tx_tag;
  undefine watch_class;

  for c : Class do
    queue_used[c] := 0;
    visible[c] := 0;
    offered[c] := 0;
    head_seq[c] := 0;
    limit[c] := PARTNER_CAPACITY;
    partner_occupied[c] := 0;
    partner_received[c] := 0;
    primary.picked[c] := 0;
    primary.consumed[c] := 0;
    for i : 0..1 do
      heads[c][i].valid := false;
    end;
  end;
  posted_entries := 0;
  primary.posted_picked := 0;
  primary.last_class := CPL;
  shadow := primary;

  primary_out_q.valid := false;
  primary_out_q.class := P;
  primary_out_q.credit_echo := false;
  primary_out_d1 := primary_out_q;
  primary_out_d2 := primary_out_q;
  shadow_out_q := primary_out_q;
  commit := primary_out_q;
  undefine commit.class;

  oce_p_en := true;
  oce_s_en := true;
  oce_p_en_d1 := true;
  tx_en := true;
  shadow_in_d1 := primary_input();
  shadow_in_d1.enable := false;
  shadow_in_d2 := shadow_in_d1;

  lockstep_err := false;
  injected := false;
  inject_pending := false;
  inject_age := 0;
  fifo_used := 0;
  tx_valid := false;
  partner_posted := 0;
  watch_valid := false;
  watch_age := 0;
  watch_alone := false;
  done_marker := false;
end;

-- SIZES
const
  PLANT      : 0;    -- planted fault, 0 for none
  EAGER_ON   : 1;    -- eager messages sent
  GETS_ON    : 1;    -- gets issued
  RELEASE_ON : 0;    -- network chip releases the message pool, no core reset
  FAULTS     : 2;    -- faults of either kind in one run
  DAMAGES    : 2;    -- damaged or lost items
  TRAINS     : 2;    -- retrains and the core reset
  SEQ_MOD    : 4;    -- sequence numbers, 128 in the design
  WINDOW     : 3;    -- unacknowledged frames, 32 in the design
  WIRE_MAX   : 3;    -- items on the wire in one direction
  BUF_POOL   : 2;    -- endpoint buffer credits
  MSG_POOL   : 1;    -- endpoint message credits
  COUNT_MOD  : 4;    -- cumulative credit counts, 2^16 in the design
  EPOCHS     : 2;    -- epoch values, 16 in the design
  MESSAGES   : 2;
  FRAGMENTS  : 2;
  SLOTS      : 1;    -- get-window slots
  GETS       : 2;    -- get 1 reuses slot 0
  GET_BLOCKS : 2;    -- 64-byte blocks a get, 32 in the design
  RESP_BLOCKS: 2;    -- blocks a response at most, 4 in the design
  GID_MOD    : 8;

type
  dir_t     : 0..1;  -- 0 network chip to engine, 1 engine to network chip
  seq_t     : 0..SEQ_MOD-1;
  count_t   : 0..COUNT_MOD-1;
  epoch_t   : 0..EPOCHS-1;
  msg_t     : 0..MESSAGES-1;
  frag_t    : 0..FRAGMENTS-1;
  slot_t    : 0..SLOTS-1;
  offset_t  : 0..GET_BLOCKS-1;
  accept_t  : 0..GET_BLOCKS;
  blocks_t  : 1..RESP_BLOCKS;
  get_t     : 0..GETS-1;
  inst_t    : 0..2*GETS-1;
  gid_t     : 0..GID_MOD-1;
  fill_t    : 0..WIRE_MAX;
  asks_t    : 0..TRAINS+1;
  lost_t    : 0..(1 << SLOTS)-1;

  frame_kind_t : enum { EAGER, EAGER_CONT, GET_RESP, GET_REQ };

  frame_t : record
    kind   : frame_kind_t;
    msg    : msg_t;
    frag   : frag_t;
    slot   : slot_t;
    epoch  : epoch_t;
    gen    : boolean;
    offset : offset_t;
    blocks : blocks_t; -- of a response
    inst   : inst_t;   -- ghost, get instance
    gid    : gid_t;    -- ghost, order in which the sender numbered it
  end;

  item_kind_t : enum { DATA, CTRL, IDLE_RUN };

  item_t : record
    kind      : item_kind_t;
    seq       : seq_t;
    ack       : seq_t;
    nak       : boolean;
    frame     : frame_t;
    buf_grant : count_t;   -- engine control frames only
    msg_grant : count_t;
    toggle    : boolean;
    release   : boolean;   -- network control frames only
    total     : count_t;   -- messages sent, with the release
  end;

  damage_t : enum { CLEAN, HEADER_CRC, FRAME_CRC, LOST };

  fate_t : enum { PENDING, DONE, ABANDONED };
  get_state_t : enum { G_IDLE, G_ACTIVE, G_DONE };

-- STATE
var
  fault_left  : 0..FAULTS;
  damage_left : 0..DAMAGES;
  train_left  : 0..TRAINS;

  wire : array [dir_t] of record
    items : array [0..WIRE_MAX-1] of item_t;
    fill  : fill_t;
  end;

  tx : array [dir_t] of record
    acked       : seq_t;
    next        : seq_t;
    replay      : seq_t;
    need_idle   : boolean;
    last_replay : seq_t;    -- undefined when the NAK guard is clear
    buf         : array [seq_t] of frame_t;
    gid         : gid_t;
  end;

  rx : array [dir_t] of record
    expected : seq_t;
    resync   : boolean;
    nak      : boolean;
    gid      : gid_t;
  end;

  early  : seq_t;    -- early-header record, undefined when clear
  issued : gid_t;    -- ghost, gid of the next header to reach the core

  net : record
    msg         : 0..MESSAGES;
    frag        : frag_t;
    buf_sent    : count_t;
    buf_granted : count_t;
    msg_sent    : count_t;
    msg_granted : count_t;
    slot_busy   : boolean;
    toggle      : boolean;
    released    : boolean;
    job : array [slot_t] of record
      epoch : epoch_t;
      gen   : boolean;
      inst  : inst_t;
      next  : offset_t;     -- undefined when the slot has no job
    end;
  end;

  eng : record
    buf_held    : 0..BUF_POOL;
    buf_granted : count_t;
    msg_credit  : array [msg_t] of boolean;
    msg_granted : count_t;
    slot_open   : boolean;
    slot_msg    : msg_t;
    toggle      : boolean;
    gen         : boolean;
    reset_done  : boolean;
    release_taken : boolean;
    release_total : count_t;  -- undefined until taken
    stream_valid  : boolean;  -- a header waits in the header stream
    stream        : frame_t;
    stream_whole  : boolean;  -- its frame was accepted too
    cut           : boolean;  -- ghost, a cut has closed a slot
    get : array [slot_t] of record
      state    : get_state_t;
      epoch    : epoch_t;
      accepted : accept_t;
      rerequest: boolean;
      fresh    : boolean;     -- a response with the current epoch was accepted
      number   : get_t;
      asks     : asks_t;      -- ghost, requests sent for this get
      retrains : asks_t;      -- ghost, retrains after a request had reached the peer
      reached  : boolean;     -- ghost, a request reached the peer since the last retrain
    end;
  end;

  fate   : array [msg_t] of fate_t;
  landed : array [inst_t] of array [offset_t] of boolean;

-- FUNCTIONS
function dist(a : seq_t; b : seq_t) : seq_t;
begin
  return (b + SEQ_MOD - a) % SEQ_MOD;
end;

function credit_dist(a : count_t; b : count_t) : count_t;
begin
  return (b + COUNT_MOD - a) % COUNT_MOD;
end;

function bit(mask : lost_t; s : slot_t) : boolean;
begin
  return ((mask >> s) & 1) = 1;
end;

procedure push(d : dir_t; it : item_t);
begin
  assert wire[d].fill < WIRE_MAX "wire overflow";
  wire[d].items[wire[d].fill] := it;
  wire[d].fill := wire[d].fill + 1;
end;

procedure pop(d : dir_t);
begin
  for i : 0..WIRE_MAX-2 do
    if i + 1 < wire[d].fill then
      wire[d].items[i] := wire[d].items[i + 1];
    end;
  end;
  wire[d].fill := wire[d].fill - 1;
  undefine wire[d].items[wire[d].fill];
end;

procedure clear_wire(d : dir_t);
begin
  for i : 0..WIRE_MAX-1 do
    undefine wire[d].items[i];
  end;
  wire[d].fill := 0;
end;

function can_send_new(d : dir_t) : boolean;
begin
  return wire[d].fill < WIRE_MAX & !tx[d].need_idle & tx[d].replay = tx[d].next
         & dist(tx[d].acked, tx[d].next) < WINDOW;
end;

function instance(s : slot_t) : inst_t;
begin
  if eng.gen then
    return eng.get[s].number + GETS;
  end;
  return eng.get[s].number;
end;

function request_unacked(s : slot_t) : boolean;
begin
  for i : 0..SEQ_MOD-1 do
    if i < dist(tx[1].acked, tx[1].next) then
      if tx[1].buf[(tx[1].acked + i) % SEQ_MOD].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function carries(f : frame_t; s : slot_t; e : epoch_t) : boolean;
begin
  return (f.kind = GET_REQ | f.kind = GET_RESP) & f.slot = s & f.epoch = e & f.gen = eng.gen;
end;

-- Ghost check of the epoch rule: no request or response with this tag may be
-- waiting to be accepted by a receiver or held in the network chip's job.
function epoch_in_flight(s : slot_t; e : epoch_t) : boolean;
begin
  for d : dir_t do
    for i : 0..SEQ_MOD-1 do
      if i < dist(rx[d].expected, tx[d].next) then
        if carries(tx[d].buf[(rx[d].expected + i) % SEQ_MOD], s, e) then
          return true;
        end;
      end;
    end;
  end;
  if !isundefined(net.job[s].next) then
    return net.job[s].epoch = e & net.job[s].gen = eng.gen;
  end;
  return false;
end;

procedure advance_epoch(s : slot_t);
var e : epoch_t;
begin
  e := (eng.get[s].epoch + 1) % EPOCHS;
  assert !epoch_in_flight(s, e) "epoch reused while a frame carrying it is in flight";
  eng.get[s].epoch := e;
  eng.get[s].fresh := false;
end;

-- SENDER
procedure send_data(d : dir_t; s : seq_t);
var it : item_t;
begin
  undefine it;
  it.kind := DATA;
  it.seq := s;
  it.ack := rx[1 - d].expected;
  it.nak := rx[1 - d].nak;
  it.frame := tx[d].buf[s];
  push(d, it);
end;

procedure send_new(d : dir_t; f : frame_t);
var frame : frame_t;
begin
  frame := f;
  frame.gid := tx[d].gid;
  tx[d].gid := (tx[d].gid + 1) % GID_MOD;
  tx[d].buf[tx[d].next] := frame;
  send_data(d, tx[d].next);
  tx[d].next := (tx[d].next + 1) % SEQ_MOD;
  tx[d].replay := tx[d].next;
end;

procedure start_replay(d : dir_t);
begin
  tx[d].replay := tx[d].acked;
  if PLANT = 5 & tx[d].acked != tx[d].next then
    tx[d].replay := (tx[d].acked + 1) % SEQ_MOD;
  end;
  tx[d].need_idle := true;
  tx[d].last_replay := tx[d].acked;
end;

-- NAK starts a replay unless one already began at the same frame. A NAK that
-- is lost, or repeats an old value, is covered by the ack time-out.
procedure take_ack(d : dir_t; ack : seq_t; nak : boolean);
var old : seq_t;
begin
  if dist(tx[d].acked, ack) > dist(tx[d].acked, tx[d].next) then
    error "acknowledgement outside the window";
  end;
  old := tx[d].acked;
  while tx[d].acked != ack do
    undefine tx[d].buf[tx[d].acked];
    tx[d].acked := (tx[d].acked + 1) % SEQ_MOD;
  end;
  if dist(old, tx[d].replay) < dist(old, ack) then
    tx[d].replay := ack;
  end;
  if nak then
    if isundefined(tx[d].last_replay) then
      start_replay(d);
    elsif tx[d].last_replay != ack then
      start_replay(d);
    end;
  end;
end;

function credits_held() : 0..MESSAGES;
var n : 0..MESSAGES;
begin
  n := 0;
  for m : msg_t do
    if eng.msg_credit[m] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- ENGINE DELIVERY
-- A response that covers the first byte not accepted lands from that byte to
-- its end. Responses of a replaced job and of its re-request share the epoch
-- and may cut the get at different blocks.
procedure land_response(f : frame_t);
var after : 0..GET_BLOCKS+RESP_BLOCKS;
begin
  alias g : eng.get[f.slot] do
    if f.gen != eng.gen & PLANT != 4 then
      return;
    end;
    if f.epoch != g.epoch then
      return;
    end;
    after := f.offset + f.blocks;
    if g.state = G_DONE | after <= g.accepted | (PLANT = 6 & f.offset < g.accepted) then
      return;
    end;
    if g.state != G_ACTIVE then
      error "response for a get that is not open";
    end;
    if f.offset > g.accepted then
      error "response beyond the first byte not accepted";
    end;
    if after > GET_BLOCKS then
      error "response beyond the end of its get";
    end;
    assert f.inst = instance(f.slot) "response landed in another get";
    for o : offset_t do
      if o >= g.accepted & o < after then
        assert !landed[f.inst][o] "get byte landed twice";
        landed[f.inst][o] := true;
      end;
    end;
    g.accepted := after;
    g.fresh := true;
    if g.accepted = GET_BLOCKS then
      g.rerequest := false;
      if g.number + SLOTS < GETS then
        g.number := g.number + SLOTS;
        g.state := G_IDLE;
        g.accepted := 0;
        g.asks := 0;
        g.retrains := 0;
        g.reached := false;
        advance_epoch(f.slot);
      else
        g.state := G_DONE;
      end;
    end;
  end;
end;

-- The slot opens and closes with the header, and the buffer, the slot return
-- and the completion follow with the payload.
procedure header_to_engine(f : frame_t);
begin
  switch f.kind
  case EAGER:
    assert !eng.cut "fragment from before the release reached the engine after the cut";
    if eng.slot_open then
      error "first fragment on an open eager slot";
    end;
    if credits_held() = MSG_POOL then
      error "message credit overrun";
    end;
    eng.msg_credit[f.msg] := true;
    eng.slot_open := true;
    eng.slot_msg := f.msg;
  case EAGER_CONT:
    assert !eng.cut "fragment from before the release reached the engine after the cut";
    if !eng.slot_open then
      error "continuation on a closed eager slot";
    end;
    if eng.slot_msg != f.msg then
      error "continuation of another message";
    end;
    if f.frag = FRAGMENTS - 1 then
      eng.slot_open := false;
      undefine eng.slot_msg;
    end;
  else
  end;
end;

procedure deliver_to_engine(f : frame_t);
begin
  switch f.kind
  case EAGER, EAGER_CONT:
    assert !eng.cut "fragment from before the release reached the engine after the cut";
    if eng.buf_held = BUF_POOL then
      error "buffer credit overrun";
    end;
    eng.buf_held := eng.buf_held + 1;
    if f.kind = EAGER_CONT & f.frag = FRAGMENTS - 1 then
      eng.toggle := !eng.toggle;
      assert fate[f.msg] = PENDING "message delivered twice";
      fate[f.msg] := DONE;
    end;
  case GET_RESP:
    land_response(f);
  else
    error "request frame on the network to engine direction";
  end;
end;

-- Release runs pass the header through a stream of one entry, which the cut
-- waits on. Other runs hand it to the engine at once.
procedure pass_header(f : frame_t);
begin
  if RELEASE_ON = 1 then
    eng.stream_valid := true;
    eng.stream := f;
  else
    header_to_engine(f);
  end;
end;

procedure pass_frame(f : frame_t);
begin
  if eng.stream_valid then
    eng.stream_whole := true;
  else
    deliver_to_engine(f);
  end;
end;

function release_found() : boolean;
begin
  return eng.release_taken & credit_dist(MSG_POOL, eng.msg_granted) = eng.release_total;
end;

-- The network chip keeps one job a get-window slot, and a request replaces
-- whatever job the slot had.
procedure deliver_to_network(f : frame_t);
begin
  if f.kind != GET_REQ then
    error "data frame on the engine to network direction";
  end;
  if f.inst = instance(f.slot) then
    eng.get[f.slot].reached := true;
  end;
  net.job[f.slot].epoch := f.epoch;
  net.job[f.slot].gen := f.gen;
  net.job[f.slot].inst := f.inst;
  net.job[f.slot].next := f.offset;
end;

-- RECEIVER
procedure frame_error(d : dir_t);
begin
  rx[d].resync := true;
  rx[d].nak := true;
end;

procedure receive_data(d : dir_t; it : item_t; damage : damage_t);
begin
  if damage = HEADER_CRC then
    frame_error(d);
    return;
  end;
  take_ack(1 - d, it.ack, it.nak);
  if it.seq != rx[d].expected then
    frame_error(d);
    return;
  end;

  -- early header
  if d = 0 then
    if isundefined(early) | PLANT = 1 then
      assert it.frame.gid = issued "header passed to the core twice";
      issued := (issued + 1) % GID_MOD;
      early := it.seq;
      pass_header(it.frame);
    else
      assert early = it.seq "early-header record names another frame";
      assert (it.frame.gid + 1) % GID_MOD = issued "payload bound to the wrong descriptor";
    end;
  end;

  if damage = FRAME_CRC then
    frame_error(d);
    return;
  end;

  assert it.frame.gid = rx[d].gid "frame delivered out of order or twice";
  rx[d].gid := (rx[d].gid + 1) % GID_MOD;
  rx[d].expected := (rx[d].expected + 1) % SEQ_MOD;
  rx[d].nak := false;
  if d = 0 then
    undefine early;
    pass_frame(it.frame);
  else
    deliver_to_network(it.frame);
  end;
end;

-- Credit words count only from a control frame that follows every data frame
-- sent before it.
procedure receive_ctrl(d : dir_t; it : item_t);
begin
  take_ack(1 - d, it.ack, it.nak);
  if it.seq != rx[d].expected & !(PLANT = 7 & d = 0) then
    return;
  end;
  if d = 1 then
    if credit_dist(net.buf_sent, it.buf_grant) > BUF_POOL then
      error "buffer grant beyond the pool";
    end;
    if credit_dist(net.msg_sent, it.msg_grant) > MSG_POOL then
      error "message grant beyond the pool";
    end;
    net.buf_granted := it.buf_grant;
    net.msg_granted := it.msg_grant;
    if it.toggle != net.toggle then
      if !net.slot_busy then
        error "slot returned that was not taken";
      end;
      net.slot_busy := false;
      net.toggle := it.toggle;
    end;
  elsif it.release then
    eng.release_taken := true;
    eng.release_total := it.total;
  end;
end;

-- TRAINING
procedure restart_gets();
begin
  for s : slot_t do
    alias g : eng.get[s] do
      if g.state != G_DONE then
        g.state := G_IDLE;
        g.epoch := 0;
        g.accepted := 0;
        g.rerequest := false;
        g.fresh := false;
        g.asks := 0;
        g.retrains := 0;
        g.reached := false;
      end;
    end;
  end;
end;

-- A get whose request is still unacknowledged is left to the link replay.
-- The epoch advances only once a response under the current epoch has been
-- accepted, because only then have all older responses of the slot drained.
procedure rerequest_gets();
begin
  for s : slot_t do
    alias g : eng.get[s] do
      if g.state = G_ACTIVE then
        if g.reached then
          g.retrains := g.retrains + 1;
          g.reached := false;
        end;
        if !g.rerequest & (!request_unacked(s) | PLANT = 2) then
          g.rerequest := true;
          if g.fresh | PLANT = 3 then
            advance_epoch(s);
          end;
        end;
      end;
    end;
  end;
end;

procedure flush_link();
begin
  for d : dir_t do
    for s : seq_t do
      undefine tx[d].buf[s];
    end;
    tx[d].acked := 0;
    tx[d].next := 0;
    tx[d].replay := 0;
    undefine tx[d].last_replay;
    rx[d].expected := 0;
    rx[d].gid := tx[d].gid;
  end;
  undefine early;
  issued := tx[0].gid;

  -- credits restart full
  net.buf_sent := 0;
  net.buf_granted := BUF_POOL;
  net.msg_sent := 0;
  net.msg_granted := MSG_POOL;
  net.slot_busy := false;
  net.toggle := false;
  eng.buf_held := 0;
  eng.buf_granted := BUF_POOL;
  eng.msg_granted := MSG_POOL;
  for m : msg_t do
    eng.msg_credit[m] := false;
  end;
  eng.slot_open := false;
  undefine eng.slot_msg;
  eng.toggle := false;
  eng.stream_valid := false;
  undefine eng.stream;
  eng.stream_whole := false;

  -- open messages dropped on both sides
  for m : msg_t do
    if fate[m] = PENDING & (m < net.msg | (m = net.msg & net.frag != 0)) then
      fate[m] := ABANDONED;
    end;
  end;
  if net.msg < MESSAGES & net.frag != 0 then
    net.msg := net.msg + 1;
    net.frag := 0;
  end;

  eng.gen := !eng.gen;
  restart_gets();
end;

procedure train(flush : boolean);
begin
  for d : dir_t do
    clear_wire(d);
    rx[d].resync := false;
    rx[d].nak := false;
  end;
  if flush then
    flush_link();
  else
    for d : dir_t do
      take_ack(d, rx[d].expected, false);
    end;
  end;
  for d : dir_t do
    start_replay(d);
  end;
end;

-- START
startstate
begin
  fault_left := FAULTS;
  damage_left := DAMAGES;
  train_left := TRAINS;
  for d : dir_t do
    clear_wire(d);
    tx[d].acked := 0;
    tx[d].next := 0;
    tx[d].replay := 0;
    tx[d].need_idle := false;
    undefine tx[d].last_replay;
    for s : seq_t do
      undefine tx[d].buf[s];
    end;
    tx[d].gid := 0;
    rx[d].expected := 0;
    rx[d].resync := false;
    rx[d].nak := false;
    rx[d].gid := 0;
  end;
  undefine early;
  issued := 0;

  net.msg := (EAGER_ON = 1 ? 0 : MESSAGES);
  net.frag := 0;
  net.buf_sent := 0;
  net.buf_granted := BUF_POOL;
  net.msg_sent := 0;
  net.msg_granted := MSG_POOL;
  net.slot_busy := false;
  net.toggle := false;
  net.released := false;
  for s : slot_t do
    undefine net.job[s];
  end;

  eng.buf_held := 0;
  eng.buf_granted := BUF_POOL;
  for m : msg_t do
    eng.msg_credit[m] := false;
    fate[m] := (EAGER_ON = 1 ? PENDING : DONE);
  end;
  eng.msg_granted := MSG_POOL;
  eng.slot_open := false;
  undefine eng.slot_msg;
  eng.toggle := false;
  eng.gen := false;
  eng.reset_done := false;
  eng.release_taken := false;
  undefine eng.release_total;
  eng.stream_valid := false;
  undefine eng.stream;
  eng.stream_whole := false;
  eng.cut := false;
  for s : slot_t do
    eng.get[s].state := (GETS_ON = 1 ? G_IDLE : G_DONE);
    eng.get[s].epoch := 0;
    eng.get[s].accepted := 0;
    eng.get[s].rerequest := false;
    eng.get[s].fresh := false;
    eng.get[s].number := s;
    eng.get[s].asks := 0;
    eng.get[s].retrains := 0;
    eng.get[s].reached := false;
  end;
  for i : inst_t do
    for o : offset_t do
      landed[i][o] := false;
    end;
  end;
end;

-- NETWORK CHIP SENDS
rule "network sends eager fragment"
  net.msg < MESSAGES & can_send_new(0) & net.buf_sent != net.buf_granted
  & (net.frag != 0 | (net.msg_sent != net.msg_granted & !net.slot_busy))
==>
var f : frame_t;
begin
  undefine f;
  if net.frag = 0 then
    f.kind := EAGER;
    net.msg_sent := (net.msg_sent + 1) % COUNT_MOD;
    net.slot_busy := true;
  else
    f.kind := EAGER_CONT;
  end;
  f.msg := net.msg;
  f.frag := net.frag;
  net.buf_sent := (net.buf_sent + 1) % COUNT_MOD;
  if net.frag = FRAGMENTS - 1 then
    net.msg := net.msg + 1;
    net.frag := 0;
  else
    net.frag := net.frag + 1;
  end;
  send_new(0, f);
end;

-- The network chip cuts every job at blocks of its own choosing.
ruleset s : slot_t; b : blocks_t do
  rule "network sends get response"
    !isundefined(net.job[s].next) & can_send_new(0) & net.job[s].next + b <= GET_BLOCKS
  ==>
  var f : frame_t;
  begin
    undefine f;
    f.kind := GET_RESP;
    f.slot := s;
    f.epoch := net.job[s].epoch;
    f.gen := net.job[s].gen;
    f.inst := net.job[s].inst;
    f.offset := net.job[s].next;
    f.blocks := b;
    if net.job[s].next + b = GET_BLOCKS then
      undefine net.job[s];
    else
      net.job[s].next := net.job[s].next + b;
    end;
    send_new(0, f);
  end;
end;

-- ENGINE SENDS
procedure send_request(s : slot_t; offset : offset_t);
var f : frame_t;
begin
  undefine f;
  f.kind := GET_REQ;
  f.slot := s;
  f.epoch := eng.get[s].epoch;
  f.gen := eng.gen;
  f.inst := instance(s);
  f.offset := offset;
  send_new(1, f);
end;

ruleset s : slot_t do
  rule "engine starts get"
    eng.get[s].state = G_IDLE & can_send_new(1)
  ==>
  begin
    eng.get[s].state := G_ACTIVE;
    eng.get[s].asks := 1;
    send_request(s, 0);
  end;

  rule "engine requests remainder"
    eng.get[s].rerequest & can_send_new(1)
  ==>
  begin
    eng.get[s].rerequest := false;
    assert eng.get[s].asks <= eng.get[s].retrains "get requested again although no request was lost";
    eng.get[s].asks := eng.get[s].asks + 1;
    send_request(s, eng.get[s].accepted);
  end;
end;

-- ENGINE RETURNS CREDITS
rule "engine frees a buffer"
  eng.buf_held > 0
==>
begin
  eng.buf_held := eng.buf_held - 1;
  eng.buf_granted := (eng.buf_granted + 1) % COUNT_MOD;
end;

ruleset m : msg_t do
  rule "engine returns a message credit"
    eng.msg_credit[m]
  ==>
  begin
    eng.msg_credit[m] := false;
    eng.msg_granted := (eng.msg_granted + 1) % COUNT_MOD;
  end;
end;

-- EITHER SIDE
ruleset d : dir_t do
  rule "replay frame"
    wire[d].fill < WIRE_MAX & !tx[d].need_idle & tx[d].replay != tx[d].next
  ==>
  begin
    send_data(d, tx[d].replay);
    tx[d].replay := (tx[d].replay + 1) % SEQ_MOD;
  end;

  -- Idle words between frames matter only to a receiver that waits for a
  -- run, so the model sends a run for that case and before every replay.
  rule "send idle run"
    wire[d].fill < WIRE_MAX & (tx[d].need_idle | (wire[d].fill = 0 & rx[d].resync))
  ==>
  var it : item_t;
  begin
    undefine it;
    it.kind := IDLE_RUN;
    push(d, it);
    tx[d].need_idle := false;
  end;

  rule "send control frame"
    wire[d].fill = 0
  ==>
  var it : item_t;
  begin
    undefine it;
    it.kind := CTRL;
    it.seq := tx[d].next;
    it.ack := rx[1 - d].expected;
    it.nak := rx[1 - d].nak;
    if d = 1 then
      it.buf_grant := eng.buf_granted;
      it.msg_grant := eng.msg_granted;
      it.toggle := eng.toggle;
    else
      it.release := net.released;
      if net.released then
        it.total := net.msg_sent;
      end;
    end;
    push(d, it);
  end;

  -- The model takes the time-out only when both wires are empty, to keep
  -- the state count down.
  rule "ack time-out"
    tx[d].acked != tx[d].next & tx[d].replay = tx[d].next & !tx[d].need_idle
    & wire[0].fill = 0 & wire[1].fill = 0
  ==>
  begin
    start_replay(d);
  end;

  -- A full header stream holds back data frames only. Control frames and idle
  -- runs go on, so a release can be taken while a header still waits.
  ruleset damage : damage_t do
    rule "receive"
      wire[d].fill > 0
      & (d = 1 | !eng.stream_valid | wire[d].items[0].kind != DATA)
      & (damage = CLEAN
         | (fault_left > 0 & damage_left > 0
            & (!rx[d].resync | wire[d].items[0].kind = IDLE_RUN)))
    ==>
    var it : item_t;
    begin
      it := wire[d].items[0];
      pop(d);
      if damage != CLEAN then
        fault_left := fault_left - 1;
        damage_left := damage_left - 1;
      end;

      if rx[d].resync then
        if it.kind = IDLE_RUN & damage = CLEAN then
          rx[d].resync := false;
        end;
      elsif damage = LOST then
        -- nothing seen
      else
        switch it.kind
        case DATA:
          receive_data(d, it, damage);
        case CTRL:
          if damage = CLEAN then
            receive_ctrl(d, it);
          else
            frame_error(d);
          end;
        case IDLE_RUN:
          -- a bit error in an idle word reads as a framing word with a length
          if damage != CLEAN then
            frame_error(d);
          end;
        end;
      end;
    end;
  end;
end;

-- RETRAIN AND CORE RESET
ruleset lost : lost_t do
  rule "retrain"
    fault_left > 0 & train_left > 0
  ==>
  begin
    fault_left := fault_left - 1;
    train_left := train_left - 1;
    for s : slot_t do
      if bit(lost, s) then
        undefine net.job[s];
      end;
    end;
    train(false);
    rerequest_gets();
  end;

  rule "core reset"
    RELEASE_ON = 0 & fault_left > 0 & train_left > 0 & !eng.reset_done
  ==>
  begin
    fault_left := fault_left - 1;
    train_left := train_left - 1;
    -- a job left alive stands for a late response from before the reset
    for s : slot_t do
      if bit(lost, s) then
        undefine net.job[s];
      end;
    end;
    eng.reset_done := true;
    train(true);
  end;
end;

-- RELEASE
-- The chip gives up the pool at a revoke, after it has finished its open
-- message or with that message still open, and sends nothing more for it.
rule "network releases the pool"
  RELEASE_ON = 1 & !net.released
==>
begin
  net.released := true;
  for m : msg_t do
    if fate[m] = PENDING & m >= net.msg then
      fate[m] := ABANDONED;
    end;
  end;
  net.msg := MESSAGES;
  net.frag := 0;
end;

rule "engine takes a header from the stream"
  eng.stream_valid
==>
begin
  header_to_engine(eng.stream);
  if eng.stream_whole then
    deliver_to_engine(eng.stream);
  end;
  eng.stream_valid := false;
  undefine eng.stream;
  eng.stream_whole := false;
end;

rule "engine cuts an open slot"
  release_found() & eng.slot_open & (!eng.stream_valid | PLANT = 8)
==>
begin
  assert fate[eng.slot_msg] = ABANDONED "slot cut although its message was finished before the release";
  eng.slot_open := false;
  undefine eng.slot_msg;
  eng.toggle := !eng.toggle;
  eng.cut := true;
end;

-- CHECKS
invariant "window within the sequence space"
  forall d : dir_t do
    dist(tx[d].acked, tx[d].next) <= WINDOW
  end;

invariant "at most one early header"
  isundefined(early) | early = rx[0].expected;

invariant "buffer credits balance"
  credit_dist(net.buf_sent, eng.buf_granted) <= BUF_POOL;

liveness "every frame delivered and every get complete"
  forall m : msg_t do fate[m] != PENDING end
  & forall s : slot_t do eng.get[s].state = G_DONE end
  & forall d : dir_t do tx[d].acked = tx[d].next end
  & !eng.slot_open & !eng.stream_valid
  & (!net.released | release_found());

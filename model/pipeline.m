-- SIZES
const
  PLANT       : 0;    -- planted fault, 0 for none
  MATCH_ON    : 1;    -- endpoint 0 runs through the match unit
  ENGINE_ON   : 1;    -- both endpoint streams run through the protocol engine
  RENUMBER_ON : 1;    -- renumbering passes on endpoint 0
  OPS         : 5;    -- operations queued on endpoint 0
  COMMS       : 1;    -- communicators of endpoint 0
  POSTED      : 3;    -- posted entries of endpoint 0
  UNEXPECTED  : 2;    -- unexpected entries of endpoint 0
  HANDLES     : 5;    -- 0 to 2 endpoint 0, 3 and 4 endpoint 1
  NUMBER_MAX  : 7;    -- post numbers, 2^16 in the design
  GAP         : 2;    -- largest gap a new post number may leave
  SRAM_DELAY  : 5;    -- core cycles from request to read data
  DEPTH       : 3;    -- operations between arbitration and execute
  WRITES      : 3;    -- pending-write queue
  CACHE       : 1;    -- in-flight cache lines
  RECORDS     : 3;    -- 0 and 1 endpoint 0, 2 endpoint 1

type
  src_t      : 0..1;
  comm_t     : 0..COMMS-1;
  pidx_t     : 0..POSTED-1;
  pptr_t     : 0..POSTED;          -- POSTED ends a list
  uidx_t     : 0..UNEXPECTED-1;
  uptr_t     : 0..UNEXPECTED;      -- UNEXPECTED ends a list
  handle_t   : 0..HANDLES-1;
  number_t   : 0..NUMBER_MAX;
  pbin_t     : 0..COMMS+1;         -- exact bins of source 0 and 1, then any source of each communicator
  ubin_t     : pbin_t;             -- exact bins of source 0 and 1, then each communicator
  op_index_t : 0..OPS;
  msg_t      : 0..OPS-1;           -- ghost message names of endpoint 0
  step_t     : 0..2;
  slot_t     : 0..2;               -- 2 when the walk is over

  kind_t     : enum { HEADER, POST, CANCEL };
  outcome_t  : enum { MATCHED, STORED, POSTED_NEW, TOOK, CANCELLED, NOT_FOUND };

  op_t : record
    kind   : kind_t;
    src    : src_t;
    comm   : comm_t;
    any    : boolean;     -- post or cancel with any source
    handle : handle_t;    -- post or cancel
    msg    : msg_t;       -- ghost, header
  end;

  result_t : record
    outcome : outcome_t;
    handle  : handle_t;
    entry   : uidx_t;     -- unexpected entry stored or taken
    msg     : msg_t;      -- ghost
  end;

  -- Word 0 holds the bin link and the low handle bits, word 1 the previous
  -- and word 2 the next entry in posting order, words 3 to 6 the rest.
  posted_entry_t : record
    src      : src_t;
    comm     : comm_t;
    any      : boolean;
    handle   : handle_t;
    number   : number_t;
    bin_next : pptr_t;
    prev     : pptr_t;
    next     : pptr_t;
  end;

  -- Words 0 to 3 hold the four links, words 4 to 6 the key.
  unexpected_entry_t : record
    src   : src_t;
    comm  : comm_t;
    msg   : msg_t;        -- ghost
    xnext : uptr_t;       -- exact bin
    cnext : uptr_t;       -- communicator bin
    xprev : uptr_t;
    cprev : uptr_t;
  end;

  pbin_word_t : record
    head : pptr_t;
    tail : pptr_t;
  end;

  ubin_word_t : record
    head : uptr_t;
    tail : uptr_t;
  end;

  pmask_t : array [pidx_t] of boolean;
  umask_t : array [uidx_t] of boolean;

  -- RAM_P3 stands for posted words 3 to 6 and RAM_U4 for unexpected words
  -- 4 to 6, which a commit writes only together.
  ram_t : enum { RAM_P0, RAM_P1, RAM_P2, RAM_P3, RAM_PHEAD, RAM_PTAIL,
                 RAM_U0, RAM_U1, RAM_U2, RAM_U3, RAM_U4, RAM_UHEAD, RAM_UTAIL };

  bin_word_t : enum { POSTED_HEAD, POSTED_TAIL, UNEXP_HEAD, UNEXP_TAIL };

  -- RAMs and words that commit steps use, and the bin words they write
  marks_t : record
    use      : array [ram_t] of boolean;
    pword    : array [pidx_t] of array [0..3] of boolean;
    uword    : array [uidx_t] of array [0..4] of boolean;
    bin      : array [bin_word_t] of array [pbin_t] of boolean;
    bin_to   : array [bin_word_t] of array [pbin_t] of pptr_t;
  end;

  commit_kind_t : enum { POSTED_REMOVE, POSTED_INSERT, UNEXP_INSERT, UNEXP_REMOVE };

  -- Links of a posted removal: a bin predecessor, b bin successor, c and d
  -- previous and next in posting order. Of an unexpected removal: a and b
  -- exact previous and next, c and d communicator previous and next. An
  -- insertion links after a (bin or exact tail) and c (newest entry or
  -- communicator tail). An end value means there is none.
  commit_t : record
    active : boolean;
    kind   : commit_kind_t;
    step   : step_t;
    op     : op_index_t;
    entry  : pidx_t;
    bin    : pbin_t;      -- posted bin, or exact bin of an unexpected entry
    cbin   : ubin_t;
    a      : pptr_t;
    b      : pptr_t;
    c      : pptr_t;
    d      : pptr_t;
    low    : handle_t;    -- handle bits of the entry whose word 0 is rewritten
    number : number_t;
    fresh  : boolean;     -- list registers not yet updated
    pass_seen : boolean;  -- plant 11 only
  end;

  phase_t : enum { S_IDLE, S_RUN, S_DONE };

  -- Slot 0 is the exact bin of a header or the bin of a cancel or post,
  -- slot 1 the any-source bin of a header. Tails are the exact and
  -- communicator tails of a header, or the posted tail of a post.
  search_t : record
    phase      : phase_t;
    op         : op_index_t;
    first      : boolean;
    head_known : array [0..1] of boolean;
    head       : array [0..1] of pptr_t;
    tail_known : array [0..1] of boolean;
    tail       : array [0..1] of pptr_t;
    word_known : boolean;
    word_low   : handle_t;    -- handle bits of the posted tail
    slot       : slot_t;
    ptr        : pptr_t;      -- next entry of the walk
    pred       : pptr_t;
    pred_low   : handle_t;
    best       : pptr_t;
    best_entry : posted_entry_t;
    best_pred  : pptr_t;
    best_low   : handle_t;
    found      : uptr_t;
    found_entry : unexpected_entry_t;
  end;

  ref_entry_t : record
    handle : handle_t;
    msg    : msg_t;
    src    : src_t;
    comm   : comm_t;
    any    : boolean;
  end;

  ref_list_t : record
    entry : array [pidx_t] of ref_entry_t;   -- holds the unexpected list too
    n     : 0..POSTED;
  end;

  -- protocol engine
  addr_t     : 0..HANDLES+RECORDS-1;     -- entry of a handle, then the records
  target_t   : 0..HANDLES+RECORDS;       -- slot table value, the top value is a free slot
  gmsg_t     : 0..OPS+1;                 -- endpoint 1 sends messages OPS and OPS+1
  ticket_t   : 0..DEPTH+SRAM_DELAY-1;
  word_state_t : enum { EMPTY, RECEIVE_POSTED, RECEIVING, RECEIVE_DONE, RECEIVE_CANCELLED,
                        RECORD_OPEN, RECORD_TAKEN, RECORD_DONE };
  word_t : record
    state : word_state_t;
    bytes : 0..3;           -- fragments landed
    msg   : gmsg_t;         -- ghost
  end;

  eop_kind_t : enum { E_POSTED, E_MATCHED, E_STORED, E_TOOK, E_CANCELLED, E_NOT_FOUND,
                      E_FIRST_UNEXPECTED, E_FIRST_MATCHED, E_CONT };
  eop_t : record
    kind   : eop_kind_t;
    handle : handle_t;
    rec    : 0..RECORDS-1;
    last   : boolean;
    msg    : gmsg_t;        -- ghost
  end;

  flight_t : record
    op       : eop_t;
    endpoint : 0..1;
    ticket   : ticket_t;
    count    : 1..2;
    addr     : array [0..1] of addr_t;
    issued   : array [0..1] of boolean;
    have     : array [0..1] of boolean;
    value    : array [0..1] of word_t;
    expect   : array [0..1] of word_t;  -- ghost, value in operation order
    target   : target_t;
  end;

  request_t : record
    write  : boolean;
    addr   : addr_t;
    value  : word_t;
    ticket : ticket_t;
    index  : 0..1;
  end;

  line_t : record
    addr  : addr_t;
    value : word_t;
  end;

  effect_t : record
    count      : 0..2;
    addr       : array [0..1] of addr_t;
    value      : array [0..1] of word_t;
    slot_write : boolean;
    slot_value : target_t;
    lands      : boolean;
    land_at    : addr_t;
    completes  : boolean;
  end;


-- STATE
var
  -- match unit memories and list registers
  posted     : array [pidx_t] of posted_entry_t;
  unexpected : array [uidx_t] of unexpected_entry_t;
  pbin       : array [pbin_t] of pbin_word_t;
  ubin       : array [ubin_t] of ubin_word_t;
  pfree      : pmask_t;
  ufree      : umask_t;
  posted_count : 0..POSTED;
  unexp_count  : 0..UNEXPECTED;
  newest     : pptr_t;
  next_number: number_t;
  posted_none : boolean;         -- empty tests, set at the commit start
  unexp_none  : boolean;
  list_settle : boolean;         -- list registers were updated in the last cycle

  -- endpoint queue, filled by the host and network side
  queued     : op_index_t;
  ops        : array [op_index_t] of op_t;   -- entry OPS unused
  posts_made : 0..3;
  msgs_made  : 0..OPS;
  msg_credits  : 0..UNEXPECTED;  -- network message pool of endpoint 0
  post_credits : 0..POSTED;      -- host posted-entry pool of endpoint 0

  -- search of the next operation and the commit beside it
  search     : search_t;
  commit     : commit_t;
  started    : op_index_t;       -- operations whose commit has started
  skipped    : 0..GAP;           -- post numbers skipped so far

  -- renumbering
  renumber : record
    active  : boolean;
    cursor  : pptr_t;
    reading : boolean;           -- a step has read the cursor entry
    fresh   : boolean;           -- in this cycle
    prev    : pptr_t;
  end;

  -- reference of the matching rules, updated at commit start
  ref_posted : ref_list_t;
  ref_unexp  : ref_list_t;

  -- endpoint 0 result stream
  results   : array [op_index_t] of result_t;
  result_n  : op_index_t;
  taken0    : op_index_t;

  -- endpoint 1 stream
  script    : array [0..6] of eop_t;      -- entry 6 stays empty
  taken1    : 0..6;
  arrived1  : 0..6;                      -- endpoint 1 entries the engine can see
  slot_free_at_peer : boolean;

  -- protocol engine
  flight     : array [0..DEPTH-1] of flight_t;
  flight_n   : 0..DEPTH;
  turn       : 0..1;
  pipe       : array [0..SRAM_DELAY-1] of request_t;   -- undefined when empty
  sram       : array [addr_t] of word_t;
  queue      : array [0..WRITES-1] of line_t;          -- pending writes, oldest first
  queue_n    : 0..WRITES;
  cache      : array [0..CACHE-1] of line_t;           -- undefined when empty
  cache_next : 0..CACHE-1;
  slot       : target_t;                               -- eager slot 0 of endpoint 1

  -- engine reference, updated at arbitration
  truth      : array [addr_t] of word_t;
  truth_slot : target_t;
  landed     : array [gmsg_t] of 0..2;
  completed  : array [handle_t] of boolean;

-- FUNCTIONS
function pbin_of(src : src_t; comm : comm_t; any : boolean) : pbin_t;
begin
  return (any ? 2 + comm : src);
end;

function fits(e : posted_entry_t; op : op_t) : boolean;
begin
  return e.comm = op.comm & (e.any | e.src = op.src);
end;

function ufits(e : unexpected_entry_t; op : op_t) : boolean;
begin
  return e.comm = op.comm & (op.any | e.src = op.src);
end;

function posted_ram(w : 0..3) : ram_t;
begin
  switch w
  case 0: return RAM_P0;
  case 1: return RAM_P1;
  case 2: return RAM_P2;
  else    return RAM_P3;
  end;
end;

function unexp_ram(w : 0..4) : ram_t;
begin
  switch w
  case 0: return RAM_U0;
  case 1: return RAM_U1;
  case 2: return RAM_U2;
  case 3: return RAM_U3;
  else    return RAM_U4;
  end;
end;

function idle_search() : search_t;
var x : search_t;
begin
  undefine x;
  x.phase := S_IDLE;
  return x;
end;

function idle_commit() : commit_t;
var x : commit_t;
begin
  undefine x;
  x.active := false;
  return x;
end;

-- Bins of the words a search needs. Slot 0 of a post is its unexpected bin.
function slot_bin(op : op_t; k : 0..1) : pbin_t;
begin
  switch op.kind
  case HEADER:
    return (k = 0 ? op.src : 2 + op.comm);
  case CANCEL:
    return pbin_of(op.src, op.comm, op.any);
  else
    return (op.any ? 2 + op.comm : op.src);
  end;
end;

function tail_bin(op : op_t; k : 0..1) : pbin_t;
begin
  if op.kind = POST then
    return pbin_of(op.src, op.comm, op.any);
  end;
  return (k = 0 ? op.src : 2 + op.comm);
end;

procedure load_search(i : op_index_t);
var op : op_t;
begin
  op := ops[i];
  search := idle_search();
  search.phase := S_RUN;
  search.op := i;
  search.first := true;
  search.slot := 0;
  search.best := POSTED;
  search.found := UNEXPECTED;
  for k : 0..1 do
    search.head_known[k] := false;
    search.tail_known[k] := false;
  end;
  search.word_known := true;
  switch op.kind
  case HEADER:
  case CANCEL:
    search.head_known[1] := true;
    search.tail_known[0] := true;
    search.tail_known[1] := true;
  case POST:
    search.head_known[1] := true;
    search.tail_known[1] := true;
    search.word_known := false;
  end;
end;

-- RESULTS
procedure emit(r : result_t);
begin
  results[result_n] := r;
  result_n := result_n + 1;
end;

-- REFERENCE
function ref_fits(e : ref_entry_t; op : op_t) : boolean;
begin
  if op.kind = CANCEL then
    return e.handle = op.handle;
  end;
  return e.comm = op.comm & (op.any | e.any | e.src = op.src);
end;

-- First entry in list order that fits, or the list length when none does.
function first_fit(list : ref_list_t; op : op_t) : 0..POSTED;
begin
  for i : pidx_t do
    if i < list.n then
      if ref_fits(list.entry[i], op) then return i; end;
    end;
  end;
  return list.n;
end;

procedure ref_remove(var list : ref_list_t; i : pidx_t);
begin
  for j : pidx_t do
    if j >= i & j + 1 < list.n then
      list.entry[j] := list.entry[j + 1];
    end;
  end;
  list.n := list.n - 1;
  undefine list.entry[list.n];
end;

procedure ref_append(var list : ref_list_t; e : ref_entry_t);
begin
  list.entry[list.n] := e;
  list.n := list.n + 1;
end;

-- Take the first entry of one list that fits, or add the operation to the
-- other list.
procedure take_or_add(var from : ref_list_t; var into : ref_list_t; op : op_t;
                      e : ref_entry_t; var taken : ref_entry_t);
var i : 0..POSTED;
begin
  undefine taken;
  i := first_fit(from, op);
  if i < from.n then
    taken := from.entry[i];
    ref_remove(from, i);
  else
    ref_append(into, e);
  end;
end;

function outcome_of(kind : kind_t; found : boolean) : outcome_t;
begin
  switch kind
  case HEADER:
    return (found ? MATCHED : STORED);
  case POST:
    return (found ? TOOK : POSTED_NEW);
  else
    return (found ? CANCELLED : NOT_FOUND);
  end;
end;

function reference(op : op_t) : result_t;
var r : result_t;
    i : 0..POSTED;
    e : ref_entry_t;
    taken : ref_entry_t;
begin
  undefine r;
  undefine e;
  undefine taken;
  e.src := op.src;
  e.comm := op.comm;
  e.any := op.any;
  if op.kind = HEADER then e.msg := op.msg; else e.handle := op.handle; end;

  switch op.kind
  case HEADER:
    take_or_add(ref_posted, ref_unexp, op, e, taken);
  case POST:
    take_or_add(ref_unexp, ref_posted, op, e, taken);
  case CANCEL:
    i := first_fit(ref_posted, op);
    if i < ref_posted.n then
      taken := ref_posted.entry[i];
      ref_remove(ref_posted, i);
    end;
  end;

  -- the result joins what the operation carried with what it took
  r.outcome := outcome_of(op.kind, !isundefined(taken.src));
  if !isundefined(e.handle) then
    r.handle := e.handle;
  elsif !isundefined(taken.handle) then
    r.handle := taken.handle;
  end;
  if !isundefined(e.msg) then
    r.msg := e.msg;
  elsif !isundefined(taken.msg) then
    r.msg := taken.msg;
  end;
  return r;
end;

-- COMMIT STEPS
procedure clear_marks(var m : marks_t);
begin
  for r : ram_t do m.use[r] := false; end;
  for i : pidx_t do for w : 0..3 do m.pword[i][w] := false; end; end;
  for i : uidx_t do for w : 0..4 do m.uword[i][w] := false; end; end;
  for word : bin_word_t do
    for b : pbin_t do m.bin[word][b] := false; end;
  end;
end;

function any_use(var m : marks_t) : boolean;
begin
  for r : ram_t do
    if m.use[r] then return true; end;
  end;
  return false;
end;

procedure mark_posted(i : pidx_t; w : 0..3; var m : marks_t);
begin
  m.use[posted_ram(w)] := true;
  m.pword[i][w] := true;
end;

procedure mark_unexp(i : uidx_t; w : 0..4; var m : marks_t);
begin
  m.use[unexp_ram(w)] := true;
  m.uword[i][w] := true;
end;

function bin_ram(word : bin_word_t) : ram_t;
begin
  switch word
  case POSTED_HEAD: return RAM_PHEAD;
  case POSTED_TAIL: return RAM_PTAIL;
  case UNEXP_HEAD:  return RAM_UHEAD;
  else              return RAM_UTAIL;
  end;
end;

procedure write_bin(word : bin_word_t; b : pbin_t; v : pptr_t; apply : boolean; var m : marks_t);
begin
  m.use[bin_ram(word)] := true;
  m.bin[word][b] := true;
  m.bin_to[word][b] := v;
  if apply then
    switch word
    case POSTED_HEAD: pbin[b].head := v;
    case POSTED_TAIL: pbin[b].tail := v;
    case UNEXP_HEAD:  ubin[b].head := v;
    else              ubin[b].tail := v;
    end;
  end;
end;

-- One step of the running commit. With apply clear it only marks what the
-- step uses, which is how a search sees the steps still to come.
procedure commit_step(s : step_t; apply : boolean; var m : marks_t);
var c : commit_t;
    op : op_t;
begin
  c := commit;
  switch c.kind
  case POSTED_REMOVE:
    if s = 0 then
      if c.a != POSTED then
        mark_posted(c.a, 0, m);
        if apply then posted[c.a].bin_next := c.b; posted[c.a].handle := c.low; end;
      else
        write_bin(POSTED_HEAD, c.bin, c.b, apply, m);
      end;
      if c.b = POSTED then write_bin(POSTED_TAIL, c.bin, c.a, apply, m); end;
      -- read half of the order-word rewrites in step 2
      if c.d != POSTED then m.use[RAM_P1] := true; end;
      if c.c != POSTED then m.use[RAM_P2] := true; end;
    elsif s = 1 then
      mark_posted(c.entry, 0, m);
      if apply then undefine posted[c.entry]; pfree[c.entry] := true; end;
    else
      if c.d != POSTED then
        mark_posted(c.d, 1, m);
        if apply then posted[c.d].prev := c.c; end;
      end;
      if c.c != POSTED then
        mark_posted(c.c, 2, m);
        if apply then posted[c.c].next := c.d; end;
      end;
    end;

  case POSTED_INSERT:
    if s = 0 then
      for w : 0..3 do mark_posted(c.entry, w, m); end;
      if apply then
        op := ops[c.op];
        posted[c.entry].src := op.src;
        posted[c.entry].comm := op.comm;
        posted[c.entry].any := op.any;
        posted[c.entry].handle := op.handle;
        posted[c.entry].number := c.number;
        posted[c.entry].bin_next := POSTED;
        posted[c.entry].prev := c.c;
        posted[c.entry].next := POSTED;
      end;
      write_bin(POSTED_TAIL, c.bin, c.entry, apply, m);
      if c.a = POSTED then write_bin(POSTED_HEAD, c.bin, c.entry, apply, m); end;
    elsif s = 1 then
      if c.a != POSTED then
        mark_posted(c.a, 0, m);
        if apply then posted[c.a].bin_next := c.entry; posted[c.a].handle := c.low; end;
      end;
      if c.c != POSTED then
        mark_posted(c.c, 2, m);
        if apply then posted[c.c].next := c.entry; end;
      end;
    end;

  case UNEXP_INSERT:
    if s = 0 then
      for w : 0..4 do mark_unexp(c.entry, w, m); end;
      if apply then
        op := ops[c.op];
        unexpected[c.entry].src := op.src;
        unexpected[c.entry].comm := op.comm;
        unexpected[c.entry].msg := op.msg;
        unexpected[c.entry].xnext := UNEXPECTED;
        unexpected[c.entry].cnext := UNEXPECTED;
        unexpected[c.entry].xprev := c.a;
        unexpected[c.entry].cprev := c.c;
      end;
      write_bin(UNEXP_TAIL, c.bin, c.entry, apply, m);
    elsif s = 1 then
      if c.a != UNEXPECTED then
        mark_unexp(c.a, 0, m);
        if apply then unexpected[c.a].xnext := c.entry; end;
      else
        write_bin(UNEXP_HEAD, c.bin, c.entry, apply, m);
      end;
      if c.c != UNEXPECTED then
        mark_unexp(c.c, 1, m);
        if apply then unexpected[c.c].cnext := c.entry; end;
      end;
      write_bin(UNEXP_TAIL, c.cbin, c.entry, apply, m);
    elsif c.c = UNEXPECTED then
      write_bin(UNEXP_HEAD, c.cbin, c.entry, apply, m);
    end;

  case UNEXP_REMOVE:
    if s = 0 then
      if c.a != UNEXPECTED then
        mark_unexp(c.a, 0, m);
        if apply then unexpected[c.a].xnext := c.b; end;
      else
        write_bin(UNEXP_HEAD, c.bin, c.b, apply, m);
      end;
      if c.c != UNEXPECTED then
        mark_unexp(c.c, 1, m);
        if apply then unexpected[c.c].cnext := c.d; end;
      end;
      if c.b = UNEXPECTED then write_bin(UNEXP_TAIL, c.bin, c.a, apply, m); end;
      -- read half of the previous-pointer rewrites in step 2
      if c.b != UNEXPECTED then m.use[RAM_U2] := true; end;
      if c.d != UNEXPECTED then m.use[RAM_U3] := true; end;
    elsif s = 1 then
      mark_unexp(c.entry, 0, m);
      if apply then undefine unexpected[c.entry]; ufree[c.entry] := true; end;
      if c.c = UNEXPECTED then write_bin(UNEXP_HEAD, c.cbin, c.d, apply, m); end;
      if c.d = UNEXPECTED then write_bin(UNEXP_TAIL, c.cbin, c.c, apply, m); end;
    else
      if c.b != UNEXPECTED then
        mark_unexp(c.b, 2, m);
        if apply then unexpected[c.b].xprev := c.a; end;
      end;
      if c.d != UNEXPECTED then
        mark_unexp(c.d, 3, m);
        if apply then unexpected[c.d].cprev := c.c; end;
      end;
    end;
  end;
end;

function first_free_posted() : pptr_t;
begin
  for i : pidx_t do if pfree[i] then return i; end; end;
  return POSTED;
end;

function first_free_unexpected() : uptr_t;
begin
  for i : uidx_t do if ufree[i] then return i; end; end;
  return UNEXPECTED;
end;

-- SEARCH CYCLE
-- A slot whose head is known to be empty is left at once.
procedure walk_enter();
begin
  for k : 0..1 do
    if search.slot < 2 then
      if search.head_known[search.slot] & isundefined(search.ptr) then
        search.ptr := search.head[search.slot];
        search.pred := POSTED;
        if search.ptr = POSTED | (ops[search.op].kind = POST & search.ptr = UNEXPECTED) then
          undefine search.ptr;
          search.slot := (ops[search.op].kind = HEADER & search.slot = 0 ? 1 : 2);
        end;
      end;
    end;
  end;
end;

procedure slot_done();
begin
  undefine search.ptr;
  undefine search.pred;
  undefine search.pred_low;
  search.slot := (ops[search.op].kind = HEADER & search.slot = 0 ? 1 : 2);
end;

-- The loop word is read in the issue cycle and the other words of the
-- entry in the next one, after this cycle's commit step.
procedure walk_posted(x : pidx_t; var ahead : marks_t; var following : marks_t);
var op : op_t;
    e : posted_entry_t;
begin
  op := ops[search.op];
  assert !pfree[x] "walk read a freed entry";
  for w : 0..3 do
    assert !ahead.pword[x][w] "walk read an entry word before the running commit writes it";
  end;
  for w : 1..3 do
    assert !following.use[posted_ram(w)] "walk read spoiled by a commit step on its RAM";
  end;
  e := posted[x];

  if op.kind = CANCEL then
    if e.handle = op.handle then
      search.best := x;
      search.best_entry := e;
      search.best_pred := search.pred;
      if search.pred != POSTED then search.best_low := search.pred_low; end;
      slot_done();
      return;
    end;
  elsif search.best != POSTED & e.number > search.best_entry.number then
    slot_done();
    return;
  elsif fits(e, op) then
    search.best := x;
    search.best_entry := e;
    search.best_pred := search.pred;
    if search.pred != POSTED then search.best_low := search.pred_low; else undefine search.best_low; end;
    slot_done();
    return;
  end;

  search.pred := x;
  search.pred_low := e.handle;
  search.ptr := e.bin_next;
  if search.ptr = POSTED then slot_done(); end;
end;

procedure walk_unexp(x : uidx_t; var ahead : marks_t; var following : marks_t);
var op : op_t;
    e : unexpected_entry_t;
    loop : 0..1;
begin
  op := ops[search.op];
  loop := (op.any ? 1 : 0);
  assert !ufree[x] "walk read a freed entry";
  for w : 0..4 do
    assert !ahead.uword[x][w] "walk read an entry word before the running commit writes it";
    if w != loop then
      assert !following.use[unexp_ram(w)] "walk read spoiled by a commit step on its RAM";
    end;
  end;
  e := unexpected[x];

  if ufits(e, op) then
    search.found := x;
    search.found_entry := e;
    slot_done();
    return;
  end;
  search.ptr := (op.any ? e.cnext : e.xnext);
  if search.ptr = UNEXPECTED then slot_done(); end;
end;

function table_busy(var m : marks_t; unexp : boolean) : boolean;
begin
  for w : 0..4 do
    if unexp then
      if m.use[unexp_ram(w)] then return true; end;
    elsif w < 4 then
      if m.use[posted_ram(w)] then return true; end;
    end;
  end;
  return false;
end;

-- The empty tests are registers that the commit start sets, while the
-- counts follow in the first cycle of the commit. Plant 9 lets a search take
-- the empty tests from the counts.
function posted_empty() : boolean;
begin
  if PLANT = 9 then return posted_count = 0; end;
  return posted_none;
end;

function unexp_empty() : boolean;
begin
  if PLANT = 9 then return unexp_count = 0; end;
  return unexp_none;
end;

-- Bin words the search needs are settled in its first cycle, from the empty
-- tests or from the commit's registers.
procedure settle(var beside : commit_t; var whole : marks_t);
var op : op_t;
    b : pbin_t;
    forward : boolean;
begin
  op := ops[search.op];
  forward := beside.active & PLANT != 1;
  for k : 0..1 do
    if !search.head_known[k] then
      b := slot_bin(op, k);
      if op.kind = POST then
        if unexp_empty() then
          search.head_known[k] := true;
          search.head[k] := UNEXPECTED;
        elsif forward & whole.bin[UNEXP_HEAD][b] then
          search.head_known[k] := true;
          search.head[k] := whole.bin_to[UNEXP_HEAD][b];
        end;
      elsif posted_empty() then
        search.head_known[k] := true;
        search.head[k] := POSTED;
      elsif forward & whole.bin[POSTED_HEAD][b] then
        search.head_known[k] := true;
        search.head[k] := whole.bin_to[POSTED_HEAD][b];
      end;
    end;
  end;

  for k : 0..1 do
    if !search.tail_known[k] then
      b := tail_bin(op, k);
      if op.kind = POST then
        if posted_empty() then
          search.tail_known[k] := true;
          search.tail[k] := POSTED;
          search.word_known := true;
        elsif forward & whole.bin[POSTED_TAIL][b] then
          search.tail_known[k] := true;
          search.tail[k] := whole.bin_to[POSTED_TAIL][b];
          search.word_known := true;
          if search.tail[k] != POSTED then
            if beside.kind = POSTED_INSERT then
              search.word_low := ops[beside.op].handle;
            else
              search.word_low := beside.low;
            end;
          end;
        end;
      elsif unexp_empty() then
        search.tail_known[k] := true;
        search.tail[k] := UNEXPECTED;
      elsif forward & whole.bin[UNEXP_TAIL][b] then
        search.tail_known[k] := true;
        search.tail[k] := whole.bin_to[UNEXP_TAIL][b];
      end;
    end;
  end;
end;

-- Bin words not settled are read from the RAMs, one word a RAM a cycle and
-- only on a port that the commit step leaves free. Only the posted heads may
-- be read in the first cycle.
procedure read_bins(var now : marks_t; var ahead : marks_t);
var op : op_t;
    b : pbin_t;
    done : boolean;
begin
  op := ops[search.op];

  -- tail word of a post's insertion, handle bits only
  if op.kind = POST & search.tail_known[0] & !search.word_known & !now.use[RAM_P0] then
    assert !pfree[search.tail[0]] "tail word read from a freed entry";
    search.word_low := posted[search.tail[0]].handle;
    search.word_known := true;
  end;

  done := false;
  for k : 0..1 do
    if !search.head_known[k] & !done then
      done := true;
      b := slot_bin(op, k);
      if op.kind != POST & !now.use[RAM_PHEAD] then
        assert !ahead.bin[POSTED_HEAD][b] "search read a bin word before the running commit writes it";
        search.head_known[k] := true;
        search.head[k] := pbin[b].head;
      elsif op.kind = POST & !search.first & !now.use[RAM_UHEAD] then
        assert !ahead.bin[UNEXP_HEAD][b] "search read a bin word before the running commit writes it";
        search.head_known[k] := true;
        search.head[k] := ubin[b].head;
      end;
    end;
  end;

  done := false;
  for k : 0..1 do
    if !search.tail_known[k] & !done & !search.first then
      done := true;
      b := tail_bin(op, k);
      if op.kind = POST & !now.use[RAM_PTAIL] then
        assert !ahead.bin[POSTED_TAIL][b] "search read a bin word before the running commit writes it";
        search.tail_known[k] := true;
        search.tail[k] := pbin[b].tail;
        if search.tail[k] = POSTED then search.word_known := true; end;
      elsif op.kind != POST & !now.use[RAM_UTAIL] then
        assert !ahead.bin[UNEXP_TAIL][b] "search read a bin word before the running commit writes it";
        search.tail_known[k] := true;
        search.tail[k] := ubin[b].tail;
      end;
    end;
  end;
end;

-- One cycle of the search, after the commit step of the same cycle. Values
-- read or settled in a cycle are used from the next one.
procedure search_cycle(var beside : commit_t; var whole : marks_t; var now : marks_t;
                       var ahead : marks_t; var following : marks_t);
var op : op_t;
    unexp : boolean;
    loop : ram_t;
begin
  op := ops[search.op];
  unexp := op.kind = POST;

  -- walk
  walk_enter();
  if search.slot < 2 & !isundefined(search.ptr) then
    loop := (unexp ? (op.any ? RAM_U1 : RAM_U0) : RAM_P0);
    if !now.use[loop] & (PLANT = 4 | !table_busy(ahead, unexp)) then
      if unexp then
        walk_unexp(search.ptr, ahead, following);
      else
        walk_posted(search.ptr, ahead, following);
      end;
    end;
  end;

  -- bin words
  if search.first then
    settle(beside, whole);
  end;
  read_bins(now, ahead);
  search.first := false;

  walk_enter();
  if search.slot = 2 & search.tail_known[0] & search.tail_known[1] & search.word_known then
    search.phase := S_DONE;
  end;
end;

-- MATCH UNIT RULES
ruleset src : src_t; comm : comm_t do
  rule "queue header"
    MATCH_ON = 1 & queued < OPS & msgs_made < OPS & msg_credits > 0
  ==>
  begin
    msg_credits := msg_credits - 1;
    ops[queued].kind := HEADER;
    ops[queued].any := false;
    undefine ops[queued].handle;
    ops[queued].src := src;
    ops[queued].comm := comm;
    ops[queued].msg := msgs_made;
    msgs_made := msgs_made + 1;
    queued := queued + 1;
  end;
end;

-- An any-source post keeps source 0, which its bin ignores.
ruleset src : src_t; comm : comm_t; any : boolean do
  rule "queue post"
    MATCH_ON = 1 & queued < OPS & posts_made < 3 & post_credits > 0 & !(any & src = 1)
  ==>
  begin
    post_credits := post_credits - 1;
    ops[queued].kind := POST;
    ops[queued].src := src;
    ops[queued].comm := comm;
    ops[queued].any := any;
    ops[queued].handle := posts_made;
    undefine ops[queued].msg;
    posts_made := posts_made + 1;
    queued := queued + 1;
  end;
end;

ruleset h : 0..2 do
  rule "queue cancel"
    MATCH_ON = 1 & queued < OPS & h < posts_made
  ==>
  var found : boolean;
  begin
    found := false;
    for i : op_index_t do
      if i < queued & !found then
        if ops[i].kind = POST & ops[i].handle = h then
          ops[queued].src := ops[i].src;
          ops[queued].comm := ops[i].comm;
          ops[queued].any := ops[i].any;
          found := true;
        end;
      end;
    end;
    ops[queued].kind := CANCEL;
    ops[queued].handle := h;
    undefine ops[queued].msg;
    queued := queued + 1;
  end;
end;

-- A search is loaded at a commit start, or when an operation arrives while
-- no search is loaded, which may be in the middle of a commit.
rule "search loads"
  search.phase = S_IDLE & started < queued
==>
begin
  load_search(started);
end;

-- LIST REGISTERS
-- The counts, the newest entry, the next post number and the free lists
-- follow the commit in its first cycle, from the commit's own registers. A
-- renumbering step whose read met the commit start is dropped then.
procedure list_update(c : commit_t);
begin
  switch c.kind
  case POSTED_REMOVE:
    posted_count := posted_count - 1;
    if c.d = POSTED then newest := c.c; end;
    if renumber.active & renumber.cursor = c.entry & PLANT != 3 & (PLANT != 11 | c.pass_seen) then
      renumber.cursor := c.c;
    end;
  case POSTED_INSERT:
    pfree[c.entry] := false;
    next_number := next_number + 1;
    posted_count := posted_count + 1;
    newest := c.entry;
  case UNEXP_INSERT:
    ufree[c.entry] := false;
    unexp_count := unexp_count + 1;
  case UNEXP_REMOVE:
    unexp_count := unexp_count - 1;
  end;
  if renumber.reading & PLANT != 10 then
    renumber.reading := false;
    undefine renumber.prev;
  end;
end;

-- One core cycle: a commit step and a search cycle. The search may lose any
-- cycle beside a commit, which covers ports taken by renumbering and the
-- free-list prefetch. The cycle after a list update is a cycle of its own,
-- because commits and renumbering starts wait for it.
ruleset stall : boolean do
  rule "cycle"
    (commit.active | search.phase = S_RUN | list_settle)
    & (!stall | (commit.active & search.phase = S_RUN))
  ==>
  var whole : marks_t;
      now : marks_t;
      ahead : marks_t;
      following : marks_t;
      beside : commit_t;
      look : boolean;
      update : boolean;
  begin
    list_settle := false;
    renumber.fresh := false;
    update := commit.active & commit.fresh;
    if update then commit.fresh := false; end;
    look := search.phase = S_RUN & !stall;
    clear_marks(following);
    clear_marks(now);
    clear_marks(ahead);
    clear_marks(whole);
    beside := commit;
    if commit.active then
      for s : step_t do
        if s = commit.step + 1 then commit_step(s, false, following); end;
        if look then
          if s = commit.step then commit_step(s, false, now); end;
          if s > commit.step then commit_step(s, false, ahead); end;
          if search.first then commit_step(s, false, whole); end;
        end;
      end;

      -- a commit ends after its last step that uses a RAM
      commit_step(commit.step, true, now);
      if commit.step < 2 & any_use(following) then
        commit.step := commit.step + 1;
      else
        commit := idle_commit();
      end;
    end;

    if look then
      search_cycle(beside, whole, now, ahead, following);
    end;

    -- registers take their new values at the end of the cycle, and the
    -- settle cycle matters only after a commit of one step
    if update then
      list_update(beside);
      list_settle := !commit.active;
    end;
  end;
end;

-- The commit decides from what the search read, never from the tables.
-- A commit may start in the cycle of a renumbering read, but not while a
-- step is under way, nor in the cycle after a list update, whose room and
-- free-list tests are registers one cycle behind.
rule "commit starts"
  !commit.active & search.phase = S_DONE & !list_settle
  & (!renumber.reading | renumber.fresh)
==>
var op : op_t;
    c : commit_t;
    r : result_t;
    expect : result_t;
    i : pptr_t;
    e : posted_entry_t;
    u : unexpected_entry_t;
begin
  op := ops[search.op];
  c := idle_commit();
  c.op := search.op;
  c.step := 0;
  undefine r;
  if op.kind = HEADER then r.msg := op.msg; else r.handle := op.handle; end;

  if op.kind != POST & search.best != POSTED then
    -- header match or cancel
    e := search.best_entry;
    r.outcome := (op.kind = HEADER ? MATCHED : CANCELLED);
    r.handle := e.handle;
    c.active := true;
    c.kind := POSTED_REMOVE;
    c.entry := search.best;
    c.bin := pbin_of(e.src, e.comm, e.any);
    c.a := search.best_pred;
    c.b := e.bin_next;
    c.c := e.prev;
    c.d := e.next;
    if c.a != POSTED then c.low := search.best_low; end;
    posted_none := posted_count = 1;
  elsif op.kind = HEADER then
    i := first_free_unexpected();
    assert i != UNEXPECTED "unexpected list overflow";
    r.outcome := STORED;
    r.entry := i;
    c.active := true;
    c.kind := UNEXP_INSERT;
    c.entry := i;
    c.bin := op.src;
    c.cbin := 2 + op.comm;
    c.a := search.tail[0];
    c.c := search.tail[1];
    unexp_none := false;
  elsif op.kind = POST & search.found != UNEXPECTED then
    u := search.found_entry;
    r.outcome := TOOK;
    r.msg := u.msg;
    r.entry := search.found;
    c.active := true;
    c.kind := UNEXP_REMOVE;
    c.entry := search.found;
    c.bin := u.src;
    c.cbin := 2 + u.comm;
    c.a := u.xprev;
    c.b := u.xnext;
    c.c := u.cprev;
    c.d := u.cnext;
    unexp_none := unexp_count = 1;
  elsif op.kind = POST then
    i := first_free_posted();
    assert i != POSTED "posted list overflow";
    assert next_number < NUMBER_MAX "post numbers run out";
    r.outcome := POSTED_NEW;
    c.active := true;
    c.kind := POSTED_INSERT;
    c.entry := i;
    c.bin := pbin_of(op.src, op.comm, op.any);
    c.a := search.tail[0];
    if c.a != POSTED then c.low := search.word_low; end;
    c.c := newest;
    c.number := next_number;
    posted_none := false;
  else
    r.outcome := NOT_FOUND;
  end;

  expect := reference(op);
  assert r.outcome = expect.outcome "commit outcome differs from the matching rules";
  if r.outcome != STORED then
    assert r.handle = expect.handle "commit took another receive";
  end;
  if r.outcome = MATCHED | r.outcome = TOOK then
    assert r.msg = expect.msg "commit took another message";
  end;

  -- credits come back
  switch r.outcome
  case MATCHED, TOOK:
    msg_credits := msg_credits + 1;
    post_credits := post_credits + 1;
  case CANCELLED:
    post_credits := post_credits + 1;
  else
  end;

  emit(r);
  if c.active then
    c.fresh := true;
    if PLANT = 11 then c.pass_seen := renumber.active; end;
  else
    c := idle_commit();
  end;
  commit := c;
  started := started + 1;
  search := idle_search();
  if started < queued then
    load_search(started);
  end;
end;

-- A skipped post number stands for a post that came and went.
rule "skip a post number"
  skipped < GAP & next_number < NUMBER_MAX & !(commit.active & commit.fresh)
==>
begin
  next_number := next_number + 1;
  skipped := skipped + 1;
end;

-- The model may start renumbering whenever two receives are posted, which
-- covers the span threshold of the design. A pass may start in the cycle of
-- a commit start, and then takes the list registers before that commit.
rule "renumber starts"
  RENUMBER_ON = 1 & !renumber.active & (!commit.active | commit.fresh) & !list_settle
  & posted_count >= 2
==>
begin
  renumber.active := true;
  renumber.cursor := newest;
end;

-- A renumbering step reads the cursor entry in a cycle outside any commit
-- and later gives its predecessor the cursor's number minus one. A search
-- holding the predecessor as its best candidate takes the new number too.
-- A commit may start in the cycle of the read, and its first cycle drops
-- the step.
rule "renumber reads"
  renumber.active & !renumber.reading & !commit.active
==>
var p : pptr_t;
begin
  if renumber.cursor = POSTED then
    renumber.active := false;
    undefine renumber.cursor;
    return;
  end;
  p := posted[renumber.cursor].prev;
  if p = POSTED then
    renumber.active := false;
    undefine renumber.cursor;
    return;
  end;
  renumber.reading := true;
  renumber.fresh := true;
  renumber.prev := p;
end;

rule "renumber writes"
  renumber.reading & !(commit.active & commit.fresh)
==>
var p : pptr_t;
    n : number_t;
begin
  p := renumber.prev;
  assert !pfree[p] "renumbering wrote a freed entry";
  assert posted[p].number < posted[renumber.cursor].number "renumbering lowered a post number";
  n := posted[renumber.cursor].number - 1;
  posted[p].number := n;
  if PLANT != 2 & search.phase != S_IDLE then
    if search.best = p & !isundefined(search.best_entry.number) then
      search.best_entry.number := n;
    end;
  end;
  renumber.cursor := p;
  renumber.reading := false;
  renumber.fresh := false;
  undefine renumber.prev;
end;

-- ENGINE FUNCTIONS
function record_addr(r : 0..RECORDS-1) : addr_t;
begin
  return HANDLES + r;
end;

function fragments(m : gmsg_t) : 0..2;
begin
  return (m >= OPS ? 2 : 1);
end;

function make_word(st : word_state_t; bytes : 0..3; m : gmsg_t) : word_t;
var w : word_t;
begin
  w.state := st;
  w.bytes := bytes;
  w.msg := m;
  return w;
end;

function keep_word(st : word_state_t; v : word_t) : word_t;
var w : word_t;
begin
  w := v;
  w.state := st;
  w.bytes := 0;
  return w;
end;

function empty_word() : word_t;
var w : word_t;
begin
  w.state := EMPTY;
  w.bytes := 0;
  undefine w.msg;
  return w;
end;

-- Addresses an operation reads. A fragment reads the target its slot names.
function op_count(op : eop_t) : 1..2;
begin
  return (op.kind = E_TOOK ? 2 : 1);
end;

function op_addr(op : eop_t; target : target_t) : addr_t;
begin
  switch op.kind
  case E_STORED, E_FIRST_UNEXPECTED, E_TOOK:
    return record_addr(op.rec);
  case E_CONT:
    return target;
  else
    return op.handle;
  end;
end;

-- A first fragment lands at its receive or record, and a message with more
-- fragments points its slot there.
procedure land_first(var x : effect_t; a : addr_t; st : word_state_t; m : gmsg_t;
                     opens_slot : boolean);
begin
  x.addr[0] := a;
  x.value[0] := make_word(st, 1, m);
  x.lands := true;
  x.land_at := a;
  if opens_slot then
    x.slot_write := true;
    x.slot_value := a;
  end;
end;

function effect(op : eop_t; v0 : word_t; target : target_t; slot_now : target_t) : effect_t;
var x : effect_t;
begin
  undefine x;
  x.count := 1;
  x.slot_write := false;
  x.lands := false;
  x.completes := false;
  switch op.kind
  case E_POSTED:
    x.addr[0] := op.handle;
    x.value[0] := keep_word(RECEIVE_POSTED, v0);
  case E_MATCHED:
    land_first(x, op.handle, RECEIVE_DONE, op.msg, false);
    x.completes := true;
  case E_STORED:
    land_first(x, record_addr(op.rec), RECORD_DONE, op.msg, false);
  case E_FIRST_UNEXPECTED:
    land_first(x, record_addr(op.rec), RECORD_OPEN, op.msg, true);
  case E_FIRST_MATCHED:
    land_first(x, op.handle, RECEIVING, op.msg, true);
  case E_TOOK:
    -- the slot is taken over only while it still points at the record
    x.count := 2;
    x.addr[0] := record_addr(op.rec);
    x.addr[1] := op.handle;
    x.value[0] := make_word(RECORD_TAKEN, v0.bytes, v0.msg);
    if (v0.state = RECORD_OPEN & slot_now = record_addr(op.rec))
       | (PLANT = 7 & op.rec = RECORDS - 1) then
      x.value[1] := make_word(RECEIVING, v0.bytes, v0.msg);
      x.slot_write := true;
      x.slot_value := op.handle;
    else
      x.value[1] := make_word(RECEIVE_DONE, v0.bytes, v0.msg);
      x.completes := true;
    end;
  case E_CANCELLED:
    x.addr[0] := op.handle;
    x.value[0] := keep_word(RECEIVE_CANCELLED, v0);
    x.completes := true;
  case E_NOT_FOUND:
    x.addr[0] := op.handle;
    x.value[0] := v0;
    x.completes := true;
  case E_CONT:
    x.addr[0] := target;
    x.lands := true;
    x.land_at := target;
    if target >= HANDLES then
      x.value[0] := make_word((op.last ? RECORD_DONE : RECORD_OPEN), v0.bytes + 1, v0.msg);
    else
      x.value[0] := make_word((op.last ? RECEIVE_DONE : RECEIVING), v0.bytes + 1, v0.msg);
      x.completes := op.last;
    end;
    if op.last then
      x.slot_write := true;
      x.slot_value := HANDLES + RECORDS;
    end;
  end;
  return x;
end;

function head_op(e : 0..1) : eop_t;
var op : eop_t;
    r : result_t;
begin
  undefine op;
  if e = 1 then
    return script[taken1];
  end;
  r := results[taken0];
  if !isundefined(r.handle) then op.handle := r.handle; end;
  if !isundefined(r.msg) then op.msg := r.msg; end;
  op.last := true;
  switch r.outcome
  case MATCHED:    op.kind := E_MATCHED;
  case STORED:     op.kind := E_STORED; op.rec := r.entry;
  case POSTED_NEW: op.kind := E_POSTED;
  case TOOK:       op.kind := E_TOOK; op.rec := r.entry;
  case CANCELLED:  op.kind := E_CANCELLED;
  case NOT_FOUND:  op.kind := E_NOT_FOUND;
  end;
  return op;
end;

function writes_slot(op : eop_t) : boolean;
begin
  return op.kind = E_FIRST_UNEXPECTED | op.kind = E_FIRST_MATCHED | op.kind = E_TOOK
         | (op.kind = E_CONT & op.last);
end;

-- A fragment reads the slot table at arbitration, so it waits while an older
-- operation of its endpoint that can write the slot is still in flight.
function can_start(e : 0..1) : boolean;
var op : eop_t;
begin
  if e = 0 then
    if taken0 >= result_n then return false; end;
  else
    if taken1 >= arrived1 then return false; end;
    op := script[taken1];
    if (op.kind = E_FIRST_UNEXPECTED | op.kind = E_FIRST_MATCHED) & !slot_free_at_peer then
      return false;
    end;
    if op.kind = E_CONT & PLANT != 5 then
      for i : 0..DEPTH-1 do
        if i < flight_n then
          if flight[i].endpoint = 1 & writes_slot(flight[i].op) then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

-- A read tag stays in use until its data returns, even when a bypass has
-- already given the operation its value.
function free_ticket() : ticket_t;
var used : boolean;
begin
  for t : ticket_t do
    used := false;
    for i : 0..DEPTH-1 do
      if i < flight_n then
        if flight[i].ticket = t then used := true; end;
      end;
    end;
    for i : 0..SRAM_DELAY-1 do
      if !isundefined(pipe[i].write) then
        if !pipe[i].write & pipe[i].ticket = t then used := true; end;
      end;
    end;
    if !used then return t; end;
  end;
  error "no free read tag";
end;

procedure start_op(e : 0..1);
var op : eop_t;
    f : flight_t;
    x : effect_t;
    v : array [0..1] of word_t;
begin
  op := head_op(e);
  undefine f;
  f.op := op;
  f.endpoint := e;
  f.ticket := free_ticket();
  if op.kind = E_CONT then
    assert slot = truth_slot "fragment read a stale slot";
    f.target := slot;
  end;
  f.count := op_count(op);
  for k : 0..1 do
    if k < f.count then
      f.addr[k] := op_addr(op, (op.kind = E_CONT ? f.target : 0));
      f.issued[k] := false;
      f.have[k] := false;
    end;
  end;
  if f.count = 2 then
    f.addr[1] := op.handle;
  end;

  -- reference in operation order
  undefine v;
  v[0] := truth[op_addr(op, truth_slot)];
  if f.count = 2 then
    v[1] := truth[op.handle];
  else
    v[1] := empty_word();
  end;
  f.expect := v;
  x := effect(op, v[0], truth_slot, truth_slot);
  for k : 0..1 do
    if k < x.count then
      truth[x.addr[k]] := x.value[k];
    end;
  end;
  if x.slot_write then
    truth_slot := x.slot_value;
  end;

  flight[flight_n] := f;
  flight_n := flight_n + 1;
  if e = 0 then
    taken0 := taken0 + 1;
  else
    taken1 := taken1 + 1;
    if op.kind = E_FIRST_UNEXPECTED | op.kind = E_FIRST_MATCHED then
      slot_free_at_peer := false;
    end;
  end;
end;

function lookup_queue(a : addr_t; var w : word_t) : boolean;
var hit : boolean;
begin
  hit := false;
  for i : 0..WRITES-1 do
    if i < queue_n then
      if queue[i].addr = a then
        w := queue[i].value;
        hit := true;
      end;
    end;
  end;
  return hit;
end;

function lookup_cache(a : addr_t; var w : word_t) : boolean;
begin
  for i : 0..CACHE-1 do
    if !isundefined(cache[i].addr) then
      if cache[i].addr = a then
        w := cache[i].value;
        return true;
      end;
    end;
  end;
  return false;
end;

procedure write_word(a : addr_t; w : word_t);
var placed : boolean;
begin
  assert queue_n < WRITES "pending-write queue overflow";
  queue[queue_n].addr := a;
  queue[queue_n].value := w;
  queue_n := queue_n + 1;

  placed := false;
  for i : 0..CACHE-1 do
    if !isundefined(cache[i].addr) & !placed then
      if cache[i].addr = a then
        cache[i].value := w;
        placed := true;
      end;
    end;
  end;
  if !placed then
    cache[cache_next].addr := a;
    cache[cache_next].value := w;
    cache_next := (cache_next + 1) % CACHE;
  end;

  -- younger operations that already hold this word take the new value
  if PLANT != 6 then
    for i : 1..DEPTH-1 do
      if i < flight_n then
        for k : 0..1 do
          if k < flight[i].count then
            if flight[i].addr[k] = a & flight[i].issued[k] then
              flight[i].value[k] := w;
              flight[i].have[k] := true;
            end;
          end;
        end;
      end;
    end;
  end;
end;

procedure execute_oldest();
var f : flight_t;
    x : effect_t;
begin
  f := flight[0];
  for k : 0..1 do
    if k < f.count then
      assert f.value[k] = f.expect[k] "operation read a stale word";
    end;
  end;

  x := effect(f.op, f.value[0], f.target, slot);
  for k : 0..1 do
    if k < x.count then
      write_word(x.addr[k], x.value[k]);
    end;
  end;
  if x.slot_write then
    slot := x.slot_value;
    if x.slot_value = HANDLES + RECORDS then
      slot_free_at_peer := true;
    end;
  end;

  -- landing and completion
  if x.lands then
    assert landed[f.op.msg] < fragments(f.op.msg) "fragment landed twice";
    landed[f.op.msg] := landed[f.op.msg] + 1;
    if x.land_at < HANDLES then
      assert f.op.kind = E_MATCHED | f.op.kind = E_FIRST_MATCHED
             | truth[x.land_at].msg = f.op.msg "fragment landed in another receive";
    end;
  end;
  if x.completes & (f.op.kind = E_MATCHED | f.op.kind = E_TOOK | f.op.kind = E_CONT) then
    assert !completed[x.addr[x.count - 1]] "receive completed twice";
    completed[x.addr[x.count - 1]] := true;
    assert landed[x.value[x.count - 1].msg] = fragments(x.value[x.count - 1].msg)
           "completion before the last landing";
  end;

  for i : 0..DEPTH-2 do
    if i + 1 < flight_n then
      flight[i] := flight[i + 1];
    end;
  end;
  flight_n := flight_n - 1;
  undefine flight[flight_n];
end;

function ready(f : flight_t) : boolean;
begin
  for k : 0..1 do
    if k < f.count then
      if !f.have[k] then return false; end;
    end;
  end;
  return true;
end;

function engine_idle() : boolean;
begin
  if flight_n != 0 | queue_n != 0 then return false; end;
  for i : 0..SRAM_DELAY-1 do
    if !isundefined(pipe[i].write) then return false; end;
  end;
  return true;
end;

-- STREAM ARRIVALS
-- Endpoint 0's fixed stream is all queued at the start, so its operations
-- meet in the engine back to back. Endpoint 1 arrives at any time.
rule "endpoint 1 operation arrives"
  ENGINE_ON = 1 & !isundefined(script[arrived1].kind)
==>
begin
  arrived1 := arrived1 + 1;
end;

procedure issue_write();
var r : request_t;
begin
  undefine r;
  r.write := true;
  r.addr := queue[0].addr;
  r.value := queue[0].value;
  pipe[0] := r;
  for i : 0..WRITES-2 do
    if i + 1 < queue_n then queue[i] := queue[i + 1]; end;
  end;
  queue_n := queue_n - 1;
  undefine queue[queue_n];
end;

-- ENGINE CLOCK
-- One rule firing is one core cycle. The SRAM port takes one request a
-- cycle, and the choice between a pending write and a read is left open.
ruleset write_first : boolean do
  rule "engine cycle"
    ENGINE_ON = 1
    & !(engine_idle() & !can_start(0) & !can_start(1))
  ==>
  var r : request_t;
      w : word_t;
      port_used : boolean;
      issued : boolean;
      e : 0..1;
  begin
    -- SRAM read data
    r := pipe[SRAM_DELAY - 1];
    for i : 0..SRAM_DELAY-2 do
      pipe[SRAM_DELAY - 1 - i] := pipe[SRAM_DELAY - 2 - i];
    end;
    undefine pipe[0];
    if !isundefined(r.write) then
      if r.write then
        sram[r.addr] := r.value;
      else
        for i : 0..DEPTH-1 do
          if i < flight_n then
            if flight[i].ticket = r.ticket & !flight[i].have[r.index] then
              flight[i].value[r.index] := sram[r.addr];
              flight[i].have[r.index] := true;
            end;
          end;
        end;
      end;
    end;

    -- execute
    if flight_n > 0 then
      if ready(flight[0]) & queue_n + flight[0].count <= WRITES then
        execute_oldest();
      end;
    end;

    -- pending write to the SRAM
    port_used := false;
    if queue_n > 0 & write_first then
      issue_write();
      port_used := true;
    end;

    -- read issue, oldest first, forwarded from the cache or the pending writes
    issued := false;
    for i : 0..DEPTH-1 do
      if i < flight_n & !issued then
        for k : 0..1 do
          if k < flight[i].count & !issued then
            if !flight[i].issued[k] then
              issued := true;
              if PLANT != 8 & (lookup_cache(flight[i].addr[k], w) | lookup_queue(flight[i].addr[k], w)) then
                flight[i].issued[k] := true;
                flight[i].have[k] := true;
                flight[i].value[k] := w;
              elsif !port_used then
                undefine r;
                r.write := false;
                r.addr := flight[i].addr[k];
                r.ticket := flight[i].ticket;
                r.index := k;
                pipe[0] := r;
                port_used := true;
                flight[i].issued[k] := true;
              end;
            end;
          end;
        end;
      end;
    end;

    if queue_n > 0 & !port_used then
      issue_write();
    end;

    -- round-robin arbitration
    if flight_n < DEPTH then
      e := 1 - turn;
      if can_start(e) then
        start_op(e);
        turn := e;
      elsif can_start(turn) then
        start_op(turn);
      end;
    end;
  end;
end;

procedure place(i : 0..5; k : eop_kind_t; h : handle_t; r : 0..RECORDS-1; m : gmsg_t);
begin
  script[i].kind := k;
  script[i].handle := h;
  script[i].rec := r;
  script[i].last := true;
  script[i].msg := m;
end;

-- Endpoint 1 posts receive 3, then sends message OPS (unexpected, two
-- fragments) and, once the slot is back, message OPS+1 (matches receive 3) on
-- the same slot. Receive 4 takes message OPS at any point after its first
-- fragment.
procedure build_script(took_at : 0..3);
var i : 0..6;
begin
  place(0, E_POSTED, 3, 0, 0);
  undefine script[0].msg;
  undefine script[0].rec;
  i := 1;
  place(i, E_FIRST_UNEXPECTED, 0, RECORDS - 1, OPS); undefine script[i].handle; i := i + 1;
  if took_at = 0 then place(i, E_TOOK, 4, RECORDS - 1, OPS); i := i + 1; end;
  place(i, E_CONT, 0, 0, OPS); undefine script[i].handle; undefine script[i].rec; i := i + 1;
  if took_at = 1 then place(i, E_TOOK, 4, RECORDS - 1, OPS); i := i + 1; end;
  place(i, E_FIRST_MATCHED, 3, 0, OPS + 1); undefine script[i].rec; i := i + 1;
  if took_at = 2 then place(i, E_TOOK, 4, RECORDS - 1, OPS); i := i + 1; end;
  place(i, E_CONT, 0, 0, OPS + 1); undefine script[i].handle; undefine script[i].rec; i := i + 1;
  if took_at = 3 then place(i, E_TOOK, 4, RECORDS - 1, OPS); i := i + 1; end;
end;

-- Without the match unit, endpoint 0 gives a fixed stream that reuses one
-- handle and one record back to back.
procedure build_results();
begin
  results[0].outcome := POSTED_NEW; results[0].handle := 0;
  results[1].outcome := MATCHED;    results[1].handle := 0; results[1].msg := 0;
  results[2].outcome := STORED;     results[2].entry := 0;  results[2].msg := 1;
  results[3].outcome := TOOK;       results[3].handle := 1; results[3].entry := 0; results[3].msg := 1;
  result_n := 4;
end;


-- START
ruleset took_at : 0..3 do
startstate
begin
  for i : pidx_t do undefine posted[i]; pfree[i] := true; end;
  for i : uidx_t do undefine unexpected[i]; ufree[i] := true; end;
  for b : pbin_t do pbin[b].head := POSTED; pbin[b].tail := POSTED; end;
  for b : ubin_t do ubin[b].head := UNEXPECTED; ubin[b].tail := UNEXPECTED; end;
  posted_count := 0;
  unexp_count := 0;
  newest := POSTED;
  next_number := 0;
  posted_none := true;
  unexp_none := true;
  list_settle := false;
  queued := 0;
  for i : op_index_t do undefine ops[i]; undefine results[i]; end;
  posts_made := 0;
  msgs_made := 0;
  msg_credits := UNEXPECTED;
  post_credits := POSTED;
  search := idle_search();
  commit := idle_commit();
  started := 0;
  skipped := 0;
  renumber.active := false;
  undefine renumber.cursor;
  renumber.reading := false;
  renumber.fresh := false;
  undefine renumber.prev;
  undefine ref_posted;
  undefine ref_unexp;
  ref_posted.n := 0;
  ref_unexp.n := 0;
  result_n := 0;
  taken0 := 0;

  for i : 0..6 do undefine script[i]; end;
  taken1 := 0;
  arrived1 := 0;
  slot_free_at_peer := true;
  flight_n := 0;
  for i : 0..DEPTH-1 do undefine flight[i]; end;
  turn := 0;
  for i : 0..SRAM_DELAY-1 do undefine pipe[i]; end;
  for a : addr_t do sram[a] := empty_word(); truth[a] := empty_word(); end;
  for i : 0..WRITES-1 do undefine queue[i]; end;
  queue_n := 0;
  for i : 0..CACHE-1 do undefine cache[i]; end;
  cache_next := 0;
  slot := HANDLES + RECORDS;
  truth_slot := HANDLES + RECORDS;
  for m : gmsg_t do landed[m] := 0; end;
  for h : handle_t do completed[h] := false; end;
  if ENGINE_ON = 1 then
    build_script(took_at);
    if MATCH_ON = 0 then
      build_results();
    end;
  end;
end;
end;

-- CHECKS
invariant "posting order keeps post numbers rising"
  commit.active
  | forall i : pidx_t do
      pfree[i] | posted[i].next = POSTED | posted[i].number < posted[posted[i].next].number
    end;

invariant "lists are linked both ways between commits"
  commit.active
  | ((forall i : pidx_t do
        pfree[i] | posted[i].next = POSTED | posted[posted[i].next].prev = i
      end)
     & (forall i : uidx_t do
          ufree[i]
          | ((unexpected[i].xnext = UNEXPECTED | unexpected[unexpected[i].xnext].xprev = i)
             & (unexpected[i].cnext = UNEXPECTED | unexpected[unexpected[i].cnext].cprev = i))
        end)
     & (forall b : pbin_t do
          (pbin[b].head = POSTED) = (pbin[b].tail = POSTED)
          & (pbin[b].tail = POSTED | posted[pbin[b].tail].bin_next = POSTED)
        end)
     & (forall b : ubin_t do
          (ubin[b].head = UNEXPECTED) = (ubin[b].tail = UNEXPECTED)
          & (ubin[b].tail = UNEXPECTED
             | (b < 2 & unexpected[ubin[b].tail].xnext = UNEXPECTED)
             | (b >= 2 & unexpected[ubin[b].tail].cnext = UNEXPECTED))
        end));

liveness "every operation commits and passes the engine"
  started = queued & !commit.active & search.phase = S_IDLE
  & (ENGINE_ON = 0 | (taken0 = result_n & isundefined(script[taken1].kind) & engine_idle()));

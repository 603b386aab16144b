-- CONSTANTS

const
  TOKENS: 5;                     -- tokens offered in one run
  QUEUE: 2;                      -- input queue depth
  FIFO: 4;                       -- eject FIFO depth
  CLEARS: 1;                     -- store clear pulses in one run
  CLEAR_CYCLES: 1;               -- 256 in the design, one set per pair here
  STALL: true;                   -- same-pair stall
  BYPASS_SKIP: false;            -- bypass token goes from M0 straight to M2
  RESERVE_PIPELINE: true;        -- reservation counts words in M1 and M2
  COMPARE_SIDE: true;            -- same side on a hit gives a clash
  INVALIDATE: true;              -- hit way written invalid
  RELEASE_STORED: true;          -- a stored token gives back its eject slot
  HOLD_ON_PULSE: true;           -- queue holds in the cycle the clear pulse arrives
  CLEAR_COUNT: true;             -- count held at 0 through the clear, else zeroed at the pulse

type
  id_t: 0..TOKENS-1;
  count_t: 0..TOKENS;
  bit_t: 0..1;
  queue_fill_t: 0..QUEUE;
  fifo_fill_t: 0..FIFO;
  entries_t: 0..4;
  choice_t: 0..10;               -- 0 none, 1 to 8 extract-and-wait, 9 bypass, 10 third context
  ctx_t: 0..2;
  kind_t: enum { PAIR, CLASH, SINGLE, NOROOM };
  fate_t: enum { LIVE, DELIVERED, ERASED };

  token_t: record
    match: boolean;
    ctx: ctx_t;
    pair: bit_t;                 -- instr[0], one instruction per bank pair
    side: bit_t;
    pe: bit_t;                   -- dst_pe, PE 1 for context 1, else PE 0
  end;

  way_t: record
    valid: boolean;
    id: id_t;
  end;
  set_t: array [bit_t] of way_t;

  word_t: record
    kind: kind_t;
    left: id_t;
    right: id_t;
    arriving: id_t;              -- token that left the queue, gives the order
    pe: bit_t;
  end;

var
  tokens: array [id_t] of token_t;
  injected: count_t;
  fate: array [id_t] of fate_t;
  last_written: array [bit_t] of -1..TOKENS-1;
  taken_run: 0..4;               -- cycles in a row in which PE 0 took a word

  -- input queue
  queue: array [0..QUEUE-1] of id_t;
  queue_fill: queue_fill_t;

  -- M1
  m1_valid: boolean;
  m1_id: id_t;
  m1_read: set_t;                -- both ways as read in M0

  -- M2
  m2_valid: boolean;
  m2_word: word_t;
  m2_store: boolean;             -- token stored in M1, count still to rise

  -- bank pairs, one set each
  store: array [bit_t] of set_t;
  entries: entries_t;

  -- store clear
  clears_left: 0..CLEARS;
  clearing: 0..CLEAR_CYCLES;

  -- eject FIFOs
  fifo: array [bit_t] of array [0..FIFO-1] of word_t;
  fifo_fill: array [bit_t] of fifo_fill_t;

-- FUNCTIONS

function token_of(choice: choice_t): token_t;
var t: token_t;
begin
  if choice = 9 then
    t.match := false;
    t.ctx := 0;
    t.pair := 0;
    t.side := 0;
    t.pe := 0;
  elsif choice = 10 then
    t.match := true;
    t.ctx := 2;
    t.pair := 0;
    t.side := 0;
    t.pe := 0;
  else
    t.match := true;
    t.ctx := (choice - 1) / 4;
    t.pair := ((choice - 1) / 2) % 2;
    t.side := (choice - 1) % 2;
    t.pe := t.ctx;
  end;
  return t;
end;

function word_holds(w: word_t; id: id_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if !isundefined(w.left) & w.left = id then n := n + 1; end;
  if !isundefined(w.right) & w.right = id then n := n + 1; end;
  return n;
end;

function places(id: id_t): 0..20;
var n: 0..20;
begin
  n := 0;
  for i: 0..QUEUE-1 do
    if i < queue_fill & queue[i] = id then n := n + 1; end;
  end;
  if m1_valid & m1_id = id then n := n + 1; end;
  if m2_valid then n := n + word_holds(m2_word, id); end;
  for p: bit_t do
    for w: bit_t do
      if store[p][w].valid & store[p][w].id = id then n := n + 1; end;
    end;
    for i: 0..FIFO-1 do
      if i < fifo_fill[p] then n := n + word_holds(fifo[p][i], id); end;
    end;
  end;
  if fate[id] != LIVE then n := n + 1; end;
  return n;
end;

function valid_ways(): entries_t;
var n: entries_t;
begin
  n := 0;
  for p: bit_t do
    for w: bit_t do
      if store[p][w].valid then n := n + 1; end;
    end;
  end;
  return n;
end;

function count_change(): -1..1;
begin
  if m2_store then return 1; end;
  if m2_valid & (m2_word.kind = PAIR | m2_word.kind = CLASH) then return -1; end;
  return 0;
end;

function reserved(pe: bit_t): 0..FIFO+2;
var n: 0..FIFO+2;
begin
  n := fifo_fill[pe];
  if RESERVE_PIPELINE then
    if m1_valid & tokens[m1_id].pe = pe then n := n + 1; end;
    if m2_valid & m2_word.pe = pe then n := n + 1; end;
  end;
  return n;
end;

function word_good(w: word_t): boolean;
begin
  switch w.kind
  case PAIR:
    return tokens[w.left].match & tokens[w.right].match
      & tokens[w.left].ctx = tokens[w.right].ctx
      & tokens[w.left].pair = tokens[w.right].pair
      & tokens[w.left].side = 0 & tokens[w.right].side = 1
      & tokens[w.left].pe = w.pe & tokens[w.right].pe = w.pe;
  case CLASH:
    return tokens[w.left].ctx = tokens[w.right].ctx
      & tokens[w.left].pair = tokens[w.right].pair
      & tokens[w.left].side = tokens[w.right].side
      & w.right = w.arriving;
  case SINGLE:
    return !tokens[w.arriving].match & tokens[w.arriving].pe = w.pe;
  case NOROOM:
    return tokens[w.arriving].match & tokens[w.arriving].pe = w.pe;
  end;
end;

-- CLOCK

-- One firing is one clock cycle. M1 writes the bank pair at the end of the cycle, so the read
-- in M0 takes the contents from before that write. A chosen pulse is the clear bit held by the
-- partition's configuration stage in that cycle, and the clear writes in the cycles after it.
ruleset choice: choice_t; ready0: boolean; ready1: boolean; pulse: boolean do
rule "cycle"
  (choice = 0 | injected < TOKENS)
  & (!pulse | (clears_left > 0 & clearing = 0))
==>
var
  ready: array [bit_t] of boolean;
  word: word_t;
  has_word: boolean;
  stored: boolean;
  bypass_word: word_t;
  has_bypass_word: boolean;
  t: token_t;
  s: token_t;
  head: token_t;
  hit: -1..1;
  free: -1..1;
  held: 0..2;
  write_pair: -1..1;
  read_pair: -1..1;
  hold: boolean;
  dequeue: boolean;
  slots: 0..FIFO+6;
  before: array [bit_t] of set_t;
begin
  before := store;
  ready[0] := ready0;
  ready[1] := ready1;
  write_pair := -1;
  read_pair := -1;
  has_word := false;
  stored := false;
  has_bypass_word := false;
  undefine word;
  undefine bypass_word;
  hold := clearing > 0 | (HOLD_ON_PULSE & pulse);

  -- M1 lookup
  if m1_valid then
    t := tokens[m1_id];
    word.arriving := m1_id;
    word.pe := t.pe;
    if !t.match then
      word.kind := SINGLE;
      if t.side = 0 then word.left := m1_id; else word.right := m1_id; end;
      has_word := !BYPASS_SKIP;
    else
      -- the compare uses the ways as read in M0
      assert m1_read = store[t.pair] "lookup read before the previous write";
      hit := -1;
      free := -1;
      held := 0;
      for w: bit_t do
        if m1_read[w].valid then
          held := held + 1;
          s := tokens[m1_read[w].id];
          if s.ctx = t.ctx & s.pair = t.pair then
            assert hit = -1 "two ways hold one tag";
            hit := w;
          end;
        elsif free = -1 then
          free := w;
        end;
      end;
      if hit >= 0 then
        s := tokens[m1_read[hit].id];
        has_word := true;
        if COMPARE_SIDE & s.side = t.side then
          word.kind := CLASH;
          word.left := m1_read[hit].id;
          word.right := m1_id;
        else
          word.kind := PAIR;
          if t.side = 1 then
            word.left := m1_read[hit].id;
            word.right := m1_id;
          else
            word.left := m1_id;
            word.right := m1_read[hit].id;
          end;
        end;
        if INVALIDATE then
          write_pair := t.pair;
          store[t.pair][hit].valid := false;
          undefine store[t.pair][hit].id;
        end;
      elsif free >= 0 then
        write_pair := t.pair;
        stored := true;
        store[t.pair][free].valid := true;
        store[t.pair][free].id := m1_id;
      else
        word.kind := NOROOM;
        has_word := true;
        if t.side = 0 then word.left := m1_id; else word.right := m1_id; end;
      end;
    end;
  end;

  -- store clear, every way of both pairs
  if clearing > 0 then
    assert write_pair = -1 "bank pair written by a lookup during the clear";
    for p: bit_t do
      for w: bit_t do
        if store[p][w].valid then
          fate[store[p][w].id] := ERASED;
          undefine tokens[store[p][w].id];
        end;
        store[p][w].valid := false;
        undefine store[p][w].id;
      end;
    end;
  end;

  -- M0 dequeue and read
  dequeue := false;
  if queue_fill > 0 & !hold then
    head := tokens[queue[0]];
    slots := reserved(head.pe);
    if !RELEASE_STORED then
      for p: bit_t do
        for w: bit_t do
          if store[p][w].valid & tokens[store[p][w].id].pe = head.pe then
            slots := slots + 1;
          end;
        end;
      end;
    end;
    dequeue := slots < FIFO;

    -- A PE that takes a word every cycle never has two waiting, so it must never be held.
    assert dequeue | fifo_fill[head.pe] >= 2 "PE held with fewer than two words waiting";

    if STALL & head.match & m1_valid & tokens[m1_id].match & tokens[m1_id].pair = head.pair then
      dequeue := false;
    end;
  end;
  if dequeue then
    if head.match then
      read_pair := head.pair;
      assert read_pair != write_pair "bank pair read and written in one cycle";
    elsif BYPASS_SKIP then
      bypass_word.kind := SINGLE;
      bypass_word.arriving := queue[0];
      bypass_word.pe := head.pe;
      if head.side = 0 then bypass_word.left := queue[0]; else bypass_word.right := queue[0]; end;
      has_bypass_word := true;
    end;
  end;

  -- eject ports
  if fifo_fill[0] > 0 & ready0 then
    if taken_run < 4 then taken_run := taken_run + 1; end;
  else
    taken_run := 0;
  end;
  for p: bit_t do
    if fifo_fill[p] > 0 & ready[p] then
      alias head_word: fifo[p][0] do
        if !isundefined(head_word.left) then
          fate[head_word.left] := DELIVERED;
          undefine tokens[head_word.left];
        end;
        if !isundefined(head_word.right) then
          fate[head_word.right] := DELIVERED;
          undefine tokens[head_word.right];
        end;
      end;
      for i: 0..FIFO-2 do
        if i + 1 < fifo_fill[p] then fifo[p][i] := fifo[p][i+1]; end;
      end;
      fifo_fill[p] := fifo_fill[p] - 1;
      undefine fifo[p][fifo_fill[p]];
    end;
  end;

  -- M2 eject FIFO write
  if m2_valid then
    alias p: m2_word.pe do
      assert fifo_fill[p] < FIFO "eject FIFO overflow";
      assert m2_word.arriving > last_written[p] "eject order differs from queue order";
      last_written[p] := m2_word.arriving;
      fifo[p][fifo_fill[p]] := m2_word;
      fifo_fill[p] := fifo_fill[p] + 1;
    end;
  end;

  -- valid-entry count
  if CLEAR_COUNT ? clearing > 0 : pulse then
    entries := 0;
  else
    entries := entries + count_change();
  end;

  -- M1 to M2
  assert !(has_word & has_bypass_word) "two words enter M2 in one cycle";
  m2_store := stored;
  if has_word then
    m2_valid := true;
    m2_word := word;
  elsif has_bypass_word then
    m2_valid := true;
    m2_word := bypass_word;
  else
    m2_valid := false;
    undefine m2_word;
  end;

  -- M0 to M1
  if dequeue then
    m1_valid := !(BYPASS_SKIP & !head.match);
    m1_id := queue[0];
    if head.match then
      m1_read := before[head.pair];
    else
      undefine m1_read;
    end;
    for i: 0..QUEUE-2 do
      if i + 1 < queue_fill then queue[i] := queue[i+1]; end;
    end;
    queue_fill := queue_fill - 1;
    undefine queue[queue_fill];
  else
    m1_valid := false;
  end;
  if !m1_valid then
    undefine m1_id;
    undefine m1_read;
  end;

  -- queue arrival, credits keep it from overflowing
  if choice != 0 & queue_fill < QUEUE then
    tokens[injected] := token_of(choice);
    fate[injected] := LIVE;
    queue[queue_fill] := injected;
    queue_fill := queue_fill + 1;
    injected := injected + 1;
  end;

  -- clear sequence
  if clearing > 0 then clearing := clearing - 1; end;
  if pulse then
    clears_left := clears_left - 1;
    clearing := CLEAR_CYCLES;
  end;
end;
end;

-- START

startstate "cleared"
begin
  undefine tokens;
  injected := 0;
  for i: id_t do fate[i] := LIVE; end;
  taken_run := 0;
  for p: bit_t do
    last_written[p] := -1;
    fifo_fill[p] := 0;
  end;
  undefine store;
  for p: bit_t do
    for w: bit_t do
      store[p][w].valid := false;
    end;
  end;
  entries := 0;
  clears_left := CLEARS;
  clearing := 0;
  undefine queue;
  queue_fill := 0;
  m1_valid := false;
  undefine m1_id;
  undefine m1_read;
  m2_valid := false;
  undefine m2_word;
  m2_store := false;
  undefine fifo;
end;

-- PROPERTIES

invariant "every operand in exactly one place"
  forall i: id_t do i >= injected | places(i) = 1 end;

invariant "eject words well formed"
  (!m2_valid | word_good(m2_word))
  & forall p: bit_t do forall i: 0..FIFO-1 do
      i >= fifo_fill[p] | word_good(fifo[p][i])
    end end;

invariant "one tag in one way"
  forall p: bit_t do
    !(store[p][0].valid & store[p][1].valid
      & tokens[store[p][0].id].ctx = tokens[store[p][1].id].ctx)
  end;

invariant "valid-entry count follows the ways"
  entries + count_change() = valid_ways();

liveness "pipeline drains"
  queue_fill = 0 & !m1_valid & !m2_valid & fifo_fill[0] = 0 & fifo_fill[1] = 0;

cover "pair word" m2_valid & m2_word.kind = PAIR;
cover "clash word" m2_valid & m2_word.kind = CLASH;
cover "single word" m2_valid & m2_word.kind = SINGLE;
cover "no room word" m2_valid & m2_word.kind = NOROOM;
cover "same-pair stall"
  queue_fill > 0 & m1_valid & tokens[queue[0]].match & tokens[m1_id].match
  & tokens[queue[0]].pair = tokens[m1_id].pair;
cover "bypass behind a lookup for one PE"
  queue_fill > 0 & m1_valid & !tokens[queue[0]].match & tokens[m1_id].match
  & tokens[queue[0]].pe = tokens[m1_id].pe;
cover "eject slots all reserved"
  queue_fill > 0 & reserved(tokens[queue[0]].pe) = FIFO
  & fifo_fill[tokens[queue[0]].pe] < FIFO - 1;
cover "PE 0 eject FIFO full" fifo_fill[0] = FIFO;
cover "both bank pairs full"
  store[0][0].valid & store[0][1].valid & store[1][0].valid & store[1][1].valid;
cover "PE 0 takes words in four cycles in a row" taken_run = 4;
cover "store just before the clear" clearing > 0 & m2_store;
cover "token waits in the queue during the clear" clearing > 0 & queue_fill > 0;
cover "operand erased by the clear" exists i: id_t do fate[i] = ERASED end;
cover "pair after the clear" clears_left = 0 & clearing = 0 & m2_valid & m2_word.kind = PAIR;

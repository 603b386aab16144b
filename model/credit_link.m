-- CONSTANTS

const
  DEPTH: 3;                      -- input buffer depth D
  CREDIT_START: 2;               -- 16 in the design, see README.rst
  SEQUENCE: 8;                   -- flit sequence numbers, above the 4 flits a link can hold
  WARMUP: 1;                     -- cycles of steady draining before full rate is required
  RESETS: 2;                     -- mesh resets after the power-on one
  SKEW: true;                    -- each side may release, and assert, one cycle late
  REGISTERED_CREDIT: false;      -- credit input registered before use
  ALONE: false;                  -- each side reset on its own

type
  count_t: 0..DEPTH;
  sequence_t: 0..SEQUENCE-1;
  wait_t: 0..CREDIT_START;
  flit_t: record
    sequence: sequence_t;
    epoch: boolean;              -- toggles at each release of the sender's reset
  end;

var
  -- reset
  raw_reset: boolean;
  raw_previous: boolean;
  resets_left: 0..RESETS;
  sender_reset: boolean;
  receiver_reset: boolean;

  -- sender
  head_valid: boolean;           -- granted request from the upstream input
  next_sequence: sequence_t;
  sender_epoch: boolean;
  out_valid: boolean;            -- output register
  out_flit: flit_t;
  credits: count_t;
  credit_registered: boolean;

  -- receiver
  buffer: array [0..DEPTH-1] of flit_t;
  fill: count_t;
  expect: sequence_t;
  receiver_epoch: boolean;
  credit_out: boolean;           -- credit register
  configured: boolean;           -- cfg stage holds a valid word
  start_wait: wait_t;
  start_left: count_t;

  -- full rate
  steady: 0..WARMUP;

-- CLOCK

function next_sequence_of(s: sequence_t): sequence_t;
begin
  if s = SEQUENCE - 1 then return 0; else return s + 1; end;
end;

-- One firing is one clock cycle. The raw reset holds for at least two cycles, and each side's
-- synchronized copy follows it in the same cycle or one cycle later.
ruleset raw_next: boolean; sender_late: boolean; receiver_late: boolean;
        offer: boolean; ready: boolean; configure: boolean do
rule "cycle"
  (raw_next = raw_reset | (raw_previous = raw_reset & (!raw_next | resets_left > 0)))
  & (SKEW | ALONE | (!sender_late & !receiver_late))
==>
var
  credit_in: boolean;
  credit_wire: boolean;
  send: boolean;
  dequeue: boolean;
  write: boolean;
  count: 0..DEPTH+1;
  next_sender_reset: boolean;
  next_receiver_reset: boolean;
  start_credit: boolean;
begin
  -- synchronized resets for the next cycle
  if ALONE then
    next_sender_reset := sender_late;
    next_receiver_reset := receiver_late;
  else
    next_sender_reset := sender_late ? raw_reset : raw_next;
    next_receiver_reset := receiver_late ? raw_reset : raw_next;
  end;

  -- sender
  credit_wire := credit_out;
  credit_in := REGISTERED_CREDIT ? credit_registered : credit_out;
  send := !sender_reset & head_valid & (credits > 0 | credit_in);

  -- full rate
  if !ALONE & !sender_reset & !receiver_reset & start_left = 0 & start_wait = 0 & steady = WARMUP then
    assert !head_valid | send "full rate lost";
  end;

  -- receiver
  dequeue := !receiver_reset & fill > 0 & ready;
  write := !receiver_reset & out_valid;
  -- a start credit waits a cycle behind a returned credit, because the wire carries one a cycle
  start_credit := !receiver_reset & configured & start_wait = 0 & start_left > 0 & !dequeue;

  -- buffer
  if dequeue then
    assert ALONE | buffer[0].epoch = receiver_epoch "flit from before reset";
    assert buffer[0].sequence = expect "flit lost, repeated or out of order";
    expect := next_sequence_of(expect);
    for i: 0..DEPTH-2 do
      if i + 1 < fill then buffer[i] := buffer[i+1]; end;
    end;
    fill := fill - 1;
    undefine buffer[fill];
  end;
  if write then
    assert fill < DEPTH "input buffer overflow";
    buffer[fill] := out_flit;
    fill := fill + 1;
  end;

  -- credit register and start credits
  if receiver_reset then
    start_wait := CREDIT_START;
    start_left := DEPTH;
    credit_out := false;
    configured := false;
  else
    configured := configured | configure;
    if start_wait > 0 then start_wait := start_wait - 1; end;
    if start_credit then start_left := start_left - 1; end;
    credit_out := dequeue | start_credit;
  end;

  -- credit counter
  if sender_reset then
    credits := 0;
  else
    count := credits + (credit_in ? 1 : 0);
    assert count <= DEPTH "credit count above depth";
    if send then count := count - 1; end;
    credits := count;
  end;
  credit_registered := REGISTERED_CREDIT & !sender_reset & credit_wire;

  -- output register
  out_valid := send;
  if send then
    out_flit.sequence := next_sequence;
    out_flit.epoch := sender_epoch;
    next_sequence := next_sequence_of(next_sequence);
  else
    undefine out_flit;
  end;
  if sender_reset then
    next_sequence := 0;
    head_valid := false;
  elsif !(head_valid & !send) then
    head_valid := offer;
  end;

  -- steady draining, used by the full rate check
  if sender_reset | receiver_reset | start_left > 0 | (fill > 0 & !ready) then
    steady := 0;
  elsif steady < WARMUP then
    steady := steady + 1;
  end;

  -- reset state
  if receiver_reset then
    fill := 0;
    undefine buffer;
    expect := 0;
  end;
  if sender_reset & !next_sender_reset then sender_epoch := !sender_epoch; end;
  if receiver_reset & !next_receiver_reset then receiver_epoch := !receiver_epoch; end;
  if raw_next & !raw_reset then resets_left := resets_left - 1; end;
  raw_previous := raw_reset;
  raw_reset := raw_next;
  sender_reset := next_sender_reset;
  receiver_reset := next_receiver_reset;
end;
end;

-- START

startstate "power on"
begin
  raw_reset := true;
  raw_previous := true;
  resets_left := RESETS;
  sender_reset := true;
  receiver_reset := true;
  head_valid := false;
  next_sequence := 0;
  sender_epoch := false;
  out_valid := false;
  undefine out_flit;
  credits := 0;
  credit_registered := false;
  undefine buffer;
  fill := 0;
  expect := 0;
  receiver_epoch := false;
  credit_out := false;
  configured := false;
  start_wait := CREDIT_START;
  start_left := DEPTH;
  steady := 0;
end;

-- PROPERTIES

invariant "credits conserved"
  (sender_reset | receiver_reset | ALONE)
  | credits + (credit_out ? 1 : 0) + (out_valid ? 1 : 0) + fill + start_left
    + (REGISTERED_CREDIT & credit_registered ? 1 : 0) = DEPTH;

liveness "sender makes progress"
  out_valid | resets_left > 0 | ALONE;

cover "input buffer full" fill = DEPTH;
cover "send on the late credit alone"
  !sender_reset & head_valid & credits = 0 & (REGISTERED_CREDIT ? credit_registered : credit_out);
cover "full rate reached" steady = WARMUP & out_valid & head_valid;
cover "flit on the link at reset" out_valid & receiver_reset;
cover "sides leave reset a cycle apart" sender_reset != receiver_reset & !raw_reset;
cover "configured before the start credits" configured & start_wait > 0;
cover "configured after the start wait" !configured & !receiver_reset & start_wait = 0;

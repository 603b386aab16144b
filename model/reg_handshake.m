-- CONSTANTS

const
  IDS: 2;                        -- request numbers, consecutive requests differ
  RESETS: 4;                     -- reset assertions in one run, both pins together
  CLOCK_RATIO: 1;                -- least clk edges between two reg_clk edges, 5 in the design
  PULSE: 1;                      -- least reg_clk edges in a reset pulse
  SEEN_LOW: true;                -- core acts only after seeing the request low since its reset
  CLEAR_FRONT: true;             -- core reset clears the front end's request
  CLEAR_CORE: true;              -- front end reset clears the core's end
  TOGGLE: false;                 -- two-phase toggle handshake instead of four-phase
  ABORT_HELD: true;              -- request held through a front end reset answered as aborted
  ABORTED: -1;                   -- reg_rdata 32'hFFFF_FFFF

type
  id_t: 0..IDS-1;
  data_t: ABORTED..IDS-1;
  front_t: enum { IDLE, ISSUE, ANSWER, DRAIN, HELD, RECOVER };
  host_t: enum { HOST_IDLE, HOST_WAIT, HOST_CLOSE };
  sync_t: record
    first: boolean;
    second: boolean;
    late: boolean;               -- first flop already resolved late once
  end;
  reset_sync_t: record
    first: boolean;
    second: boolean;             -- asserted means in reset
  end;

var
  -- pins and budget
  core_pin: boolean;             -- rst_n asserted
  reg_pin: boolean;              -- reg_rst_n asserted
  resets_left: 0..RESETS;
  clk_edges: 0..CLOCK_RATIO;
  core_pulse: 0..PULSE;          -- reg_clk edges seen while the pin is asserted
  reg_pulse: 0..PULSE;

  -- reset synchronizers
  core_reset_core: reset_sync_t; -- rst_n in clk
  core_reset_front: reset_sync_t;-- rst_n in reg_clk
  reg_reset_front: reset_sync_t; -- reg_rst_n in reg_clk
  reg_reset_core: reset_sync_t;  -- reg_rst_n in clk

  -- host, outside the block
  host: host_t;
  host_core: boolean;            -- access to a core register, else the ID register
  host_id: id_t;
  host_crossed: boolean;         -- request high and unanswered when reg_rst_n asserted
  reg_req: boolean;

  -- front end
  front: front_t;
  request: boolean;              -- level to the core
  reg_ack: boolean;
  front_id: id_t;                -- held address and write data
  front_data: data_t;            -- reg_rdata
  through_reset: boolean;        -- reg_req high at every edge of the front end reset
  front_was_reset: boolean;      -- front end in reset at the previous edge

  -- core
  request_sync: sync_t;
  seen_low: boolean;
  acknowledge: boolean;          -- level to the front end
  core_data: id_t;               -- read data held with the acknowledge
  acked_sync: sync_t;

  -- actions since the last core reset
  acted: array [id_t] of 0..2;

-- FUNCTIONS

-- The first flop may take a new value one edge late, as after a metastable capture.
procedure sample(var s: sync_t; source: boolean; resolve_late: boolean);
begin
  s.second := s.first;
  if s.first != source & resolve_late & !s.late then
    s.late := true;
  else
    s.first := source;
    s.late := false;
  end;
end;

procedure release_step(var r: reset_sync_t; pin: boolean);
begin
  r.second := r.first;
  r.first := pin;
end;

-- PINS

-- Assertion is asynchronous, so both synchronizers of a pin assert at once.

rule "assert rst_n"
  !core_pin & resets_left > 0
==>
begin
  core_pin := true;
  core_reset_core.first := true;
  core_reset_core.second := true;
  core_reset_front.first := true;
  core_reset_front.second := true;
  resets_left := resets_left - 1;
end;

rule "release rst_n"
  core_pin & core_pulse >= PULSE
==>
begin
  core_pin := false;
  core_pulse := 0;
end;

-- A requester that is reset with the port drops its request, and one that is not keeps it high.
-- A pulse that comes before the front end has taken an edge out of the previous reset extends
-- that reset.
ruleset drop: boolean do
rule "assert reg_rst_n"
  !reg_pin & resets_left > 0
==>
begin
  if drop then
    host := HOST_IDLE;
    host_crossed := false;
    reg_req := false;
    undefine host_core;
  elsif host = HOST_WAIT & !reg_ack & !front_was_reset then
    host_crossed := true;
  end;

  reg_pin := true;
  reg_reset_front.first := true;
  reg_reset_front.second := true;
  reg_reset_core.first := true;
  reg_reset_core.second := true;
  resets_left := resets_left - 1;
end;
end;

rule "release reg_rst_n"
  reg_pin & reg_pulse >= PULSE
==>
begin
  reg_pin := false;
  reg_pulse := 0;
end;

-- CORE CLOCK

ruleset late: boolean do
rule "clk edge"
  true
==>
var
  in_reset: boolean;
  end_reset: boolean;
  request_seen: boolean;
begin
  in_reset := core_reset_core.second;
  end_reset := in_reset | (CLEAR_CORE & reg_reset_core.second);
  request_seen := request_sync.second;

  if in_reset then
    for i: id_t do acted[i] := 0; end;
  end;

  if end_reset & !(TOGGLE & !in_reset) then
    acknowledge := false;
    seen_low := false;
    undefine core_data;
  elsif TOGGLE then
    if request_seen != acknowledge then
      assert front = ISSUE "core acted on a request that is not held";
      assert acted[front_id] = 0 "core acted twice on one request";
      acted[front_id] := acted[front_id] + 1;
      core_data := front_id;
      acknowledge := request_seen;
    end;
  elsif !request_seen then
    seen_low := true;
    acknowledge := false;
    undefine core_data;
  elsif !acknowledge & (seen_low | !SEEN_LOW) then
    assert front = ISSUE & request "core acted on a request that is not held";
    assert acted[front_id] = 0 "core acted twice on one request";
    acted[front_id] := acted[front_id] + 1;
    core_data := front_id;
    acknowledge := true;
  end;

  sample(request_sync, request, late);
  release_step(core_reset_core, core_pin);
  release_step(reg_reset_core, reg_pin);
  if clk_edges < CLOCK_RATIO then clk_edges := clk_edges + 1; end;
end;
end;

-- REGISTER CLOCK

ruleset late: boolean; start: boolean; core_access: boolean do
rule "reg_clk edge"
  clk_edges >= CLOCK_RATIO
  & (start | !core_access)
==>
var
  front_reset: boolean;
  core_reset_seen: boolean;
  acked: boolean;
  ack_pin: boolean;
  data_pin: data_t;
  req_pin: boolean;
begin
  front_reset := reg_reset_front.second;
  core_reset_seen := CLEAR_FRONT & !TOGGLE & core_reset_front.second;
  acked := acked_sync.second;
  ack_pin := reg_ack;
  if ack_pin then data_pin := front_data; else undefine data_pin; end;
  req_pin := reg_req;

  -- front end
  if front_reset then
    through_reset := (front_was_reset ? through_reset : true) & req_pin;
    front := TOGGLE ? IDLE : RECOVER;
    request := false;
    reg_ack := false;
    undefine front_id;
    undefine front_data;
  elsif through_reset & req_pin then
    -- The request may have been captured and acted on before the reset, so it is answered
    -- without reaching the core.
    if ABORT_HELD then
      through_reset := false;
      front := ANSWER;
      reg_ack := true;
      undefine front_id;
      front_data := ABORTED;
    end;
  elsif TOGGLE then
    through_reset := false;
    switch front
    case IDLE:
      if req_pin & !ack_pin then
        if host_core then
          front := ISSUE;
          request := !request;
          front_id := host_id;
        else
          front := ANSWER;
          reg_ack := true;
          front_data := host_id;
        end;
      end;
    case ISSUE:
      if acked = request then
        assert acted[front_id] = 1 "request acknowledged without exactly one action";
        front := ANSWER;
        reg_ack := true;
        front_data := core_data;
      end;
    case ANSWER:
      if !req_pin then
        front := IDLE;
        reg_ack := false;
        undefine front_id;
        undefine front_data;
      end;
    else
      error "front end state unused by the toggle handshake";
    end;
  else
    through_reset := false;
    switch front
    case RECOVER:
      if !acked then front := IDLE; end;
    case IDLE:
      assert !acked "acknowledge rose with no request";
      if req_pin & !ack_pin then
        if !host_core then
          front := ANSWER;
          reg_ack := true;
          front_data := host_id;
        elsif core_reset_seen then
          front := HELD;
          front_id := host_id;
        else
          front := ISSUE;
          request := true;
          front_id := host_id;
        end;
      end;
    case ISSUE:
      if core_reset_seen then
        front := HELD;
        request := false;
      elsif acked then
        assert acknowledge & !isundefined(core_data) "read data not held";
        assert acted[front_id] = 1 "request acknowledged without exactly one action";
        front := ANSWER;
        request := false;
        reg_ack := true;
        front_data := core_data;
      end;
    case HELD:
      if !core_reset_seen & !acked then
        front := ISSUE;
        request := true;
      end;
    case ANSWER:
      if !req_pin then
        front := DRAIN;
        reg_ack := false;
        undefine front_id;
        undefine front_data;
      end;
    case DRAIN:
      if !acked then front := IDLE; end;
    end;
  end;

  -- host
  switch host
  case HOST_IDLE:
    assert front_reset | !ack_pin "reg_ack rose with no request";
    if !ack_pin & start then
      host := HOST_WAIT;
      reg_req := true;
      host_core := core_access;
      host_id := (host_id + 1) % IDS;
      host_crossed := false;
      acted[host_id] := 0;
    end;
  case HOST_WAIT:
    if ack_pin then
      assert host_crossed | data_pin != ABORTED "request answered as aborted though low in the reset";
      assert !host_crossed | data_pin = ABORTED "request held through the reset not answered as aborted";
      assert host_crossed | data_pin = host_id "read data from another request";
      host := HOST_CLOSE;
      reg_req := false;
    end;
  case HOST_CLOSE:
    if !ack_pin then
      host := HOST_IDLE;
      undefine host_core;
    end;
  end;

  front_was_reset := front_reset;
  sample(acked_sync, acknowledge, late);
  release_step(core_reset_front, core_pin);
  release_step(reg_reset_front, reg_pin);
  clk_edges := 0;
  if core_pin & core_pulse < PULSE then core_pulse := core_pulse + 1; end;
  if reg_pin & reg_pulse < PULSE then reg_pulse := reg_pulse + 1; end;
end;
end;

-- START

startstate "power on"
begin
  core_pin := true;
  reg_pin := true;
  resets_left := RESETS;
  clk_edges := 0;
  core_pulse := 0;
  reg_pulse := 0;
  core_reset_core.first := true;
  core_reset_core.second := true;
  core_reset_front.first := true;
  core_reset_front.second := true;
  reg_reset_front.first := true;
  reg_reset_front.second := true;
  reg_reset_core.first := true;
  reg_reset_core.second := true;
  host := HOST_IDLE;
  undefine host_core;
  host_id := 0;
  host_crossed := false;
  reg_req := false;
  front := TOGGLE ? IDLE : RECOVER;
  request := false;
  reg_ack := false;
  undefine front_id;
  undefine front_data;
  through_reset := false;
  front_was_reset := true;
  request_sync.first := false;
  request_sync.second := false;
  request_sync.late := false;
  seen_low := false;
  acknowledge := false;
  undefine core_data;
  acked_sync.first := false;
  acked_sync.second := false;
  acked_sync.late := false;
  for i: id_t do acted[i] := 0; end;
end;

-- PROPERTIES

liveness "every request acknowledged"
  host != HOST_WAIT | resets_left > 0;

cover "access held during core reset" front = HELD & host = HOST_WAIT;
cover "ID register answered during core reset"
  front = ANSWER & host != HOST_IDLE & !host_core & core_reset_front.second;
cover "acknowledge left over after front end reset" front = RECOVER & acked_sync.second;
cover "synchronizer resolved late" request_sync.late | acked_sync.late;
cover "core waits to see the request low" !core_reset_core.second & !seen_low & request_sync.second;
cover "core access answered as aborted after its action"
  host = HOST_WAIT & front = ANSWER & front_data = ABORTED & host_core & acted[host_id] = 1;
cover "core access answered as aborted with no action"
  host = HOST_WAIT & front = ANSWER & front_data = ABORTED & host_core & acted[host_id] = 0;
cover "ID register access answered as aborted"
  host = HOST_WAIT & front = ANSWER & front_data = ABORTED & !host_core;
cover "request raised in the front end reset" host = HOST_WAIT & !host_crossed & reg_reset_front.second;
cover "request held through both resets" host_crossed & core_reset_front.second & reg_reset_front.second;

-- host and register bridge over a lossy link with retries

const
  SESSIONS: 4;
  REQUESTS: 3;
  LINK: 2;
  RESTARTS: 2;

type
  session_t: 0..SESSIONS-1;
  seq_t: 0..REQUESTS-1;
  value_t: 0..SESSIONS*REQUESTS-1;
  count_t: 0..2;
  restart_t: 0..RESTARTS;
  status_t: enum { executed, stale, refused };

  request_t: record
    session: session_t;
    seq: seq_t;
    value: value_t;
  end;

  response_t: record
    session: session_t;
    seq: seq_t;
    status: status_t;
    value: value_t;
    current: session_t;
  end;

  slot_t: 0..LINK-1;

var
  host_session: session_t;
  host_seq: seq_t;
  host_waiting: boolean;
  host_restarts: restart_t;
  used: array [session_t] of boolean;

  bridge_open: boolean;
  bridge_session: session_t;
  bridge_seq: seq_t;
  bridge_cache: response_t;
  register: value_t;

  to_bridge: array [slot_t] of request_t;
  to_host: array [slot_t] of response_t;

  executions: array [session_t] of array [seq_t] of count_t;
  newest_executed: session_t;

-- helpers

function value_of(session: session_t; seq: seq_t): value_t;
begin
  return session * REQUESTS + seq;
end;

function free_request_slot(): boolean;
begin
  for i: slot_t do
    if isundefined(to_bridge[i].session) then return true; endif;
  endfor;
  return false;
end;

function free_response_slot(): boolean;
begin
  for i: slot_t do
    if isundefined(to_host[i].session) then return true; endif;
  endfor;
  return false;
end;

procedure put_request(r: request_t);
var placed: boolean;
begin
  placed := false;
  for i: slot_t do
    if !placed & isundefined(to_bridge[i].session) then
      to_bridge[i] := r;
      placed := true;
    endif;
  endfor;
  assert placed "request link full";
end;

procedure put_response(r: response_t);
var placed: boolean;
begin
  placed := false;
  for i: slot_t do
    if !placed & isundefined(to_host[i].session) then
      to_host[i] := r;
      placed := true;
    endif;
  endfor;
  assert placed "response link full";
end;

-- serial-number order, as on the 32-bit and 16-bit fields
function newer(a: session_t; b: session_t): boolean;
begin
  return a > b;
end;

function newer_seq(a: seq_t; b: seq_t): boolean;
begin
  return a > b;
end;

procedure execute(r: request_t);
begin
  assert executions[r.session][r.seq] = 0 "request executed twice";
  assert !newer(newest_executed, r.session) "request of an older session executed after a newer one";
  executions[r.session][r.seq] := executions[r.session][r.seq] + 1;
  newest_executed := r.session;
  register := r.value;
end;

function answer(r: request_t; status: status_t): response_t;
var a: response_t;
begin
  a.session := r.session;
  a.seq := r.seq;
  a.status := status;
  a.current := bridge_session;
  if status = executed then
    a.value := register;
  else
    a.value := 0;
  endif;
  return a;
end;

startstate
begin
  host_session := 0;
  host_seq := 0;
  host_waiting := true;
  host_restarts := 0;
  for s: session_t do used[s] := false; endfor;
  used[0] := true;

  bridge_open := false;
  undefine bridge_session;
  undefine bridge_seq;
  undefine bridge_cache;
  undefine register;

  undefine to_bridge;
  undefine to_host;

  for s: session_t do
    for q: seq_t do executions[s][q] := 0; endfor;
  endfor;
  newest_executed := 0;
end;

-- host

rule "host sends or retries"
  host_waiting & free_request_slot()
==>
var r: request_t;
begin
  r.session := host_session;
  r.seq := host_seq;
  r.value := value_of(host_session, host_seq);
  put_request(r);
end;

-- a restarted host has lost everything but a session number newer than any it used
ruleset s: session_t do
  rule "host restarts with a new session"
    host_restarts < RESTARTS & newer(s, host_session)
  ==>
  begin
    used[s] := true;
    host_restarts := host_restarts + 1;
    host_session := s;
    host_seq := 0;
    host_waiting := true;
  end;
endruleset;

ruleset i: slot_t do
  rule "host receives a response"
    !isundefined(to_host[i].session)
  ==>
  var r: response_t;
  begin
    r := to_host[i];
    undefine to_host[i];

    assert used[r.session] "response for a session never used";

    if r.session = host_session then
      assert !newer_seq(r.seq, host_seq) "response to a request never sent";

      if host_waiting & r.seq = host_seq then
        switch r.status
        case executed:
          assert r.value = value_of(host_session, host_seq) "response does not match its request";
          if host_seq = REQUESTS-1 then
            host_waiting := false;
          else
            host_seq := host_seq + 1;
          endif;
        case stale:
          error "outstanding request answered as stale";
        case refused:
          error "outstanding request refused as an older session";
        endswitch;
      endif;
    endif;
  end;
endruleset;

-- bridge

ruleset i: slot_t do
  rule "bridge takes a request"
    !isundefined(to_bridge[i].session) & free_response_slot()
  ==>
  var r: request_t;
  var a: response_t;
  begin
    r := to_bridge[i];
    undefine to_bridge[i];

    if !bridge_open | newer(r.session, bridge_session) then
      bridge_open := true;
      bridge_session := r.session;
      undefine bridge_cache;
      execute(r);
      bridge_seq := r.seq;
      a := answer(r, executed);
      bridge_cache := a;
    elsif r.session = bridge_session then
      if r.seq = bridge_seq then
        a := bridge_cache;
      elsif newer_seq(r.seq, bridge_seq) then
        execute(r);
        bridge_seq := r.seq;
        a := answer(r, executed);
        bridge_cache := a;
      else
        a := answer(r, stale);
      endif;
    else
      a := answer(r, refused);
    endif;

    put_response(a);
  end;
endruleset;

-- link faults

ruleset i: slot_t do
  rule "request lost"
    !isundefined(to_bridge[i].session)
  ==>
  begin
    undefine to_bridge[i];
  end;

  rule "request duplicated"
    !isundefined(to_bridge[i].session) & free_request_slot()
  ==>
  begin
    put_request(to_bridge[i]);
  end;

  rule "response lost"
    !isundefined(to_host[i].session)
  ==>
  begin
    undefine to_host[i];
  end;

  rule "response duplicated"
    !isundefined(to_host[i].session) & free_response_slot()
  ==>
  begin
    put_response(to_host[i]);
  end;
endruleset;

rule "host finished"
  !host_waiting
==>
begin
end;

invariant "register holds the last or the outstanding write"
  isundefined(register)
  | (!host_waiting & register = value_of(host_session, REQUESTS-1))
  | (host_waiting & host_seq > 0
     & (register = value_of(host_session, host_seq - 1) | register = value_of(host_session, host_seq)))
  | (host_waiting & host_seq = 0);

liveness "host always able to finish"
  !host_waiting;

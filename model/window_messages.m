-- Message model of one bearer: the top's window state against one slice's bitmap.

const
  W: 4;                 -- window, SNs (two words of two bits)
  M: 8;                 -- SN modulus, two laps
  DEPTH: 2;             -- arrivals and their results in flight
  FIND_DEPTH: 1;        -- finds and their results in flight

type
  sn_t: 0..M-1;
  pos_t: 0..W-1;
  off_t: 0..W;
  purpose_t: enum { FOR_NEXT, FOR_STATUS };

  arrival_t: record
    sn: sn_t;
    keep: boolean;
    base: sn_t;
  end;

  done_t: record
    sn: sn_t;
    set: boolean;
    lo: sn_t;
    hi: sn_t;
    hi_open: boolean;
  end;

  find_t: record
    from: sn_t;
    span: off_t;         -- SNs searched from 'from'
    purpose: purpose_t;
  end;

  result_t: record
    sn: sn_t;
    from: sn_t;
    purpose: purpose_t;
  end;

var
  -- SLICE
  parity: array[pos_t] of boolean;       -- stored lap parity of each position

  -- TOP
  rx_next: sn_t;
  highest: off_t;                        -- RX_Next_Highest - RX_Next
  status: off_t;                         -- RX_Highest_Status - RX_Next
  running: boolean;
  trigger: off_t;                        -- RX_Next_Status_Trigger - RX_Next

  -- CHANNELS
  arrivals: array[0..DEPTH-1] of arrival_t;
  arrival_count: 0..DEPTH;
  dones: array[0..DEPTH-1] of done_t;
  done_count: 0..DEPTH;
  finds: array[0..FIND_DEPTH-1] of find_t;
  find_count: 0..FIND_DEPTH;
  results: array[0..FIND_DEPTH-1] of result_t;
  result_count: 0..FIND_DEPTH;

  -- GHOST
  received: array[sn_t] of boolean;      -- complete SNs in the window

function lap(z: sn_t): boolean;
begin
  return (z / W) % 2 = 1;
end;

function diff(a: sn_t; b: sn_t): sn_t;   -- (a - b) mod M
begin
  return (a + M - b) % M;
end;

function add(a: sn_t; b: 0..M): sn_t;
begin
  return (a + b) % M;
end;

-- The SN that position p stands for in the window based at base
function sn_at(base: sn_t; p: pos_t): sn_t;
begin
  return add(base, (p + W - (base % W)) % W);
end;

function reads_received(base: sn_t; z: sn_t): boolean;
begin
  return parity[z % W] = lap(z);
end;

-- First SN in [from, from+span) that reads missing, or from+span
function first_missing(base: sn_t; from: sn_t; span: off_t): sn_t;
var
  z: sn_t;
begin
  for i: 0..W-1 do
    if i < span then
      z := add(from, i);
      if !reads_received(base, z) then
        return z;
      endif;
    endif;
  endfor;
  return add(from, span);
end;

-- Offset of an SN in the current window, W or more when outside
function offset(z: sn_t): sn_t;
begin
  return diff(z, rx_next);
end;

procedure move_next(target: sn_t);
var
  step: sn_t;
begin
  step := diff(target, rx_next);
  assert step <= W "RX_Next moved by more than a window";
  for i: 0..W-1 do
    if i < step then
      assert received[add(rx_next, i)] "RX_Next passed an SN that is not complete";
      received[add(rx_next, i)] := false;
    endif;
  endfor;
  rx_next := target;
  highest := (highest >= step) ? highest - step : 0;
  status := (status >= step) ? status - step : 0;
  if running then
    if trigger <= step then
      running := false;
      trigger := 0;
    else
      trigger := trigger - step;
    endif;
  endif;
end;

procedure send_find(from: sn_t; purpose: purpose_t);
begin
  assert find_count < FIND_DEPTH "find channel overflow";
  finds[find_count].from := from;
  finds[find_count].span := W - offset(from);
  finds[find_count].purpose := purpose;
  find_count := find_count + 1;
end;

procedure restart_timer();
begin
  if !running & highest > 1 then
    running := true;
    trigger := highest;
  endif;
end;

startstate
begin
  for p: pos_t do parity[p] := !lap(sn_at(0, p)); endfor;
  for z: sn_t do received[z] := false; endfor;
  rx_next := 0;
  highest := 0;
  status := 0;
  running := false;
  trigger := 0;
  arrival_count := 0;
  done_count := 0;
  find_count := 0;
  result_count := 0;
  undefine arrivals;
  undefine dones;
  undefine finds;
  undefine results;
end;

-- A descriptor is accepted: the verdict uses RX_Next as it stands now.
ruleset z: sn_t do
  rule "accept descriptor"
    arrival_count < DEPTH & offset(z) <= W
  ==>
    arrivals[arrival_count].sn := z;
    arrivals[arrival_count].keep := offset(z) < W;
    arrivals[arrival_count].base := rx_next;
    arrival_count := arrival_count + 1;
  endrule;
endruleset;

-- The slice writes the bit and returns the run around it, cut at the piece ends.
rule "slice merges arrival"
  arrival_count > 0 & done_count < DEPTH
==>
begin
  alias a: arrivals[0] do
    dones[done_count].sn := a.sn;
    dones[done_count].set := a.keep;
    if a.keep then
      parity[a.sn % W] := lap(a.sn);
      if offset(a.sn) < W then
        received[a.sn] := true;
      endif;
      -- received run inside the window of the verdict
      dones[done_count].hi := first_missing(a.base, a.sn, W - diff(a.sn, a.base));
      dones[done_count].hi_open := diff(dones[done_count].hi, a.base) = W;
      dones[done_count].lo := a.sn;
      for i: 1..W-1 do
        if i <= diff(a.sn, a.base) then
          if reads_received(a.base, diff(a.sn, i)) & dones[done_count].lo = add(a.sn, M - i + 1) then
            dones[done_count].lo := diff(a.sn, i);
          endif;
        endif;
      endfor;
    else
      undefine dones[done_count].lo;
      undefine dones[done_count].hi;
      dones[done_count].hi_open := false;
    endif;
  endalias;
  done_count := done_count + 1;
  for i: 0..DEPTH-2 do arrivals[i] := arrivals[i + 1]; endfor;
  undefine arrivals[DEPTH - 1];
  arrival_count := arrival_count - 1;
endrule;

-- The top applies an arrival result: RX_Next_Highest, then advances of RX_Next and RX_Highest_Status.
rule "top applies arrival result"
  done_count > 0 & find_count = 0 & result_count = 0
==>
var
  lo_off: sn_t;
  hi_off: sn_t;
  sn_off: sn_t;
begin
  alias d: dones[0] do
    if d.set then
      sn_off := offset(d.sn);
      if sn_off < W & sn_off + 1 > highest then
        highest := sn_off + 1;
      endif;
      lo_off := offset(d.lo);
      hi_off := offset(d.hi);
      -- the run contains RX_Next exactly when it starts at or below it
      if diff(rx_next, d.lo) < diff(d.hi, d.lo) then
        move_next(d.hi);
        if d.hi_open then
          send_find(d.hi, FOR_NEXT);
        endif;
      endif;
      if status < W & diff(add(rx_next, status), d.lo) < diff(d.hi, d.lo) & offset(d.hi) <= W & offset(d.hi) > status then
        status := offset(d.hi);
        if d.hi_open then
          send_find(d.hi, FOR_STATUS);
        endif;
      endif;
      restart_timer();
    endif;
  endalias;
  for i: 0..DEPTH-2 do dones[i] := dones[i + 1]; endfor;
  undefine dones[DEPTH - 1];
  done_count := done_count - 1;
endrule;

rule "slice answers find"
  find_count > 0 & result_count < FIND_DEPTH
==>
begin
  alias f: finds[0] do
    results[result_count].from := f.from;
    results[result_count].purpose := f.purpose;
    results[result_count].sn := first_missing(rx_next, f.from, f.span);
  endalias;
  result_count := result_count + 1;
  undefine finds[0];
  find_count := find_count - 1;
endrule;

rule "top applies find result"
  result_count > 0
==>
begin
  alias r: results[0] do
    if r.purpose = FOR_NEXT then
      if diff(rx_next, r.from) < diff(r.sn, r.from) then
        move_next(r.sn);
      endif;
    else
      if offset(r.sn) <= W & offset(r.sn) > status then
        status := offset(r.sn);
      endif;
    endif;
  endalias;
  undefine results[0];
  result_count := result_count - 1;
endrule;

rule "t-Reassembly expires"
  running & find_count = 0 & result_count = 0
==>
  send_find(add(rx_next, trigger), FOR_STATUS);
  running := false;
  trigger := 0;
endrule;

-- A build reads the window as the slice holds it now; every SN it reports must be missing.
rule "build"
  true
==>
var
  z: sn_t;
begin
  for i: 0..W-1 do
    if i < status then
      z := add(rx_next, i);
      assert reads_received(rx_next, z) = received[z] "a build reports an SN wrongly";
    endif;
  endfor;
endrule;

rule "initialize bearer"
  arrival_count = 0 & done_count = 0 & find_count = 0 & result_count = 0
==>
  for p: pos_t do parity[p] := !lap(sn_at(add(rx_next, 3), p)); endfor;
  for z: sn_t do received[z] := false; endfor;
  rx_next := add(rx_next, 3);
  highest := 0;
  status := 0;
  running := false;
  trigger := 0;
endrule;

invariant "the bitmap agrees with what was received"
  forall i: pos_t do
    reads_received(rx_next, add(rx_next, i)) = received[add(rx_next, i)]
  end;

invariant "RX_Next is current once nothing is in flight"
  (arrival_count = 0 & done_count = 0 & find_count = 0 & result_count = 0) -> !received[rx_next];

invariant "RX_Highest_Status never passes RX_Next_Highest by more than the window"
  status <= W & highest <= W;

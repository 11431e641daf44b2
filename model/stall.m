const
  ROWS: 2;
  BANKS: 4;
  PORTS: 2;
  QUEUE: 2;
  WRITES: 2;

  -- ECO A: the write path takes priority after two lost arbitrations in a row
  ECO_A: false;

  -- the guard takes an offered word whose bank no lane asks for before entry 0
  GUARD_FREE_WORD: true;

  -- when lanes ask for the banks of both offered words, the guard may take either of them, so
  -- that every rule for that choice is covered, the revision's choice by recent losses included;
  -- false takes entry 0
  GUARD_ANY_WORD: true;

  CHECK_WRITER: false;
  CHECK_OLDEST: false;

  -- rules of the arbiter, false must fail
  HOLD_WHOLE_PORT: true;

  NO_SHAPE: 4;
  NO_PUSH: BANKS;
  WRITER: 2 * PORTS;
  FREE: 2 * PORTS + 1;

type
  port_t: 0..PORTS-1;
  lane_t: 0..1;
  bank_t: 0..BANKS-1;
  index_t: 0..ROWS-1;
  phase_t: 0..1;
  kind_t: 0..1;
  shape_t: 0..NO_SHAPE;
  push_t: 0..NO_PUSH;
  entry_t: 0..WRITES-1;
  owner_t: 0..FREE;

  window_t: record
    active: boolean;
    phase: phase_t;
    kind: kind_t;
    issued: 0..ROWS;
  end;

  lane_request_t: record
    valid: boolean;
    index: index_t;
  end;

  write_entry_t: record
    valid: boolean;
    bank: bank_t;
  end;

var
  window: array [port_t] of window_t;
  lane: array [port_t] of array [lane_t] of lane_request_t;
  queued: array [port_t] of 0..QUEUE;
  expected: array [port_t] of index_t;
  lost: array [port_t] of boolean;
  port_losses: array [port_t] of 0..3;
  pointer: port_t;
  write: array [entry_t] of write_entry_t;
  write_losses: 0..3;
  oldest_wait: 0..3;

  -- combinational grant from the registers above
  owner: array [bank_t] of owner_t;
  granted: array [port_t] of boolean;
  write_grant: 0..WRITES;

-- bank of each lane

-- the window lane and the parent lane differ in the low bank bit, so they never meet
function uses(p: port_t; l: lane_t; b: bank_t): boolean;
var low: 0..1;
begin
  if !lane[p][l].valid then
    return false;
  endif;
  low := (window[p].phase + lane[p][l].index + l) % 2;
  if l = 1 | window[p].kind = 0 then
    return b = low;
  else
    return b % 2 = low;
  endif;
end;

function lane_granted(p: port_t; l: lane_t): boolean;
begin
  return lane[p][l].valid & forall b: bank_t do !uses(p, l, b) | owner[b] = 2 * p + l end;
end;

function port_granted(p: port_t): boolean;
begin
  return lane_granted(p, 0) & lane_granted(p, 1);
end;

function requesting(p: port_t): boolean;
begin
  return lane[p][0].valid | lane[p][1].valid;
end;

function asked(b: bank_t): boolean;
begin
  return exists p: port_t do exists l: lane_t do uses(p, l, b) end end;
end;

function first_port(): port_t;
begin
  if lost[0] != lost[1] then
    if lost[0] then
      return 0;
    else
      return 1;
    endif;
  endif;
  return pointer;
end;

-- arbiter

procedure grant_write(e: entry_t);
begin
  owner[write[e].bank] := WRITER;
  write_grant := e;
end;

procedure arbitrate(pick: entry_t);
var p: port_t;
begin
  for b: bank_t do
    owner[b] := FREE;
  end;
  write_grant := WRITES;

  if ECO_A & write_losses >= 2 & write[0].valid then
    if GUARD_FREE_WORD & write[1].valid & asked(write[0].bank) & !asked(write[1].bank) then
      grant_write(1);
    elsif GUARD_ANY_WORD & write[1].valid & asked(write[0].bank) & asked(write[1].bank) then
      grant_write(pick);
    else
      grant_write(0);
    endif;
  endif;

  for k: port_t do
    p := (first_port() + k) % PORTS;
    if requesting(p) &
       forall l: lane_t do forall b: bank_t do !uses(p, l, b) | owner[b] = FREE end end then
      for l: lane_t do
        for b: bank_t do
          if uses(p, l, b) then
            owner[b] := 2 * p + l;
          endif;
        end;
      end;
    endif;
  end;

  if write_grant = WRITES then
    if write[0].valid & owner[write[0].bank] = FREE then
      grant_write(0);
    elsif write[1].valid & owner[write[1].bank] = FREE then
      grant_write(1);
    endif;
  endif;

  for q: port_t do
    granted[q] := port_granted(q);
  end;
end;

-- generator

function credit_after(p: port_t; take: boolean): 0..QUEUE+1;
begin
  return queued[p] + (granted[p] ? 1 : 0) - (take ? 1 : 0);
end;

function lanes_free(p: port_t): boolean;
begin
  return !requesting(p) | granted[p];
end;

function needs_window(p: port_t; take: boolean): boolean;
begin
  return lanes_free(p) & (!window[p].active | window[p].issued = ROWS) & credit_after(p, take) < QUEUE;
end;

procedure issue(p: port_t; index: index_t);
begin
  for l: lane_t do
    lane[p][l].valid := true;
    lane[p][l].index := index;
  end;
  window[p].issued := index + 1;
end;

procedure clear_lanes(p: port_t);
begin
  for l: lane_t do
    lane[p][l].valid := false;
    undefine lane[p][l].index;
  end;
end;

procedure step_port(p: port_t; shape: shape_t; take: boolean; granted: boolean);
var
  stall: boolean;
begin
  -- rows in flight and response credit
  assert queued[p] + (granted ? 1 : 0) <= QUEUE "response queue overflow";
  queued[p] := queued[p] + (granted ? 1 : 0) - (take ? 1 : 0);

  -- lane request registers hold while the port is not granted
  if HOLD_WHOLE_PORT then
    stall := requesting(p) & !granted;
  else
    stall := false;
  endif;

  if stall then
    return;
  endif;

  if window[p].active & window[p].issued < ROWS & queued[p] < QUEUE then
    issue(p, window[p].issued);
  elsif shape != NO_SHAPE then
    window[p].active := true;
    window[p].phase := shape / 2;
    window[p].kind := shape % 2;
    issue(p, 0);
  else
    clear_lanes(p);
    if window[p].active & window[p].issued = ROWS then
      window[p].active := false;
      undefine window[p].phase;
      undefine window[p].kind;
      undefine window[p].issued;
    endif;
  endif;
end;

procedure check_grant();
var accesses: 0..2 * PORTS + 1;
begin
  for b: bank_t do
    accesses := 0;
    for p: port_t do
      for l: lane_t do
        if uses(p, l, b) & port_granted(p) then
          accesses := accesses + 1;
        endif;
      end;
    end;
    if write_grant < WRITES then
      if write[write_grant].bank = b then
        accesses := accesses + 1;
      endif;
    endif;
    assert accesses <= 1 "two accesses to one bank";
  end;

  for p: port_t do
    if lane[p][0].valid & lane[p][1].valid then
      assert lane_granted(p, 0) = lane_granted(p, 1) "lanes of a port granted apart";
      assert lane[p][0].index = lane[p][1].index "lanes of a port out of step";
    endif;
    if port_granted(p) then
      assert lane[p][0].valid & lane[p][1].valid "port granted with one lane";
      assert lane[p][0].index = expected[p] "row granted out of order";
    endif;
  end;
end;

startstate "reset"
begin
  for p: port_t do
    window[p].active := false;
    undefine window[p].phase;
    undefine window[p].kind;
    undefine window[p].issued;
    clear_lanes(p);
    queued[p] := 0;
    expected[p] := 0;
    lost[p] := false;
    port_losses[p] := 0;
  end;
  pointer := 0;
  for e: entry_t do
    write[e].valid := false;
    undefine write[e].bank;
  end;
  write_losses := 0;
  oldest_wait := 0;
  arbitrate(0);
end;

ruleset shape0: shape_t; shape1: shape_t; take0: boolean; take1: boolean; push: push_t; pick: entry_t do
  rule "clock edge"
    (pick = 0 | ECO_A & GUARD_ANY_WORD) &
    (!take0 | queued[0] > 0) & (!take1 | queued[1] > 0) &
    (shape0 = NO_SHAPE | needs_window(0, take0)) &
    (shape1 = NO_SHAPE | needs_window(1, take1)) &
    (push = NO_PUSH | !write[1].valid | write_grant < WRITES)
  ==>
  var
    top: port_t;
  begin
    check_grant();

    -- priority state
    top := first_port();
    if granted[top] then
      pointer := (top + 1) % PORTS;
    elsif granted[(top + 1) % PORTS] then
      pointer := top;
    endif;
    for p: port_t do
      lost[p] := requesting(p) & !granted[p];
      if lost[p] then
        if port_losses[p] < 3 then
          port_losses[p] := port_losses[p] + 1;
        endif;
      else
        port_losses[p] := 0;
      endif;
      if granted[p] then
        expected[p] := (expected[p] + 1) % ROWS;
      endif;
    end;

    -- write queue pops only the granted entry
    if write[0].valid & write_grant = WRITES then
      if write_losses < 3 then
        write_losses := write_losses + 1;
      endif;
    else
      write_losses := 0;
    endif;
    if CHECK_OLDEST & write[0].valid & write_grant != 0 then
      if oldest_wait < 3 then
        oldest_wait := oldest_wait + 1;
      endif;
    else
      oldest_wait := 0;
    endif;
    if write_grant = 0 then
      write[0] := write[1];
      write[1].valid := false;
      undefine write[1].bank;
    elsif write_grant = 1 then
      write[1].valid := false;
      undefine write[1].bank;
    endif;
    if push != NO_PUSH then
      if !write[0].valid then
        write[0].valid := true;
        write[0].bank := push;
      else
        write[1].valid := true;
        write[1].bank := push;
      endif;
    endif;

    -- generators
    step_port(0, shape0, take0, granted[0]);
    step_port(1, shape1, take1, granted[1]);

    -- the guard's word for the next cycle, where lanes ask for both offered banks
    arbitrate(pick);
  end;
end;

invariant "port starved beyond the rule"
  forall p: port_t do port_losses[p] <= (ECO_A ? 2 : 1) end;

invariant "write path starved"
  !CHECK_WRITER | write_losses <= 2;

invariant "oldest write entry overtaken"
  !CHECK_OLDEST | oldest_wait <= 2;

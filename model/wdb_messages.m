-- Write data buffer message model

const
  LINES: 3;
  ADDRESSES: 2;
  WINDOW_MAX: 2;

  -- Set to true to let the command scheduler issue a write command that it
  -- queued before a core reset after the line has been offered again.
  STALE_COMMANDS: false;

type
  line_t: scalarset(LINES);
  address_t: scalarset(ADDRESSES);
  burst_t: 0..1;
  window_t: 0..WINDOW_MAX;
  age_t: 0..WINDOW_MAX+1;
  credit_t: 0..LINES;
  state_t: enum { FREE, OPEN, OFFERED, ACCEPTED, HALF, SENT, REPLAY };

  line_r: record
    state: state_t;
    address: address_t;
    fresh: boolean;
    held: boolean;
    blocker: line_t;
    first: burst_t;
    marked: boolean;
    age: age_t;
    lost: boolean;
    deadline: window_t;
  end;

  command_r: record
    valid: boolean;
    stale: boolean;
    address: address_t;
    done: array[burst_t] of boolean;
  end;

var
  window: window_t;
  line: array[line_t] of line_r;
  credits: credit_t;
  command: array[line_t] of command_r;
  queued: array[line_t] of address_t;
  current: array[address_t] of array[burst_t] of boolean;

function allocated(i: line_t): boolean;
begin
  return line[i].state != FREE;
end;

function scheduled(i: line_t): boolean;
begin
  return line[i].state = ACCEPTED | line[i].state = HALF;
end;

function allocated_count(): credit_t;
var count: credit_t;
begin
  count := 0;
  for i: line_t do
    if allocated(i) then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure clear_line(i: line_t);
begin
  line[i].state := FREE;
  line[i].held := false;
  line[i].marked := false;
  line[i].lost := false;
  line[i].fresh := false;
  undefine line[i].address;
  undefine line[i].blocker;
  undefine line[i].first;
  undefine line[i].age;
  undefine line[i].deadline;
end;

procedure clear_command(i: line_t);
begin
  command[i].valid := false;
  command[i].stale := false;
  undefine command[i].address;
  undefine command[i].done;
end;

-- Burst reaches the DRAM or fails there
procedure deliver(i: line_t; b: burst_t; address: address_t; good: boolean);
begin
  if good then
    current[address][b] := line[i].fresh;
  elsif line[i].lost then
    if line[i].deadline > window then
      line[i].deadline := window;
    end;
  else
    line[i].lost := true;
    line[i].deadline := window;
  end;
end;

-- Partition side of a launch strobe
procedure launch(i: line_t; b: burst_t; address: address_t; good: boolean);
begin
  if line[i].state = ACCEPTED then
    line[i].state := HALF;
    line[i].first := b;
    deliver(i, b, address, good);
  elsif line[i].state = HALF & line[i].first != b then
    undefine line[i].first;
    if line[i].marked then
      line[i].state := REPLAY;
      line[i].marked := false;
    else
      line[i].state := SENT;
      line[i].age := 0;
    end;
    deliver(i, b, address, good);
  end;
end;

ruleset w: window_t do
  startstate "reset"
  begin
    window := w;
    for i: line_t do
      clear_line(i);
      clear_command(i);
      undefine queued[i];
    end;
    credits := LINES;
    for a: address_t do
      for b: burst_t do
        current[a][b] := true;
      end;
    end;
  end;
end;

-- Network writes
-- A line holds the newest data of its address or it does not, and the DRAM
-- image records the same per burst, which is all the data check needs.

procedure record_write(a: address_t; target: line_t);
begin
  for i: line_t do
    if allocated(i) & line[i].address = a then
      line[i].fresh := false;
    end;
  end;
  for b: burst_t do
    current[a][b] := false;
  end;
  line[target].fresh := true;
end;

ruleset a: address_t do
  ruleset t: line_t do
    rule "merge"
      credits > 0 & line[t].state = OPEN & line[t].address = a
    ==>
    begin
      record_write(a, t);
    end;

    rule "allocate"
      credits > 0 & line[t].state = FREE
      & !exists i: line_t do line[i].state = OPEN & line[i].address = a end
    ==>
    begin
      credits := credits - 1;
      line[t].held := false;
      for i: line_t do
        if allocated(i) & line[i].address = a then
          line[t].held := true;
          line[t].blocker := i;
        end;
      end;
      line[t].state := OPEN;
      line[t].address := a;
      record_write(a, t);
    end;
  end;
end;

-- Offers, replays first

ruleset i: line_t do
  rule "offer"
    !exists j: line_t do line[j].state = OFFERED end
    & (line[i].state = REPLAY
       | (line[i].state = OPEN & !line[i].held
          & !exists j: line_t do line[j].state = REPLAY end))
  ==>
  begin
    line[i].state := OFFERED;
  end;

  rule "accept"
    line[i].state = OFFERED
  ==>
  begin
    if STALE_COMMANDS & command[i].valid & command[i].stale then
      queued[i] := command[i].address;
    end;
    line[i].state := ACCEPTED;
    command[i].valid := true;
    command[i].stale := false;
    command[i].address := line[i].address;
    command[i].done[0] := false;
    command[i].done[1] := false;
  end;
end;

-- Launches, stray and repeated ones included

ruleset i: line_t; b: burst_t; good: boolean do
  rule "launch"
    command[i].valid & !command[i].done[b]
  ==>
  var address: address_t;
  begin
    address := command[i].address;
    if !command[i].stale then
      assert scheduled(i) "scheduler holds a line that is not accepted";
      assert line[i].address = address "command and line addresses differ";
    end;
    launch(i, b, address, good);

    command[i].done[b] := true;
    if command[i].done[0] & command[i].done[1] then
      clear_command(i);
    end;
  end;

  rule "repeated launch"
    good & command[i].valid & command[i].done[b] & !command[i].stale
  ==>
  var before: line_r;
  begin
    before := line[i];
    launch(i, b, command[i].address, good);
    assert line[i] = before "repeated launch changed the line";
  end;

  rule "stray launch"
    good & !command[i].valid
  ==>
  var before: line_r;
      nowhere: address_t;
  begin
    before := line[i];
    undefine nowhere;
    launch(i, b, nowhere, good);
    assert line[i] = before "stray launch changed the line";
  end;

  rule "queued stale command"
    !isundefined(queued[i])
  ==>
  begin
    launch(i, b, queued[i], good);
    undefine queued[i];
  end;
end;

-- One cycle at the PHY
-- The alert is a level chosen for each cycle, so a run of cycles with the
-- alert high is an alert held for several cycles. The PHY must raise it no
-- later than W cycles after a failed burst, so a cycle that passes such a
-- deadline without it is not taken.

ruleset alert: boolean do
  rule "cycle"
    alert | !exists i: line_t do line[i].lost & line[i].deadline = 0 end
  ==>
  var oldest: line_t;
  begin
    if alert then
      for i: line_t do
        if line[i].state = SENT then
          line[i].state := REPLAY;
          undefine line[i].age;
          line[i].lost := false;
          undefine line[i].deadline;
        elsif line[i].state = HALF then
          line[i].marked := true;
          line[i].lost := false;
          undefine line[i].deadline;
        end;
      end;
    else
      undefine oldest;
      for i: line_t do
        if line[i].state = SENT & line[i].age > window then
          if isundefined(oldest) then
            oldest := i;
          elsif line[i].age > line[oldest].age then
            oldest := i;
          end;
        end;
      end;

      -- Window end and free
      if !isundefined(oldest) then
        assert !line[oldest].lost "line freed with a failed burst";
        for j: line_t do
          if line[j].held & line[j].blocker = oldest then
            line[j].held := false;
            undefine line[j].blocker;
          end;
        end;
        clear_line(oldest);
        credits := credits + 1;
      end;

      for i: line_t do
        if line[i].state = SENT & line[i].age <= window then
          line[i].age := line[i].age + 1;
        end;
        if line[i].lost then
          line[i].deadline := line[i].deadline - 1;
        end;
      end;
    end;
  end;
end;

-- Core reset alone
-- The scheduler is outside the reset and keeps what it holds.

rule "core reset"
  exists i: line_t do allocated(i) end
==>
begin
  for i: line_t do
    clear_line(i);
    if command[i].valid then
      command[i].stale := true;
    end;
  end;
  credits := LINES;
  for a: address_t do
    for b: burst_t do
      current[a][b] := true;
    end;
  end;
end;

-- Properties

invariant "credits match free lines"
  credits + allocated_count() = LINES;

invariant "one line per address outside OPEN"
  forall i: line_t do forall j: line_t do
    (i != j & allocated(i) & allocated(j) & line[i].address = line[j].address)
    -> (line[i].state = OPEN | line[j].state = OPEN)
  end end;

invariant "one OPEN line per address"
  forall i: line_t do forall j: line_t do
    (i != j & line[i].state = OPEN & line[j].state = OPEN)
    -> line[i].address != line[j].address
  end end;

invariant "newer line held by older"
  forall i: line_t do forall j: line_t do
    (i != j & allocated(i) & allocated(j) & line[i].address = line[j].address
     & line[i].state != OPEN)
    -> (line[j].held & line[j].blocker = i)
  end end;

invariant "held line is open"
  forall i: line_t do
    line[i].held -> (line[i].state = OPEN & allocated(line[i].blocker))
  end;

invariant "one offer at a time"
  forall i: line_t do forall j: line_t do
    (i != j & line[i].state = OFFERED) -> line[j].state != OFFERED
  end end;

invariant "scheduler holds exactly the accepted lines"
  forall i: line_t do
    scheduled(i) = (command[i].valid & !command[i].stale)
  end;

invariant "half line has one burst out"
  forall i: line_t do
    line[i].state = HALF
    -> (command[i].done[line[i].first] & !command[i].done[1 - line[i].first])
  end;

invariant "DRAM holds the newest data once drained"
  (forall i: line_t do line[i].state = FREE end)
  -> forall a: address_t do current[a][0] & current[a][1] end;

liveness "every line can drain"
  forall i: line_t do line[i].state = FREE end;

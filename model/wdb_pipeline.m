-- Partition pipeline model

const
  LINES: 2;
  ADDRESSES: 2;
  WINDOW_MAX: 2;

  -- Cycles from the launch decision to the data at the PHY pins
  LAUNCH_TO_PIN: 4;

type
  line_t: 0..LINES-1;
  address_t: 0..ADDRESSES-1;
  burst_t: 0..1;
  window_t: 0..WINDOW_MAX;
  age_t: 0..WINDOW_MAX+LAUNCH_TO_PIN+2;
  due_t: 0..WINDOW_MAX+LAUNCH_TO_PIN;
  credit_t: 0..LINES;
  return_t: 0..2;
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
    due: boolean;
    deadline: due_t;
  end;

  beat_r: record
    valid: boolean;
    address: address_t;
  end;

  launch_r: record
    valid: boolean;
    line: line_t;
    burst: burst_t;
  end;

var
  window: window_t;
  line: array[line_t] of line_r;
  credits: credit_t;
  crossbar: beat_r;
  input: beat_r;
  write_valid: boolean;
  write_line: line_t;
  credit_return: return_t;
  offer_valid: boolean;
  offer_line: line_t;
  launch: launch_r;
  alert: boolean;
  current: array[address_t] of array[burst_t] of boolean;

function allocated(i: line_t): boolean;
begin
  return line[i].state != FREE;
end;

function in_flight(): credit_t;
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
  line[i].fresh := false;
  line[i].held := false;
  line[i].marked := false;
  line[i].due := false;
  undefine line[i].address;
  undefine line[i].blocker;
  undefine line[i].first;
  undefine line[i].age;
  undefine line[i].deadline;
end;

ruleset w: window_t do
  startstate "reset"
  begin
    window := w;
    for i: line_t do
      clear_line(i);
    end;
    credits := LINES;
    crossbar.valid := false;
    undefine crossbar.address;
    input.valid := false;
    undefine input.address;
    write_valid := false;
    undefine write_line;
    credit_return := 0;
    offer_valid := false;
    undefine offer_line;
    launch.valid := false;
    undefine launch.line;
    undefine launch.burst;
    alert := false;
    for a: address_t do
      for b: burst_t do
        current[a][b] := true;
      end;
    end;
  end;
end;

-- One clock cycle
-- Every input of the cycle is chosen at once: the beat the crossbar sends
-- (send, send_address), offer ready, the launch strobe (strobe, strobe_line,
-- strobe_burst), the alert pin and whether the burst decided in this cycle
-- reaches the DRAM intact (good).

ruleset send: boolean; send_address: address_t; ready: boolean;
        strobe: boolean; strobe_line: line_t; strobe_burst: burst_t;
        pin: boolean; good: boolean do
  rule "cycle"
    -- Drop duplicate choices of unused inputs
    (send | send_address = 0)
    & (strobe | (strobe_line = 0 & strobe_burst = 0))
    & (good | launch.valid)
    & (!send | credits > 0)
    -- The PHY alerts no later than W cycles after a failed burst leaves
    & (pin | !exists i: line_t do line[i].due & line[i].deadline = 0 end)
  ==>
  var next: array[line_t] of line_r;
      merge: boolean;
      freed: line_t;
      pick: line_t;
      lookup_line: line_t;
      returned: return_t;
      new_offer_valid: boolean;
      new_offer_line: line_t;
  begin
    next := line;
    returned := 0;
    undefine freed;
    undefine lookup_line;

    -- Alert action on the registered alert
    if alert then
      for i: line_t do
        if next[i].state = SENT then
          next[i].state := REPLAY;
          undefine next[i].age;
        elsif next[i].state = HALF then
          next[i].marked := true;
        end;
      end;
    end;

    -- Free the oldest sent line past its window
    -- The window starts LAUNCH_TO_PIN cycles after the decision, when the
    -- second burst reaches the pins.
    if !alert then
      for i: line_t do
        if line[i].state = SENT & line[i].age >= window + LAUNCH_TO_PIN + 1 then
          if isundefined(freed) then
            freed := i;
          elsif line[i].age > line[freed].age then
            freed := i;
          end;
        end;
      end;
      if !isundefined(freed) then
        returned := returned + 1;
      end;
    end;

    -- Launch decision after the alert action
    if launch.valid then
      pick := launch.line;
      if next[pick].state = ACCEPTED then
        next[pick].state := HALF;
        next[pick].first := launch.burst;
      elsif next[pick].state = HALF & next[pick].first != launch.burst then
        undefine next[pick].first;
        if next[pick].marked then
          next[pick].state := REPLAY;
          next[pick].marked := false;
        else
          next[pick].state := SENT;
          next[pick].age := 0;
        end;
      else
        undefine pick;
      end;

      -- Read the line store and deliver the burst
      if !isundefined(pick) then
        assert !(write_valid & write_line = pick) "line store written while launched";
        if good then
          current[line[pick].address][launch.burst] := line[pick].fresh;
        elsif !next[pick].due then
          next[pick].due := true;
          next[pick].deadline := window + LAUNCH_TO_PIN;
        end;
      end;
    end;

    -- Lookup against the directory of this cycle
    if input.valid then
      merge := false;
      for i: line_t do
        if line[i].state = OPEN & line[i].address = input.address then
          merge := true;
          lookup_line := i;
        end;
      end;

      if merge then
        returned := returned + 1;
      else
        for i: line_t do
          if isundefined(lookup_line) & line[i].state = FREE then
            lookup_line := i;
          end;
        end;
        assert !isundefined(lookup_line) "no free line behind a credit";
        next[lookup_line].state := OPEN;
        next[lookup_line].address := input.address;
        next[lookup_line].held := false;
        next[lookup_line].marked := false;
        for i: line_t do
          if allocated(i) & line[i].state != OPEN & line[i].address = input.address
             & !(!isundefined(freed) & freed = i) then
            next[lookup_line].held := true;
            next[lookup_line].blocker := i;
          end;
        end;
      end;

      -- Newer data makes every older copy stale
      for i: line_t do
        if allocated(i) & line[i].address = input.address then
          next[i].fresh := false;
        end;
      end;
      next[lookup_line].fresh := true;
      for b: burst_t do
        current[input.address][b] := false;
      end;
    end;

    -- Offer handshake and selection from the present state
    if offer_valid & ready then
      assert next[offer_line].state = OFFERED "offered line changed state";
      next[offer_line].state := ACCEPTED;
    end;
    new_offer_valid := offer_valid & !ready;
    undefine new_offer_line;
    if new_offer_valid then
      new_offer_line := offer_line;
    else
      for i: line_t do
        if line[i].state = REPLAY & next[i].state = REPLAY then
          new_offer_line := i;
        end;
      end;
      if isundefined(new_offer_line) & !exists i: line_t do line[i].state = REPLAY end then
        for i: line_t do
          if line[i].state = OPEN & !line[i].held
             & !(input.valid & !isundefined(lookup_line) & lookup_line = i)
             & !(write_valid & write_line = i) then
            new_offer_line := i;
          end;
        end;
      end;
      if !isundefined(new_offer_line) then
        new_offer_valid := true;
        next[new_offer_line].state := OFFERED;
      end;
    end;

    -- Line store write of the previous lookup
    if write_valid then
      assert line[write_line].state = OPEN "merge written after the line was offered";
    end;

    -- Release and clear the freed line
    if !isundefined(freed) then
      assert !line[freed].due "line freed before its failed burst was alerted";
      for i: line_t do
        if next[i].held & next[i].blocker = freed then
          next[i].held := false;
          undefine next[i].blocker;
        end;
      end;
      next[freed].state := FREE;
      next[freed].fresh := false;
      next[freed].held := false;
      next[freed].marked := false;
      undefine next[freed].address;
      undefine next[freed].blocker;
      undefine next[freed].first;
      undefine next[freed].age;
    end;

    -- Window counters and alert deadlines
    for i: line_t do
      if next[i].state = SENT & next[i].age < window + LAUNCH_TO_PIN + 2 then
        next[i].age := next[i].age + 1;
      end;
      if next[i].due then
        if pin then
          next[i].due := false;
          undefine next[i].deadline;
        else
          next[i].deadline := next[i].deadline - 1;
        end;
      end;
    end;

    -- Registers at the edge
    line := next;
    credits := credits + credit_return;
    credit_return := returned;
    if send then
      credits := credits - 1;
    end;
    write_valid := input.valid;
    undefine write_line;
    if input.valid then
      write_line := lookup_line;
    end;
    input.valid := crossbar.valid;
    undefine input.address;
    if crossbar.valid then
      input.address := crossbar.address;
    end;
    crossbar.valid := send;
    if send then
      crossbar.address := send_address;
    else
      undefine crossbar.address;
    end;
    offer_valid := new_offer_valid;
    undefine offer_line;
    if new_offer_valid then
      offer_line := new_offer_line;
    end;
    launch.valid := strobe;
    if strobe then
      launch.line := strobe_line;
      launch.burst := strobe_burst;
    else
      undefine launch.line;
      undefine launch.burst;
    end;
    alert := pin;
  end;
end;

-- Properties

invariant "credits returned match lines freed and merges"
  credits + credit_return + (crossbar.valid ? 1 : 0) + (input.valid ? 1 : 0)
  + in_flight() = LINES;

invariant "one line per address outside OPEN"
  forall i: line_t do forall j: line_t do
    (i != j & allocated(i) & allocated(j) & line[i].address = line[j].address)
    -> (line[i].state = OPEN | line[j].state = OPEN)
  end end;

invariant "newer line held by older"
  forall i: line_t do forall j: line_t do
    (i != j & allocated(i) & allocated(j) & line[i].address = line[j].address
     & line[i].state != OPEN)
    -> (line[j].held & line[j].blocker = i)
  end end;

invariant "offer register holds the offered line"
  forall i: line_t do
    (line[i].state = OFFERED) = (offer_valid & offer_line = i)
  end;

invariant "line freed in the cycle after its window"
  forall i: line_t do
    line[i].state = SENT -> line[i].age <= window + LAUNCH_TO_PIN + 1
  end;

invariant "DRAM holds the newest data once drained"
  (forall i: line_t do line[i].state = FREE end
   & !crossbar.valid & !input.valid)
  -> forall a: address_t do current[a][0] & current[a][1] end;

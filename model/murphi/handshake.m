const
  PARTITIONS: 2;
  DEPTH: 2;
  CHECK_REQUESTS: true;
  CHECK_RATES: true;
  FLUSH_FLAG_ASYNC: true;
  RING_WAITS_AFTER_RESET: true;
  INIT_OUTLASTS_CROSSINGS: true;
  ACK_AT_CAPTURE: false;
  CAPTURE_BEFORE_READY: false;

type
  part_t: 0..PARTITIONS-1;
  slot_t: 0..DEPTH-1;
  pointer_t: 0..2*DEPTH-1;
  buffer_t: 0..1;
  rate_t: enum { SLOW, FAST };
  value_t: enum { PLAIN, FIRST, SECOND };
  status_t: enum { UNUSED, QUEUED, ACCEPTED, DONE };
  side_t: enum { RUNNING, IN_RESET, FLUSH_WAIT };
  ring_state_t: enum { RING_RESET, RING_IDLE, RING_REQUEST, RING_ACK_WAIT };
  sequencer_t: enum { SEQ_RESET, SEQ_START, SEQ_IDLE, SEQ_WAIT_READY, SEQ_ENTER,
                      SEQ_SWITCH, SEQ_LOAD, SEQ_EXIT, SEQ_DONE };
  channel_t: enum { CH_RESET, CH_INIT, CH_RUN, CH_ENTER, CH_SELF_REFRESH, CH_EXIT };
  status_word_t: record
    ack: boolean;
    busy: boolean;
  end;

var
  -- write side, sys_clk
  write_side: side_t;
  write_pointer: pointer_t;
  write_sees_read: pointer_t;
  write_hold: boolean;
  write_flushed: boolean;

  fifo: array [slot_t] of value_t;

  -- read side, controller clock
  read_side: side_t;
  read_pointer: pointer_t;
  read_sees_write: pointer_t;
  read_hold: boolean;
  read_flushed: boolean;
  sram_read: value_t;
  output: array [buffer_t] of value_t;

  -- pointer jumps that a synchronizer can sample mid-change
  write_jumped: boolean;
  read_jumped: boolean;

  -- partition 0 request queue, one entry
  queued: value_t;

  -- register ring node, ring_clk
  ring_state: ring_state_t;
  ring_target: rate_t;
  ring_pending: boolean;
  rate_request: boolean;
  request_target: rate_t;
  ring_sees: status_word_t;

  -- rate sequencer, controller clock
  sequencer: sequencer_t;
  current_rate: rate_t;
  change_target: rate_t;
  rate_select: rate_t;
  self_refresh_request: boolean;
  rate_ack: boolean;
  sequencer_sees_request: boolean;

  -- glitch-free mux enables, one per source domain
  enable_fast: boolean;
  enable_slow: boolean;

  channel: array [part_t] of channel_t;
  active_set: array [part_t] of rate_t;

  mc_reset_pin: boolean;
  sys_reset_pin: boolean;
  ring_reset_pin: boolean;

  -- checking only
  first: status_t;
  second: status_t;
  target_written: boolean;
  quiet: boolean;

function clock_running(): boolean;
begin
  return enable_fast | enable_slow;
end;

function running_rate(): rate_t;
begin
  if enable_fast then
    return FAST;
  end;
  return SLOW;
end;

function mux_settled(): boolean;
begin
  return (enable_fast & rate_select = FAST) | (enable_slow & rate_select = SLOW);
end;

-- RATE_STATUS change in progress
function busy(): boolean;
begin
  return sequencer != SEQ_IDLE | rate_ack;
end;

function crossings_settled(): boolean;
begin
  if !CHECK_RATES then
    return true;
  end;
  if sequencer_sees_request != rate_request then
    return false;
  end;
  if ring_state = RING_RESET | isundefined(ring_sees.ack) then
    return true;
  end;
  return ring_sees.ack = rate_ack & ring_sees.busy = busy();
end;

function all_channels(state: channel_t): boolean;
begin
  return forall p: part_t do channel[p] = state end;
end;

function channels_ready(): boolean;
begin
  return forall p: part_t do channel[p] != CH_RESET & channel[p] != CH_INIT end;
end;

function in_self_refresh(p: part_t): boolean;
begin
  return channel[p] = CH_SELF_REFRESH | channel[p] = CH_EXIT;
end;

function occupancy(write: pointer_t; read: pointer_t): pointer_t;
begin
  return (write + 2 * DEPTH - read) % (2 * DEPTH);
end;

function held(v: value_t): boolean;
begin
  return !isundefined(v);
end;

function copies(v: value_t; in_fifo: boolean): 0..8;
var n: 0..8;
begin
  n := 0;
  if in_fifo then
    for s: slot_t do
      if held(fifo[s]) then
        if fifo[s] = v then n := n + 1; end;
      end;
    end;
    if held(sram_read) then
      if sram_read = v then n := n + 1; end;
    end;
    for k: buffer_t do
      if held(output[k]) then
        if output[k] = v then n := n + 1; end;
      end;
    end;
  elsif held(queued) then
    if queued = v then n := n + 1; end;
  end;
  return n;
end;

-- a lost request can stay in the sram until the write side flushes
function consistent(v: value_t; status: status_t): boolean;
begin
  switch status
  case UNUSED:
    return copies(v, true) = 0 & copies(v, false) = 0;
  case QUEUED:
    return copies(v, true) = 1 & copies(v, false) = 0;
  case ACCEPTED:
    return copies(v, true) = 0 & copies(v, false) = 1;
  else
    return copies(v, true) <= 1 & copies(v, false) = 0;
  end;
end;

procedure settle_marks();
begin
  if first = DONE & copies(FIRST, true) = 0
     & (second = UNUSED | (second = DONE & copies(SECOND, true) = 0)) then
    first := UNUSED;
    second := UNUSED;
  end;
end;

procedure lose(accepted_too: boolean);
begin
  if first = QUEUED | (accepted_too & first = ACCEPTED) then
    first := DONE;
  end;
  if second = QUEUED | (accepted_too & second = ACCEPTED) then
    second := DONE;
  end;
  settle_marks();
end;

procedure empty_read_side();
begin
  read_pointer := 0;
  read_sees_write := 0;
  undefine sram_read;
  undefine output;
end;

procedure empty_write_side();
begin
  write_pointer := 0;
  write_sees_read := 0;
end;

startstate "power on"
begin
  write_side := RUNNING;
  write_pointer := 0;
  write_sees_read := 0;
  write_hold := false;
  write_flushed := false;
  undefine fifo;
  read_side := RUNNING;
  read_pointer := 0;
  read_sees_write := 0;
  read_hold := false;
  read_flushed := false;
  undefine sram_read;
  undefine output;
  write_jumped := false;
  read_jumped := false;
  undefine queued;

  ring_state := RING_IDLE;
  ring_target := SLOW;
  ring_pending := false;
  rate_request := false;
  request_target := SLOW;
  ring_sees.ack := false;
  ring_sees.busy := false;

  sequencer := SEQ_IDLE;
  current_rate := SLOW;
  undefine change_target;
  rate_select := SLOW;
  self_refresh_request := false;
  rate_ack := false;
  sequencer_sees_request := false;
  enable_fast := false;
  enable_slow := true;
  for p: part_t do
    channel[p] := CH_RUN;
    active_set[p] := SLOW;
  end;

  mc_reset_pin := false;
  sys_reset_pin := false;
  ring_reset_pin := false;
  first := UNUSED;
  second := UNUSED;
  target_written := false;
  quiet := false;
end;

rule "resets and ring writes stop"
  !quiet
==>
begin
  quiet := true;
end;

-- sys_rst_n

rule "sys_rst_n asserted"
  !quiet & !sys_reset_pin & CHECK_REQUESTS
==>
begin
  sys_reset_pin := true;
  write_side := IN_RESET;
  write_flushed := false;
  empty_write_side();
  if FLUSH_FLAG_ASYNC then
    read_hold := true;
    read_flushed := false;
    read_sees_write := 0;
  else
    write_jumped := true;
  end;
end;

rule "sys_rst_n released"
  sys_reset_pin
==>
begin
  sys_reset_pin := false;
end;

rule "sys_clk domain leaves reset"
  !sys_reset_pin & write_side = IN_RESET
==>
begin
  write_side := FLUSH_WAIT;
end;

-- mc_rst_n resets the read side, the partitions and the sequencer

rule "mc_rst_n asserted"
  !quiet & !mc_reset_pin
==>
begin
  mc_reset_pin := true;
  read_side := IN_RESET;
  read_flushed := false;
  empty_read_side();
  undefine queued;
  lose(true);
  if CHECK_REQUESTS then
    if FLUSH_FLAG_ASYNC then
      write_hold := true;
      write_flushed := false;
      write_sees_read := 0;
    else
      read_jumped := true;
    end;
  end;
  for p: part_t do
    channel[p] := CH_RESET;
    active_set[p] := SLOW;
  end;
  sequencer := SEQ_RESET;
  current_rate := SLOW;
  undefine change_target;
  rate_select := SLOW;
  self_refresh_request := false;
  rate_ack := false;
  sequencer_sees_request := false;
  target_written := false;
end;

rule "mc_rst_n released"
  mc_reset_pin
==>
begin
  mc_reset_pin := false;
end;

rule "controller domain leaves reset"
  !mc_reset_pin & clock_running() & read_side = IN_RESET
==>
begin
  read_side := FLUSH_WAIT;
  for p: part_t do
    channel[p] := CH_INIT;
  end;
  sequencer := SEQ_START;
end;

-- flush requests through two-flop synchronizers, when the flag is not set at once

rule "flush request reaches read side"
  !FLUSH_FLAG_ASYNC & CHECK_REQUESTS & clock_running() & write_side != RUNNING & !read_hold
==>
begin
  read_hold := true;
  read_flushed := false;
  read_sees_write := 0;
  write_jumped := false;
end;

rule "flush request reaches write side"
  !FLUSH_FLAG_ASYNC & CHECK_REQUESTS & read_side != RUNNING & !write_hold
==>
begin
  write_hold := true;
  write_flushed := false;
  write_sees_read := 0;
  read_jumped := false;
end;

-- gray pointers through two-flop synchronizers

ruleset value: pointer_t do
  rule "read pointer reaches sys_clk"
    CHECK_REQUESTS & write_side = RUNNING & !write_hold & write_sees_read != read_pointer
    & (read_jumped | value = (write_sees_read + 1) % (2 * DEPTH))
  ==>
  begin
    write_sees_read := value;
  end;

  rule "write pointer reaches controller clock"
    CHECK_REQUESTS & clock_running() & read_side = RUNNING & !read_hold
    & read_sees_write != write_pointer
    & (write_jumped | value = (read_sees_write + 1) % (2 * DEPTH))
  ==>
  begin
    read_sees_write := value;
  end;
end;

-- write side, one line request a cycle from the splitter

ruleset request: value_t do
  rule "sys_clk edge"
    CHECK_REQUESTS & write_side != IN_RESET
    & (request != FIRST | (first = UNUSED & second = UNUSED))
    & (request != SECOND | ((first = QUEUED | first = ACCEPTED) & second = UNUSED))
  ==>
  begin
    -- flush for a reset of the read side
    if write_hold & !write_flushed then
      empty_write_side();
      undefine fifo;
      lose(false);
      write_flushed := true;
    elsif write_hold & read_side = RUNNING then
      write_hold := false;
      write_flushed := false;
    end;

    -- own reset done once the read side has flushed
    if write_side = FLUSH_WAIT & read_hold & read_flushed then
      write_side := RUNNING;
    elsif write_side = RUNNING & !write_hold
          & occupancy(write_pointer, write_sees_read) < DEPTH then
      assert !held(fifo[write_pointer % DEPTH]) "write over a request not yet read";
      fifo[write_pointer % DEPTH] := request;
      write_pointer := (write_pointer + 1) % (2 * DEPTH);
      if request = FIRST then
        first := QUEUED;
      elsif request = SECOND then
        second := QUEUED;
      end;
    end;
  end;
end;

-- read side and partition 0 request port, controller clock

ruleset ready: boolean; issue: boolean do
  rule "controller edge, request port"
    CHECK_REQUESTS & clock_running() & read_side != IN_RESET
  ==>
  var
    word: value_t;
    fill: 0..3;
  begin
    -- partition issues its queued request
    if issue & held(queued) & channel[0] = CH_RUN then
      if queued = FIRST then
        first := DONE;
      elsif queued = SECOND then
        second := DONE;
      end;
      settle_marks();
      undefine queued;
    end;

    -- flush for a reset of the write side
    if read_hold & !read_flushed then
      empty_read_side();
      undefine fifo;
      lose(false);
      read_flushed := true;
    elsif read_hold & write_side = RUNNING then
      read_hold := false;
      read_flushed := false;
    end;

    if read_side = FLUSH_WAIT & write_hold & write_flushed then
      read_side := RUNNING;
    elsif read_side = RUNNING & !read_hold then
      -- req_valid and req_ready
      if held(output[0]) & ready & channel[0] != CH_RESET & !held(queued) then
        word := output[0];
        if word = FIRST then
          assert first = QUEUED "request delivered twice or after its flush";
          first := ACCEPTED;
        elsif word = SECOND then
          assert second = QUEUED "request delivered twice or after its flush";
          assert first != QUEUED "requests delivered out of order";
          second := ACCEPTED;
        end;
        queued := word;
        if held(output[1]) then
          output[0] := output[1];
        else
          undefine output[0];
        end;
        undefine output[1];
      end;

      -- sram data into the output buffer
      fill := 0;
      for k: buffer_t do
        if held(output[k]) then fill := fill + 1; end;
      end;
      if held(sram_read) then
        output[fill] := sram_read;
        fill := fill + 1;
        undefine sram_read;
      end;

      -- next read only when the buffer has room for its data
      if read_pointer != read_sees_write & fill < 2 then
        assert held(fifo[read_pointer % DEPTH]) "read of a slot that holds no request";
        sram_read := fifo[read_pointer % DEPTH];
        undefine fifo[read_pointer % DEPTH];
        read_pointer := (read_pointer + 1) % (2 * DEPTH);
      end;
    end;
  end;
end;

-- glitch-free mux, each enable in its own source domain

rule "mc_fast edge, mux"
  CHECK_RATES & enable_fast != (rate_select = FAST & !enable_slow)
==>
begin
  enable_fast := !enable_fast;
end;

rule "mc_slow edge, mux"
  CHECK_RATES & enable_slow != (rate_select = SLOW & !enable_fast)
==>
begin
  enable_slow := !enable_slow;
end;

-- register ring node

rule "ring_rst_n asserted"
  CHECK_RATES & !quiet & !ring_reset_pin
==>
begin
  ring_reset_pin := true;
  ring_state := RING_RESET;
  ring_target := SLOW;
  ring_pending := false;
  rate_request := false;
  request_target := SLOW;
  if RING_WAITS_AFTER_RESET then
    undefine ring_sees;
  else
    ring_sees.ack := false;
    ring_sees.busy := false;
  end;
  target_written := false;
end;

rule "ring_rst_n released"
  ring_reset_pin
==>
begin
  ring_reset_pin := false;
end;

-- the minimum ring_rst_n outlasts the controller's request synchronizer
rule "ring_clk domain leaves reset"
  !ring_reset_pin & ring_state = RING_RESET
  & (!sequencer_sees_request | sequencer = SEQ_RESET)
==>
begin
  if RING_WAITS_AFTER_RESET then
    ring_state := RING_ACK_WAIT;
  else
    ring_state := RING_IDLE;
  end;
end;

ruleset target: rate_t do
  rule "RATE_CONTROL written"
    CHECK_RATES & !quiet & ring_state != RING_RESET
  ==>
  begin
    ring_target := target;
    ring_pending := true;
    target_written := true;
  end;
end;

rule "rate status reaches ring_clk"
  CHECK_RATES & ring_state != RING_RESET
  & (isundefined(ring_sees.ack) | ring_sees.ack != rate_ack | ring_sees.busy != busy())
==>
begin
  ring_sees.ack := rate_ack;
  ring_sees.busy := busy();
end;

rule "ring_clk edge"
  CHECK_RATES & ring_state != RING_RESET
==>
begin
  switch ring_state
  case RING_IDLE:
    assert !ring_sees.ack "rate acknowledge without a request";
    if ring_pending then
      rate_request := true;
      request_target := ring_target;
      ring_pending := false;
      ring_state := RING_REQUEST;
    end;
  case RING_REQUEST:
    if ring_sees.ack then
      rate_request := false;
      ring_state := RING_ACK_WAIT;
    end;
  case RING_ACK_WAIT:
    if !isundefined(ring_sees.ack) then
      if !ring_sees.ack & !ring_sees.busy then
        ring_state := RING_IDLE;
      end;
    end;
  end;
end;

-- rate sequencer

rule "rate request reaches controller clock"
  CHECK_RATES & clock_running() & sequencer != SEQ_RESET
  & sequencer_sees_request != rate_request
==>
begin
  sequencer_sees_request := rate_request;
end;

rule "controller edge, sequencer"
  CHECK_RATES & clock_running() & sequencer != SEQ_RESET
==>
begin
  switch sequencer
  case SEQ_START:
    if mux_settled() & running_rate() = SLOW then
      sequencer := SEQ_IDLE;
    end;
  case SEQ_IDLE:
    if sequencer_sees_request & ACK_AT_CAPTURE & (channels_ready() | CAPTURE_BEFORE_READY) then
      change_target := request_target;
      rate_ack := true;
      sequencer := SEQ_WAIT_READY;
    elsif sequencer_sees_request & channels_ready() then
      change_target := request_target;
      if change_target = current_rate then
        rate_ack := true;
        sequencer := SEQ_DONE;
      else
        self_refresh_request := true;
        sequencer := SEQ_ENTER;
      end;
    end;
  case SEQ_WAIT_READY:
    if change_target = current_rate then
      sequencer := SEQ_DONE;
    elsif channels_ready() then
      self_refresh_request := true;
      sequencer := SEQ_ENTER;
    end;
  case SEQ_ENTER:
    if all_channels(CH_SELF_REFRESH) then
      rate_select := change_target;
      sequencer := SEQ_SWITCH;
    end;
  case SEQ_SWITCH:
    if mux_settled() then
      for p: part_t do
        assert channel[p] = CH_SELF_REFRESH "cfg_load outside self-refresh";
        active_set[p] := change_target;
      end;
      sequencer := SEQ_LOAD;
    end;
  case SEQ_LOAD:
    self_refresh_request := false;
    current_rate := change_target;
    sequencer := SEQ_EXIT;
  case SEQ_EXIT:
    if forall p: part_t do !in_self_refresh(p) end then
      rate_ack := true;
      sequencer := SEQ_DONE;
    end;
  case SEQ_DONE:
    if !sequencer_sees_request then
      rate_ack := false;
      undefine change_target;
      sequencer := SEQ_IDLE;
    end;
  else
  end;
end;

-- partition initialization and self-refresh

ruleset p: part_t do
  rule "controller edge, partition"
    clock_running() & channel[p] != CH_RESET & channel[p] != CH_RUN
    | clock_running() & channel[p] = CH_RUN & self_refresh_request
  ==>
  begin
    switch channel[p]
    case CH_INIT:
      -- the cke wait of initialization outlasts any mux switch and every synchronizer
      if mux_settled() & (crossings_settled() | !INIT_OUTLASTS_CROSSINGS) then
        assert active_set[p] = running_rate() "initialization for another clock";
        channel[p] := CH_RUN;
      end;
    case CH_RUN:
      channel[p] := CH_ENTER;
    case CH_ENTER:
      assert self_refresh_request "self-refresh request dropped during entry";
      channel[p] := CH_SELF_REFRESH;
    case CH_SELF_REFRESH:
      if !self_refresh_request then
        channel[p] := CH_EXIT;
      end;
    case CH_EXIT:
      assert !self_refresh_request "self-refresh request during exit";
      assert active_set[p] = running_rate() "mode registers written for another clock";
      channel[p] := CH_RUN;
    else
    end;
  end;
end;

invariant "mux enables exclusive"
  !(enable_fast & enable_slow);

invariant "self-refresh held while the clock switches"
  mux_settled() | forall p: part_t do
    channel[p] = CH_SELF_REFRESH | channel[p] = CH_RESET | channel[p] = CH_INIT
  end;

invariant "commands use the running clock's timing set"
  forall p: part_t do
    (channel[p] = CH_RUN | channel[p] = CH_ENTER | channel[p] = CH_EXIT)
    -> (mux_settled() & active_set[p] = running_rate())
  end;

invariant "self-refresh only on request"
  (sequencer = SEQ_ENTER | sequencer = SEQ_SWITCH | sequencer = SEQ_LOAD | sequencer = SEQ_EXIT)
  | forall p: part_t do !in_self_refresh(p) & channel[p] != CH_ENTER end;

invariant "each tracked request held exactly once"
  consistent(FIRST, first) & consistent(SECOND, second);

liveness "requests leave the fifo"
  first != QUEUED & first != ACCEPTED & second != QUEUED & second != ACCEPTED;

liveness "rate changes complete"
  !CHECK_RATES | ring_state = RING_IDLE & !ring_pending & sequencer = SEQ_IDLE & !rate_ack & mux_settled()
  & all_channels(CH_RUN) & (!target_written | current_rate = ring_target);

cover "tracked pair across the request port"
  !CHECK_REQUESTS | (first = ACCEPTED & second = QUEUED);

cover "sys_rst_n with a word at req_valid"
  !CHECK_REQUESTS | (sys_reset_pin & held(output[0]));

cover "both fifo sides flushing"
  !CHECK_REQUESTS | (read_side = FLUSH_WAIT & write_side = FLUSH_WAIT);

cover "fast rate running"
  !CHECK_RATES | (enable_fast & current_rate = FAST & all_channels(CH_RUN));

cover "mux output stopped"
  !CHECK_RATES | (!enable_fast & !enable_slow);

cover "mc_rst_n during a rate request"
  !CHECK_RATES | (sequencer = SEQ_START & ring_state = RING_REQUEST);

cover "ring_rst_n during a switch"
  !CHECK_RATES | (ring_state = RING_RESET & sequencer = SEQ_SWITCH);

-- Each wire of a crossing is a level, and a change of a level is a message.
-- Changes on the wires of one direction arrive in the order in which they were
-- made, except that changes made in the same clock cycle may arrive in any
-- order. A level that changes back before its earlier change has arrived is a
-- pulse that the synchronizer missed.

const
  LENGTH: 3;
  SLOTS: 5;

type
  port_t: 0..1;
  index_t: 0..LENGTH;
  wire_t: enum { STOP_WIRE, REQUEST_WIRE, ACK_WIRE, STOPPED_WIRE, GUARD_REQUEST_WIRE, GUARD_ACK_WIRE };
  message_t: record
    wire: wire_t;
    level: boolean;
    port: port_t;
    skip: boolean;
    first: boolean;
  end;
  channel_t: record
    count: 0..SLOTS;
    slot: array [0..SLOTS-1] of message_t;
  end;
  step_t: enum { IDLE, WAIT, REQUEST, ACKED };
  controller_t: record
    enable: boolean;
    stall: boolean;
    releasing: boolean;
    stopped: boolean;
  end;

var
  -- event core
  m_reset: boolean;
  stop_command: boolean;
  step: step_t;
  step_port: port_t;
  abandoned: boolean;
  index: index_t;
  skipped: boolean;
  step_list: array [0..LENGTH-1] of port_t;
  request: boolean;
  m_seen_ack: boolean;
  m_seen_skip: boolean;
  m_seen_stopped: array [port_t] of boolean;
  m_guard_pending: boolean;
  m_guard_request: boolean;
  m_guard_ack: boolean;
  m_seen_far_request: boolean;
  m_seen_far_ack: boolean;

  -- port domain
  c_reset: boolean;
  controller: array [port_t] of controller_t;
  ack: boolean;
  ack_skip: boolean;
  c_seen_stop: boolean;
  c_seen_request: boolean;
  c_seen_port: port_t;
  c_guard_pending: boolean;
  c_guard_request: boolean;
  c_guard_ack: boolean;
  c_seen_far_request: boolean;
  c_seen_far_ack: boolean;

  -- crossings
  to_c: channel_t;
  to_m: channel_t;
  cycle_open: boolean;

  -- checking only
  quiet: boolean;
  expected_position: index_t;
  step_counted: boolean;

-- a reset that comes while the last acknowledge is still high is kept
-- pending, and its request is raised once that acknowledge has fallen
function next_guard_request(reset: boolean; pending: boolean; request: boolean; far_ack: boolean): boolean;
begin
  if request then
    return reset | !far_ack;
  else
    return (reset | pending) & !far_ack;
  end;
end;

function m_isolated(): boolean;
begin
  return m_guard_pending | m_guard_request | m_guard_ack | m_seen_far_ack;
end;

function c_isolated(): boolean;
begin
  return c_guard_pending | c_guard_request | c_guard_ack | c_seen_far_ack;
end;

function stop_in_force(): boolean;
begin
  return c_seen_stop & !c_reset & !c_isolated();
end;

function releasing_any(): boolean;
begin
  return controller[0].releasing | controller[1].releasing;
end;

function m_resetting(): boolean;
begin
  return m_reset | m_guard_pending | m_guard_request;
end;

function c_resetting(): boolean;
begin
  return c_reset | c_guard_pending | c_guard_request;
end;

-- channel handling
procedure begin_cycle();
begin
  cycle_open := true;
end;

procedure end_cycle();
begin
  undefine cycle_open;
end;

procedure drop_slot(var channel: channel_t; position: 0..SLOTS-1);
begin
  if channel.slot[position].first & position + 1 < channel.count then
    if !channel.slot[position + 1].first then
      channel.slot[position + 1].first := true;
    end;
  end;
  for i: 0..SLOTS-2 do
    if i >= position & i + 1 < channel.count then
      channel.slot[i] := channel.slot[i + 1];
    end;
  end;
  undefine channel.slot[channel.count - 1];
  channel.count := channel.count - 1;
end;

procedure send(var channel: channel_t; wire: wire_t; level: boolean; port: port_t; use_port: boolean; skip: boolean; use_skip: boolean);
var pending: boolean;
begin
  pending := false;
  for i: 0..SLOTS-1 do
    if i < channel.count & !pending then
      if channel.slot[i].wire = wire & (wire != STOPPED_WIRE | channel.slot[i].port = port) then
        pending := true;
        drop_slot(channel, i);
      end;
    end;
  end;
  if !pending then
    assert channel.count < SLOTS "channel overflow";
    channel.slot[channel.count].wire := wire;
    channel.slot[channel.count].level := level;
    if use_port then
      channel.slot[channel.count].port := port;
    end;
    if use_skip then
      channel.slot[channel.count].skip := skip;
    end;
    channel.slot[channel.count].first := cycle_open;
    channel.count := channel.count + 1;
    cycle_open := false;
  end;
end;

procedure send_level(var channel: channel_t; wire: wire_t; level: boolean);
begin
  send(channel, wire, level, 0, false, false, false);
end;

-- port domain state update after any change
procedure c_settle();
var next_stopped: boolean;
begin
  for p: port_t do
    if !controller[p].releasing then
      controller[p].stall := stop_in_force() & controller[p].enable;
    end;
    next_stopped := stop_in_force() & (controller[p].stall | !controller[p].enable);
    if next_stopped != controller[p].stopped then
      controller[p].stopped := next_stopped;
      send(to_m, STOPPED_WIRE, next_stopped, p, true, false, false);
    end;
  end;
end;

procedure c_clear();
begin
  for p: port_t do
    controller[p].releasing := false;
  end;
  if ack then
    ack := false;
    undefine ack_skip;
    send_level(to_m, ACK_WIRE, false);
  end;
end;

procedure m_drop_request();
begin
  if request then
    request := false;
    send_level(to_c, REQUEST_WIRE, false);
  end;
end;

procedure m_clear();
begin
  if step = WAIT | step = REQUEST then
    if !abandoned then
      skipped := true;
      index := index + 1;
      if !step_counted then
        expected_position := expected_position + 1;
      end;
    end;
  end;
  if step != IDLE then
    step := IDLE;
    undefine step_port;
    abandoned := false;
    step_counted := false;
    m_drop_request();
  end;
end;

-- arrival at the port domain
procedure c_receive(message: message_t);
begin
  switch message.wire
  case STOP_WIRE:
    c_seen_stop := message.level;
  case REQUEST_WIRE:
    if !c_reset & !c_isolated() then
      if message.level then
        assert !ack & !releasing_any() "step request while the previous step is open";
      else
        assert ack | m_resetting() "step request dropped before its acknowledge";
      end;
    end;
    c_seen_request := message.level;
    if message.level then
      c_seen_port := message.port;
    else
      undefine c_seen_port;
    end;
  case GUARD_REQUEST_WIRE:
    c_seen_far_request := message.level;
  case GUARD_ACK_WIRE:
    c_seen_far_ack := message.level;
  else
    error "message for mclk arrived at cclk";
  end;
  c_settle();
end;

-- arrival at the event core
procedure m_receive(message: message_t);
begin
  switch message.wire
  case ACK_WIRE:
    m_seen_ack := message.level;
    if message.level then
      m_seen_skip := message.skip;
    else
      undefine m_seen_skip;
    end;
    if !m_reset & !m_isolated() then
      if message.level then
        assert step = REQUEST "acknowledge without a step request";
        if !abandoned then
          index := index + 1;
          skipped := message.skip;
        end;
        step := ACKED;
        m_drop_request();
      else
        assert step = ACKED | c_resetting() "acknowledge dropped while no step is done";
        if step = ACKED then
          step := IDLE;
          undefine step_port;
          abandoned := false;
          step_counted := false;
        end;
      end;
    end;
  case STOPPED_WIRE:
    m_seen_stopped[message.port] := message.level;
  case GUARD_REQUEST_WIRE:
    m_seen_far_request := message.level;
  case GUARD_ACK_WIRE:
    m_seen_far_ack := message.level;
  else
    error "message for cclk arrived at mclk";
  end;
end;

-- delivery, any change of the oldest cycle
ruleset position: 0..SLOTS-1 do
  rule "deliver to cclk"
    position < to_c.count &
    (position = 0 | !to_c.slot[position].first) &
    forall i: 1..SLOTS-1 do i > position | !to_c.slot[i].first | i = 0 endforall
  ==>
  var message: message_t;
  begin
    begin_cycle();
    message := to_c.slot[position];
    drop_slot(to_c, position);
    c_receive(message);
    end_cycle();
  end;

  rule "deliver to mclk"
    position < to_m.count &
    (position = 0 | !to_m.slot[position].first) &
    forall i: 1..SLOTS-1 do i > position | !to_m.slot[i].first | i = 0 endforall
  ==>
  var message: message_t;
  begin
    begin_cycle();
    message := to_m.slot[position];
    drop_slot(to_m, position);
    m_receive(message);
    end_cycle();
  end;
end;

-- software, through the register bridge
rule "software stop"
  !quiet & !m_reset & !stop_command
==>
begin
  begin_cycle();
  stop_command := true;
  send_level(to_c, STOP_WIRE, true);
  end_cycle();
end;

rule "software resume"
  !quiet & !m_reset & stop_command
==>
begin
  begin_cycle();
  stop_command := false;
  send_level(to_c, STOP_WIRE, false);
  index := 0;
  expected_position := 0;
  skipped := false;
  if step = WAIT then
    step := IDLE;
    undefine step_port;
    step_counted := false;
  elsif step != IDLE then
    abandoned := true;
  end;
  end_cycle();
end;

rule "software step command"
  !quiet & !m_reset & stop_command & step = IDLE & index < LENGTH
==>
begin
  step := WAIT;
  step_port := step_list[index];
end;

ruleset p: port_t do
  rule "software stop enable"
    !c_reset & !c_isolated()
  ==>
  begin
    begin_cycle();
    controller[p].enable := !controller[p].enable;
    c_settle();
    end_cycle();
  end;
end;

-- event core
rule "event core sends the step request"
  !m_reset & step = WAIT & (m_guard_ack | (!m_isolated() & m_seen_stopped[step_port]))
==>
begin
  begin_cycle();
  if m_guard_ack then
    m_clear();
  else
    step := REQUEST;
    request := true;
    send(to_c, REQUEST_WIRE, true, step_port, true, false, false);
  end;
  end_cycle();
end;

-- stall controllers
rule "stall controller takes the step request"
  !c_reset & !c_isolated() & c_seen_request & !ack & !releasing_any()
==>
begin
  begin_cycle();
  if controller[c_seen_port].enable then
    controller[c_seen_port].releasing := true;
    controller[c_seen_port].stall := false;
  else
    ack := true;
    ack_skip := true;
    send(to_m, ACK_WIRE, true, 0, false, true, true);
    if !abandoned & !m_resetting() then
      expected_position := expected_position + 1;
      step_counted := true;
    end;
  end;
  c_settle();
  end_cycle();
end;

ruleset p: port_t do
  rule "handshake"
    !controller[p].stall
  ==>
  begin
    begin_cycle();
    if controller[p].releasing & !c_reset then
      if !m_resetting() & !abandoned then
        assert step = REQUEST & step_port = p "released port is not the requested one";
        assert step_list[expected_position] = p "step out of list order";
        expected_position := expected_position + 1;
        step_counted := true;
      end;
      controller[p].releasing := false;
      controller[p].stall := stop_in_force() & controller[p].enable;
      ack := true;
      ack_skip := false;
      send(to_m, ACK_WIRE, true, 0, false, false, true);
    else
      assert !(stop_in_force() & controller[p].enable) "handshake on a stopped port";
    end;
    c_settle();
    end_cycle();
  end;
end;

rule "stall controller drops the acknowledge"
  !c_reset & !c_isolated() & ack & !c_seen_request
==>
begin
  begin_cycle();
  ack := false;
  undefine ack_skip;
  send_level(to_m, ACK_WIRE, false);
  end_cycle();
end;

-- isolation handshake, mclk side
rule "mclk guard request"
  m_guard_request != next_guard_request(m_reset, m_guard_pending, m_guard_request, m_seen_far_ack)
==>
begin
  begin_cycle();
  m_guard_request := !m_guard_request;
  m_guard_pending := false;
  send_level(to_c, GUARD_REQUEST_WIRE, m_guard_request);
  end_cycle();
end;

-- the acknowledge and its synchronizer take no reset, so that a reset of
-- the acknowledging side cannot drop an acknowledge the far side still expects
rule "mclk guard acknowledge"
  m_guard_ack != m_seen_far_request
==>
begin
  begin_cycle();
  m_guard_ack := m_seen_far_request;
  send_level(to_c, GUARD_ACK_WIRE, m_guard_ack);
  if m_guard_ack then
    m_clear();
  end;
  end_cycle();
end;

-- isolation handshake, cclk side
rule "cclk guard request"
  c_guard_request != next_guard_request(c_reset, c_guard_pending, c_guard_request, c_seen_far_ack)
==>
begin
  begin_cycle();
  c_guard_request := !c_guard_request;
  c_guard_pending := false;
  send_level(to_m, GUARD_REQUEST_WIRE, c_guard_request);
  c_settle();
  end_cycle();
end;

rule "cclk guard acknowledge"
  c_guard_ack != c_seen_far_request
==>
begin
  begin_cycle();
  c_guard_ack := c_seen_far_request;
  send_level(to_m, GUARD_ACK_WIRE, c_guard_ack);
  if c_guard_ack then
    c_clear();
  end;
  c_settle();
  end_cycle();
end;

-- resets
rule "mrst_n falls"
  !quiet & !m_reset
==>
begin
  begin_cycle();
  m_reset := true;
  if stop_command then
    stop_command := false;
    send_level(to_c, STOP_WIRE, false);
  end;
  m_drop_request();
  step := IDLE;
  undefine step_port;
  abandoned := false;
  index := 0;
  skipped := false;
  expected_position := 0;
  step_counted := false;
  if !m_guard_request & !m_seen_far_ack then
    m_guard_request := true;
    send_level(to_c, GUARD_REQUEST_WIRE, true);
  elsif !m_guard_request then
    m_guard_pending := true;
  end;
  end_cycle();
end;

rule "mrst_n rises"
  m_reset
==>
begin
  m_reset := false;
end;

rule "crst_n falls"
  !quiet & !c_reset
==>
begin
  begin_cycle();
  c_reset := true;
  for p: port_t do
    controller[p].enable := false;
    controller[p].releasing := false;
  end;
  c_clear();
  if !c_guard_request & !c_seen_far_ack then
    c_guard_request := true;
    send_level(to_m, GUARD_REQUEST_WIRE, true);
  elsif !c_guard_request then
    c_guard_pending := true;
  end;
  c_settle();
  end_cycle();
end;

rule "crst_n rises"
  c_reset
==>
begin
  begin_cycle();
  c_reset := false;
  c_settle();
  end_cycle();
end;

rule "software goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

ruleset first: port_t; second: port_t; third: port_t do
  startstate
  begin
    step_list[0] := first;
    step_list[1] := second;
    step_list[2] := third;
    m_reset := false;
    stop_command := false;
    step := IDLE;
    undefine step_port;
    abandoned := false;
    index := 0;
    skipped := false;
    request := false;
    m_seen_ack := false;
    undefine m_seen_skip;
    for p: port_t do
      m_seen_stopped[p] := false;
      controller[p].enable := true;
      controller[p].stall := false;
      controller[p].releasing := false;
      controller[p].stopped := false;
    end;
    m_guard_pending := false;
    m_guard_request := false;
    m_guard_ack := false;
    m_seen_far_request := false;
    m_seen_far_ack := false;
    c_reset := false;
    ack := false;
    undefine ack_skip;
    c_seen_stop := false;
    c_seen_request := false;
    undefine c_seen_port;
    c_guard_pending := false;
    c_guard_request := false;
    c_guard_ack := false;
    c_seen_far_request := false;
    c_seen_far_ack := false;
    to_c.count := 0;
    undefine to_c.slot;
    to_m.count := 0;
    undefine to_m.slot;
    undefine cycle_open;
    quiet := false;
    expected_position := 0;
    step_counted := false;
  end;
end;

invariant "index follows the released handshakes"
  step = IDLE -> index = expected_position;

invariant "stall only under a stop or a release"
  forall p: port_t do
    controller[p].stall -> stop_in_force() & controller[p].enable & !controller[p].releasing
  endforall;

liveness "every step ends and every port settles"
  quiet & !m_reset & !c_reset & step = IDLE & to_c.count = 0 & to_m.count = 0 &
  !c_isolated() & !m_isolated() &
  forall p: port_t do
    controller[p].stall = (stop_command & controller[p].enable) &
    m_seen_stopped[p] = stop_command
  endforall;

-- One rule firing is one cycle of the port clock. The port's own interface
-- forces valid and ready low while the stall output is high.

const
  WRAP: 4;

type
  count_t: 0..WRAP-1;
  handshakes_t: 0..2;

var
  -- stall controller
  stall: boolean;
  releasing: boolean;
  ack: boolean;

  -- synchronized inputs
  stop: boolean;
  enable: boolean;
  request: boolean;

  -- tap and compare stages
  valid_tap: boolean;
  ready_tap: boolean;
  stall_tap: boolean;
  count: count_t;

  -- sender and target
  sender_valid: boolean;
  sent: count_t;
  target_seen_valid: boolean;
  received: count_t;

  -- how the port is built
  taps_before_gate: boolean;
  target_follows_valid: boolean;

  -- checking only
  step_handshakes: handshakes_t;
  stopped_before: boolean;

function increment(value: count_t): count_t;
begin
  return (value + 1) % WRAP;
end;

ruleset next_stop: boolean; next_enable: boolean; request_choice: boolean;
        valid_choice: boolean; ready_choice: boolean do
  rule "port clock edge"
    target_follows_valid -> !ready_choice
  ==>
  var
    target_ready: boolean;
    pin_valid: boolean;
    pin_ready: boolean;
    handshake: boolean;
    tap_valid: boolean;
    tap_ready: boolean;
    stall_now: boolean;
    close: boolean;
  begin
    stall_now := stall;

    -- pins in this cycle
    if target_follows_valid then
      target_ready := target_seen_valid;
    else
      target_ready := ready_choice;
    end;
    pin_valid := sender_valid & !stall;
    pin_ready := target_ready & !stall;
    handshake := pin_valid & pin_ready;
    if taps_before_gate then
      tap_valid := sender_valid;
      tap_ready := target_ready;
    else
      tap_valid := pin_valid;
      tap_ready := pin_ready;
    end;

    -- checks on this cycle
    if handshake & stopped_before & stop & enable then
      assert releasing "handshake on a stopped port";
    end;
    if releasing & handshake then
      assert step_handshakes = 0 "second handshake in one step";
    end;

    -- stall controller
    if releasing then
      close := tap_valid & tap_ready;
      if handshake then
        step_handshakes := step_handshakes + 1;
      end;
      if close then
        assert step_handshakes = 1 "release closed without its handshake";
        releasing := false;
        ack := true;
        stall := stop & enable;
      end;
    elsif request & !ack then
      step_handshakes := 0;
      if enable then
        releasing := true;
        stall := false;
      else
        ack := true;
        stall := false;
      end;
    else
      stall := stop & enable;
      if !request then
        ack := false;
      end;
    end;

    -- tap and compare stages
    if valid_tap & ready_tap & !stall_tap then
      count := increment(count);
    end;
    valid_tap := tap_valid;
    ready_tap := tap_ready;
    stall_tap := stall_now;

    -- sender and target
    if handshake then
      sent := increment(sent);
      received := increment(received);
      sender_valid := valid_choice;
    elsif !sender_valid then
      sender_valid := valid_choice;
    end;
    target_seen_valid := pin_valid;

    -- synchronized inputs for the next cycle
    stopped_before := stop & enable;
    stop := next_stop;
    enable := next_enable;
    if request then
      request := !(ack & request_choice);
    else
      request := !ack & request_choice;
    end;
  end;
end;

ruleset before_gate: boolean; follows: boolean do
  startstate
  begin
    stall := false;
    releasing := false;
    ack := false;
    stop := false;
    enable := false;
    request := false;
    valid_tap := false;
    ready_tap := false;
    stall_tap := false;
    count := 0;
    sender_valid := false;
    sent := 0;
    target_seen_valid := false;
    received := 0;
    taps_before_gate := before_gate;
    target_follows_valid := follows;
    step_handshakes := 0;
    stopped_before := false;
  end;
end;

invariant "a transfer happens for both sides or neither"
  sent = received;

invariant "the hub counts every handshake once"
  (count + (valid_tap & ready_tap & !stall_tap ? 1 : 0)) % WRAP = received;

liveness "every release can end"
  !releasing;

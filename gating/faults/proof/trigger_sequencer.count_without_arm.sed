# expect: u_event_core.sequencer.count[
s/^  assign count_enable = reset | arm | (armed \& !fired);$/  assign count_enable = reset | (armed \& !fired);/

# expect: records of the handshakes during the drop follow the drained marker
s/^  assign stopped_steady = &{stopped, stopped_history};$/  assign stopped_steady = \&stopped_history[STOPPED_DELAY-1];/

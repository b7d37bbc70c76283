# expect: release 2.0 holds
s/^  assign field_enable = handshake;$/  assign field_enable = handshake \& !record_valid;/

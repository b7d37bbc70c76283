# expect: the ungated RTL holds
s/^  assign field_enable = handshake;$/  assign field_enable = handshake \& !record_valid;/

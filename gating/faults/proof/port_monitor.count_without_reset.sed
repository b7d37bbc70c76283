# expect: u_monitor.count[
s/^  assign count_enable = reset | count_clear | count_write | handshake;$/  assign count_enable = count_clear | count_write | handshake;/

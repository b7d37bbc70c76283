# the event FIFO's writer without the full flag, so that a writer that runs while mclk is stopped
# overwrites entries and steps the pointer past the reader
# run: +test=event_overrun
# expect: 6 of port 1 then 2 of port 2 against 3: EVENT_STATUS
s/^  assign write = !write_isolated & !full & (|write_match);$/  assign write = !write_isolated \& (|write_match);/

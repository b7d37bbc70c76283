# mutant 108 of the sign-off at 1200 MHz: compressor 3 loads a queue entry whenever its gate opens,
# so a match dropped at a full queue overwrites the oldest queued one
# run: +test=memory_queue
# expect: case memory_queue: compressor 3 record
s/^        if (push\[port\] & (queue_tail\[port\] == entry)) begin$/        if (COMPRESSOR == 3 || (push[port] \& (queue_tail[port] == entry))) begin/

# expect: is out of queue order or was never offered
s/^        if (push\[port\] & (queue_tail\[port\] == entry)) begin$/        if (1'b1) begin/

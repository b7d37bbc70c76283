# expect: liveness property "every step ends and every port settles" violated
s/^  !c_reset \& !c_isolated() \& ack \& !c_seen_request$/  false/

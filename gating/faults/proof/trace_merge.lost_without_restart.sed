# expect: u_trace_merge.reset_lost[
s/^    assign lost_enable = reset | restart | (|source_dropped\[source\]);$/    assign lost_enable = reset | (|source_dropped[source]);/

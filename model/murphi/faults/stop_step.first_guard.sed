# expect: step request dropped before its acknowledge
s/return (reset | pending) \& !far_ack;/return reset;/
s/^  m_guard_ack != m_seen_far_request$/  !m_reset \& m_guard_ack != m_seen_far_request/
s/^  c_guard_ack != c_seen_far_request$/  !c_reset \& c_guard_ack != c_seen_far_request/

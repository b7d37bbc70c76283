# expect: released port is not the requested one
s/(m_guard_ack | (!m_isolated() \& m_seen_stopped\[step_port\]))/(m_guard_ack | !m_isolated())/

# expect: release closed without its handshake
s/close := tap_valid & tap_ready;/close := valid_tap \& ready_tap \& !stall_tap;/

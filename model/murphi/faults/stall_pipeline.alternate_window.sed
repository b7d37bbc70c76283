# expect: liveness property "every release can end" violated
s/close := tap_valid & tap_ready;/close := tap_valid \& tap_ready \& !stall_now;/
s/^      if close then$/      stall := !stall_now;\n      if close then/

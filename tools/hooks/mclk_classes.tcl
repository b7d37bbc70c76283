# as for the hand-off check
check_run -allow {STA-1140 STA-1122 STA-1556 STA-9764} {clocked}
# the inputs of a gate that carry one signal are timed one by one, as sign-off's timer does
set_joint_inputs 0

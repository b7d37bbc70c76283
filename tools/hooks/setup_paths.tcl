# as for the hand-off check
check_run -allow {STA-1140 STA-1122 STA-1556 STA-9764} {clocked}
# 0 times the inputs of a gate that carry one signal one by one, as sign-off's timer does
if {[info exists ::env(PATH_JOINT_INPUTS)]} {
  set_joint_inputs $::env(PATH_JOINT_INPUTS)
}

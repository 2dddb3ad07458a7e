# Timer settings

# Time the inputs of a gate that carry one signal one by one, as the sign-off timer does. laypnr times
# them as switching together by default, which read up to 36 ps less setup slack and 10 ps less hold
# slack than sign-off on the lanes' overflow and the SRAM write data.
set_joint_inputs 0

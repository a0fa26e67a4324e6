# Sign-off and the kit's tables time the inputs of a gate that carry one net one at a time, and laypnr by default
# switches them together. The hand-off models follow sign-off.
set_joint_inputs 0

# Inputs of a gate timed one by one, in case switching together sets the early arcs apart from the late ones
set_joint_inputs 0

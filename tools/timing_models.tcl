# laypnr settings for the timing models of flow/views.tcl

# Time the inputs of a gate that carry one signal one by one, as sign-off's timer does
# laypnr takes them as switching together unless told otherwise. On the grade's tag_valid hold
# path, where o22ai_2 has one signal on A2 and B2, that took 0.085 ns off the cell's rising delay
# at ss (run r22) and made the hold constraints of the views 0.019 to 0.091 ns larger
# than the layout's (run r19).
set_joint_inputs 0

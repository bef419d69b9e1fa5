set_input_transition 30 [all_inputs]
set_load 4 [all_outputs]

# model: step_protocol
# base: step_faults
# expect: pop of an empty FIFO entry
s/^  RESET_SLOTS: 4;/  RESET_SLOTS: 0;/

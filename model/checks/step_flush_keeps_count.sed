# model: step_protocol
# base: step_faults
# expect: report shows more rows than the FIFO holds
/^        l.popped := 0;$/d

# model: step_protocol
# expect: pass
s/^  CONTROL_WRITES: true;/  CONTROL_WRITES: false;/

# model: step_protocol
# expect: pass
s/^  DEPTH: 2; /  DEPTH: 3; /
s/^  POINTERS: 4; /  POINTERS: 6; /
s/^  REPORT_SLOTS: 2; /  REPORT_SLOTS: 3; /
s/^  LINK_LOSS: true;/  LINK_LOSS: false;/
s/^  CORE_RESETS: true;/  CORE_RESETS: false;/
s/^  CONTROL_WRITES: true;/  CONTROL_WRITES: false;/

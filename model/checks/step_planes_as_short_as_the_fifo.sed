# model: step_protocol
# base: step_faults
# expect: windows not restarted after rows stepped out of line
s/^  ROWS: 4; /  ROWS: 2; /
s/^  LINK_LOSS: true;/  LINK_LOSS: false;/

# model: step_protocol
# base: step_faults
# expect: windows not restarted after rows stepped out of line
s/^  SENSOR_RESETS: true;/  SENSOR_RESETS: false;/
s/^  CORE_RESETS: true;/  CORE_RESETS: false;/
s/(west != 2 | LINK_LOSS \& !lanes\[0\].sensor_shifted)/(west != 2 | LINK_LOSS)/
s/(east != 2 | LINK_LOSS \& !lanes\[1\].sensor_shifted)/(east != 2 | LINK_LOSS)/

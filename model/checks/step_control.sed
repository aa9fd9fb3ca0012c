# model: step_protocol
# expect: pass
s/^  LINK_LOSS: true;/  LINK_LOSS: false;/
s/^  SENSOR_RESETS: true;/  SENSOR_RESETS: false;/
s/^  CORE_RESETS: true;/  CORE_RESETS: false;/

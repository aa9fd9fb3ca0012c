# model: step_protocol
# base: step_report_latency
# expect: step that met a flush is no longer in flight
s/^  TAINT_SLOTS: 4; /  TAINT_SLOTS: 2; /

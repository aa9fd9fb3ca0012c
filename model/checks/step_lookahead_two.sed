# model: step_protocol
# base: step_report_latency
# expect: head beyond the flags lookahead
s/^  LOOKAHEAD: 4; /  LOOKAHEAD: 2; /

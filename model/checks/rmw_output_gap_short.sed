# model: rmw_pipeline
# expect: output chain loaded before its last shift
s/^  OUT_GAP: 4; /  OUT_GAP: 3; /

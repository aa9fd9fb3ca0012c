# model: rmw_pipeline
# expect: pass
s/^  ROW0_GAP: 4; /  ROW0_GAP: 0; /

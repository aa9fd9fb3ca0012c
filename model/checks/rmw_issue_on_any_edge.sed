# model: rmw_pipeline
# expect: counter macro read and written on one edge
s/^    edge = ISSUE_EDGE \& /    true \& /

# model: rmw_pipeline
# expect: pass

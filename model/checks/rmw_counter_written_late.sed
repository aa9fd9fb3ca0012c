# model: rmw_pipeline
# expect: counter read of a row never written
s/^  COUNTER_WRITE: 7;/  COUNTER_WRITE: 11;/
s/^  LAST_AGE: 7;/  LAST_AGE: 11;/

# model: rmw_pipeline
# expect: ring slot overwritten before it was read
s/^  RING_READ: 1;/  RING_READ: 5;/
s/^  RING_WRITE: 6;/  RING_WRITE: 2;/

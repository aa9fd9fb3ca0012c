# model: step_protocol
# base: step_faults
# expect: windows not restarted after rows stepped out of line
s/begin_plane(any_lost);/begin_plane(false);/

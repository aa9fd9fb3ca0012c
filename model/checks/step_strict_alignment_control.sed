# model: step_protocol
# base: step_control
# expect: rows of different planes or rows stepped together
s/explained := restart_plane;/explained := false;/

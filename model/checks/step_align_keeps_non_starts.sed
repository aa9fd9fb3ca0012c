# model: step_protocol
# expect: sequencer stalls although every lane holds a row
s/if !head_start\[k\] | full\[k\] then issue(k, DROP); endif;/if full[k] then issue(k, DROP); endif;/

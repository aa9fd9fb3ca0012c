# model: step_protocol
# expect: row written over an entry not yet popped
s/if distance(l.wr, l.rd_sync) >= DEPTH then/if distance(l.wr, l.rd_sync) > DEPTH then/

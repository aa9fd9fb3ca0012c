# model: rmw_pipeline
# expect: liveness property "steps keep issuing" violated
s/^  if edge != ISSUE_EDGE then$/  if false then/
s/^  if s.out then out_age := 0; endif;$/  if out_age < OUT_GAP then out_age := out_age + 1; endif;\n  if row0_age < ROW0_GAP then row0_age := row0_age + 1; endif;\n  if s.out then out_age := 0; endif;/
